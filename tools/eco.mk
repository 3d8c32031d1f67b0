# Synthesis and equivalence of the metal-only revision, with gatesyn and eqcheck

ECO_RTL_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))
ECO_FINAL_NETLIST ?= $(ECO_RESULTS_DIR)/6_final.v

# Synthesize the patched RTL with the base's script and settings
# The revision's check runs set RESULTS_DIR to its folder, where the base's rule already
# names 1_synth.v, so the rules stand only outside those runs.
ifneq ($(RESULTS_DIR),$(ECO_RESULTS_DIR))
$(ECO_STAMPS)/synth.sha: $(ECO_SOURCE_DIR)/design.json $(FUNC_SDC) tools/synth.tcl FORCE
	@$(call update_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_THREADS))

$(ECO_RESULTS_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sha
	$(call synthesis,$(ECO_RESULTS_DIR),$(ECO_RTL_FILES))

$(ECO_EQUIV_DIR)/ref/ref.v: $(ECO_STAMPS)/synth.sha
	$(call equivalence_reference,$(ECO_RTL_FILES),$(ECO_RESULTS_DIR)/logs/equiv_ref.log)

eco-synth: $(ECO_RESULTS_DIR)/1_synth.v
endif

# Prove the revision's layout netlist against the patched RTL
# The base's job runs with the revision's folders, which the private settings give it
# without passing them on to the prerequisites.
equiv-eco: private EQUIV_DIR = $(ECO_EQUIV_DIR)
equiv-eco: private RESULTS_DIR = $(ECO_RESULTS_DIR)
equiv-eco: $(ECO_RESULTS_DIR)/1_synth.v $(ECO_EQUIV_DIR)/ref/ref.v
	@test -f $(ECO_FINAL_NETLIST) || { echo "equiv-eco: $(ECO_FINAL_NETLIST) not found"; exit 1; }
	$(call equivalence_job,final,$(ECO_FINAL_NETLIST))

# Hand-off views of the revision's layout, with the TAP list of the patched RTL
# The layout is the revision's own, so make must not try to rebuild it from the base's stages.
eco-handoff: eco-sources
	$(MAKE) --no-print-directory -o $(ECO_RESULTS_DIR)/6_final.odb $(ECO_CHECK_SETTINGS) handoff

.PHONY: eco-synth equiv-eco eco-handoff
