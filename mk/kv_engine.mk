ENGINE_DIR ?= build/kv_engine
ENGINE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/kv_engine.json"))["files"]))')
ENGINE_SDC := $(wildcard constraints/kv_engine/*.sdc)
ENGINE_FLOW := $(sort $(wildcard flow/lib/*.tcl)) flow/kv_engine/setup.tcl

# $(call engine_layout,SCRIPT,LOG): one layout step, its output in the log
engine_layout = RESULT_DIR=$(ENGINE_DIR) $(RUN_LAYOUT) flow/kv_engine/$(1).tcl > $(ENGINE_DIR)/logs/$(2).log 2>&1 \
	|| { tail -20 $(ENGINE_DIR)/logs/$(2).log; exit 1; }

.PHONY: engine_synth engine_floorplan engine_place engine_views

# synthesis
engine_synth: $(ENGINE_DIR)/synth/kv_engine.v

ENGINE_SYNTH_SDC := constraints/kv_engine/func.sdc constraints/kv_engine/common.sdc

$(ENGINE_DIR)/stamps/synth: $(ENGINE_RTL) $(ENGINE_SYNTH_SDC) tools/synth.tcl FORCE
	$(call write_stamp,$(ENGINE_RTL) $(ENGINE_SYNTH_SDC) tools/synth.tcl)

$(ENGINE_DIR)/synth/kv_engine.v: $(ENGINE_DIR)/stamps/synth
	@mkdir -p $(ENGINE_DIR)/logs
	SYNTH_TOP=kv_engine SYNTH_RESET=rst_n SYNTH_OUT=$(ENGINE_DIR)/synth SYNTH_SDC=constraints/kv_engine/func.sdc \
	SYNTH_FILES="$(ENGINE_RTL)" $(SYNTHESIZE) > $(ENGINE_DIR)/logs/synth.log 2>&1 \
		|| { tail -20 $(ENGINE_DIR)/logs/synth.log; exit 1; }

# floorplan, supply grid and scan flops
engine_floorplan: $(ENGINE_DIR)/2_floorplan.odb

$(ENGINE_DIR)/stamps/floorplan: $(ENGINE_DIR)/synth/kv_engine.v $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/floorplan.tcl FORCE
	$(call write_stamp,$(ENGINE_DIR)/synth/kv_engine.v $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/floorplan.tcl)

$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/stamps/floorplan
	$(call engine_layout,floorplan,floorplan)

# placement, scan chains stitched after the first global placement
engine_place: $(ENGINE_DIR)/3_place.odb

$(ENGINE_DIR)/stamps/place: $(ENGINE_DIR)/2_floorplan.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/place.tcl FORCE
	$(call write_stamp,$(ENGINE_DIR)/2_floorplan.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/place.tcl)

$(ENGINE_DIR)/3_place.odb $(ENGINE_DIR)/3_place.v &: $(ENGINE_DIR)/stamps/place
	$(call engine_layout,place,place)

# abstract and timing views for the top, from the routed engine and its parasitics
ENGINE_VIEW_STAGE ?= final/kv_engine

engine_views: $(ENGINE_DIR)/views/kv_engine.lef $(ENGINE_DIR)/views/kv_engine_ss.lib $(ENGINE_DIR)/views/kv_engine_tt.lib $(ENGINE_DIR)/views/kv_engine_ff.lib

$(ENGINE_DIR)/stamps/views: $(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/views.tcl FORCE
	$(call write_stamp,$(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/views.tcl)

$(ENGINE_DIR)/views/kv_engine_%.lib: $(ENGINE_DIR)/stamps/views
	VIEW_CORNER=$* VIEW_STAGE=$(ENGINE_VIEW_STAGE) $(call engine_layout,views,views_$*)

# the slow corner's session writes the abstract as well
$(ENGINE_DIR)/views/kv_engine.lef: $(ENGINE_DIR)/views/kv_engine_ss.lib

# equivalence of the synthesized, placed and routed netlists with the RTL
.PHONY: engine_eqcheck
engine_eqcheck: $(ENGINE_DIR)/eqcheck/synth.pass $(ENGINE_DIR)/eqcheck/place.pass $(ENGINE_DIR)/eqcheck/final.pass

$(ENGINE_DIR)/eqcheck/synth.pass: $(ENGINE_DIR)/synth/kv_engine.v
	mkdir -p $(@D)
	$(call prove_engine,$(ENGINE_DIR)/eqcheck/synth,$<,plain) > $@.new && mv $@.new $@

$(ENGINE_DIR)/eqcheck/place.pass: $(ENGINE_DIR)/3_place.v
	mkdir -p $(@D)
	$(call prove_engine,$(ENGINE_DIR)/eqcheck/place,$<,scan) > $@.new && mv $@.new $@

$(ENGINE_DIR)/eqcheck/final.pass: $(ENGINE_DIR)/final/kv_engine.v
	mkdir -p $(@D)
	$(call prove_engine,$(ENGINE_DIR)/eqcheck/final,$<,scan) > $@.new && mv $@.new $@

# pictures of the placed engine: cells, and the estimated routing congestion
.PHONY: engine_images
engine_images: $(ENGINE_DIR)/images/3_place.png $(ENGINE_DIR)/images/3_place_congestion.png

engine_image = IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -gui scripts/layout_image.tcl > $(ENGINE_DIR)/logs/$(notdir $@).log 2>&1

$(ENGINE_DIR)/images/%.png: $(ENGINE_DIR)/%.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	$(engine_image)

$(ENGINE_DIR)/images/%_congestion.png: $(ENGINE_DIR)/%.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	IMAGE_HEATMAP="Estimated Congestion (RUDY)" $(engine_image)

# the placed engine and the flow's settings held to the floorplan and scan targets
.PHONY: engine_check
engine_check: $(ENGINE_DIR)/3_place.def
	CHECK_DEF=$< CHECK_SYNTH=$(ENGINE_DIR)/synth/results.txt openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(ENGINE_DIR)/logs/check_floorplan.log 2>&1; status=$$?; grep -E '^(pass|FAIL|check_floorplan)' $(ENGINE_DIR)/logs/check_floorplan.log; exit $$status

# clock tree and the repair behind it
.PHONY: engine_clock
engine_clock: $(ENGINE_DIR)/4_cts.odb

$(ENGINE_DIR)/stamps/clock: $(ENGINE_DIR)/3_place.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/clock.tcl FORCE
	$(call write_stamp,$(ENGINE_DIR)/3_place.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/clock.tcl)

$(ENGINE_DIR)/4_cts.odb: $(ENGINE_DIR)/stamps/clock
	$(call engine_layout,clock,clock)

# global route, repair on its wires, detailed route and fillers
.PHONY: engine_route
engine_route: $(ENGINE_DIR)/5_route.odb

# detailed routing runs at its own pinned count
export ROUTE_THREADS := 6

$(ENGINE_DIR)/stamps/route: $(ENGINE_DIR)/4_cts.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/route.tcl FORCE
	$(call write_stamp,$(ENGINE_DIR)/4_cts.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/route.tcl)

$(ENGINE_DIR)/5_route.odb: $(ENGINE_DIR)/stamps/route
	$(call engine_layout,route,route)

# hold padded again on the extracted routed wires, then routed anew
.PHONY: engine_eco_route
engine_eco_route: $(ENGINE_DIR)/5_route_eco.odb

$(ENGINE_DIR)/stamps/eco_route: $(ENGINE_DIR)/5_route.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/eco_route.tcl FORCE
	$(call write_stamp,$(ENGINE_DIR)/5_route.odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/eco_route.tcl)

$(ENGINE_DIR)/5_route_eco.odb: $(ENGINE_DIR)/stamps/eco_route
	$(call engine_layout,eco_route,eco_route)

# the routed engine after its ECO, written out with its parasitics
.PHONY: engine_final
ENGINE_FINAL_STAGE ?= 5_route_eco

engine_final: $(ENGINE_DIR)/final/kv_engine.odb

$(ENGINE_DIR)/stamps/final: $(ENGINE_DIR)/$(ENGINE_FINAL_STAGE).odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/final.tcl FORCE
	$(call write_stamp,$(ENGINE_DIR)/$(ENGINE_FINAL_STAGE).odb $(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/final.tcl)

$(ENGINE_DIR)/final/kv_engine.odb $(ENGINE_DIR)/final/kv_engine.def $(ENGINE_DIR)/final/kv_engine.v $(ENGINE_DIR)/final/kv_engine.spef &: $(ENGINE_DIR)/stamps/final
	FINAL_STAGE=$(ENGINE_FINAL_STAGE) $(call engine_layout,final,final)

PYTHON_EXE ?= python3

# GDS: the routed DEF merged with the kit's cell layouts
.PHONY: engine_gds
engine_gds: $(ENGINE_DIR)/final/kv_engine.gds

$(ENGINE_DIR)/final/kv_engine.gds: $(ENGINE_DIR)/final/kv_engine.def flow/kv_engine/gds.py
	$(PYTHON_EXE) flow/kv_engine/gds.py $< $@ > $(ENGINE_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(ENGINE_DIR)/logs/gds.log; exit 1; }
