CHECKS_DIR ?= build/h_checks

# final routed views of both levels
ENGINE_FINAL ?= build/kv_engine/final
ARRAY_FINAL ?= build/kv_array/final
ENGINE_NETLIST ?= $(ENGINE_FINAL)/kv_engine.v
ENGINE_SPEF ?= $(ENGINE_FINAL)/kv_engine.spef
ENGINE_DB ?= $(ENGINE_FINAL)/kv_engine.odb
ARRAY_NETLIST ?= $(ARRAY_FINAL)/kv_array.v
ARRAY_SPEF ?= $(ARRAY_FINAL)/kv_array.spef
ARRAY_DB ?= $(ARRAY_FINAL)/kv_array.odb
CHECK_DATA ?= routed, extracted parasitics

# power for the drop comes from these parasitics, or from the placement where set to estimate
IR_ENGINE_PARASITICS ?= $(ENGINE_SPEF)
IR_ARRAY_PARASITICS ?= $(ARRAY_SPEF)
IR_CORNER ?= typical
SIGNOFF_ARRAY_DIR ?= build/signoff/kv_array

OWN_CHECKS := python3 scripts/own_checks.py

# every session runs afresh and reads the layouts as they stand, so a check never rebuilds a level; a missing input
# stops the session, which fails the check

.PHONY: checks check_flat_timing check_port_skew check_shift_ir check_func_ir check_slvt check_drc_sram checks_estimated
.PHONY: check_scan_en check_scan_en_case

checks: check_flat_timing check_port_skew check_shift_ir check_func_ir check_slvt check_drc_sram check_scan_en

# flat timing across both levels, one session for each mode and corner (make -j3 runs three at once, 3 GB each)
FLAT_SESSIONS := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))
FLAT_SUMMARIES := $(FLAT_SESSIONS:%=$(CHECKS_DIR)/flat/%/summary.tsv)

$(CHECKS_DIR)/flat/%/summary.tsv: scripts/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$(@D) \
	ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SPEF=$(ENGINE_SPEF) ARRAY_NETLIST=$(ARRAY_NETLIST) ARRAY_SPEF=$(ARRAY_SPEF) \
	FLAT_DATA="$(CHECK_DATA)" $(RUN_LAYOUT) scripts/flat_timing.tcl > $(@D)/session.log 2>&1 \
		|| { tail -20 $(@D)/session.log; exit 1; }

check_flat_timing: $(FLAT_SUMMARIES)
	$(OWN_CHECKS) timing $^

# clock arrival at the port registers of both levels, from the same sessions
check_port_skew: $(FLAT_SUMMARIES)
	$(OWN_CHECKS) skew $^

# static drop in shift, the engine first, since each copy draws the engine's own shift power at the top
$(CHECKS_DIR)/shift_ir/kv_engine/summary.tsv: scripts/shift_ir.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	IR_LEVEL=kv_engine IR_DB=$(ENGINE_DB) IR_PARASITICS=$(IR_ENGINE_PARASITICS) IR_CORNER=$(IR_CORNER) IR_OUT=$(@D) \
	IR_DATA="$(CHECK_DATA)" $(RUN_LAYOUT) scripts/shift_ir.tcl > $(@D)/session.log 2>&1 \
		|| { tail -20 $(@D)/session.log; exit 1; }

$(CHECKS_DIR)/shift_ir/kv_array/summary.tsv: $(CHECKS_DIR)/shift_ir/kv_engine/summary.tsv scripts/shift_ir.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	IR_LEVEL=kv_array IR_DB=$(ARRAY_DB) IR_PARASITICS=$(IR_ARRAY_PARASITICS) IR_CORNER=$(IR_CORNER) IR_OUT=$(@D) \
	IR_ENGINE_SUMMARY=$(CHECKS_DIR)/shift_ir/kv_engine/summary.tsv IR_DATA="$(CHECK_DATA)" \
	$(RUN_LAYOUT) scripts/shift_ir.tcl > $(@D)/session.log 2>&1 || { tail -20 $(@D)/session.log; exit 1; }

