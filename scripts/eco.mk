# Metal-only revision: patched sources and the project's checks

ECO_PATCH := eco/idcode_v4.patch
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_BASE_DIR ?= $(CURDIR)/build/$(DESIGN)
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco
ECO_SOURCE_FILES := $(shell git ls-files rtl tb sim tests/cases doc/interface.rst design.json 2> /dev/null)

# Copy the committed sources that the bench and the checks read, then patch the copy
$(ECO_STAMPS)/sources.sha: $(ECO_SOURCE_FILES) $(ECO_PATCH) FORCE
	@$(call update_stamp,$(ECO_SOURCE_FILES) $(ECO_PATCH),)

$(ECO_SOURCE_DIR)/design.json: $(ECO_STAMPS)/sources.sha scripts/eco_design.py
	$(if $(ECO_SOURCE_FILES),,$(error eco-sources: git lists no sources))
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	@cp --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE_DIR)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $(ECO_PATCH)
	$(PYTHON_EXE) scripts/eco_design.py design.json $(ECO_DIR)/src > $@.new
	mv $@.new $@
	@echo "eco-sources: $(words $(ECO_SOURCE_FILES)) files in $(ECO_DIR)/src, $(ECO_PATCH) applied"

eco-sources: $(ECO_SOURCE_DIR)/design.json

# Settings that turn the own and hand-off checks to the revision
# The floorplan, placement and global route are the base's, so the power grid log and the
# congestion map come from the base build. Variables given on the command line also reach
# the scripts' environment, which is where the own figures read theirs.
ECO_CHECK_SETTINGS = RESULTS_DIR=$(ECO_RESULTS_DIR) CHECK_DIR=$(ECO_CHECK_DIR) SOURCE_DIR=$(ECO_SOURCE_DIR) \
  XCHECK_WORK=$(ECO_CHECK_DIR)/xcheck SCAN_WORK=$(ECO_CHECK_DIR)/scan CAPTURE_WORK=$(ECO_CHECK_DIR)/scan_capture \
  MBIST_WORK=$(ECO_CHECK_DIR)/mbist_proof GROUTE_TARGET= GROUTE_GUIDE=$(ECO_BASE_DIR)/3_groute.guide \
  PLACED_DEF=$(ECO_BASE_DIR)/3_place.def SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json \
  OWN_REPORT=$(CURDIR)/$(ECO_CHECK_DIR)/own_figures.txt OWN_PDN_LOG=$(ECO_BASE_DIR)/logs/2_2_pdn.log \
  OWN_SIGNOFF_DIRS=$(CURDIR)/$(ECO_SIGNOFF_OUT)

# Own checks of the revision's layout, against its patched synthesis and sources
eco-own: eco-sources eco-synth
	@echo "eco-own: own checks of $(ECO_RESULTS_DIR) with the sources of $(ECO_DIR)/src"
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) signoff-own

# Hand-off checks of the revision's views
eco-handoff-check: eco-sources
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) handoff-check

.PHONY: eco-sources eco-own eco-handoff-check

# Lock, design and bench checks of the revision's sources, for CI
eco-bench: eco-sources
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/atu_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/signoff-eco-bench

CI_CHECKS += eco-bench

.PHONY: eco-bench
