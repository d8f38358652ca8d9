# ==========================================================================
# Makefile
# Mendoza-SAD implementation flow by level
# ==========================================================================

YOSYS    ?= yosys
OPENROAD ?= openroad
BUILD    := build

.PHONY: all slice cluster clean-slice clean-cluster FORCE
all: slice cluster

include mk/stamps.mk
include mk/flow.mk
include mk/sim.mk
include mk/checks.mk
include mk/signoff.mk
include mk/ci.mk
include mk/handoff.mk

# Slice to GDS, then its views for the cluster and its shift mode reports
slice: $(BUILD)/sad_slice/5_2_placed.png $(SLICE_LAYOUT).gds $(SLICE_LAYOUT).png $(SLICE_VIEWS) \
	$(BUILD)/sad_slice/6_clock_shift.rpt $(BUILD)/sad_slice/8_route_shift.rpt

# Cluster to GDS, with the slice's GDS merged, its views for the chip and
# its shift mode reports
cluster: $(BUILD)/sad_cluster/5_2_placed.png $(CLUSTER_LAYOUT).gds $(CLUSTER_LAYOUT).png $(CLUSTER_VIEWS) \
	$(BUILD)/sad_cluster/6_clock_shift.rpt $(BUILD)/sad_cluster/8_route_shift.rpt

clean-slice:
	rm -rf $(BUILD)/sad_slice $(BUILD)/stamps/$(BUILD)/sad_slice

clean-cluster:
	rm -rf $(BUILD)/sad_cluster $(BUILD)/stamps/$(BUILD)/sad_cluster
