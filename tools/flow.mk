# Tool calls of the ATU flow: gatesyn, laypnr and eqcheck

SYNTH_CMD := gatesyn
PNR_CMD := laypnr -exit
EQUIV_CMD := eqcheck

SS_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Synthesis into a results folder, with the stages that guide the equivalence check
define synthesis
	@mkdir -p $(1)/reports $(1)/logs
	rm -rf $(1)/stages
	$(SYNTH_CMD) tools/synth.tcl $(1) $(FUNC_SDC) $(SYNTH_THREADS) $(2) \
	  > $(1)/logs/1_synth.log 2>&1 || { tail -20 $(1)/logs/1_synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/logs/1_synth.log
	cp $(FUNC_SDC) $(1)/1_synth.sdc
endef

# Reference for the equivalence check, without the scan outputs
define equivalence_reference
	@mkdir -p $(@D) $(dir $(2))
	$(SYNTH_CMD) ref --top atu $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --threads $(SYNTH_THREADS) --findings $(@D)/ref.findings -o $@ $(1) \
	  > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

ifeq ($(NETLIST_SOURCE),)
$(STAMPS)/synth.sha: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	@$(call update_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_THREADS) $(ATU_CORE_PERIOD))

$(RESULTS_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call synthesis,$(RESULTS_DIR),$(RTL_FILES))

$(EQUIV_DIR)/ref/ref.v: $(STAMPS)/synth.sha
	$(call equivalence_reference,$(RTL_FILES),$(LOG_DIR)/equiv_ref.log)
else
# Another outline of the same netlist: copy the synthesized netlist with its proof stages, and
# the equivalence reference, from the layout that synthesized them
$(RESULTS_DIR)/1_synth.v: $(NETLIST_SOURCE)/1_synth.v
	@mkdir -p $(RESULTS_DIR)/reports $(RESULTS_DIR)/logs
	rm -rf $(RESULTS_DIR)/stages
	cp -r $(NETLIST_SOURCE)/stages $(RESULTS_DIR)/stages
	cp $(NETLIST_SOURCE)/1_synth.sdc $(RESULTS_DIR)/1_synth.sdc
	cp $(NETLIST_SOURCE)/1_synth.v $@

$(EQUIV_DIR)/ref/ref.v: $(NETLIST_SOURCE_EQUIV)/ref/ref.v
	@mkdir -p $(@D)
	cp $(NETLIST_SOURCE_EQUIV)/ref/ref.v.boxes $(@D)/
	cp $< $@
endif

# Layout stages
$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(PNR_CMD) flow/floorplan.tcl > $(LOG_DIR)/2_1_floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/2_1_floorplan.log; exit 1; }
	grep '^floorplan:' $(LOG_DIR)/2_1_floorplan.log
	$(PNR_CMD) flow/pdn.tcl > $(LOG_DIR)/2_2_pdn.log 2>&1 || { tail -20 $(LOG_DIR)/2_2_pdn.log; exit 1; }
	grep -E '^pdn:|Percentage drop' $(LOG_DIR)/2_2_pdn.log

$(RESULTS_DIR)/3_scan.odb: $(STAMPS)/scan.sha
	$(PNR_CMD) flow/scan_swap.tcl > $(LOG_DIR)/3_1_scan.log 2>&1 || { tail -20 $(LOG_DIR)/3_1_scan.log; exit 1; }
	grep '^scan swap:' $(LOG_DIR)/3_1_scan.log

$(RESULTS_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(PNR_CMD) flow/place.tcl > $(LOG_DIR)/3_2_place.log 2>&1 || { tail -20 $(LOG_DIR)/3_2_place.log; exit 1; }
	grep -E '^scan stitch:|^place:|utilization' $(LOG_DIR)/3_2_place.log
	for mode in $(TIMING_MODES); do \
	  TIMING_STAGE=3_place TIMING_MODE=$$mode TIMING_SDC=constraints/atu_$$mode.sdc \
	    $(PNR_CMD) flow/timing.tcl > $(LOG_DIR)/3_3_timing_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/3_3_timing_$$mode.log; exit 1; }; \
	  grep -A4 '^timing' $(LOG_DIR)/3_3_timing_$$mode.log; \
	  grep '^scan enable' $(LOG_DIR)/3_3_timing_$$mode.log; \
	  if grep -E 'STA-036[0-9]|STA-0471' $(LOG_DIR)/3_3_timing_$$mode.log; then \
	    echo "constraints of $$mode name objects that do not exist"; exit 1; \
	  fi; \
	done
	{ grep -hE '^(floorplan|pdn|scan swap|scan stitch|place):|Percentage drop' \
	    $(LOG_DIR)/2_1_floorplan.log $(LOG_DIR)/2_2_pdn.log $(LOG_DIR)/3_1_scan.log $(LOG_DIR)/3_2_place.log; \
	  tail -4 $(REPORTS_DIR)/place_cells_by_unit.txt; \
	  for mode in $(TIMING_MODES); do \
	    echo "$$mode: $$(cat $(REPORTS_DIR)/3_place_$$mode.wns.txt) $$(cat $(REPORTS_DIR)/3_place_$$mode.tns.txt) $$(cat $(REPORTS_DIR)/3_place_$$mode.setup.txt)"; \
	    sed -n '1,16p' $(REPORTS_DIR)/3_place_$$mode.endpoints.txt; \
	  done; } > $(REPORTS_DIR)/3_place_summary.txt

