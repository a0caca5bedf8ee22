# both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff_engine signoff_array

signoff_engine: engine_views engine_gds
	signoff run signoff/kv_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/kv_engine

signoff_array: array_gds
	signoff run signoff/kv_array.toml -j $(SIGNOFF_JOBS) --out build/signoff/kv_array

# one whole sign-off run at a time, the engine first, since the top's levels check reads the engine's run
signoff:
	$(MAKE) signoff_engine
	$(MAKE) signoff_array
	$(MAKE) checks
