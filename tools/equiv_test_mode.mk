# Test-mode-off equivalence with release 1.4

# eqcheck reads Yosys's word-level cells in the golden alone. Given the gatesyn ref
# netlists of both RTL copies, it stops with
#   Verdict: REJECTED (exit 3): candidate-unparsable in/new.v:11055: parameters on an instance
# and under coarse_cells: words it wants library flops in the golden. The RTL against RTL
# proof therefore runs in Yosys, in formal/test_mode/prove.sh.
EQUIV_TEST_MODE_DIR ?= build/equiv-test-mode
EQUIV_TEST_MODE_RELEASE ?= a7c2285
EQUIV_TEST_MODE_TIMEOUT ?= 1800
EQUIV_TEST_MODE_OPTIONS ?=

equiv_test_mode = formal/test_mode/prove.sh --release $(EQUIV_TEST_MODE_RELEASE) \
  --release-patch formal/test_mode/release_repairs.patch \
  $(addprefix --macro ,$(MACRO_LIBS)) --timeout $(EQUIV_TEST_MODE_TIMEOUT) $(EQUIV_TEST_MODE_OPTIONS)

# Prove the working RTL equal to the release's with test_mode and scan_en low
equiv-test-mode:
	$(equiv_test_mode) --work $(EQUIV_TEST_MODE_DIR)/proof --expect equal

# Show that the proof fails on the bank wrapper's bypass select inverted
equiv-test-mode-selftest:
	$(equiv_test_mode) --work $(EQUIV_TEST_MODE_DIR)/selftest --expect different \
	  --patch formal/test_mode/selftest_bank_bypass.patch --point u_bank.rdata

.PHONY: equiv-test-mode equiv-test-mode-selftest
