# ==========================================================================
# patch.mk
# Release 1.1 functional ECO on the release 1.0 cluster
# ==========================================================================

# The Makefile does not include this file or base.mk, since the cluster is
# laid out from its RTL. Both run at commit 5598765, where the patch is the
# base's routed database with the new logic patched in.
PATCH          := $(BUILD)/sad_cluster
PATCH_PREFIX   := eco11_
PATCH_LIBS     := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)
PATCH_SCRIPTS  := flow/lib/patch_procs.tcl flow/lib/patch_edits.tcl flow/lib/eco_edits.tcl \
                  flow/sad_cluster/setup.tcl $(LOAD_SCRIPTS) $(sad_cluster_SDC) $(sad_cluster_VIEWS)
PATCH_ENV      := BASE_DB=$(BASE_CLUSTER)/9_eco.odb BASE_SPEF=$(BASE_CLUSTER)/9_eco.spef
PATCH_ROUTE_THREADS := 14

run_json = DESIGN=sad_cluster ECO_NETLIST=$(1) ECO_JSON=$(2) $(YOSYS) -c flow/lib/eco_json.tcl > $(3) 2>&1 \
           || (tail -30 $(3); exit 1)

.PHONY: patch patch-readback-cases patch-xor

# Both netlists as JSON, each cell pin with its direction
$(PATCH)/base.json: $(call stamp,$(BASE_CLUSTER)/9_eco.v flow/lib/eco_json.tcl flow/sad_cluster/setup.tcl $(SLICE_VIEWS))
	@mkdir -p $(@D)
	$(call run_json,$(BASE_CLUSTER)/9_eco.v,$@,$(PATCH)/base_json.log)

$(PATCH)/synth.json: $(call stamp,$(PATCH)/1_synth.v flow/lib/eco_json.tcl flow/sad_cluster/setup.tcl $(SLICE_VIEWS))
	$(call run_json,$(PATCH)/1_synth.v,$@,$(PATCH)/synth_json.log)

# The patch: new and changed registers and the gates that they lack
$(PATCH)/10_patch.tcl $(PATCH)/10_patch_eco.txt &: $(call stamp,$(PATCH)/base.json $(PATCH)/synth.json flow/lib/eco_patch.py)
	python3 flow/lib/eco_patch.py $(PATCH)/base.json $(PATCH)/synth.json sad_cluster $(PATCH_PREFIX) \
	    $(PATCH)/10_patch.tcl $(PATCH)/10_patch_eco.txt $(PATCH_LIBS)

# Patch on the base, placed beside the readout and stitched into a chain.
# The stage ends by reading its netlist back into Yosys.
$(PATCH)/10_patch.odb $(PATCH)/10_patch.v &: $(call stamp,$(PATCH)/10_patch.tcl $(BASE_CLUSTER)/9_eco.odb \
		flow/lib/patch.tcl $(PATCH_SCRIPTS))
	PATCH=$(PATCH)/10_patch.tcl $(PATCH_ENV) $(call run_openroad,sad_cluster,flow/lib/patch.tcl,$(PATCH)/10_patch.log)
	$(call run_json,$(PATCH)/10_patch.v,$(PATCH)/10_patch.json,$(PATCH)/10_patch_readback.log)

# Shift hold, then functional repair, each on the base's extraction
$(PATCH)/11_patch_shift.odb: $(call stamp,$(PATCH)/10_patch.odb flow/lib/patch_shift.tcl $(SHIFT_SCRIPTS) $(PATCH_SCRIPTS))
	$(PATCH_ENV) $(call run_openroad,sad_cluster,flow/lib/patch_shift.tcl,$(PATCH)/11_patch_shift.log)

$(PATCH)/12_patch_func.odb: $(call stamp,$(PATCH)/11_patch_shift.odb flow/lib/patch_func.tcl $(PATCH_SCRIPTS))
	$(PATCH_ENV) $(call run_openroad,sad_cluster,flow/lib/patch_func.tcl,$(PATCH)/12_patch_func.log)

# Detailed route of the nets without wires, every other wire kept
$(PATCH)/13_patch_route.odb: $(call stamp,$(PATCH)/12_patch_func.odb flow/lib/patch_route.tcl flow/lib/patch_route.sh \
		flow/lib/route_freeze.py $(PATCH_SCRIPTS))
	DESIGN=sad_cluster ROUTE_THREADS=$(PATCH_ROUTE_THREADS) OPENROAD="$(OPENROAD)" THREADS=$(THREADS) \
	    sh flow/lib/patch_route.sh $(PATCH)/12_patch_func.odb $(PATCH)/13_patch_route.odb $(PATCH)/13_patch_route

# Fill, database, netlist and extraction, then the netlist read back
$(PATCH)/14_patch.odb $(PATCH)/14_patch.def $(PATCH)/14_patch.v $(PATCH)/14_patch.spef &: \
		$(call stamp,$(PATCH)/13_patch_route.odb flow/lib/patch_final.tcl $(PATCH_SCRIPTS))
	$(call run_openroad,sad_cluster,flow/lib/patch_final.tcl,$(PATCH)/14_patch.log)
	$(call run_json,$(PATCH)/14_patch.v,$(PATCH)/14_patch.json,$(PATCH)/14_patch_readback.log)

# Scan shift report of the patched cluster on its extraction
$(PATCH)/14_patch_shift.rpt: $(call stamp,$(PATCH)/14_patch.odb $(PATCH)/14_patch.spef $(SHIFT_SCRIPTS) \
		flow/sad_cluster/setup.tcl $(sad_cluster_SDC))
	$(call run_shift,sad_cluster,14_patch,$(PATCH)/14_patch.spef)

patch: $(PATCH)/14_patch.odb $(PATCH)/14_patch_shift.rpt

# The read-back fails on a netlist that declares one name twice
patch-readback-cases:
	@mkdir -p $(PATCH)/readback_cases
	sh tests/cases/readback_duplicate.sh $(PATCH)/14_patch.v $(PATCH)/readback_cases

# Where the patched layout differs from the base's, layer by layer. The
# patch must change the layout, so an identical one fails.
patch-xor: $(CLUSTER_LAYOUT).gds $(BASE_OUTPUTS)
	$(PYTHON_EXE) scripts/gds_xor.py $(BASE_CLUSTER)/9_eco.gds $(CLUSTER_LAYOUT).gds $(PATCH)/14_patch_xor.txt --expect-diff

# Frozen exceptions of the sign-off configuration: the base cells that the
# patch removed, written into signoff/ and checked against the stage's list
.PHONY: frozen check-frozen
frozen: $(PATCH)/10_patch.odb
	sh scripts/write_frozen.sh $(PATCH)/10_patch_removed.txt signoff/sad_cluster_frozen.toml

check-frozen: $(PATCH)/10_patch.odb
	sh scripts/write_frozen.sh $(PATCH)/10_patch_removed.txt $(PATCH)/frozen.toml
	cmp $(PATCH)/frozen.toml signoff/sad_cluster_frozen.toml \
	    || (echo "FAIL signoff/sad_cluster_frozen.toml is not the patch's list: run make frozen"; exit 1)
