# ==========================================================================
# base.mk
# Release 1.0, rebuilt from the repository's history as the base of the
# release 1.1 ECO
# ==========================================================================

# The Makefile does not include this file (see patch.mk).
#
# Release 1.0's last commit: the design of the release commit 083b7ee with
# the release's records. Its tree is taken from this repository's history
# and built by its own Makefile in a folder of its own, so that the 1.1
# sources never touch the base.
BASE_COMMIT  := 8c26549e72a8207d5664e2051075b4a9d1107bb3
BASE_DIR     := $(BUILD)/base
BASE_SRC     := $(BASE_DIR)/src
BASE_SLICE   := $(BASE_DIR)/build/sad_slice
BASE_CLUSTER := $(BASE_DIR)/build/sad_cluster

# Files of release 1.0 that the base comparison and the ECO read
BASE_OUTPUTS := $(addprefix $(BASE_SLICE)/,6_final.v 6_final.def 6_final.spef 6_final.gds) \
                $(addprefix $(BASE_CLUSTER)/,9_eco.v 9_eco.def 9_eco.spef 9_eco.gds 9_eco.odb 4_pdn.odb)

.PHONY: base base-compare base-signoff

# The commit's tree, laid anew when BASE_COMMIT changes. Its build folder
# lies beside it, so laying the tree anew keeps what was built, and the
# base's own content stamps decide what reruns.
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(BASE_DIR)/build
	@if ! echo $(BASE_COMMIT) | cmp -s - $@; then \
	    rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) && \
	    git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) && \
	    ln -s ../build $(BASE_SRC)/build && \
	    echo $(BASE_COMMIT) > $@; \
	fi

# Release 1.0's make cluster builds the slice and the cluster to their
# hand-off databases. It runs on every call and does nothing when its
# stamps find its inputs unchanged.
$(BASE_OUTPUTS) &: $(BASE_DIR)/commit FORCE
	$(MAKE) -C $(BASE_SRC) --no-print-directory cluster > $(BASE_DIR)/make_cluster.log 2>&1 \
	    || (tail -30 $(BASE_DIR)/make_cluster.log; exit 1)

base: $(BASE_OUTPUTS)

# The rebuilt base against release 1.0's digests: netlists, DEF and SPEF
# (without its *DATE line) by SHA-256. The GDS carries the time it was
# written, so it is compared by XOR where a 1.0 GDS is given (BASE_GDS_REF).
BASE_GDS_REF ?=
base-compare: $(BASE_OUTPUTS)
	sh scripts/base_compare.sh runs/release_1.0.sha256 $(BASE_DIR)/build $(BASE_DIR)/compare.txt
	$(if $(BASE_GDS_REF),$(PYTHON_EXE) scripts/gds_xor.py $(BASE_GDS_REF) $(BASE_CLUSTER)/9_eco.gds $(BASE_DIR)/xor.txt)

# Release 1.0's sign-off of the rebuilt cluster, run by its own
# configuration, for a rebuild that differs from release 1.0
base-signoff: $(BASE_OUTPUTS)
	cd $(BASE_SRC) && $(SIGNOFF) run signoff/sad_cluster.toml -D layout=9_eco --out ../signoff/sad_cluster

# The slice is release 1.0's: every source that its stages read is the
# base's byte for byte, and its netlist, DEF and SPEF (without *DATE) equal
# the base's own build
SLICE_SOURCES = $(sad_slice_RTL) $(sad_slice_SDC) $(SENSOR_VIEWS) \
                $(wildcard flow/sad_slice/*) $(filter $(patsubst $(BASE_SRC)/%,%,$(wildcard $(BASE_SRC)/flow/lib/*)),$(wildcard flow/lib/*))

.PHONY: check-slice-base
check-slice-base: $(BASE_OUTPUTS) $(SLICE_LAYOUT).v $(SLICE_LAYOUT).def $(SLICE_LAYOUT).spef
	@status=0; \
	for file in $(SLICE_SOURCES); do \
	    cmp -s $$file $(BASE_SRC)/$$file || { echo "FAIL $$file differs from release 1.0's"; status=1; }; \
	done; \
	for file in 6_final.v 6_final.def; do \
	    cmp -s $(BUILD)/sad_slice/$$file $(BASE_SLICE)/$$file || { echo "FAIL sad_slice/$$file differs from the base's"; status=1; }; \
	done; \
	grep -v '^\*DATE' $(BUILD)/sad_slice/6_final.spef > $(BASE_DIR)/slice_spef.main; \
	grep -v '^\*DATE' $(BASE_SLICE)/6_final.spef > $(BASE_DIR)/slice_spef.base; \
	cmp -s $(BASE_DIR)/slice_spef.main $(BASE_DIR)/slice_spef.base \
	    || { echo "FAIL sad_slice/6_final.spef differs from the base's"; status=1; }; \
	rm -f $(BASE_DIR)/slice_spef.main $(BASE_DIR)/slice_spef.base; \
	echo "check-slice-base: $(words $(SLICE_SOURCES)) sources and 3 results compared"; \
	test $$status -eq 0
