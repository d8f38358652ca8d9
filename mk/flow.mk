# ==========================================================================
# flow.mk
# Stage rules for each level
# ==========================================================================

RTL_FILES    := $(wildcard rtl/*.sv)

# Synthesis parses every unit, but a level's netlist comes only from its own
# hierarchy, so a change in one of the top's units does not rerun the slice
CLUSTER_RTL     := $(addprefix rtl/,sad_cluster.sv sad_bottom_station.sv sad_station_grant.sv sad_cfg_decode.sv \
                   sad_clock_divider.sv sad_reset_sync.sv sad_sensor_readout.sv sad_spine_response.sv)
sad_slice_RTL   := $(filter-out $(CLUSTER_RTL),$(RTL_FILES))
sad_cluster_RTL := $(RTL_FILES)
sad_slice_SDC   := constraints/derate.sdc $(wildcard constraints/sad_slice*.sdc)
sad_cluster_SDC := constraints/derate.sdc $(wildcard constraints/sad_cluster*.sdc)
SENSOR_VIEWS := views/sad_thermal_sensor.lef $(wildcard views/sad_thermal_sensor_*.lib)
SLICE_VIEWS  := $(addprefix $(BUILD)/sad_slice/,sad_slice.lef sad_slice_ss.lib sad_slice_tt.lib sad_slice_ff.lib)
LOAD_SCRIPTS := flow/lib/asap7.tcl flow/lib/load.tcl flow/lib/report.tcl flow/lib/save.tcl

sad_slice_VIEWS   := $(SENSOR_VIEWS)
sad_cluster_VIEWS := $(SENSOR_VIEWS) $(SLICE_VIEWS)

# Clock balancing procedures of each level's clock stage
sad_slice_CLOCK_SCRIPTS   := flow/lib/clock_balance.tcl flow/lib/clock_skew.tcl
sad_cluster_CLOCK_SCRIPTS := flow/lib/clock_balance.tcl flow/lib/clock_skew.tcl

# Each level's own edits on global routes
sad_slice_GROUTE_SCRIPTS   := flow/sad_slice/global_route.tcl flow/sad_slice/global_route_repaired.tcl \
                              flow/lib/clock_balance.tcl flow/lib/clock_skew.tcl
sad_cluster_GROUTE_SCRIPTS := flow/sad_cluster/global_route.tcl flow/sad_cluster/global_route_repaired.tcl \
                              flow/lib/clock_balance.tcl flow/lib/clock_skew.tcl

# Database that each level's detailed route starts from. The cluster
# repairs scan shift hold on its global routes first, in a session of its
# own.
sad_slice_ROUTE_INPUT   := 7_groute
sad_cluster_ROUTE_INPUT := 7_groute_shift

# Detailed routing threads of each level. Each count is fixed, because the
# router's result follows it.
sad_slice_ROUTE_THREADS   := 12
sad_cluster_ROUTE_THREADS := 14

# Layout that each level hands on. The slice's final stage missed the
# scan_out budget by 12 ps (run r42), which its ECO mends by Vt swaps in
# place. The cluster's ECO repairs hold at FF (run r34), and its delay
# cells cost one input path 5.5 ps of setup at SS (run r43), which Vt
# swaps on the routed ECO database mend.
sad_slice_LAYOUT   := 9_eco
sad_cluster_LAYOUT := 10_vt
SLICE_LAYOUT       := $(BUILD)/sad_slice/$(sad_slice_LAYOUT)
CLUSTER_LAYOUT     := $(BUILD)/sad_cluster/$(sad_cluster_LAYOUT)

# Layout inputs of the GDS: the kit's cells, macro LEFs, and the GDS of
# every macro that has one. The SRAMs and the sensor have none.
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
CELL_LEFS       := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS        := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
sad_slice_LEFS  := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef views/sad_thermal_sensor.lef
sad_slice_GDS   :=
sad_cluster_LEFS := $(sad_slice_LEFS) $(BUILD)/sad_slice/sad_slice.lef
sad_cluster_GDS := $(BUILD)/sad_slice/$(sad_slice_LAYOUT).gds
GDS_ALLOW_EMPTY := fakeregfile_.*|sad_thermal_sensor
CLUSTER_VIEWS   := $(addprefix $(BUILD)/sad_cluster/,sad_cluster.lef sad_cluster_ss.lib sad_cluster_tt.lib sad_cluster_ff.lib)

# Scripts of a session in one sign-off mode
SHIFT_SCRIPTS := flow/lib/shift_timing.tcl flow/lib/load_mode.tcl flow/lib/asap7.tcl flow/lib/report.tcl flow/lib/report_mode.tcl

# Tool runs, each with its log and run time beside its output
TIME := /usr/bin/time -f "%e s elapsed, %M kB"

run_yosys    = DESIGN=$(1) $(TIME) -o $(3).time $(YOSYS) -c $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
THREADS ?= 8
run_openroad = DESIGN=$(1) $(TIME) -o $(3).time $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
run_image    = DESIGN=$(1) QT_QPA_PLATFORM=offscreen IMAGE_INPUT=$(2) IMAGE_OUTPUT=$(3) \
               $(OPENROAD) -gui -no_init flow/lib/image.tcl > $(basename $(3))_image.log 2>&1 || (tail -30 $(basename $(3))_image.log; exit 1)

define flow_stages

# Synthesis
$(BUILD)/$(1)/1_synth.v: $(call stamp,$($(1)_RTL) flow/lib/synth.tcl flow/lib/asap7.tcl flow/$(1)/setup.tcl $(SENSOR_VIEWS))
	@mkdir -p $$(@D)
	$$(call run_yosys,$(1),flow/lib/synth.tcl,$(BUILD)/$(1)/1_synth.log)

# Floorplan
$(BUILD)/$(1)/2_floorplan.odb: $(call stamp,$(BUILD)/$(1)/1_synth.v flow/lib/floorplan.tcl \
		flow/lib/floorplan_procs.tcl flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl \
		$(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log)

# Scan flops
$(BUILD)/$(1)/3_scan.odb: $(call stamp,$(BUILD)/$(1)/2_floorplan.odb flow/lib/scan.tcl \
		flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/scan.tcl,$(BUILD)/$(1)/3_scan.log)

# Power grid
$(BUILD)/$(1)/4_pdn.odb: $(call stamp,$(BUILD)/$(1)/3_scan.odb flow/lib/pdn.tcl \
		flow/$(1)/pdn.tcl flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/pdn.tcl,$(BUILD)/$(1)/4_pdn.log)

# Global placement and scan chains
$(BUILD)/$(1)/5_1_global.odb: $(call stamp,$(BUILD)/$(1)/4_pdn.odb flow/lib/place.tcl \
		flow/lib/scan_chains.tcl flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/place.tcl,$(BUILD)/$(1)/5_1_global.log)

# Repair and legal placement
$(BUILD)/$(1)/5_2_placed.odb: $(call stamp,$(BUILD)/$(1)/5_1_global.odb flow/lib/repair.tcl flow/lib/fanout_tree.tcl \
		flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/repair.tcl,$(BUILD)/$(1)/5_2_placed.log)

# Clock tree, setup and hold repair
$(BUILD)/$(1)/6_clock.odb: $(call stamp,$(BUILD)/$(1)/5_2_placed.odb flow/lib/clock.tcl \
		$($(1)_CLOCK_SCRIPTS) flow/lib/scan_chains.tcl \
		flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/clock.tcl,$(BUILD)/$(1)/6_clock.log)

# Global route
$(BUILD)/$(1)/7_groute.odb: $(call stamp,$(BUILD)/$(1)/6_clock.odb flow/lib/global_route.tcl \
		$($(1)_GROUTE_SCRIPTS) flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/global_route.tcl,$(BUILD)/$(1)/7_groute.log)

# Scan shift hold on global routes
$(BUILD)/$(1)/7_groute_shift.odb: $(call stamp,$(BUILD)/$(1)/7_groute.odb flow/lib/global_route_shift.tcl \
		$(SHIFT_SCRIPTS) flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/global_route_shift.tcl,$(BUILD)/$(1)/7_groute_shift.log)

# Detailed route
$(BUILD)/$(1)/8_route.odb: $(call stamp,$(BUILD)/$(1)/$($(1)_ROUTE_INPUT).odb flow/lib/route.tcl \
		flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	ROUTE_INPUT=$($(1)_ROUTE_INPUT) ROUTE_THREADS=$($(1)_ROUTE_THREADS) $$(call run_openroad,$(1),flow/lib/route.tcl,$(BUILD)/$(1)/8_route.log)

# Fill, final database, netlist and extracted timing
$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: $(call stamp,$(BUILD)/$(1)/8_route.odb \
		flow/lib/final.tcl flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/final.tcl,$(BUILD)/$(1)/6_final.log)

# KLayout technology with the LEFs the layout was made with, by paths from
# the DEF's folder
$(BUILD)/$(1)/klayout.lyt: $(call stamp,$(PLATFORM_DIR)/KLayout/asap7.lyt flow/$(1)/setup.tcl)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $$@ --reference-dir $(BUILD)/$(1) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $($(1)_LEFS)

# Stream out with the platform's layer map, cells kept as instances
$(BUILD)/$(1)/$($(1)_LAYOUT).gds: $(call stamp,$(BUILD)/$(1)/$($(1)_LAYOUT).def $(BUILD)/$(1)/klayout.lyt $($(1)_GDS))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIME) -o $(BUILD)/$(1)/$($(1)_LAYOUT)_gds.log.time \
	    klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/$($(1)_LAYOUT).def \
	    -rd in_files="$(CELL_GDS) $($(1)_GDS)" -rd seal_file="" -rd out_file=$$@ \
	    -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/$($(1)_LAYOUT)_gds.log 2>&1 \
	    || (tail -30 $(BUILD)/$(1)/$($(1)_LAYOUT)_gds.log; exit 1)

# Routed picture
$(BUILD)/$(1)/$($(1)_LAYOUT).png: $(call stamp,$(BUILD)/$(1)/$($(1)_LAYOUT).odb flow/lib/image_final.tcl)
	DESIGN=$(1) QT_QPA_PLATFORM=offscreen IMAGE_INPUT=$(BUILD)/$(1)/$($(1)_LAYOUT).odb IMAGE_OUTPUT=$$@ \
	    $(OPENROAD) -gui -no_init flow/lib/image_final.tcl > $(BUILD)/$(1)/$($(1)_LAYOUT)_image.log 2>&1 \
	    || (tail -30 $(BUILD)/$(1)/$($(1)_LAYOUT)_image.log; exit 1)

# Layout picture
$(BUILD)/$(1)/5_2_placed.png: $(call stamp,$(BUILD)/$(1)/5_2_placed.odb flow/lib/image.tcl flow/$(1)/setup.tcl)
	$$(call run_image,$(1),$(BUILD)/$(1)/5_2_placed.odb,$$@)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-repair $(1)-clock \
	$(1)-groute $(1)-route $(1)-final
$(1)-synth:     $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-scan:      $(BUILD)/$(1)/3_scan.odb
$(1)-pdn:       $(BUILD)/$(1)/4_pdn.odb
$(1)-place:     $(BUILD)/$(1)/5_1_global.odb
$(1)-repair:    $(BUILD)/$(1)/5_2_placed.odb
$(1)-clock:     $(BUILD)/$(1)/6_clock.odb $(BUILD)/$(1)/6_clock_shift.rpt
$(1)-groute:    $(BUILD)/$(1)/7_groute.odb
$(1)-route:     $(BUILD)/$(1)/8_route.odb $(BUILD)/$(1)/8_route_shift.rpt
$(1)-final:     $(BUILD)/$(1)/$($(1)_LAYOUT).gds $(BUILD)/$(1)/$($(1)_LAYOUT).png

endef

$(foreach design,sad_slice sad_cluster,$(eval $(call flow_stages,$(design))))

# Scan shift mode of a stage, timed in a session of its own with the
# sign-off SDC of the mode
# The shift report of a stage, one session a corner: the slow session
# extracts where asked, and the fast one reads that extraction
run_shift     = STAGE=$(2) PARASITICS=$(3) MODE_CORNER=slow \
                $(call run_openroad,$(1),flow/lib/shift_timing.tcl,$(BUILD)/$(1)/$(2)_shift_slow.log) && \
                STAGE=$(2) PARASITICS=$(if $(filter extract,$(3)),$(BUILD)/$(1)/$(2)_shift.spef,$(3)) MODE_CORNER=fast \
                $(call run_openroad,$(1),flow/lib/shift_timing.tcl,$(BUILD)/$(1)/$(2)_shift_fast.log) && \
                cat $(BUILD)/$(1)/$(2)_shift_slow.rpt $(BUILD)/$(1)/$(2)_shift_fast.rpt > $(BUILD)/$(1)/$(2)_shift.rpt

define eco_stages

# Shift reports of the clock and route stages
$(BUILD)/$(1)/6_clock_shift.rpt: $(call stamp,$(BUILD)/$(1)/6_clock.odb $(SHIFT_SCRIPTS) flow/$(1)/setup.tcl $($(1)_SDC))
	$$(call run_shift,$(1),6_clock,placement)

$(BUILD)/$(1)/8_route_shift.rpt: $(call stamp,$(BUILD)/$(1)/8_route.odb $(SHIFT_SCRIPTS) flow/$(1)/setup.tcl $($(1)_SDC))
	$$(call run_shift,$(1),8_route,extract)

# ECO on the routed database with the final stage's extraction: shift
# repair in its own session, then the level's edits and func repair,
# incremental detailed route, fill and SPEF
$(BUILD)/$(1)/9_eco_shift.odb: $(call stamp,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
		flow/lib/eco_shift.tcl $(wildcard flow/$(1)/eco_shift.tcl) $(ECO_SCRIPTS) flow/$(1)/setup.tcl $($(1)_SDC))
	$$(call run_openroad,$(1),flow/lib/eco_shift.tcl,$(BUILD)/$(1)/9_eco_shift_repair.log)

$(BUILD)/$(1)/9_eco.odb $(BUILD)/$(1)/9_eco.def $(BUILD)/$(1)/9_eco.v $(BUILD)/$(1)/9_eco.spef &: $(call stamp,$(BUILD)/$(1)/9_eco_shift.odb \
		$(BUILD)/$(1)/6_final.spef flow/lib/eco.tcl flow/$(1)/eco.tcl $($(1)_ECO_SCRIPTS) \
		$(ECO_SCRIPTS) flow/$(1)/setup.tcl $($(1)_SDC))
	ROUTE_THREADS=$($(1)_ROUTE_THREADS) SLICE_STAGE=$(sad_slice_LAYOUT) $$(call run_openroad,$(1),flow/lib/eco.tcl,$(BUILD)/$(1)/9_eco.log)

$(BUILD)/$(1)/9_eco_shift.rpt: $(call stamp,$(BUILD)/$(1)/9_eco.odb $(BUILD)/$(1)/9_eco.spef $(SHIFT_SCRIPTS) \
		flow/$(1)/setup.tcl $($(1)_SDC))
	$$(call run_shift,$(1),9_eco,$(BUILD)/$(1)/9_eco.spef)

.PHONY: $(1)-eco
$(1)-eco: $(BUILD)/$(1)/9_eco.odb $(BUILD)/$(1)/9_eco_shift.rpt

endef

# Scripts of both ECO sessions
ECO_SCRIPTS             := flow/lib/eco_edits.tcl flow/lib/load_mode.tcl flow/lib/report_mode.tcl $(LOAD_SCRIPTS)
# The cluster's ECO times the slices' spine outputs at their budgets, from
# the slice's layout
sad_slice_ECO_SCRIPTS   :=
sad_cluster_ECO_SCRIPTS := flow/lib/budget_arrivals.tcl $(SLICE_LAYOUT).odb $(SLICE_LAYOUT).spef

$(foreach design,sad_slice sad_cluster,$(eval $(call eco_stages,$(design))))

# Vt swaps on the routed ECO database, with its shift report
$(BUILD)/sad_cluster/10_vt.odb $(BUILD)/sad_cluster/10_vt.def $(BUILD)/sad_cluster/10_vt.v $(BUILD)/sad_cluster/10_vt.spef &: \
		$(call stamp,$(BUILD)/sad_cluster/9_eco.odb $(BUILD)/sad_cluster/9_eco.spef flow/lib/vt_swap.tcl \
		$(ECO_SCRIPTS) flow/sad_cluster/setup.tcl $(sad_cluster_SDC))
	$(call run_openroad,sad_cluster,flow/lib/vt_swap.tcl,$(BUILD)/sad_cluster/10_vt.log)

$(BUILD)/sad_cluster/10_vt_shift.rpt: $(call stamp,$(BUILD)/sad_cluster/10_vt.odb $(BUILD)/sad_cluster/10_vt.spef \
		$(SHIFT_SCRIPTS) flow/sad_cluster/setup.tcl $(sad_cluster_SDC))
	$(call run_shift,sad_cluster,10_vt,$(BUILD)/sad_cluster/10_vt.spef)

.PHONY: sad_cluster-vt
sad_cluster-vt: $(BUILD)/sad_cluster/10_vt.odb $(BUILD)/sad_cluster/10_vt_shift.rpt

# Views of each level, one corner a session: the slice's for the cluster,
# the cluster's for the chip
define view_rules
$(1)_VIEW_INPUTS := $(BUILD)/$(1)/$($(1)_LAYOUT).odb $(BUILD)/$(1)/$($(1)_LAYOUT).spef flow/lib/views.tcl \
	flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_VIEWS)

$(BUILD)/$(1)/$(1)_ss.lib $(BUILD)/$(1)/$(1).lef &: $$(call stamp,$$($(1)_VIEW_INPUTS))
	LAYOUT=$($(1)_LAYOUT) CORNER=ss $$(call run_openroad,$(1),flow/lib/views.tcl,$(BUILD)/$(1)/views_ss.log)

$(BUILD)/$(1)/$(1)_tt.lib: $$(call stamp,$$($(1)_VIEW_INPUTS))
	LAYOUT=$($(1)_LAYOUT) CORNER=tt $$(call run_openroad,$(1),flow/lib/views.tcl,$(BUILD)/$(1)/views_tt.log)

$(BUILD)/$(1)/$(1)_ff.lib: $$(call stamp,$$($(1)_VIEW_INPUTS))
	LAYOUT=$($(1)_LAYOUT) CORNER=ff $$(call run_openroad,$(1),flow/lib/views.tcl,$(BUILD)/$(1)/views_ff.log)

endef

$(foreach design,sad_slice sad_cluster,$(eval $(call view_rules,$(design))))
