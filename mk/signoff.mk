# Full sign-off: both levels to GDS, the sign-off runs and the own checks

CHECKS_DIR := build/checks
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 5400
FLAT_RUN := timeout $(CHECK_TIMEOUT) sta -threads $(CHECK_THREADS) -no_init -no_splash -exit
OWN_CHECKS := check-flat-timing check-clock-insertion check-slvt-share check-floorplan-measure \
    check-scan-tile check-scan-cluster check-scan-input-cone check-fourstate

.PHONY: signoff signoff-tile signoff-cluster own-checks $(OWN_CHECKS)

# Run one own check with its log, show its progress, and pass only on its
# PASS line. Arguments: name, log, command.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): running, log $(2)"
	@set -o pipefail; status=0; \
	{ $(3); } 2>&1 | tee $(2) | grep --line-buffered "^[a-z_]*: " || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL timed out after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "^[a-z_]*: PASS" $(2); then echo "$(1): FAIL, see $(2)"; exit 1; fi
endef

# Every step runs even when an earlier one fails, and the target fails if
# any did, so that one run lists every miss. The tile's whole run goes beside
# the cluster's layout, on CPUs of its own, because the cluster's stages up
# to global route use four CPUs only.
SIGNOFF_TILE_CPUS ?= 0-7

signoff:
	@status=0; \
	$(MAKE) --no-print-directory tile-final tile-views || status=1; \
	$(MAKE) --no-print-directory cluster-final & cluster=$$!; \
	taskset -c $(SIGNOFF_TILE_CPUS) $(MAKE) --no-print-directory signoff-tile || status=1; \
	wait $$cluster || status=1; \
	$(MAKE) --no-print-directory signoff-cluster || status=1; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { status=1; echo "signoff: own checks failed:$$failed"; \
	    echo "signoff: their rows in signoff/pending:"; grep -E "^[a-z_]+ " signoff/pending || true; }; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

# whole sign-off runs, the tile first because the cluster's levels check
# reads its report
SIGNOFF_RUN_JOBS ?= 8

signoff-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_RUN_JOBS) --record --out build/signoff/tile

signoff-cluster:
	signoff run signoff/cluster.toml -j $(SIGNOFF_RUN_JOBS) --record --out build/signoff/cluster

own-checks: $(OWN_CHECKS)

# flat setup and hold, each mode at each corner in a session of its own
check-flat-timing:
	@for mode in func shift; do for corner in SS FF; do \
	    $(MAKE) --no-print-directory flat-timing-$$mode-$$corner || failed=1; \
	done; done; [ -z "$$failed" ]

flat-timing-%:
	$(call run_check,flat_timing,$(CHECKS_DIR)/flat_timing_$*.log,\
	    FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) $(FLAT_RUN) tools/flat_timing.tcl)

check-clock-insertion:
	$(call run_check,clock_insertion,$(CHECKS_DIR)/clock_insertion.log,\
	    FLAT_CORNER=SS $(FLAT_RUN) tools/clock_insertion.tcl)

check-slvt-share:
	$(call run_check,slvt_share,$(CHECKS_DIR)/slvt_share.log,python3 tools/slvt_share.py)

check-floorplan-measure:
	$(call run_check,floorplan_measure,$(CHECKS_DIR)/floorplan_measure.log,\
	    timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 tools/floorplan_measure.tcl)

check-scan-tile:
	$(call run_check,scan_shift,$(CHECKS_DIR)/scan_tile.log,\
	    python3 tools/scan_shift.py tile --jobs $(CHECK_THREADS) --out $(CHECKS_DIR)/scan)

check-scan-cluster:
	$(call run_check,scan_shift,$(CHECKS_DIR)/scan_cluster.log,\
	    python3 tools/scan_shift.py cluster --jobs $(CHECK_THREADS) --out $(CHECKS_DIR)/scan)

# the structure on which the func mode's setup exception on scan_in rests
check-scan-input-cone:
	$(call run_check,scan_input_cone,$(CHECKS_DIR)/scan_input_cone.log,python3 tools/scan_input_cone.py)

check-fourstate:
	$(call run_check,fourstate,$(CHECKS_DIR)/fourstate.log,\
	    python3 tools/fourstate.py --out $(CHECKS_DIR)/fourstate)

# IR drop maps of both rails of each level, drawn from the voltage files of
# the sign-off runs' ir check at the supply that the check's log states
.PHONY: ir-maps
# (a run of the ir check alone, with its own --out, is named by
# IR_MAP_TILE_RUN or IR_MAP_CLUSTER_RUN).
IR_MAP_DIR := build/ir_maps
IR_MAP_TILE_RUN ?= build/signoff/tile
IR_MAP_CLUSTER_RUN ?= build/signoff/cluster
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@for level in tile cluster; do for net in VDD VSS; do \
	    if [ $$level = tile ]; then dir=$(IR_MAP_TILE_RUN)/ir; extra="--scale 3"; \
	    else dir=$(IR_MAP_CLUSTER_RUN)/ir; extra="--scale 1 --bumps $(CLUSTER_DIR)/bumps/bumps.csv"; fi; \
	    supply=$$(awk -F: '/^Supply voltage/ {sub(/ *V$$/, "", $$2); print $$2 + 0; exit}' $$dir/$$net.log) || exit 1; \
	    [ -n "$$supply" ] || { echo "ir-maps: no supply voltage in $$dir/$$net.log"; exit 1; }; \
	    python3 tools/ir_map.py $$dir/$$net.voltage.csv --supply $$supply --net $$net --bin 2 $$extra \
	        --out $(IR_MAP_DIR)/$$level-$$net.png || exit 1; \
	done; done
