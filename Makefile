# Topminnow-ATU build

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# Design and kit
DESIGN := atu
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x64 fakeram7_64x28 fakeregfile_32x46
RTL_FILES := rtl/atu_pkg.sv $(filter-out rtl/atu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/atu_func.sdc
TIMING_MODES := func mbist

# Speed grade
# Both grades build from the same sources and constraints, the 900 MHz grade in build/atu and
# the 1 GHz grade in build/1ghz/atu. The constraints take the core period in ps from
# ATU_CORE_PERIOD.
GRADE ?= 900mhz
ifeq ($(GRADE),900mhz)
ATU_CORE_PERIOD := 1111
GRADE_DIR :=
else ifeq ($(GRADE),1ghz)
ATU_CORE_PERIOD := 1000
GRADE_DIR := 1ghz/
PIN_SOURCE_DEF := $(CURDIR)/build/$(DESIGN)/2_floorplan.def
else
$(error GRADE must be 900mhz or 1ghz)
endif

# Outline
# The base outline is the frozen 1.5:1 die of the block. The square derivative lays out the
# base's synthesized netlist, with the same constraints, on a square die of no more area, in
# build/square/atu; it places its own pins and takes the tiered bank arrangement that the
# floorplan script chooses for a square core.
OUTLINE ?= base
ifeq ($(OUTLINE),base)
OUTLINE_DIR :=
# Frozen core outline in um: (7,668 um2 of cells after scan + 17% for repair and clock trees + 130 of taps + 6,100 of macros) / 53%, at 1.5:1
CORE_WIDTH := 207.414
CORE_HEIGHT := 138.240
else ifeq ($(OUTLINE),square)
ifneq ($(GRADE),900mhz)
$(error the square outline is a derivative of the 900 MHz grade)
endif
OUTLINE_DIR := square/
# Square core of the base's core area less the pin margins: a die of 171.180 um a side, 29,302.6 um2
CORE_WIDTH := 169.020
CORE_HEIGHT := 169.020
NETLIST_SOURCE := $(CURDIR)/build/$(DESIGN)
else
$(error OUTLINE must be base or square)
endif

# Every layout times the memory wrappers' MBIST inputs in its repairs
TIME_MBIST_PATHS := 1

# Build folders
RESULTS_DIR := $(CURDIR)/build/$(GRADE_DIR)$(OUTLINE_DIR)$(DESIGN)
REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs
STAMPS := $(RESULTS_DIR)/stamps
BUILD_REAL := $(shell mkdir -p $(CURDIR)/build && cd $(CURDIR)/build && pwd -P)
EQUIV_DIR := $(BUILD_REAL)/$(GRADE_DIR)$(OUTLINE_DIR)$(DESIGN)/equiv
NETLIST_SOURCE_EQUIV := $(BUILD_REAL)/$(DESIGN)/equiv
FLOW_DIR := $(CURDIR)/flow

# Build folders of the metal-only revision
ECO_DIR := build/eco
ECO_SOURCE_DIR := $(CURDIR)/$(ECO_DIR)/src
ECO_RESULTS_DIR := $(CURDIR)/$(ECO_DIR)/$(DESIGN)
ECO_STAMPS := $(CURDIR)/$(ECO_DIR)/stamps
ECO_EQUIV_DIR := $(BUILD_REAL)/eco/equiv

# Settings by stage
SYNTH_THREADS ?= 6
NUM_CORES ?= 6
PLACE_DENSITY ?= 0.62
EQUIV_THREADS ?= 6
EQUIV_WALL_S ?= 1800
PYTHON_EXE ?= python3

export PLATFORM_DIR RESULTS_DIR REPORTS_DIR FLOW_DIR NUM_CORES CORE_WIDTH CORE_HEIGHT PLACE_DENSITY ATU_CORE_PERIOD PIN_SOURCE_DEF TIME_MBIST_PATHS
export FLOW_SDC := $(CURDIR)/$(FUNC_SDC)

comma := ,
space := $(subst ,, )

# Content stamps
# A stage reruns when the contents of its inputs or its settings change, not their dates:
# each stamp holds a hash of both and is rewritten only when that hash changes.
define update_stamp
mkdir -p $(@D); \
{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

FLOOR_INPUTS := $(RESULTS_DIR)/1_synth.v $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl $(PIN_SOURCE_DEF)
SCAN_INPUTS := $(RESULTS_DIR)/2_floorplan.odb flow/setup.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(RESULTS_DIR)/3_scan.odb $(FUNC_SDC) constraints/atu_mbist.sdc flow/setup.tcl \
  flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/timing.tcl flow/path_classes.tcl
GROUTE_INPUTS := $(RESULTS_DIR)/3_place.odb flow/setup.tcl flow/groute.tcl flow/congestion_map.py
CTS_INPUTS := $(RESULTS_DIR)/3_place.odb $(FUNC_SDC) constraints/atu_mbist.sdc flow/setup.tcl flow/cts.tcl \
  flow/timing.tcl flow/hold_classes.tcl flow/path_classes.tcl
ROUTE_INPUTS := $(RESULTS_DIR)/4_cts.odb $(FUNC_SDC) constraints/atu_mbist.sdc flow/setup.tcl flow/route.tcl \
  flow/timing.tcl flow/hold_classes.tcl flow/path_classes.tcl
FINAL_INPUTS := $(RESULTS_DIR)/5_route.odb $(FUNC_SDC) flow/setup.tcl flow/final.tcl flow/gds.py

$(STAMPS)/floorplan.sha: $(FLOOR_INPUTS) FORCE
	@$(call update_stamp,$(FLOOR_INPUTS),$(CORE_WIDTH) $(CORE_HEIGHT) $(NUM_CORES) $(ATU_CORE_PERIOD))

$(STAMPS)/scan.sha: $(SCAN_INPUTS) FORCE
	@$(call update_stamp,$(SCAN_INPUTS),)

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	@$(call update_stamp,$(PLACE_INPUTS),$(PLACE_DENSITY) $(NUM_CORES) $(ATU_CORE_PERIOD) $(TIME_MBIST_PATHS))

$(STAMPS)/groute.sha: $(GROUTE_INPUTS) FORCE
	@$(call update_stamp,$(GROUTE_INPUTS),)

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	@$(call update_stamp,$(CTS_INPUTS),$(ATU_CORE_PERIOD) $(TIME_MBIST_PATHS))

$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	@$(call update_stamp,$(ROUTE_INPUTS),$(ATU_CORE_PERIOD) $(TIME_MBIST_PATHS))

$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	@$(call update_stamp,$(FINAL_INPUTS),$(ATU_CORE_PERIOD))

include tools/flow.mk
include tools/equiv_test_mode.mk
-include scripts/checks.mk
ifeq ($(filter scripts/sim_checks.mk,$(MAKEFILE_LIST)),)
-include scripts/sim_checks.mk
endif
include formal/mutants/mutants.mk
include scripts/eco.mk
include tools/eco.mk
include scripts/grade.mk
include scripts/square.mk

# Stages
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
scan: $(RESULTS_DIR)/3_scan.odb
place: $(RESULTS_DIR)/3_place.odb $(REPORTS_DIR)/3_place.png
groute: $(RESULTS_DIR)/3_groute.odb
cts: $(RESULTS_DIR)/4_cts.odb $(REPORTS_DIR)/4_cts.png
route: $(RESULTS_DIR)/5_route.odb $(REPORTS_DIR)/5_route.png
final: $(RESULTS_DIR)/6_final.odb $(REPORTS_DIR)/6_final.png

# Equivalence of the placed, scan-stitched netlist; equiv-synth checks the synthesized one
equiv: equiv-place

# Layout picture of a stage's DEF
$(REPORTS_DIR)/%.png: $(RESULTS_DIR)/%.odb
	IMAGE_DEF=$(RESULTS_DIR)/$*.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 IMAGE_LAYERS="M4 M5 M6" \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > $(LOG_DIR)/$*_image.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/$*_image.log; exit 1; }

# Hand-off views of the base layout, its metal revision, the 1 GHz grade and the square
# derivative, each checked
handoff: handoff-views eco-handoff grade-1ghz square

# Whole sign-off from the sources: the base layout to GDS with its timing ECO, then two streams
# side by side, each level's hand-off views, sign-off command and own checks in turn: the base
# and its metal revision on the spare cells in one, the 1 GHz grade and the square derivative
# in the other. The base is finished first, since the other layouts start from it. The
# sign-off command needs only the layout, so it runs before the hand-off views and their checks.
# Every part runs even when an earlier one fails, and the target fails if any did. Each
# stream's lines are prefixed with its name. SIGNOFF_ARGS passes options to the sign-off
# command, such as --release or -j 4.
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_ARGS ?=

# Run one sign-off command at a time, since two at once ran out of memory on a 48 GB machine
# in the release 1.4 run; the streams' other steps go on beside it.
SIGNOFF_LOCK := $(CURDIR)/build/signoff.lock
SIGNOFF_RUN = flock $(SIGNOFF_LOCK) signoff run

signoff:
	status=0; \
	$(MAKE) final && $(MAKE) eco && $(MAKE) floorplan || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory -j2 signoff-stream-base signoff-stream-derivatives || status=1; \
	fi; \
	for out in $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) $(GRADE_1GHZ_SIGNOFF_OUT) $(SQUARE_SIGNOFF_OUT); do \
	  $(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); print("signoff:", report["name"], report["verdict"])' \
	    $$out/report.json 2>/dev/null || { echo "signoff: no report in $$out"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: failed, see the messages above"; fi; \
	exit $$status

