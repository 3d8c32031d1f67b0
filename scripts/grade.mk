# 1 GHz grade: design description, own checks and bench checks

GRADE_1GHZ_DIR := build/1ghz
GRADE_1GHZ_DESIGN := $(GRADE_1GHZ_DIR)/design.json
GRADE_1GHZ_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_1ghz
GRADE_1GHZ_CHECK_DIR := $(GRADE_1GHZ_DIR)/checks

# Write the grade's design description, with its clock periods, when its content changes
grade-design:
	@mkdir -p $(GRADE_1GHZ_DIR)
	$(PYTHON_EXE) scripts/grade_design.py design.json 1.0 > $(GRADE_1GHZ_DESIGN).new
	@if cmp -s $(GRADE_1GHZ_DESIGN).new $(GRADE_1GHZ_DESIGN); then rm $(GRADE_1GHZ_DESIGN).new; \
	  else mv $(GRADE_1GHZ_DESIGN).new $(GRADE_1GHZ_DESIGN); fi

# Settings that turn the own and hand-off checks to the grade's build
GRADE_1GHZ_SETTINGS = GRADE=1ghz CHECK_DIR=$(GRADE_1GHZ_CHECK_DIR) SIGNOFF_CONFIG=signoff/atu_1ghz.toml \
  XCHECK_WORK=$(GRADE_1GHZ_CHECK_DIR)/xcheck SCAN_WORK=$(GRADE_1GHZ_CHECK_DIR)/scan \
  CAPTURE_WORK=$(GRADE_1GHZ_CHECK_DIR)/scan_capture MBIST_WORK=$(GRADE_1GHZ_CHECK_DIR)/mbist_proof \
  SIGNOFF_REPORT=$(GRADE_1GHZ_SIGNOFF_OUT)/report.json OWN_REPORT=$(CURDIR)/$(GRADE_1GHZ_CHECK_DIR)/own_figures.txt \
  OWN_SIGNOFF_DIRS=$(CURDIR)/$(GRADE_1GHZ_SIGNOFF_OUT)

# Build the grade's layout to its final views and hand-off views
# The grade copies the pins of the 900 MHz floorplan, which is built first.
grade-1ghz: grade-design
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory grade-1ghz-layout grade-1ghz-views

# The layout on a finished 900 MHz floorplan, which it leaves alone, and its hand-off views
grade-1ghz-layout: grade-design
	$(MAKE) --no-print-directory $(GRADE_1GHZ_SETTINGS) final eco

grade-1ghz-views: grade-design
	$(MAKE) --no-print-directory $(GRADE_1GHZ_SETTINGS) handoff-views
	$(MAKE) --no-print-directory grade-1ghz-footprint grade-1ghz-footprint-selftest

# The grade's abstract against the 900 MHz one: the same outline and signal pins
GRADE_1GHZ_LEF := $(GRADE_1GHZ_DIR)/$(DESIGN)/handoff/atu.lef
BASE_LEF := build/$(DESIGN)/handoff/atu.lef

grade-1ghz-footprint:
	@mkdir -p $(GRADE_1GHZ_CHECK_DIR)
	$(PYTHON_EXE) scripts/lef_footprint.py $(BASE_LEF) $(GRADE_1GHZ_LEF) | tee $(GRADE_1GHZ_CHECK_DIR)/footprint.log; \
	  exit $${PIPESTATUS[0]}

# The comparison must fail on a copy of the grade's abstract with the clk pin moved by 100 um
grade-1ghz-footprint-selftest:
	@mkdir -p $(GRADE_1GHZ_CHECK_DIR)
	awk '$$0 == "  PIN clk" { moved = 1 } moved && index($$0, "RECT  ") > 0 { sub(/RECT  /, "RECT  1"); moved = 0 } { print }' \
	  $(GRADE_1GHZ_LEF) > $(GRADE_1GHZ_CHECK_DIR)/footprint_moved.lef
	@if $(PYTHON_EXE) scripts/lef_footprint.py $(BASE_LEF) $(GRADE_1GHZ_CHECK_DIR)/footprint_moved.lef \
	  > $(GRADE_1GHZ_CHECK_DIR)/footprint_selftest.log; then \
	  echo "grade footprint self-test: FAIL: a moved clk pin was not found"; exit 1; fi
	@grep -q "^FAIL pins: 0 not in both, 1 changed, such as \['clk'\]" $(GRADE_1GHZ_CHECK_DIR)/footprint_selftest.log \
	  || { echo "grade footprint self-test: FAIL: the comparison did not name the moved pin"; exit 1; }
	@echo "grade footprint self-test: PASS: the moved clk pin fails the comparison"

# Own checks of the grade's layout
grade-1ghz-own: grade-design
	@echo "grade-1ghz-own: own checks of $(GRADE_1GHZ_DIR)/$(DESIGN)"
	@$(MAKE) --no-print-directory $(GRADE_1GHZ_SETTINGS) signoff-own

# Pictures of the grade's final layout and congestion map, and the map's figures, for the run record
grade-1ghz-pictures: grade-design
	$(MAKE) --no-print-directory $(GRADE_1GHZ_SETTINGS) layout-pictures LARGE_PICTURE=runs/atu_1ghz_layout.png \
	  CONGESTION_PICTURE=runs/atu_1ghz_congestion.png CONGESTION_FIGURES=runs/atu_1ghz_congestion.txt

# Hand-off checks of the grade's views
grade-1ghz-handoff-check:
	@$(MAKE) --no-print-directory $(GRADE_1GHZ_SETTINGS) handoff-check

# The grade's flow through placement, the equivalence of its placed netlist, the floorplan and
# scan check and the early sign-off run, for CI
grade-1ghz-early: grade-design
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory GRADE=1ghz place equiv-place
	$(MAKE) --no-print-directory GRADE=1ghz CHECK_DIR=$(GRADE_1GHZ_CHECK_DIR) check-floorplan
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/atu_1ghz.toml --early $(GRADE_1GHZ_DIR)/$(DESIGN)/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(CHECK_DIR)/signoff-1ghz-early

# Lock, design and bench checks of the grade's configuration, for CI
grade-1ghz-bench: grade-design
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/atu_1ghz.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/signoff-1ghz-bench

.PHONY: grade-design grade-1ghz grade-1ghz-layout grade-1ghz-views grade-1ghz-footprint grade-1ghz-footprint-selftest grade-1ghz-own grade-1ghz-pictures grade-1ghz-handoff-check \
  grade-1ghz-early grade-1ghz-bench

CI_CHECKS += grade-1ghz-early grade-1ghz-bench
