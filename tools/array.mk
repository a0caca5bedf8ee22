# the top's synthesis keeps the engine as a black box timed by its view
SYNTHESIZE_ARRAY := gatesyn tools/synth_array.tcl

# equivalence of the top's synthesized and final netlists with the RTL
ARRAY_DIR ?= build/kv_array
prove_array = tools/prove_array.sh $(1) $(2) $(ARRAY_DIR)/synth/stages $(3) $(ARRAY_RTL)

.PHONY: array_eqcheck
array_eqcheck: $(ARRAY_DIR)/eqcheck/synth.pass $(ARRAY_DIR)/eqcheck/final.pass

$(ARRAY_DIR)/eqcheck/synth.pass: $(ARRAY_DIR)/synth/kv_array.v tools/prove_array.sh
	mkdir -p $(@D)
	$(call prove_array,$(ARRAY_DIR)/eqcheck/synth,$<,plain) > $@.new && mv $@.new $@

$(ARRAY_DIR)/eqcheck/final.pass: $(ARRAY_DIR)/final/kv_array.v $(ARRAY_DIR)/synth/kv_array.v tools/prove_array.sh
	mkdir -p $(@D)
	$(call prove_array,$(ARRAY_DIR)/eqcheck/final,$<,scan) > $@.new && mv $@.new $@