# The router writes its list of gcells over capacity only when some are left, so an old list is
# removed first, and a missing one stands for none only where the final report totals zero.
$(RESULTS_DIR)/3_groute.odb: $(STAMPS)/groute.sha
	rm -f $(REPORTS_DIR)/groute_congestion.rpt
	$(PNR_CMD) flow/groute.tcl > $(LOG_DIR)/3_4_groute.log 2>&1 || { tail -20 $(LOG_DIR)/3_4_groute.log; exit 1; }
	grep -iE 'GRT-9038|GRT-9011|^wns|^tns' $(LOG_DIR)/3_4_groute.log
	python3 flow/congestion_map.py $(RESULTS_DIR)/3_groute.guide $(RESULTS_DIR)/3_place.def \
	  $(REPORTS_DIR)/3_groute_congestion.png 1200 | tee $(REPORTS_DIR)/3_groute_congestion.txt
	set -o pipefail; { if [ -f $(REPORTS_DIR)/groute_congestion.rpt ]; then \
	    echo "global route: $$(grep -c '^violation type' $(REPORTS_DIR)/groute_congestion.rpt) gcells over capacity in the router's congestion report"; \
	  elif grep -A12 'GRT-0096' $(LOG_DIR)/3_4_groute.log | grep -qE '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +0 / +0 / +0$$'; then \
	    echo "global route: 0 gcells over capacity; the router's final congestion report totals 0, and it wrote no list"; \
	  else \
	    echo "global route: FAIL: no list of gcells over capacity and no final total of 0 in the log"; exit 1; \
	  fi; } | tee -a $(REPORTS_DIR)/3_groute_congestion.txt

$(RESULTS_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(PNR_CMD) flow/cts.tcl > $(LOG_DIR)/4_1_cts.log 2>&1 || { tail -20 $(LOG_DIR)/4_1_cts.log; exit 1; }
	grep -E '^cts:|CTS-0901|RSZ-0032|^wns|^tns|^worst' $(LOG_DIR)/4_1_cts.log
	for mode in $(TIMING_MODES); do \
	  TIMING_STAGE=4_cts TIMING_MODE=$$mode TIMING_SDC=constraints/atu_$$mode.sdc \
	    $(PNR_CMD) flow/timing.tcl > $(LOG_DIR)/4_2_timing_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/4_2_timing_$$mode.log; exit 1; }; \
	  grep -A4 '^timing' $(LOG_DIR)/4_2_timing_$$mode.log; \
	  grep '^scan enable' $(LOG_DIR)/4_2_timing_$$mode.log; \
	done

$(RESULTS_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(PNR_CMD) flow/route.tcl > $(LOG_DIR)/5_1_route.log 2>&1 || { tail -20 $(LOG_DIR)/5_1_route.log; exit 1; }
	grep -E 'DRT-0199|DRT-9910|^wns|^tns|^worst' $(LOG_DIR)/5_1_route.log | tail -6
	for mode in $(TIMING_MODES); do \
	  TIMING_STAGE=5_route TIMING_MODE=$$mode TIMING_SDC=constraints/atu_$$mode.sdc \
	    $(PNR_CMD) flow/timing.tcl > $(LOG_DIR)/5_2_timing_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/5_2_timing_$$mode.log; exit 1; }; \
	  grep -A4 '^timing' $(LOG_DIR)/5_2_timing_$$mode.log; \
	  grep '^scan enable' $(LOG_DIR)/5_2_timing_$$mode.log; \
	done

define final_views
	$(PNR_CMD) flow/final.tcl > $(LOG_DIR)/6_1_final.log 2>&1 || { tail -20 $(LOG_DIR)/6_1_final.log; exit 1; }
	grep -E '^wns|^tns|^worst' $(LOG_DIR)/6_1_final.log
	$(PYTHON_EXE) flow/gds.py $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.gds atu \
	  > $(LOG_DIR)/6_2_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_2_gds.log; exit 1; }
	grep '^gds:' $(LOG_DIR)/6_2_gds.log
endef

