# Proofs and checks of the surviving mutants

MUTANT_WORK ?= build/mutants
MUTANT_TIMEOUT ?= 600
MUTANT_JOBS ?= 4

# Each proof as patch:unit:expected outcome, where the patch original leaves the RTL as it is
MUTANT_INVARIANTS := original:retry-invariants:hold
MUTANT_INVARIANT_SELFTEST := selftest_queue_limit:retry-invariants:fail
MUTANT_PROOFS := response_write_pointer:response:equal \
  response_write_pointer:response-alone:different \
  queue_retry_op:retry:equal \
  queue_retry_tag:retry:equal \
  reset_bypass_axi_pin:bypass:different
MUTANT_SELFTEST := selftest_response_count:response:different \
  selftest_queue_retry_op:retry:different \
  selftest_queue_retry_tag:retry:different

mutant_field = $(word $(2),$(subst :, ,$(1)))
mutant_name = $(call mutant_field,$(1),1)-$(call mutant_field,$(1),2)
mutant_targets = $(foreach proof,$(1),mutant-proof-$(call mutant_name,$(proof)))

mutant_patch = $(if $(filter original,$(1)),,--patch formal/mutants/$(1).patch)

define mutant_proof_rule
mutant-proof-$(call mutant_name,$(1)):
	formal/mutants/prove.sh --unit $(call mutant_field,$(1),2) --expect $(call mutant_field,$(1),3) \
	  $(call mutant_patch,$(call mutant_field,$(1),1)) --work $(MUTANT_WORK)/$(call mutant_name,$(1)) \
	  --timeout $(MUTANT_TIMEOUT)
.PHONY: mutant-proof-$(call mutant_name,$(1))
endef
$(foreach proof,$(MUTANT_INVARIANTS) $(MUTANT_INVARIANT_SELFTEST) $(MUTANT_PROOFS) $(MUTANT_SELFTEST),$(eval $(call mutant_proof_rule,$(proof))))

# Prove the invariants that the retry proofs assume first, two at a time because the base
# case and the induction step each take a thread. Then run the proofs side by side with one
# thread each, and the test mode check on the original and on the mutated RTL with two build
# threads each.
mutant-proofs:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 $(call mutant_targets,$(MUTANT_INVARIANTS) $(MUTANT_INVARIANT_SELFTEST)) \
	  || status=1; \
	$(MAKE) --no-print-directory -k -j$(MUTANT_JOBS) $(call mutant_targets,$(MUTANT_PROOFS) $(MUTANT_SELFTEST)) \
	  || status=1; \
	$(MAKE) --no-print-directory -k -j2 test-mode-check test-mode-check-selftest $(TEST_POINT_SELFTESTS) || status=1; \
	if [ $$status -ne 0 ]; then echo "mutant-proofs: failed, see the proofs and checks above"; fi; \
	exit $$status

# Show that the invariant proof and the response and retry proofs fail on mutations that
# break an invariant or change the outputs
mutant-proofs-selftest: $(call mutant_targets,$(MUTANT_INVARIANT_SELFTEST) $(MUTANT_SELFTEST))

# Check the AXI reset and the memory test points in test mode with checkers bound into the design
test-mode-check:
	tb/test_mode_check.sh --work $(MUTANT_WORK)/test_mode

# Show that the checker catches the AXI reset pin ignored in test mode
test-mode-check-selftest:
	tb/test_mode_check.sh --work $(MUTANT_WORK)/test_mode_mutated --patch formal/mutants/reset_bypass_axi_pin.patch

# Show that the checkers catch a broken memory test point: an inverted bypass select, an observe
# clock gate held open (which the false path of the functional constraints rests on), an inverted
# gate enable flop (a mutant that the port-level bench can't see), an address bit left out of the
# fold and a read enable left on during shift
TEST_POINT_PATCHES := bypass_inverted gate_enable_one observe_enable_inverted addr7_not_folded ren_in_shift
TEST_POINT_SELFTESTS := $(addprefix test-point-selftest-,$(TEST_POINT_PATCHES))

define test_point_selftest_rule
test-point-selftest-$(1):
	tb/test_mode_check.sh --work $(MUTANT_WORK)/test_point_$(1) --patch formal/mutants/test_point_$(1).patch
endef
$(foreach patch,$(TEST_POINT_PATCHES),$(eval $(call test_point_selftest_rule,$(patch))))

.PHONY: mutant-proofs mutant-proofs-selftest test-mode-check test-mode-check-selftest $(TEST_POINT_SELFTESTS)
