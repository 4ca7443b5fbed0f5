# Checks run on every landing

SIGNOFF_JOBS ?= 4

.PHONY: test check-tool-cases check-cluster-function check-tile-function

test: check-tool-cases check-cluster-function check-tile-function ci-flow
	@echo "test: every check passed"

# input cases of the own scripts
check-tool-cases:
	tests/run_cases.sh

# function checks of each level
check-cluster-function:
	signoff run signoff/cluster.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/cluster.function

check-tile-function:
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/tile.function
