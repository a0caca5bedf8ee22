MODEL_DIR := build/model
MODEL_NAMES := return_tracker page_table_cache
MODEL_TIME_LIMIT := 300

# the cache model steps a clock every cycle, so it is never stuck; its liveness property checks progress
MODEL_FLAGS_return_tracker :=
MODEL_FLAGS_page_table_cache := --deadlock-detection off

.PHONY: model $(MODEL_NAMES:%=model_%)

model: $(MODEL_NAMES:%=model_%)

# a verifier that finds an error exits 1; one that runs out of time or prints no verdict fails as well
$(MODEL_NAMES:%=model_%): model_%: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing, install Debian's package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_FLAGS_$*) --output $(MODEL_DIR)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -v 'thread [0-9]*:' $(MODEL_DIR)/$*.log | tail -25; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/$*.log
