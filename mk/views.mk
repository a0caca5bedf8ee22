HANDOFF_DIR ?= build/handoff

# the layouts that the views come from; set these to another build's folders to read its layouts in place,
# which then are only read and never rebuilt
HANDOFF_ENGINE_DIR ?= $(ENGINE_DIR)
HANDOFF_ARRAY_DIR ?= $(ARRAY_DIR)
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_CHECKS_DIR ?= $(CHECKS_DIR)

HANDOFF_TIMING := $(foreach mode,func shift capture,$(foreach corner,ss ff,$(mode)_$(corner)))
HANDOFF_ENGINE_LIBS := $(HANDOFF_TIMING:%=$(HANDOFF_DIR)/lib/kv_engine_%.lib)
HANDOFF_ARRAY_LIBS := $(HANDOFF_TIMING:%=$(HANDOFF_DIR)/lib/kv_array_%.lib)
HANDOFF_COPIES := $(foreach level,kv_engine kv_array,$(HANDOFF_DIR)/gds/$(level).gds $(HANDOFF_DIR)/netlist/$(level).v \
	$(HANDOFF_DIR)/spef/$(level).spef) $(HANDOFF_DIR)/lef/kv_engine.lef
HANDOFF_SDC := $(patsubst constraints/%,$(HANDOFF_DIR)/sdc/%,$(foreach level,kv_engine kv_array,\
	$(filter-out %/layout.sdc,$(wildcard constraints/$(level)/*.sdc))))
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/lef/kv_array.lef $(HANDOFF_ENGINE_LIBS) $(HANDOFF_ARRAY_LIBS) \
	$(HANDOFF_SDC) $(HANDOFF_DIR)/scan_chains.csv

# $(call handoff_layout,LEVEL,SCRIPT,LAYOUT,LOG): one session on a level's final layout, its output in the log
handoff_layout = RESULT_DIR=$(3) HANDOFF_OUT=$(@D) $(RUN_LAYOUT) flow/$(1)/$(2).tcl > $(HANDOFF_DIR)/logs/$(4).log 2>&1 \
	|| { tail -20 $(HANDOFF_DIR)/logs/$(4).log; exit 1; }

# each mode and corner of a level from its timing session
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

.PHONY: views

# hand-off views of both levels, listed with their sizes in the manifest
views: $(HANDOFF_DIR)/manifest.tsv

$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --engine $(HANDOFF_ENGINE_DIR) --top $(HANDOFF_ARRAY_DIR) \
		--ir func/kv_engine=$(HANDOFF_SIGNOFF_DIR)/kv_engine/ir --ir func/kv_array=$(HANDOFF_SIGNOFF_DIR)/kv_array/ir \
		--ir shift/kv_engine=$(HANDOFF_CHECKS_DIR)/shift_ir/kv_engine --ir shift/kv_array=$(HANDOFF_CHECKS_DIR)/shift_ir/kv_array \
		$(HANDOFF_VIEWS)

# the final step writes the top's parasitics beside its database
$(ARRAY_DIR)/final/kv_array.spef: $(ARRAY_DIR)/final/kv_array.odb ;

# layouts, netlists and parasitics as the final steps wrote them, and the engine's abstract as the top read it
handoff_copy = @mkdir -p $(@D) && cp -a $< $@.partial && mv $@.partial $@

$(HANDOFF_DIR)/gds/kv_engine.gds: $(HANDOFF_ENGINE_DIR)/final/kv_engine.gds
	$(handoff_copy)

$(HANDOFF_DIR)/gds/kv_array.gds: $(HANDOFF_ARRAY_DIR)/final/kv_array.gds
	$(handoff_copy)

$(HANDOFF_DIR)/netlist/kv_engine.v: $(HANDOFF_ENGINE_DIR)/final/kv_engine.v
	$(handoff_copy)

$(HANDOFF_DIR)/netlist/kv_array.v: $(HANDOFF_ARRAY_DIR)/final/kv_array.v
	$(handoff_copy)

$(HANDOFF_DIR)/spef/kv_engine.spef: $(HANDOFF_ENGINE_DIR)/final/kv_engine.spef
	$(handoff_copy)

$(HANDOFF_DIR)/spef/kv_array.spef: $(HANDOFF_ARRAY_DIR)/final/kv_array.spef
	$(handoff_copy)

$(HANDOFF_DIR)/lef/kv_engine.lef: $(HANDOFF_ENGINE_DIR)/views/kv_engine.lef
	$(handoff_copy)

# constraints by mode as sign-off pairs them, with the files that they source
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	$(handoff_copy)

# chain and phase map, traced again through the final netlists of both levels
$(HANDOFF_DIR)/scan_chains.csv: $(HANDOFF_DIR)/netlist/kv_array.v $(HANDOFF_DIR)/netlist/kv_engine.v scripts/scan_map.py
	python3 scripts/scan_map.py --top $(HANDOFF_DIR)/netlist/kv_array.v --engine $(HANDOFF_DIR)/netlist/kv_engine.v \
		--output $@.partial > $(HANDOFF_DIR)/logs/scan_map.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/scan_map.log; exit 1; }
	mv $@.partial $@

# timing views, a session for each mode and corner; the top's session reads the engine's view of the same pair
$(HANDOFF_DIR)/stamps/kv_engine: $(HANDOFF_ENGINE_DIR)/final/kv_engine.odb $(HANDOFF_ENGINE_DIR)/final/kv_engine.spef \
		$(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/handoff.tcl FORCE
	$(call write_stamp,$(HANDOFF_ENGINE_DIR)/final/kv_engine.odb $(HANDOFF_ENGINE_DIR)/final/kv_engine.spef \
		$(ENGINE_SDC) $(ENGINE_FLOW) flow/kv_engine/handoff.tcl)

$(HANDOFF_DIR)/lib/kv_engine_%.lib: $(HANDOFF_DIR)/stamps/kv_engine
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
	$(call handoff_layout,kv_engine,handoff,$(HANDOFF_ENGINE_DIR),kv_engine_$*)

$(HANDOFF_DIR)/stamps/kv_array: $(HANDOFF_ARRAY_DIR)/final/kv_array.odb $(HANDOFF_ARRAY_DIR)/final/kv_array.spef \
		$(ARRAY_SDC) $(sort $(wildcard flow/lib/*.tcl)) flow/kv_array/handoff.tcl FORCE
	$(call write_stamp,$(HANDOFF_ARRAY_DIR)/final/kv_array.odb $(HANDOFF_ARRAY_DIR)/final/kv_array.spef \
		$(ARRAY_SDC) $(sort $(wildcard flow/lib/*.tcl)) flow/kv_array/handoff.tcl)

$(HANDOFF_DIR)/lib/kv_array_%.lib: $(HANDOFF_DIR)/lib/kv_engine_%.lib $(HANDOFF_DIR)/lef/kv_engine.lef $(HANDOFF_DIR)/stamps/kv_array
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) HANDOFF_ENGINE_LEF=$(HANDOFF_DIR)/lef/kv_engine.lef \
	$(call handoff_layout,kv_array,handoff,$(HANDOFF_ARRAY_DIR),kv_array_$*)

# the top's abstract
$(HANDOFF_DIR)/stamps/kv_array_abstract: $(HANDOFF_ARRAY_DIR)/final/kv_array.odb $(sort $(wildcard flow/lib/*.tcl)) \
		flow/kv_array/abstract.tcl FORCE
	$(call write_stamp,$(HANDOFF_ARRAY_DIR)/final/kv_array.odb $(sort $(wildcard flow/lib/*.tcl)) flow/kv_array/abstract.tcl)

$(HANDOFF_DIR)/lef/kv_array.lef: $(HANDOFF_DIR)/stamps/kv_array_abstract $(HANDOFF_DIR)/lef/kv_engine.lef
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	HANDOFF_ENGINE_LEF=$(HANDOFF_DIR)/lef/kv_engine.lef $(call handoff_layout,kv_array,abstract,$(HANDOFF_ARRAY_DIR),kv_array_abstract)
