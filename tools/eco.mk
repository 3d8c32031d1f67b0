# Synthesis, layout and equivalence of the metal-only revision, with gatesyn, laypnr and eqcheck

ECO_RTL_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))
ECO_FINAL_NETLIST ?= $(ECO_RESULTS_DIR)/6_final.v

# Synthesize the patched RTL with the base's script and settings
# The revision's check runs set RESULTS_DIR to its folder, where the base's rule already
# names 1_synth.v, so the rules stand only outside those runs.
ifneq ($(RESULTS_DIR),$(ECO_RESULTS_DIR))
$(ECO_STAMPS)/synth.sha: $(ECO_SOURCE_DIR)/design.json $(FUNC_SDC) tools/synth.tcl FORCE
	@$(call update_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_THREADS) $(ATU_CORE_PERIOD))

$(ECO_RESULTS_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sha
	$(call synthesis,$(ECO_RESULTS_DIR),$(ECO_RTL_FILES))

$(ECO_EQUIV_DIR)/ref/ref.v: $(ECO_STAMPS)/synth.sha
	$(call equivalence_reference,$(ECO_RTL_FILES),$(ECO_RESULTS_DIR)/logs/equiv_ref.log)

eco-synth: $(ECO_RESULTS_DIR)/1_synth.v

# Build the revision's layout: the patched synthesis' new logic on the base layout's spare
# cells, then its final views
# Only wires and vias change, so the revision keeps the base's scan chains.
ECO_PLAN := $(ECO_RESULTS_DIR)/5_metal_plan.tsv
ECO_TT_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz) $(MACRO_LIBS)
ECO_LAYOUT_INPUTS := $(RESULTS_DIR)/6_final.def $(ECO_RESULTS_DIR)/1_synth.v $(FUNC_SDC) flow/setup.tcl \
  flow/final.tcl flow/gds.py flow/eco_logic.py flow/eco_metal.tcl

$(ECO_STAMPS)/metal.sha: $(ECO_LAYOUT_INPUTS) FORCE
	@$(call update_stamp,$(ECO_LAYOUT_INPUTS),)

$(ECO_RESULTS_DIR)/6_final.odb: $(ECO_STAMPS)/metal.sha
	@mkdir -p $(ECO_RESULTS_DIR)/logs $(ECO_RESULTS_DIR)/reports
	python3 flow/eco_logic.py --base $(RESULTS_DIR)/6_final.v --patched $(ECO_RESULTS_DIR)/1_synth.v \
	  --liberty $(ECO_TT_LIBS) --work $(ECO_RESULTS_DIR)/logic --plan $(ECO_PLAN) \
	  > $(ECO_RESULTS_DIR)/logs/5_1_metal_logic.log 2>&1 || { tail -20 $(ECO_RESULTS_DIR)/logs/5_1_metal_logic.log; exit 1; }
	grep '^eco logic:' $(ECO_RESULTS_DIR)/logs/5_1_metal_logic.log
	RESULTS_DIR=$(ECO_RESULTS_DIR) REPORTS_DIR=$(ECO_RESULTS_DIR)/reports ECO_BASE_DIR=$(RESULTS_DIR) ECO_PLAN=$(ECO_PLAN) \
	  ECO_REPORT=$(ECO_RESULTS_DIR)/reports/5_metal.txt $(PNR_CMD) flow/eco_metal.tcl \
	  > $(ECO_RESULTS_DIR)/logs/5_2_metal.log 2>&1 || { tail -20 $(ECO_RESULTS_DIR)/logs/5_2_metal.log; exit 1; }
	grep '^eco metal:' $(ECO_RESULTS_DIR)/logs/5_2_metal.log
	cp $(RESULTS_DIR)/3_scan_chains.tsv $(ECO_RESULTS_DIR)/3_scan_chains.tsv
	FINAL_SOURCE=5_metal $(MAKE) --no-print-directory final-views RESULTS_DIR=$(ECO_RESULTS_DIR)
	python3 flow/eco_layers.py $(ECO_RESULTS_DIR)/6_final.def $(ECO_RESULTS_DIR)/reports/5_metal.txt \
	  | tee $(ECO_RESULTS_DIR)/reports/5_metal_layers.txt

eco-layout: $(ECO_RESULTS_DIR)/6_final.odb
endif

# Prove the revision's layout netlist against the patched RTL
# The base's job runs with the revision's folders, which the private settings give it
# without passing them on to the prerequisites.
equiv-eco: private EQUIV_DIR = $(ECO_EQUIV_DIR)
equiv-eco: private RESULTS_DIR = $(ECO_RESULTS_DIR)
equiv-eco: eco-layout $(ECO_EQUIV_DIR)/ref/ref.v
	@test -f $(ECO_FINAL_NETLIST) || { echo "equiv-eco: $(ECO_FINAL_NETLIST) not found"; exit 1; }
	$(call equivalence_job,final,$(ECO_FINAL_NETLIST))

# Hand-off views of the revision's layout, with the TAP list of the patched RTL
# The layout is the revision's own, so make must not try to rebuild it from the base's stages.
eco-handoff: eco-sources eco-layout
	$(MAKE) --no-print-directory -o $(ECO_RESULTS_DIR)/6_final.odb $(ECO_CHECK_SETTINGS) handoff-views

.PHONY: eco-synth eco-layout equiv-eco eco-handoff
