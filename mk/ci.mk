# the test command of the README: function checks, both levels through placement, and the flow's own checks
.PHONY: ci
ci:
	python3 scripts/ci.py
