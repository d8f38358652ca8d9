# ==========================================================================
# ci.mk
# Landing checks, model runs and sign-off runs
# ==========================================================================

SIGNOFF ?= signoff

.PHONY: ci ci-function ci-flow ci-early ci-targets model

# Every landing: each step runs, and the last line counts them
CI_STEPS := ci-function ci-flow ci-early ci-targets

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both levels side by side, since each is mostly single-threaded
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run signoff/sad_slice.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/sad_slice_function \
	    > $(BUILD)/ci/sad_slice_function.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/sad_cluster.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/sad_cluster_function \
	    > $(BUILD)/ci/sad_cluster_function.log 2>&1 & cluster=$$!; \
	wait $$slice; slice_status=$$?; wait $$cluster; cluster_status=$$?; \
	cat $(BUILD)/ci/sad_slice_function.log $(BUILD)/ci/sad_cluster_function.log; \
	test $$slice_status -eq 0 && test $$cluster_status -eq 0

# Slice through global placement, gated on constraints, macros and supplies
ci-flow: $(BUILD)/sad_slice/5_1_global.odb
	tclsh scripts/check_stage.tcl sad_slice $(BUILD)/sad_slice/5_1_global.odb

ci-early: $(BUILD)/sad_slice/5_1_global.odb $(BUILD)/sad_cluster/1_synth.v
	$(SIGNOFF) run signoff/sad_slice.toml --early $(BUILD)/sad_slice/5_1_global.odb --out $(BUILD)/ci/sad_slice_early
	$(SIGNOFF) run signoff/sad_cluster.toml --early $(BUILD)/sad_cluster/1_synth.v --out $(BUILD)/ci/sad_cluster_early

ci-targets: $(BUILD)/sad_slice/5_1_global.odb
	DESIGN=sad_slice CHECK_DB=$(BUILD)/sad_slice/5_1_global.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Murphi models of the tracker, outside CI
model:
	$(MAKE) -C model
