# ==========================================================================
# signoff.mk
# Both levels to GDS, then sign-off and the project's checks
# ==========================================================================

SIGNOFF ?= signoff

# Options of the whole runs, such as --record
SIGNOFF_ARGS ?=

# The stage each level hands on, for its sign-off configuration
SIGNOFF_VARS_sad_slice   :=
SIGNOFF_VARS_sad_cluster := -D layout=$(sad_cluster_LAYOUT)

.PHONY: signoff signoff-slice signoff-cluster bumps check-bumps release

# Each level's whole sign-off run, into build/signoff/NAME
signoff-slice: $(SLICE_LAYOUT).gds $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/sad_slice.toml $(SIGNOFF_ARGS)

signoff-cluster: $(CLUSTER_LAYOUT).gds $(CLUSTER_VIEWS)
	$(SIGNOFF) run signoff/sad_cluster.toml $(SIGNOFF_VARS_sad_cluster) $(SIGNOFF_ARGS)

# The cluster's bump map, written from its power grid into the sign-off
# configuration, and a check that the committed map matches the grid
BUMP_INPUTS := $(BUILD)/sad_cluster/4_pdn.odb $(BUILD)/sad_slice/4_pdn.odb scripts/write_bumps.tcl
write_bumps  = CLUSTER_DB=$(BUILD)/sad_cluster/4_pdn.odb SLICE_DB=$(BUILD)/sad_slice/4_pdn.odb OUTPUT=$(1) \
               $(OPENROAD) -exit -no_init scripts/write_bumps.tcl

bumps: $(BUMP_INPUTS)
	$(call write_bumps,signoff/sad_cluster_bumps.toml)

check-bumps: $(BUMP_INPUTS)
	$(call write_bumps,$(BUILD)/sad_cluster/bumps.toml)
	cmp $(BUILD)/sad_cluster/bumps.toml signoff/sad_cluster_bumps.toml \
	    || (echo "FAIL signoff/sad_cluster_bumps.toml is not the map of this grid: run make bumps"; exit 1)

# Every step runs in order, and the last line counts them
SIGNOFF_STEPS := \
	signoff-slice \
	check-bumps \
	signoff-cluster \
	"scan-sim LEVEL=sad_slice NETLIST=$(SLICE_LAYOUT).v" \
	"scan-sim LEVEL=sad_cluster NETLIST=$(CLUSTER_LAYOUT).v SLICE_NETLIST=$(SLICE_LAYOUT).v" \
	"reset-sim NETLIST=$(CLUSTER_LAYOUT).v SLICE_NETLIST=$(SLICE_LAYOUT).v" \
	flat-timing \
	"check-floorplan LEVEL=sad_slice" \
	"check-floorplan LEVEL=sad_cluster" \
	check-vt \
	"check-sensor LEVEL=sad_slice" \
	sensor-grid \
	check-instances

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; \
	    fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release: every step of make signoff, whose whole runs write their
# figures to runs/signoff.csv, then each level's run with the release bars,
# which judge those figures, into folders of their own so that the whole
# runs' netlists and parasitics stay for the flat timing and the hand-off.
# Every part runs even when one before it failed, and the last line gives
# the verdict of all three.
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--record || status=1; \
	$(SIGNOFF) run signoff/sad_slice.toml --release --out $(SIGNOFF_DIR)/release/sad_slice || status=1; \
	$(SIGNOFF) run signoff/sad_cluster.toml $(SIGNOFF_VARS_sad_cluster) --release --out $(SIGNOFF_DIR)/release/sad_cluster || status=1; \
	if [ $$status -eq 0 ]; then echo "release: passed"; else echo "release: FAILED"; fi; \
	exit $$status
