# a stamp holds the hashes of a stage's inputs and is rewritten only when they change,
# so a stage is redone on a change of content, never of date alone
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:
