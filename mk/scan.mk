SCAN_TOP_NETLIST ?= $(ARRAY_DIR)/3_place.v
SCAN_ENGINE_NETLIST ?= $(ENGINE_DIR)/3_place.v
SCAN_MAP := doc/generated/scan_chains.csv

.PHONY: array_netlist scan_map

# the top's placed netlist, which its placement step does not write
array_netlist: $(ARRAY_DIR)/3_place.v

$(ARRAY_DIR)/3_place.v: $(ARRAY_DIR)/3_place.odb
	NETLIST_DB=$< NETLIST_OUT=$@ $(RUN_LAYOUT) scripts/write_netlist.tcl > $(ARRAY_DIR)/logs/netlist.log 2>&1 \
		|| { tail -20 $(ARRAY_DIR)/logs/netlist.log; exit 1; }

# chain and phase map for hand-off, traced through the netlists of both levels
scan_map: $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST)
	@mkdir -p $(dir $(SCAN_MAP))
	python3 scripts/scan_map.py --top $(SCAN_TOP_NETLIST) --engine $(SCAN_ENGINE_NETLIST) --output $(SCAN_MAP)

# the shift simulation runs on the same netlists and checks them against the committed map
shift_sim capture_sim: $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST) $(SCAN_MAP)

# the top's chain check traces the engine's own chains in its placed DEF
array_check_floorplan: export CHECK_ENGINE_DEF = $(ENGINE_DIR)/3_place.def
