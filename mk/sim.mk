# ==========================================================================
# sim.mk
# Scan shift and reset simulations on netlists
# ==========================================================================

BUILD ?= build

.PHONY: scan-sim reset-sim

# The netlist that the level hands on, else the latest from the scan stage
# on, unless given
latest_netlist = $(firstword $(wildcard $(BUILD)/$(1)/$($(1)_LAYOUT).v) $(lastword $(sort $(wildcard $(BUILD)/$(1)/[3-8]_*.v))))

NETLIST       ?= $(call latest_netlist,$(LEVEL))
SLICE_NETLIST ?= $(call latest_netlist,sad_slice)

scan-sim: LEVEL ?= sad_slice
scan-sim:
	tclsh scripts/sim_scan_shift.tcl $(LEVEL) $(NETLIST) $(if $(filter sad_cluster,$(LEVEL)),$(SLICE_NETLIST))

reset-sim: LEVEL ?= sad_cluster
reset-sim:
	tclsh scripts/sim_reset_xprop.tcl $(LEVEL) $(NETLIST) $(SLICE_NETLIST)