$(RESULTS_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(final_views)

# ECO on the routed layout; the final views are written again only from a changed layout
eco: $(RESULTS_DIR)/6_final.odb
	rm -f $(RESULTS_DIR)/5_eco.odb $(RESULTS_DIR)/5_eco.spef
	$(PNR_CMD) flow/eco.tcl > $(LOG_DIR)/5_3_eco.log 2>&1 || { tail -20 $(LOG_DIR)/5_3_eco.log; exit 1; }
	grep '^eco:' $(LOG_DIR)/5_3_eco.log
	if [ -f $(RESULTS_DIR)/5_eco.odb ]; then FINAL_SOURCE=5_eco $(MAKE) --no-print-directory final-views; fi

final-views:
	$(final_views)

# Hand-off views: timing models and parasitics of each corner in a session of its own
HANDOFF_DIR := $(RESULTS_DIR)/handoff
MODEL_SDC := $(RESULTS_DIR)/6_final_model.sdc

handoff-views: $(RESULTS_DIR)/6_final.odb
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	{ echo "# Derived from $(FUNC_SDC) by make handoff: the same constraints without set_driving_cell, for the timing models"; \
	  grep -v '^set_driving_cell' $(FUNC_SDC); } > $(MODEL_SDC)
	! grep -q '^ *set_driving_cell' $(MODEL_SDC)
	for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(MODEL_SDC) $(PNR_CMD) flow/handoff.tcl \
	    > $(LOG_DIR)/7_handoff_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/7_handoff_$$corner.log; exit 1; }; \
	  grep -E '^handoff:|^worst' $(LOG_DIR)/7_handoff_$$corner.log; \
	done
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/atu.gds
	cp $(RESULTS_DIR)/6_final.lef $(HANDOFF_DIR)/atu.lef
	cp $(RESULTS_DIR)/6_final.v $(HANDOFF_DIR)/atu.v
	for mode in func shift mbist; do \
	  { echo "# Constraints of the $(GRADE) grade in $$mode mode, written by make handoff from constraints/atu_$$mode.sdc"; \
	    echo "set ::env(ATU_CORE_PERIOD) $(ATU_CORE_PERIOD)"; cat constraints/atu_$$mode.sdc; } > $(HANDOFF_DIR)/atu_$$mode.sdc; \
	done
	cp $(RESULTS_DIR)/3_scan_chains.tsv $(HANDOFF_DIR)/atu_scan_chains.tsv
	$(PYTHON_EXE) flow/tap_instructions.py $(HANDOFF_SOURCES)rtl/atu_tap.sv $(HANDOFF_DIR)/atu_tap_instructions.tsv
	cat $(REPORTS_DIR)/6_final_clock_ss.txt $(REPORTS_DIR)/6_final_clock_ff.txt > $(HANDOFF_DIR)/atu_clock_insertion.txt
	ls -l $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-check HANDOFF_VIEWS=$(HANDOFF_DIR)

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so each job
# runs in the real build folder with its inputs one folder below. Scan is held off and
# the scan outputs are taken off both sides.
define equivalence_job
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(EQUIV_DIR)/ref/ref.v $(EQUIV_DIR)/ref/ref.v.boxes $(EQUIV_DIR)/$(1)/in/
	cp -r $(RESULTS_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	tclsh tools/drop_port.tcl $(2) scan_out $(EQUIV_DIR)/$(1)/in/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'atu'"; \
	  echo "verilog_design2_top: 'atu'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'axi_clk', 'tck']"; \
	  echo "reset: {rst_n: 0, axi_rst_n: 0, trst_n: 0}"; \
	  echo "reset_cycles: 6"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', $(subst $(space),$(comma) ,$(foreach vt,L R SL,'FILLER_ASAP7_75t_$(vt)' 'FILLERxp5_ASAP7_75t_$(vt)'))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/$(1)/job.yaml
	cd $(EQUIV_DIR)/$(1) && $(EQUIV_CMD) --config job.yaml > run.txt 2>&1; \
	  status=$$?; grep 'Verdict' run.txt; \
	  if [ $$status -ne 0 ]; then \
	    grep -E 'diagnosis: (points that differ|suspect)' run.txt | head -6; grep -o '"hints": *"[^"]*"' report.json || true; \
	    echo "equivalence of $(1) failed with exit $$status"; exit 1; \
	  fi
endef

equiv-synth: $(RESULTS_DIR)/1_synth.v $(EQUIV_DIR)/ref/ref.v
	$(call equivalence_job,synth,$(RESULTS_DIR)/1_synth.v)

equiv-place: $(RESULTS_DIR)/3_place.odb $(EQUIV_DIR)/ref/ref.v
	$(call equivalence_job,place,$(RESULTS_DIR)/3_place.v)

equiv-cts: $(RESULTS_DIR)/4_cts.odb $(EQUIV_DIR)/ref/ref.v
	$(call equivalence_job,cts,$(RESULTS_DIR)/4_cts.v)

equiv-final: $(RESULTS_DIR)/6_final.odb $(EQUIV_DIR)/ref/ref.v
	$(call equivalence_job,final,$(RESULTS_DIR)/6_final.v)

