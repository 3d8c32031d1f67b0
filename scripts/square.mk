# Square derivative: build, own checks, pictures and CI targets
#
# The derivative lays out the base's synthesized netlist with the base's constraints on a square
# die (OUTLINE=square in the Makefile), in build/square/atu. Its sign-off configuration is
# signoff/atu_square.toml and its supply feed points signoff/atu_square.power.toml.

SQUARE_DIR := build/square
SQUARE_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_square
SQUARE_CHECK_DIR := $(SQUARE_DIR)/checks

# Settings that turn the flow, the own checks and the hand-off checks to the derivative's build
SQUARE_SETTINGS = OUTLINE=square CHECK_DIR=$(SQUARE_CHECK_DIR) SIGNOFF_CONFIG=signoff/atu_square.toml \
  POWER_SOURCES=signoff/atu_square.power.toml \
  XCHECK_WORK=$(SQUARE_CHECK_DIR)/xcheck SCAN_WORK=$(SQUARE_CHECK_DIR)/scan \
  CAPTURE_WORK=$(SQUARE_CHECK_DIR)/scan_capture MBIST_WORK=$(SQUARE_CHECK_DIR)/mbist_proof \
  SIGNOFF_REPORT=$(SQUARE_SIGNOFF_OUT)/report.json OWN_REPORT=$(CURDIR)/$(SQUARE_CHECK_DIR)/own_figures.txt \
  OWN_SIGNOFF_DIRS=$(CURDIR)/$(SQUARE_SIGNOFF_OUT) LARGE_PICTURE=runs/atu_square_layout_large.png \
  CONGESTION_PICTURE=runs/atu_square_congestion.png CONGESTION_FIGURES=runs/atu_square_congestion.txt

# The base's netlist and equivalence reference, which the derivative copies
square-netlist:
	$(MAKE) --no-print-directory synth $(EQUIV_DIR)/ref/ref.v

# Build the derivative's layout to its final views and hand-off views
square: square-netlist
	$(MAKE) --no-print-directory square-layout square-views

# The layout on the base's finished netlist, which it leaves alone, and its hand-off views
square-layout:
	$(MAKE) --no-print-directory $(SQUARE_SETTINGS) final eco

square-views:
	$(MAKE) --no-print-directory $(SQUARE_SETTINGS) handoff-views

# The derivative's flow through any stage, such as make square-place
square-%: square-netlist
	$(MAKE) --no-print-directory $(SQUARE_SETTINGS) $*

# Own checks of the derivative's layout, and its floorplan check with the check's self-test
square-own:
	@echo "square-own: own checks of $(SQUARE_DIR)/$(DESIGN)"
	@status=0; \
	$(MAKE) --no-print-directory $(SQUARE_SETTINGS) check-floorplan check-floorplan-selftest check-power-sources || status=1; \
	$(MAKE) --no-print-directory $(SQUARE_SETTINGS) signoff-own || status=1; \
	exit $$status

# The derivative's flow through placement, the equivalence of its placed netlist, the floorplan
# and scan check with its self-test, the feed points and the early sign-off run, for CI
square-early: square-netlist
	$(MAKE) --no-print-directory $(SQUARE_SETTINGS) place equiv-place check-floorplan check-floorplan-selftest check-power-sources
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/atu_square.toml --early $(SQUARE_DIR)/$(DESIGN)/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(CHECK_DIR)/signoff-square-early

.PHONY: square-netlist square square-layout square-views square-own square-early

CI_CHECKS += square-early
