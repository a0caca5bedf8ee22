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

# the testbench's host memory on a forcing case of its own: one open read an ID, up to ten on a page-list ID,
# each ID in order, and the failures that the rules must raise
.PHONY: memory_case
memory_case:
	@mkdir -p $(SIM_DIR)
	@status=0; $(SIMULATE) sim model/kv_model_pkg.sv tb/kv_bench_pkg.sv tb/kv_read_memory.sv tests/cases/read_memory_id_rule_tb.sv \
	  --top read_memory_id_rule_tb > $(SIM_DIR)/memory_case.log 2>&1 || status=1; \
	if [ $$status -eq 0 ] && grep -qx 'CASE PASS' $(SIM_DIR)/memory_case.log; then echo "pass: host memory read rules"; \
	else echo "FAIL: host memory read rules ($(SIM_DIR)/memory_case.log)"; exit 1; fi

# shift simulation of the netlists (SCAN_TOP_NETLIST, SCAN_ENGINE_NETLIST) with the kit's cell models:
# every chain flushed with the clock unit's own phases and checked against the chain and phase map
SHIFT_DIR ?= build/shift_sim
SHIFT_SEED ?= 1

# shift activity for the drop in shift: SHIFT_ACTIVITY names a SAIF file, counted from SHIFT_ACTIVITY_FROM (ps), which
# the flush's log gives as chains_full_ps; SHIFT_EXTRA sets the periods shifted beyond the longest chain
SHIFT_ACTIVITY ?=
SHIFT_ACTIVITY_FROM ?= 0
SHIFT_EXTRA ?= 64
shift_activity = $(if $(SHIFT_ACTIVITY),--activity $(SHIFT_ACTIVITY) --activity-scope kv_scan_tb.dut --activity-from $(SHIFT_ACTIVITY_FROM))

# $(call run_shift,TEST,PLUSARGS): one run of the shift testbench, passed only on its closing line
run_shift = status=0; $(SIMULATE) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps -nospecify --seed $(SHIFT_SEED) \
	  $(shift_activity) tb/kv_scan_tb.sv $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST) model/fakeram_256x64.sv $(SHIFT_DIR)/cells.v \
	  --top kv_scan_tb +test=$(1) +map=$(SCAN_MAP) +extra=$(SHIFT_EXTRA) $(2) > $(SHIFT_DIR)/$(1).log 2>&1 || status=1; \
	grep -m 8 'ERROR\|FATAL\|chain .* shows\|matches no' $(SHIFT_DIR)/$(1).log; grep '^$(1):\|^FIGURE' $(SHIFT_DIR)/$(1).log; \
	if [ $$status -eq 0 ] && tail -1 $(SHIFT_DIR)/$(1).log | grep -qx 'SHIFT PASS'; then echo "pass: shift simulation, $(1)"; \
	else echo "FAIL: shift simulation, $(1) ($(SHIFT_DIR)/$(1).log)"; exit 1; fi

.PHONY: shift_sim capture_sim shift_cells
shift_cells:
	@mkdir -p $(SHIFT_DIR)
	python3 scripts/sim_cells.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $(SHIFT_DIR)/cells.v

shift_sim: shift_cells
	@$(call run_shift,flush,)

# load, capture and unload through the capture sequencer, with flops whose captured values are known
capture_sim: shift_cells
	python3 scripts/scan_map.py --top $(SCAN_TOP_NETLIST) --engine $(SCAN_ENGINE_NETLIST) --output $(SHIFT_DIR)/traced.csv \
	  --cases tests/cases/scan_capture.csv --observe $(SHIFT_DIR)/observed.txt
	@$(call run_shift,capture,+observe=$(SHIFT_DIR)/observed.txt)