check_shift_ir: $(CHECKS_DIR)/shift_ir/kv_engine/summary.tsv $(CHECKS_DIR)/shift_ir/kv_array/summary.tsv
	$(OWN_CHECKS) ir $^

# functional drop as the sign-off command's power run leaves it, with its place and phase; that command judges it
check_func_ir: $(CHECKS_DIR)/shift_ir/kv_array/summary.tsv
	$(OWN_CHECKS) func_ir --signoff $(SIGNOFF_ARRAY_DIR) $<

# SLVT share of each level's cells
$(CHECKS_DIR)/slvt/kv_engine/summary.tsv: scripts/slvt_share.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	SLVT_LEVEL=kv_engine SLVT_DB=$(ENGINE_DB) SLVT_OUT=$(@D) SLVT_DATA="$(CHECK_DATA)" $(RUN_LAYOUT) scripts/slvt_share.tcl \
		> $(@D)/session.log 2>&1 || { tail -20 $(@D)/session.log; exit 1; }

$(CHECKS_DIR)/slvt/kv_array/summary.tsv: scripts/slvt_share.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	SLVT_LEVEL=kv_array SLVT_DB=$(ARRAY_DB) SLVT_OUT=$(@D) SLVT_DATA="$(CHECK_DATA)" $(RUN_LAYOUT) scripts/slvt_share.tcl \
		> $(@D)/session.log 2>&1 || { tail -20 $(@D)/session.log; exit 1; }

check_slvt: $(CHECKS_DIR)/slvt/kv_engine/summary.tsv $(CHECKS_DIR)/slvt/kv_array/summary.tsv
	$(OWN_CHECKS) slvt $^

# the top's sign-off DRC reads the SRAMs inside the engine copies as drawn metal, where the engine's own run takes
# them as black boxes; each marker of the rules listed must lie on an SRAM's supply pin
DRC_SRAM_MARKERS ?= $(SIGNOFF_ARRAY_DIR)/drc/violations.txt
check_drc_sram:
	$(OWN_CHECKS) drc_macros --top-def $(ARRAY_FINAL)/kv_array.def --engine-def $(ENGINE_FINAL)/kv_engine.def \
		--engine-lef $(ENGINE_VIEWS)/kv_engine.lef --sram-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(DRC_SRAM_MARKERS)

# the same checks before routing, on saved stages with parasitics estimated from placement
ESTIMATE_ENGINE_DIR ?= build/kv_engine
ESTIMATE_ENGINE_STAGE ?= 4_cts
ESTIMATE_ARRAY_DIR ?= build/kv_array
ESTIMATE_ARRAY_STAGE ?= 3_place
ESTIMATE_DIR ?= $(CHECKS_DIR)/estimated

$(ESTIMATE_DIR)/kv_engine.v: scripts/write_stage_views.tcl FORCE
	@mkdir -p $(@D)
	STAGE_LEVEL=kv_engine STAGE_NAME=$(ESTIMATE_ENGINE_STAGE) STAGE_OUT=$(@D) RESULT_DIR=$(ESTIMATE_ENGINE_DIR) \
	$(RUN_LAYOUT) scripts/write_stage_views.tcl > $(@D)/kv_engine.log 2>&1 || { tail -20 $(@D)/kv_engine.log; exit 1; }

$(ESTIMATE_DIR)/kv_array.v: scripts/write_stage_views.tcl FORCE
	@mkdir -p $(@D)
	STAGE_LEVEL=kv_array STAGE_NAME=$(ESTIMATE_ARRAY_STAGE) STAGE_OUT=$(@D) RESULT_DIR=$(ESTIMATE_ARRAY_DIR) \
	$(RUN_LAYOUT) scripts/write_stage_views.tcl > $(@D)/kv_array.log 2>&1 || { tail -20 $(@D)/kv_array.log; exit 1; }

