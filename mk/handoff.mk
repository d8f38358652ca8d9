# ==========================================================================
# handoff.mk
# Cluster hand-off folder for chip integration
# ==========================================================================

HANDOFF_DIR ?= $(BUILD)/handoff
RUN         ?= unnamed

.PHONY: handoff handoff-clear

# --------------------------------------------------------------------------
# Sign-off runs
# --------------------------------------------------------------------------

# The flat timing reads each level's netlist and parasitics from its
# sign-off run, and a run from make signoff serves as well
SIGNOFF_REPORTS := $(SIGNOFF_DIR)/sad_slice/report.json $(SIGNOFF_DIR)/sad_cluster/report.json

$(SIGNOFF_DIR)/sad_slice/report.json:   $(call stamp,$(SLICE_LAYOUT).gds $(SLICE_VIEWS))
$(SIGNOFF_DIR)/sad_cluster/report.json: $(call stamp,$(CLUSTER_LAYOUT).gds $(CLUSTER_VIEWS))

$(SIGNOFF_DIR)/%/report.json:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_VARS_$*)

# --------------------------------------------------------------------------
# Flat timing reports
# --------------------------------------------------------------------------

FLAT_TIMING_OUT     := $(CHECKS_OUT)/flat_timing
FLAT_TIMING_REPORTS := $(addprefix $(FLAT_TIMING_OUT)/,budgets.rpt clocks_SS.rpt clocks_FF.rpt \
                       excerpt_func_SS.rpt excerpt_func_FF.rpt excerpt_shift_SS.rpt excerpt_shift_FF.rpt)
FLAT_TIMING_INPUTS  := $(wildcard scripts/flat_*.tcl) $(sad_cluster_SDC) \
                       constraints/sad_slice_budgets.sdc constraints/sad_slice_sensor.sdc

# Flat timing exits 1 on any slack or budget miss, and until sign-off the
# misses stand in signoff/pending. The hand-off therefore keeps reports
# with such misses, but stops on any other failure, such as a session that
# did not finish or a budget table without rows.
FLAT_TIMING_LOG    := $(FLAT_TIMING_OUT)/flat_timing.log
FLAT_TIMING_MISSES := ^FAIL [^:]+: (setup|hold) slack -?[0-9.]+ ps in |^FAIL budget of [^:]+: (minimum )?-?[0-9.]+ ps at

$(FLAT_TIMING_REPORTS) &: $(SIGNOFF_REPORTS) $(call stamp,$(FLAT_TIMING_INPUTS))
	@for report in $(SIGNOFF_REPORTS); do \
	    grep -q '"verdict": "\(PASS\|OPEN\)"' $$report && continue; \
	    echo "handoff: $$report gives neither PASS nor OPEN, so its level needs a whole sign-off run"; \
	    exit 1; \
	done
	@mkdir -p $(FLAT_TIMING_OUT)
	rm -f $(FLAT_TIMING_REPORTS)
	$(MAKE) --no-print-directory flat-timing > $(FLAT_TIMING_LOG) 2>&1 || true
	@if ! grep '^flat_timing' $(FLAT_TIMING_LOG) \
	    || grep '^FAIL' $(FLAT_TIMING_LOG) | grep -v -E '$(FLAT_TIMING_MISSES)'; then \
	    rm -f $(FLAT_TIMING_REPORTS); \
	    echo "handoff: flat timing failed other than by slack or budget misses, see $(FLAT_TIMING_LOG)"; \
	    exit 1; \
	fi

# --------------------------------------------------------------------------
# Stand-alone SDC
# --------------------------------------------------------------------------

# The committed SDC files source the sign-off command's installed helper
# for the mean clock arrival, which chip integration does not have. The
# hand-off gets plain SDC files instead, whose budgets name the clock pin
# of the register that each level's sign-off run took as its mean. That
# run takes another register at each corner. On the rebuilt release 1.0
# cluster the best single register missed the three by up to 2.5 ps, so
# the cluster gets a file for each mode and corner. The slice's budgets
# name one register, which the script holds to 0.5 ps of all three.
HANDOFF_SDC_DIR    := $(BUILD)/handoff_sdc
HANDOFF_SDC_NAMES  := $(foreach mode,func shift,$(foreach corner,ss tt ff,constraints/sad_cluster_$(mode)_$(corner).sdc)) \
                      constraints/sad_slice_budgets.sdc
HANDOFF_SDC        := $(addprefix $(HANDOFF_SDC_DIR)/,$(HANDOFF_SDC_NAMES))
HANDOFF_SDC_INPUTS := scripts/handoff_sdc.tcl scripts/handoff_timing.tcl $(sad_cluster_SDC) $(sad_slice_SDC)
HANDOFF_SDC_CHECK  := $(CHECKS_OUT)/handoff_sdc

