# Project checks run by CI

SIGNOFF_CONFIG := signoff/atu.toml
SIGNOFF_JOBS ?= 2
SIGNOFF_BENCH_CHECKS ?= lock,design,bench
CHECK_DIR := build/checks
RESULTS_DIR ?= $(CURDIR)/build/atu
PLACED_DEF := $(RESULTS_DIR)/3_place.def
FLOORPLAN_SETTINGS := Makefile $(wildcard flow/*.tcl)

# Lock, design and bench checks of the sign-off command
signoff-bench:
	@mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/signoff-bench

# Constraints and taps of the placed design in every mode and corner
signoff-early: place
	@mkdir -p $(CHECK_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/signoff-early

check-early: signoff-early

# Floorplan and scan targets on the placed design
check-floorplan: place
	@mkdir -p $(CHECK_DIR)
	FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_SETTINGS="$(FLOORPLAN_SETTINGS)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan.log | grep -v '^\[INFO'; \
	  exit $${PIPESTATUS[0]}

# The floorplan check must fail on a rotated bank and on a top signal layer of M9
check-floorplan-selftest: place
	scripts/check_floorplan_selftest.sh $(PLACED_DEF) $(CHECK_DIR)/floorplan-selftest $(FLOORPLAN_SETTINGS)

ci: signoff-bench check-floorplan-selftest

.PHONY: signoff-bench signoff-early check-early check-floorplan check-floorplan-selftest