checks_estimated: $(ESTIMATE_DIR)/kv_engine.v $(ESTIMATE_DIR)/kv_array.v
	$(MAKE) -k checks CHECKS_DIR=$(ESTIMATE_DIR) \
		ENGINE_NETLIST=$(ESTIMATE_DIR)/kv_engine.v ENGINE_SPEF=$(ESTIMATE_DIR)/kv_engine.spef \
		ARRAY_NETLIST=$(ESTIMATE_DIR)/kv_array.v ARRAY_SPEF=$(ESTIMATE_DIR)/kv_array.spef \
		ENGINE_DB=$(ESTIMATE_ENGINE_DIR)/$(ESTIMATE_ENGINE_STAGE).odb ARRAY_DB=$(ESTIMATE_ARRAY_DIR)/$(ESTIMATE_ARRAY_STAGE).odb \
		IR_ENGINE_PARASITICS=estimate IR_ARRAY_PARASITICS=estimate \
		CHECK_DATA="engine $(ESTIMATE_ENGINE_DIR)/$(ESTIMATE_ENGINE_STAGE) and top $(ESTIMATE_ARRAY_DIR)/$(ESTIMATE_ARRAY_STAGE), not routed, parasitics estimated from placement"

# scan_en reaches the sequencer through the clock unit's synchronizer alone, so no two of its registers can take
# different values of the pin; the case file gives the check a netlist that it must refuse
SCAN_EN_NETLIST ?= $(ARRAY_NETLIST)
SCAN_EN_ENGINE_VIEWS ?= $(ENGINE_VIEWS)
scan_en_check = SCAN_EN_NETLIST=$(1) SCAN_EN_ENGINE_VIEWS=$(SCAN_EN_ENGINE_VIEWS) SCAN_EN_OUT=$(2) \
	$(RUN_LAYOUT) scripts/scan_en_fanout.tcl > $(2)/session.log 2>&1

check_scan_en:
	@mkdir -p $(CHECKS_DIR)/scan_en
	@$(call scan_en_check,$(SCAN_EN_NETLIST),$(CHECKS_DIR)/scan_en) || { tail -20 $(CHECKS_DIR)/scan_en/session.log; exit 1; }
	@grep '^scan_en reaches one register' $(CHECKS_DIR)/scan_en/session.log

check_scan_en_case:
	@mkdir -p $(CHECKS_DIR)/scan_en_case
	@if $(call scan_en_check,tests/cases/scan_en_two_registers.v,$(CHECKS_DIR)/scan_en_case); then \
	  echo "FAIL: the scan_en check passed a netlist whose sequencer register takes the pin"; exit 1; fi
	@grep -q 'scan_en reaches more than' $(CHECKS_DIR)/scan_en_case/session.log \
	  || { echo "FAIL: the scan_en check stopped for another reason"; tail -5 $(CHECKS_DIR)/scan_en_case/session.log; exit 1; }
	@echo "pass: the scan_en check refuses tests/cases/scan_en_two_registers.v"

# the top's insertion delay for the integration notes: the mean clock arrival at its registers, from which the
# port budgets count, in each mode and corner, on the final database with the sign-off command's parasitics
INSERTION_SPEF_DIR ?= $(SIGNOFF_ARRAY_DIR)/parasitics
.PHONY: clock_insertion
clock_insertion:
	@mkdir -p $(CHECKS_DIR)/insertion
	@for mode in func shift capture; do for corner in slow fast; do \
	  INSERTION_MODE=$$mode INSERTION_CORNER=$$corner INSERTION_DB=$(ARRAY_DB) \
	  INSERTION_SPEF=$(INSERTION_SPEF_DIR)/$$([ $$corner = slow ] && echo SS || echo FF).spef \
	  $(RUN_LAYOUT) scripts/clock_insertion.tcl > $(CHECKS_DIR)/insertion/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/insertion/$${mode}_$$corner.log; exit 1; }; \
	  grep '^insertion' $(CHECKS_DIR)/insertion/$${mode}_$$corner.log || exit 1; \
	done; done
