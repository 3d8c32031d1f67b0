# Simulation checks of the RTL and the netlists

# Folder that holds the rtl/ and sim/ sources of the checks, the checkout when empty
SOURCE_DIR ?=
SOURCE_OPTION = $(if $(SOURCE_DIR),--source-dir $(SOURCE_DIR))

XCHECK_NETLIST ?= $(CURDIR)/build/atu/1_synth.v
XCHECK_WORK ?= build/xcheck

# Check for unknown control outputs after reset, on the RTL and on the synthesized netlist
xcheck-rtl:
	scripts/xcheck.sh $(SOURCE_OPTION) --work $(XCHECK_WORK)/rtl

xcheck-synth:
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST) $(SOURCE_OPTION) --work $(XCHECK_WORK)/synth

xcheck: xcheck-rtl xcheck-synth

# Show that the check fails without either reset
xcheck-selftest:
	scripts/xcheck.sh --selftest $(SOURCE_OPTION) --work $(XCHECK_WORK)/selftest

# Shift through every scan chain of the stitched netlist, against the chain definition of the flow
SCAN_NETLIST ?= $(CURDIR)/build/atu/3_place.v
SCAN_CHAINS ?= $(CURDIR)/build/atu/3_scan_chains.tsv
SCAN_WORK ?= build/scan

scan-shift:
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(SOURCE_OPTION) --work $(SCAN_WORK)/check

# Show that the shift fails against a definition with one flop taken out
scan-shift-selftest:
	scripts/scan_shift.sh --selftest --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(SOURCE_OPTION) \
	  --work $(SCAN_WORK)/selftest

# Capture one edge per pattern through every chain of the final netlist, against the pre-scan netlist's next state
CAPTURE_NETLIST ?= $(CURDIR)/build/atu/6_final.v
CAPTURE_PRESCAN ?= $(CURDIR)/build/atu/1_synth.v
CAPTURE_CHAINS ?= $(CURDIR)/build/atu/3_scan_chains.tsv
CAPTURE_INPUTS = --netlist $(CAPTURE_NETLIST) --prescan $(CAPTURE_PRESCAN) --chains $(CAPTURE_CHAINS) $(SOURCE_OPTION)
CAPTURE_WORK ?= build/scan_capture

scan-capture:
	scripts/scan_capture.sh $(CAPTURE_INPUTS) --work $(CAPTURE_WORK)/check

# Show that the capture fails against a pre-scan netlist with one gate changed and a definition with two flops swapped
scan-capture-selftest:
	scripts/scan_capture.sh --selftest $(CAPTURE_INPUTS) --work $(CAPTURE_WORK)/selftest

# Stuck-at coverage by fault sampling, and the scan patterns of a netlist replayed through the TAP and the chains;
# the run fails where the lower bound of the test coverage's 95% interval is below ATPG_MIN_COVERAGE (0 for none)
ATPG_NETLIST ?= $(CURDIR)/build/atu/6_final.v
ATPG_CHAINS ?= $(CURDIR)/build/atu/3_scan_chains.tsv
ATPG_WORK ?= build/atpg
ATPG_OUT ?= $(ATPG_WORK)/out
ATPG_SAMPLE ?= 2000
ATPG_RANDOM ?= 2048
ATPG_JOBS ?= 4
ATPG_MIN_COVERAGE ?= 95.0
ATPG_INPUTS = --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) $(SOURCE_OPTION) --sample $(ATPG_SAMPLE) \
  --random $(ATPG_RANDOM) --jobs $(ATPG_JOBS) --work $(ATPG_WORK) --out $(ATPG_OUT) --min-coverage $(ATPG_MIN_COVERAGE)

atpg:
	scripts/atpg_run.sh $(ATPG_INPUTS)

# The same, then a summary that lost a class or a count, a gate above the coverage, proof clauses
# without the fault, a pattern file with one expected bit flipped and a netlist with one detected
# fault planted must each fail, and so must faults planted at the memory test points of one macro
# and a preload that leaves one observe clock gate open
atpg-selftest:
	scripts/atpg_run.sh --selftest $(ATPG_INPUTS)

.PHONY: atpg atpg-selftest xcheck xcheck-rtl xcheck-synth xcheck-selftest scan-shift scan-shift-selftest scan-capture scan-capture-selftest
