# ==========================================================================
# flow.mk
# Stage rules for each level
# ==========================================================================

RTL_FILES    := $(wildcard rtl/*.sv)
sad_slice_SDC   := constraints/derate.sdc $(wildcard constraints/sad_slice*.sdc)
sad_cluster_SDC := constraints/derate.sdc $(wildcard constraints/sad_cluster*.sdc)
SENSOR_VIEWS := views/sad_thermal_sensor.lef $(wildcard views/sad_thermal_sensor_*.lib)
SLICE_VIEWS  := $(addprefix $(BUILD)/sad_slice/,sad_slice.lef sad_slice_ss.lib sad_slice_tt.lib sad_slice_ff.lib)
LOAD_SCRIPTS := flow/lib/asap7.tcl flow/lib/load.tcl flow/lib/report.tcl flow/lib/save.tcl

sad_slice_VIEWS   := $(SENSOR_VIEWS)
sad_cluster_VIEWS := $(SENSOR_VIEWS) $(SLICE_VIEWS)

# Tool runs, each with its log and run time beside its output
TIME := /usr/bin/time -f "%e s elapsed, %M kB"

run_yosys    = DESIGN=$(1) $(TIME) -o $(3).time $(YOSYS) -c $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
run_openroad = DESIGN=$(1) $(TIME) -o $(3).time $(OPENROAD) -exit -no_init -threads 4 $(2) > $(3) 2>&1 || (tail -30 $(3); exit 1)
run_image    = DESIGN=$(1) QT_QPA_PLATFORM=offscreen IMAGE_INPUT=$(2) IMAGE_OUTPUT=$(3) \
               $(OPENROAD) -gui -no_init flow/lib/image.tcl > $(basename $(3))_image.log 2>&1 || (tail -30 $(basename $(3))_image.log; exit 1)

define flow_stages

# Synthesis
$(BUILD)/$(1)/1_synth.v: $(call stamp,$(RTL_FILES) flow/lib/synth.tcl flow/lib/asap7.tcl flow/$(1)/setup.tcl $(SENSOR_VIEWS))
	@mkdir -p $$(@D)
	$$(call run_yosys,$(1),flow/lib/synth.tcl,$(BUILD)/$(1)/1_synth.log)

# Floorplan
$(BUILD)/$(1)/2_floorplan.odb: $(call stamp,$(BUILD)/$(1)/1_synth.v flow/lib/floorplan.tcl \
		flow/lib/floorplan_procs.tcl flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl \
		$(LOAD_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS))
	$$(call run_openroad,$(1),flow/lib/floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log)

# Scan flops
$(BUILD)/$(1)/3_scan.odb: $(call stamp,$(BUILD)/$(1)/2_floorplan.odb flow/lib/scan.tcl \
		flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC))
	$$(call run_openroad,$(1),flow/lib/scan.tcl,$(BUILD)/$(1)/3_scan.log)

# Power grid
$(BUILD)/$(1)/4_pdn.odb: $(call stamp,$(BUILD)/$(1)/3_scan.odb flow/lib/pdn.tcl \
		flow/$(1)/pdn.tcl flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC))
	$$(call run_openroad,$(1),flow/lib/pdn.tcl,$(BUILD)/$(1)/4_pdn.log)

# Global placement and scan chains
$(BUILD)/$(1)/5_1_global.odb: $(call stamp,$(BUILD)/$(1)/4_pdn.odb flow/lib/place.tcl \
		flow/lib/scan_chains.tcl flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC))
	$$(call run_openroad,$(1),flow/lib/place.tcl,$(BUILD)/$(1)/5_1_global.log)

# Repair and legal placement
$(BUILD)/$(1)/5_2_placed.odb: $(call stamp,$(BUILD)/$(1)/5_1_global.odb flow/lib/repair.tcl \
		flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC))
	$$(call run_openroad,$(1),flow/lib/repair.tcl,$(BUILD)/$(1)/5_2_placed.log)

# Clock tree, setup and hold repair
$(BUILD)/$(1)/6_clock.odb: $(call stamp,$(BUILD)/$(1)/5_2_placed.odb flow/lib/clock.tcl \
		flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(LOAD_SCRIPTS) $($(1)_SDC))
	$$(call run_openroad,$(1),flow/lib/clock.tcl,$(BUILD)/$(1)/6_clock.log)

# Layout picture
$(BUILD)/$(1)/5_2_placed.png: $(call stamp,$(BUILD)/$(1)/5_2_placed.odb flow/lib/image.tcl flow/$(1)/setup.tcl)
	$$(call run_image,$(1),$(BUILD)/$(1)/5_2_placed.odb,$$@)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-repair $(1)-clock
$(1)-synth:     $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-scan:      $(BUILD)/$(1)/3_scan.odb
$(1)-pdn:       $(BUILD)/$(1)/4_pdn.odb
$(1)-place:     $(BUILD)/$(1)/5_1_global.odb
$(1)-repair:    $(BUILD)/$(1)/5_2_placed.odb
$(1)-clock:     $(BUILD)/$(1)/6_clock.odb

endef

$(foreach design,sad_slice sad_cluster,$(eval $(call flow_stages,$(design))))

# Slice views for the cluster, one corner a session
VIEW_INPUTS := $(BUILD)/sad_slice/6_clock.odb flow/lib/views.tcl flow/sad_slice/setup.tcl $(sad_slice_SDC)

$(BUILD)/sad_slice/sad_slice_ss.lib $(BUILD)/sad_slice/sad_slice.lef &: $(call stamp,$(VIEW_INPUTS))
	CORNER=ss $(call run_openroad,sad_slice,flow/lib/views.tcl,$(BUILD)/sad_slice/views_ss.log)

$(BUILD)/sad_slice/sad_slice_tt.lib: $(call stamp,$(VIEW_INPUTS))
	CORNER=tt $(call run_openroad,sad_slice,flow/lib/views.tcl,$(BUILD)/sad_slice/views_tt.log)

$(BUILD)/sad_slice/sad_slice_ff.lib: $(call stamp,$(VIEW_INPUTS))
	CORNER=ff $(call run_openroad,sad_slice,flow/lib/views.tcl,$(BUILD)/sad_slice/views_ff.log)
