# ==========================================================================
# stamps.mk
# Content-hash stamps for stage inputs
# ==========================================================================

# A stamp is rewritten only when its file's content changes, so a stage that
# depends on stamps reruns on content, not on dates
$(BUILD)/stamps/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

stamp = $(patsubst %,$(BUILD)/stamps/%.md5,$(1))