$(HANDOFF_SDC) &: $(SIGNOFF_REPORTS) $(call stamp,$(HANDOFF_SDC_INPUTS) $(CLUSTER_LAYOUT).v $(CLUSTER_LAYOUT).spef \
		$(SLICE_LAYOUT).v $(SLICE_LAYOUT).spef $(SLICE_VIEWS))
	rm -rf $(HANDOFF_SDC_DIR)
	tclsh scripts/handoff_sdc.tcl -by_corner -top sad_cluster -signoff $(SIGNOFF_DIR)/sad_cluster \
	    -netlist $(CLUSTER_LAYOUT).v -spef $(CLUSTER_LAYOUT).spef -libs '$(filter %.lib,$(SLICE_VIEWS))' \
	    -out $(HANDOFF_SDC_DIR) func=constraints/sad_cluster_func.sdc shift=constraints/sad_cluster_shift.sdc
	tclsh scripts/handoff_sdc.tcl -top sad_slice -signoff $(SIGNOFF_DIR)/sad_slice \
	    -netlist $(SLICE_LAYOUT).v -spef $(SLICE_LAYOUT).spef -libs '$(filter %.lib,$(SENSOR_VIEWS))' \
	    -out $(HANDOFF_SDC_DIR) func=constraints/sad_slice_func.sdc:constraints/sad_slice_budgets.sdc

# --------------------------------------------------------------------------
# Hand-off folder
# --------------------------------------------------------------------------

# Netlists and parasitics of both levels, since the slices are macros in
# the cluster's netlist
HANDOFF_LAYOUT := \
	sad_cluster.gds=$(CLUSTER_LAYOUT).gds \
	sad_cluster.v=$(CLUSTER_LAYOUT).v \
	sad_slice.v=$(SLICE_LAYOUT).v \
	sad_cluster.spef=$(CLUSTER_LAYOUT).spef \
	sad_slice.spef=$(SLICE_LAYOUT).spef

HANDOFF_VIEWS := $(foreach view,$(CLUSTER_VIEWS),$(notdir $(view))=$(view))

# Stand-alone SDC files, written from the committed ones with the
# reference registers of the sign-off runs (below)
HANDOFF_CONSTRAINTS := $(foreach sdc,$(HANDOFF_SDC_NAMES),$(sdc)=$(HANDOFF_SDC_DIR)/$(sdc))

# The cluster's sign-off times the slices by their Liberty views, which the
# folder carries so that its SDC gives the same port slacks
HANDOFF_SLICE := $(foreach view,$(filter %.lib,$(SLICE_VIEWS)),$(notdir $(view))=$(view))

# Listed by name rather than by wildcard, so that a missing view is caught
HANDOFF_SENSOR := $(foreach file,views/sad_thermal_sensor.lef views/sad_thermal_sensor_ss.lib \
                  views/sad_thermal_sensor_tt.lib views/sad_thermal_sensor_ff.lib \
                  tb/models/sad_thermal_sensor.sv tb/models/sad_sensor_env_pkg.sv,$(file)=$(file))

HANDOFF_FLAT_TIMING := $(foreach report,$(FLAT_TIMING_REPORTS),flat_timing/$(notdir $(report))=$(report))

HANDOFF_FILES := $(HANDOFF_LAYOUT) $(HANDOFF_VIEWS) $(HANDOFF_SLICE) $(HANDOFF_CONSTRAINTS) $(HANDOFF_SENSOR) \
                 $(HANDOFF_FLAT_TIMING)

# An earlier folder is removed first, so that a failed hand-off leaves none
handoff-clear:
	rm -rf $(HANDOFF_DIR)

# Built files only, so that the script names every missing source itself.
# The folder's own netlist, parasitics, Liberty and SDC must then give the
# cluster's sign-off port slacks in a fresh OpenSTA session, or the folder
# is removed.
handoff: handoff-clear $(CLUSTER_LAYOUT).gds $(CLUSTER_LAYOUT).v $(CLUSTER_LAYOUT).spef $(SLICE_LAYOUT).v $(SLICE_LAYOUT).spef \
		$(CLUSTER_VIEWS) $(SLICE_VIEWS) $(HANDOFF_SDC) $(FLAT_TIMING_REPORTS)
	sh scripts/handoff.sh $(HANDOFF_DIR) '$(RUN)' $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_SDC_CHECK) && mkdir -p $(HANDOFF_SDC_CHECK)
	tclsh scripts/check_handoff_sdc.tcl $(HANDOFF_DIR) $(SIGNOFF_DIR)/sad_cluster $(HANDOFF_SDC_CHECK) \
	    > $(HANDOFF_SDC_CHECK)/check.log 2>&1 \
	    || (cat $(HANDOFF_SDC_CHECK)/check.log; rm -rf $(HANDOFF_DIR); \
	        echo "handoff: the folder's SDC does not give the sign-off port slacks, so no folder is left"; exit 1)
	@cat $(HANDOFF_SDC_CHECK)/check.log
