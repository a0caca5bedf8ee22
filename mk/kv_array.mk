ARRAY_DIR ?= build/kv_array
export ENGINE_VIEWS ?= build/kv_engine/views
ENGINE_GDS ?= build/kv_engine/final/kv_engine.gds
ARRAY_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ARRAY_SDC := $(wildcard constraints/kv_array/*.sdc)
ARRAY_VIEWS := $(ENGINE_VIEWS)/kv_engine.lef $(ENGINE_VIEWS)/kv_engine_ss.lib $(ENGINE_VIEWS)/kv_engine_ff.lib
ARRAY_FLOW := $(sort $(wildcard flow/lib/*.tcl)) flow/kv_array/setup.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

array_layout = RESULT_DIR=$(ARRAY_DIR) $(RUN_LAYOUT) flow/kv_array/$(1).tcl > $(ARRAY_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(ARRAY_DIR)/logs/$(1).log; exit 1; }

.PHONY: array_synth array_floorplan array_place array_check_floorplan

# synthesis, the engines as black boxes
array_synth: $(ARRAY_DIR)/synth/kv_array.v

$(ARRAY_DIR)/stamps/synth: $(ARRAY_RTL) $(ARRAY_SDC) $(ARRAY_VIEWS) tools/synth_array.tcl FORCE
	$(call write_stamp,$(ARRAY_RTL) $(ARRAY_SDC) $(ARRAY_VIEWS) tools/synth_array.tcl)

$(ARRAY_DIR)/synth/kv_array.v: $(ARRAY_DIR)/stamps/synth
	@mkdir -p $(ARRAY_DIR)/logs
	SYNTH_OUT=$(ARRAY_DIR)/synth SYNTH_SDC=constraints/kv_array/func.sdc SYNTH_FILES="$(ARRAY_RTL)" \
	$(SYNTHESIZE_ARRAY) > $(ARRAY_DIR)/logs/synth.log 2>&1 \
		|| { tail -20 $(ARRAY_DIR)/logs/synth.log; exit 1; }

# engines, pins, clock unit, supply grid with bumps, scan flops
array_floorplan: $(ARRAY_DIR)/2_floorplan.odb

# ARRAY_GRID = pin_pitch takes the second supply grid tried for the functional drop
ARRAY_GRID ?= plan
export ARRAY_GRID

$(ARRAY_DIR)/stamps/floorplan_settings: FORCE
	@mkdir -p $(@D)
	@echo "ARRAY_GRID=$(ARRAY_GRID)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ARRAY_DIR)/stamps/floorplan: $(ARRAY_DIR)/synth/kv_array.v $(ARRAY_SDC) $(ARRAY_VIEWS) $(ARRAY_FLOW) flow/kv_array/floorplan.tcl \
		$(ARRAY_DIR)/stamps/floorplan_settings FORCE
	$(call write_stamp,$(ARRAY_DIR)/synth/kv_array.v $(ARRAY_SDC) $(ARRAY_VIEWS) $(ARRAY_FLOW) flow/kv_array/floorplan.tcl \
		$(ARRAY_DIR)/stamps/floorplan_settings)

$(ARRAY_DIR)/2_floorplan.odb: $(ARRAY_DIR)/stamps/floorplan
	$(call array_layout,floorplan)

# placement, repair and a first global route for congestion
array_place: $(ARRAY_DIR)/3_place.odb

$(ARRAY_DIR)/stamps/place: $(ARRAY_DIR)/2_floorplan.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/place.tcl flow/kv_array/scan.tcl \
		flow/kv_array/west_strip.tcl FORCE
	$(call write_stamp,$(ARRAY_DIR)/2_floorplan.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/place.tcl flow/kv_array/scan.tcl \
		flow/kv_array/west_strip.tcl)

$(ARRAY_DIR)/3_place.odb: $(ARRAY_DIR)/stamps/place
	$(call array_layout,place)

# the placed top against the floorplan's targets
array_check_floorplan: $(ARRAY_DIR)/3_place.odb
	CHECK_DEF=$(ARRAY_DIR)/3_place.def $(RUN_LAYOUT) scripts/check_array_floorplan.tcl

# clock tree from the clock unit, and the repair behind it
.PHONY: array_clock array_route
array_clock: $(ARRAY_DIR)/4_cts.odb

# ARRAY_CLOCK = clock_spine takes the trunk along the spine with its taps in place of the builder's own tree
ARRAY_CLOCK ?= clock
# the top's scan segments are dealt out again by clock leaf after the tree; ARRAY_SCAN_REORDER = 0 keeps the
# placement's stitching
ARRAY_SCAN_REORDER ?= 1
export SCAN_REORDER := $(ARRAY_SCAN_REORDER)
ARRAY_CLOCK_FILES := flow/kv_array/$(ARRAY_CLOCK).tcl flow/kv_array/clock_adjust.tcl flow/kv_array/scan_reorder.tcl $(if $(filter clock_spine,$(ARRAY_CLOCK)),flow/kv_array/clock_trunk.tcl)

# the stage's settings, kept as a file so that a change of them redoes it
$(ARRAY_DIR)/stamps/clock_settings: FORCE
	@mkdir -p $(@D)
	@echo "ARRAY_CLOCK=$(ARRAY_CLOCK) ARRAY_SCAN_REORDER=$(ARRAY_SCAN_REORDER)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ARRAY_DIR)/stamps/clock: $(ARRAY_DIR)/3_place.odb $(ARRAY_SDC) $(ARRAY_FLOW) $(ARRAY_CLOCK_FILES) \
		$(ARRAY_DIR)/stamps/clock_settings FORCE
	$(call write_stamp,$(ARRAY_DIR)/3_place.odb $(ARRAY_SDC) $(ARRAY_FLOW) $(ARRAY_CLOCK_FILES) $(ARRAY_DIR)/stamps/clock_settings)

$(ARRAY_DIR)/4_cts.odb: $(ARRAY_DIR)/stamps/clock
	$(call array_layout,$(ARRAY_CLOCK))

# global route with repair on its wires, where timing is judged before detailed routing
.PHONY: array_global_route
array_global_route: $(ARRAY_DIR)/5_1_global_route.odb

$(ARRAY_DIR)/stamps/global_route: $(ARRAY_DIR)/4_cts.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/global_route.tcl FORCE
	$(call write_stamp,$(ARRAY_DIR)/4_cts.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/global_route.tcl)

$(ARRAY_DIR)/5_1_global_route.odb: $(ARRAY_DIR)/stamps/global_route
	$(call array_layout,global_route)

# detailed route and fillers
array_route: $(ARRAY_DIR)/5_route.odb

$(ARRAY_DIR)/stamps/route: $(ARRAY_DIR)/5_1_global_route.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/route.tcl FORCE
	$(call write_stamp,$(ARRAY_DIR)/5_1_global_route.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/route.tcl)

$(ARRAY_DIR)/5_route.odb: $(ARRAY_DIR)/stamps/route
	$(call array_layout,route)

# setup and hold repaired on the extracted routed wires, then routed anew
.PHONY: array_eco_route
array_eco_route: $(ARRAY_DIR)/5_route_eco.odb

$(ARRAY_DIR)/stamps/eco_route: $(ARRAY_DIR)/5_route.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/eco_route.tcl FORCE
	$(call write_stamp,$(ARRAY_DIR)/5_route.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/eco_route.tcl)

$(ARRAY_DIR)/5_route_eco.odb: $(ARRAY_DIR)/stamps/eco_route
	$(call array_layout,eco_route)

# scan_out gates onto the scan_en pin, and slew repaired on the nets that the functional SDC holds constant
.PHONY: array_eco_test
array_eco_test: $(ARRAY_DIR)/5_route_test.odb

$(ARRAY_DIR)/stamps/eco_test: $(ARRAY_DIR)/5_route_eco.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/eco_test.tcl FORCE
	$(call write_stamp,$(ARRAY_DIR)/5_route_eco.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/eco_test.tcl)

$(ARRAY_DIR)/5_route_test.odb: $(ARRAY_DIR)/stamps/eco_test
	$(call array_layout,eco_test)

# hold repair of the engine scan inputs in shift by slack, which the functional SDC leaves untimed
.PHONY: array_eco_scan
array_eco_scan: $(ARRAY_DIR)/5_route_scan.odb

$(ARRAY_DIR)/stamps/eco_scan: $(ARRAY_DIR)/5_route_test.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/eco_scan.tcl FORCE
	$(call write_stamp,$(ARRAY_DIR)/5_route_test.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/eco_scan.tcl)

$(ARRAY_DIR)/5_route_scan.odb: $(ARRAY_DIR)/stamps/eco_scan
	$(call array_layout,eco_scan)

# hold from the input ports with each corner in a session of its own, as sign-off times them
.PHONY: array_eco_ports
array_eco_ports: $(ARRAY_DIR)/5_route_ports.odb

$(ARRAY_DIR)/stamps/eco_ports: $(ARRAY_DIR)/5_route_scan.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/eco_ports.tcl FORCE
	$(call write_stamp,$(ARRAY_DIR)/5_route_scan.odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/eco_ports.tcl)

$(ARRAY_DIR)/5_route_ports.odb: $(ARRAY_DIR)/stamps/eco_ports
	ECO_CORNER=slow $(call array_layout,eco_ports)
	mv $(ARRAY_DIR)/logs/eco_ports.log $(ARRAY_DIR)/logs/eco_ports_slow.log
	ECO_CORNER=fast $(call array_layout,eco_ports)
	mv $(ARRAY_DIR)/logs/eco_ports.log $(ARRAY_DIR)/logs/eco_ports_fast.log
	ECO_CORNER=slow ECO_STEP=swap $(call array_layout,eco_ports)

# final database, netlist, parasitics and the merged GDS
.PHONY: array_final array_gds
ARRAY_FINAL_STAGE ?= 5_route_ports
array_final: $(ARRAY_DIR)/final/kv_array.odb

$(ARRAY_DIR)/stamps/final: $(ARRAY_DIR)/$(ARRAY_FINAL_STAGE).odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/final.tcl FORCE
	$(call write_stamp,$(ARRAY_DIR)/$(ARRAY_FINAL_STAGE).odb $(ARRAY_SDC) $(ARRAY_FLOW) flow/kv_array/final.tcl)

$(ARRAY_DIR)/final/kv_array.odb $(ARRAY_DIR)/final/kv_array.def $(ARRAY_DIR)/final/kv_array.v &: $(ARRAY_DIR)/stamps/final
	FINAL_STAGE=$(ARRAY_FINAL_STAGE) $(call array_layout,final)

array_gds: $(ARRAY_DIR)/final/kv_array.gds

$(ARRAY_DIR)/final/kv_array.gds: $(ARRAY_DIR)/final/kv_array.def $(ENGINE_VIEWS)/kv_engine.lef $(ENGINE_GDS) flow/kv_array/gds.py
	$(PYTHON_EXE) flow/kv_array/gds.py $< $@ $(ENGINE_VIEWS)/kv_engine.lef $(ENGINE_GDS) > $(ARRAY_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(ARRAY_DIR)/logs/gds.log; exit 1; }