signoff-stream-base:
	set -o pipefail; $(MAKE) --no-print-directory signoff-base 2>&1 | sed -u 's/^/base | /'

signoff-stream-derivatives:
	set -o pipefail; $(MAKE) --no-print-directory signoff-derivatives 2>&1 | sed -u 's/^/derivatives | /'

signoff-base:
	status=0; \
	$(SIGNOFF_RUN) signoff/atu.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) handoff-views || status=1; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) --no-print-directory -k -j3 test-mode-check test-mode-check-selftest $(TEST_POINT_SELFTESTS) \
	  equiv-test-mode equiv-test-mode-selftest || status=1; \
	if $(MAKE) eco-handoff equiv-eco; then \
	  $(SIGNOFF_RUN) signoff/atu_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) eco-own || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status

# Both layouts are built first, while the base's sign-off holds the lock.
signoff-derivatives:
	status=0; grade=0; square=0; \
	$(MAKE) grade-1ghz-layout && grade=1 || status=1; \
	$(MAKE) square-layout && square=1 || status=1; \
	if [ $$grade -eq 1 ]; then \
	  $(SIGNOFF_RUN) signoff/atu_1ghz.toml --out $(GRADE_1GHZ_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) grade-1ghz-views || status=1; \
	  $(MAKE) grade-1ghz-own || status=1; \
	fi; \
	if [ $$square -eq 1 ]; then \
	  $(SIGNOFF_RUN) signoff/atu_square.toml --out $(SQUARE_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) square-views || status=1; \
	  $(MAKE) square-own || status=1; \
	fi; \
	exit $$status

# Protocol models
model:
	$(MAKE) -C formal/murphi

# CI sequence: the flow through placement and the equivalence reference, then the equivalence
# check and the project's checks side by side
# scripts/checks.mk may name its own targets in CI_CHECKS. Every check writes a folder of its
# own, and the shared inputs are built before the checks start, so that no two build them at once.
CI_CHECKS ?= signoff-early floorplan-check
CI_CHECKS += check-power-sources
CI_JOBS ?= 3
ci:
	$(MAKE) --no-print-directory place $(EQUIV_DIR)/ref/ref.v
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target equiv $(CI_CHECKS)

clean:
	rm -rf $(RESULTS_DIR)

FORCE:

.PHONY: synth floorplan scan place groute cts route final eco final-views handoff handoff-views equiv equiv-synth equiv-place equiv-cts equiv-final signoff \
  signoff-stream-base signoff-stream-derivatives signoff-base signoff-derivatives model ci clean FORCE
