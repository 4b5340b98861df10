# Project-level targets: CI and models


.PHONY: ci model model-bad model-perf

# The test command: what CI runs on every landing
ci:
	bash scripts/ci.sh

# Reference model figures at ROW_DEPTH 2, 3 and 4
model-perf:
	$(MAKE) -C model perf

# Murphi model of the allocation pipeline, outside CI
model:
	$(MAKE) -C model/murphi model

# Slot rules that the Murphi models must find deadlocking, outside CI
model-bad:
	$(MAKE) -C model/murphi model-bad

# Release: every level to GDS, full sign-off and the own checks, outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
