include tools/*.mk
include mk/*.mk

.PHONY: synth floorplan place clock images eqcheck check_floorplan

synth: engine_synth
floorplan: engine_floorplan
place: engine_place
clock: engine_clock
images: engine_images
eqcheck: engine_eqcheck
check_floorplan: engine_check
