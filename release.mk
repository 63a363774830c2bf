# ============================================================================
# release.mk : release flow and package of both levels
# ============================================================================

# The package always lands in this checkout's build/, also when BUILD points
# at another build, so that a build that is read is never written.
RELEASE_DIR     ?= build/release
RELEASE_BARS    ?=

# Release 1.4 takes the partition of the base flow and the top of its ECO,
# which starts from the base top, and signs off the ECO's configuration.
RELEASE_TARGETS ?= handoff-huf_partition handoff-moguer_huf handoff-$(ECO_NAME)
RELEASE_SIGNOFF ?= huf_partition moguer_huf_$(ECO_NAME)
RELEASE_OWN_CHECKS ?= own-checks eco-own-checks
RELEASE_SOURCES := moguer_huf:$(ECO_NAME)/moguer_huf
RELEASE_RUNS    := moguer_huf:moguer_huf_$(ECO_NAME)

huf_partition_RELEASE_CHECKS := equiv release_check scan_shift utilization view_check vt_share xcheck_rtl xcheck_netlist
moguer_huf_RELEASE_CHECKS    := $(huf_partition_RELEASE_CHECKS) flat_timing idle_power gating_lockstep gate_cone

release_options = $(addprefix --source ,$(RELEASE_SOURCES)) $(addprefix --run ,$(RELEASE_RUNS)) \
                  $(foreach level,$(LEVELS),--level $(level) \
                      $(foreach check,$($(level)_RELEASE_CHECKS),--check $(level):$(check)) \
                      $(foreach cell,$($(level)_BLOCKS) $(call view_of,$(level),MACRO_NAMES),--cell $(level):$(cell)))

# The cells that each GDS must place come from the build's macro lists.
define release_macro_lists
	@for level in $(LEVELS); do \
	    test -f $(BUILD)/$$level/macros.mk || { echo "release: FAIL, $(BUILD)/$$level/macros.mk is missing"; exit 1; }; \
	done
endef

# ============================================================================
# Whole release, from a clean checkout
# ============================================================================

release:
	$(if $(filter build,$(BUILD)),,$(error make release builds in build/, not in $(BUILD)))
	RELEASE_DIR=$(RELEASE_DIR) RELEASE_TARGETS='$(RELEASE_TARGETS)' SIGNOFF_CORES=$(SIGNOFF_CORES) \
	RELEASE_SIGNOFF='$(RELEASE_SIGNOFF)' RELEASE_OWN_CHECKS='$(RELEASE_OWN_CHECKS)' \
	    scripts/release

# ============================================================================
# Package of an existing build, and its check
# ============================================================================

release-package:
	$(release_macro_lists)
	$(PYTHON) scripts/release_package.py assemble --build $(BUILD) --out $(RELEASE_DIR) \
	    $(release_options) --versions '$(tool_versions)'

release-verify:
	$(release_macro_lists)
	$(PYTHON) scripts/release_package.py verify $(RELEASE_DIR) $(release_options) \
	    --record runs/signoff.csv --configs signoff $(if $(RELEASE_BARS),--release-bars)

# ============================================================================
# Self-test on small made-up packages
# ============================================================================

release-selftest:
	$(PYTHON) tests/release/selftest.py

ci-model: release-selftest

.PHONY: release release-package release-verify release-selftest
