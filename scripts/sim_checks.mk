# Simulation checks of the RTL and the netlists

XCHECK_NETLIST ?= $(CURDIR)/build/atu/1_synth.v

# No unknown control output after reset, on the RTL and on the synthesized netlist
xcheck-rtl:
	scripts/xcheck.sh --work build/xcheck/rtl

xcheck-synth:
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --work build/xcheck/synth

xcheck: xcheck-rtl xcheck-synth

# The check must fail when either reset is left out
xcheck-selftest:
	scripts/xcheck.sh --selftest --work build/xcheck/selftest

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-selftest
