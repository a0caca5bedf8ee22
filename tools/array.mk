# the top's synthesis keeps the engine as a black box timed by its view
SYNTHESIZE_ARRAY := gatesyn tools/synth_array.tcl
