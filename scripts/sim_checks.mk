# Simulation checks of the RTL and the netlists

XCHECK_NETLIST ?= $(CURDIR)/build/atu/1_synth.v

# Check for unknown control outputs after reset, on the RTL and on the synthesized netlist
xcheck-rtl:
	scripts/xcheck.sh --work build/xcheck/rtl

xcheck-synth:
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --work build/xcheck/synth

xcheck: xcheck-rtl xcheck-synth

# Show that the check fails without either reset
xcheck-selftest:
	scripts/xcheck.sh --selftest --work build/xcheck/selftest

# Shift through every scan chain of the stitched netlist, against the chain definition of the flow
SCAN_NETLIST ?= $(CURDIR)/build/atu/3_place.v
SCAN_CHAINS ?= $(CURDIR)/build/atu/3_scan_chains.tsv

scan-shift:
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work build/scan/check

# Show that the shift fails against a definition with one flop taken out
scan-shift-selftest:
	scripts/scan_shift.sh --selftest --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work build/scan/selftest

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-selftest scan-shift scan-shift-selftest
