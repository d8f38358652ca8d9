# ==========================================================================
# signoff.mk
# Both levels to GDS, then sign-off and the project's checks
# ==========================================================================

SIGNOFF ?= signoff

.PHONY: signoff signoff-slice signoff-cluster

# Each level's whole sign-off run, into build/signoff/NAME
signoff-slice: $(BUILD)/sad_slice/6_final.gds $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/sad_slice.toml

signoff-cluster: $(BUILD)/sad_cluster/6_final.gds
	$(SIGNOFF) run signoff/sad_cluster.toml

# Every step runs in order, and the last line counts them
SIGNOFF_STEPS := \
	signoff-slice \
	signoff-cluster \
	"scan-sim LEVEL=sad_slice NETLIST=$(BUILD)/sad_slice/6_final.v" \
	"scan-sim LEVEL=sad_cluster NETLIST=$(BUILD)/sad_cluster/6_final.v SLICE_NETLIST=$(BUILD)/sad_slice/6_final.v" \
	"reset-sim NETLIST=$(BUILD)/sad_cluster/6_final.v SLICE_NETLIST=$(BUILD)/sad_slice/6_final.v" \
	flat-timing \
	"check-floorplan LEVEL=sad_slice" \
	"check-floorplan LEVEL=sad_cluster" \
	check-vt \
	"check-sensor LEVEL=sad_slice" \
	"check-sensor LEVEL=sad_cluster"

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
