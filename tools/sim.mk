# four-state simulation of the testbench: no control output may stay unknown after reset
SIM_DIR ?= build/sim
SIM_RUNS ?= registers resets

.PHONY: four_state
four_state:
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["model/fakeram_256x64.sv"] + d["bench"]["files"]))' > $(SIM_DIR)/files.f
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(SIM_DIR)/cells_seq_L.v
	@status=0; for run in $(SIM_RUNS); do \
	  $(SIMULATE) sim -f $(SIM_DIR)/files.f $(SIM_DIR)/cells_seq_L.v --top kv_array_tb +test=$$run +period_ns=0.7407 > $(SIM_DIR)/$$run.log 2>&1; \
	  if tail -1 $(SIM_DIR)/$$run.log | grep -qx 'BENCH PASS'; then echo "pass: four-state $$run"; \
	  else echo "FAIL: four-state $$run"; grep -m 5 'FAIL\|rror' $(SIM_DIR)/$$run.log; status=1; fi; \
	done; exit $$status

# shift simulation of the netlists (SCAN_TOP_NETLIST, SCAN_ENGINE_NETLIST) with the kit's cell models:
# every chain flushed with the clock unit's own phases and checked against the chain and phase map
SHIFT_DIR ?= build/shift_sim
SHIFT_SEED ?= 1

.PHONY: shift_sim
shift_sim:
	@mkdir -p $(SHIFT_DIR)
	python3 scripts/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $(SHIFT_DIR)/cells.v
	@status=0; $(SIMULATE) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps -nospecify --seed $(SHIFT_SEED) \
	  tb/kv_scan_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST) model/fakeram_256x64.sv $(SHIFT_DIR)/cells.v \
	  --top kv_scan_tb +map=$(SCAN_MAP) > $(SHIFT_DIR)/shift.log 2>&1 || status=1; \
	grep -m 8 'ERROR\|FATAL\|chain .* shows\|matches no' $(SHIFT_DIR)/shift.log; grep '^shift:' $(SHIFT_DIR)/shift.log; \
	if [ $$status -eq 0 ] && grep -qx 'SHIFT PASS' $(SHIFT_DIR)/shift.log; then echo "pass: shift simulation"; \
	else echo "FAIL: shift simulation ($(SHIFT_DIR)/shift.log)"; exit 1; fi
