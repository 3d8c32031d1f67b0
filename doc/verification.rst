============
Verification
============

The unit is verified at four levels: a bit-exact reference model of the
operations, two Murphi models of the protocol and the pipeline, a
self-checking top-level testbench written from the specification, and checks
of the netlists and the layout. The sign-off command runs the testbench on the
RTL, on the synthesized netlist and on the routed netlist, and judges coverage
and mutants. This page lists what each part covers and what it leaves out.

Reference model
===============

``model/atu_model.py`` computes every format and operation of the
specification bit by bit, including FP32 and FP16 add with round to nearest
even and subnormals, minNum and maxNum, and UNORM and SNORM saturation.
``model/selftest.py`` compares it with independent computations (NumPy's
float16 and float32, and exact double arithmetic rounded to half), and fails
when run with ``--wrong``, which plants a wrong expectation.
``model/gen_cases.py`` writes the vectors in ``tests/cases/``, which the
testbench reads. The testbench also computes every operation itself, so the
two models check each other.

Protocol models
===============

``make model`` runs the Murphi models in ``formal/murphi/``. Their sizes,
state counts, run times, the rules they forced and the counterexamples that
became bench cases are given in that folder's README. The models need the
Debian package ``rumur`` and run outside CI.

Testbench
=========

The testbench ``tb/atu_tb.sv`` drives the request port, watches the response
port, models the L2 slice (delayed fills, write-backs that become visible only
at ``l2_wb_done``, ``l2_idle``, stray and stale fill beats), and drives the
AXI4-Lite and TAP ports. Every uncontended hit is checked for the fixed
latency of 7 cycles. ``tb/run.sh`` builds it as the sign-off command does and
runs each of its ten runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - sustained FP16 add on every lane, all hits; prints
       ``FIGURE cycles_per_request`` and gives the activity for power
   * - ``random`` (seeds 1 and 2)
     - every format and operation with random masks, misses, evictions and
       response back-pressure, checked against the vectors and a final flush
   * - ``misses``
     - misses, dirty evictions, victim choice, stray fill beats, write-back
       ordering against re-reads, flush
   * - ``conflicts``
     - same-word and same-line traffic, parks and retries, a full queue behind
       a held fill, an unrelated hit behind two overlapping requests
   * - ``core_reset``
     - core reset alone in mid-traffic and in each cycle of a fill and of a
       write-back, stale fill beats, an access in the first cycle after reset
   * - ``axi``
     - registers, SLVERR, counters and their clear, format enables changing
       under parked requests, AXI reset and core reset alone in mid-flush
   * - ``min_resets``
     - every reset at its minimum length, alone and together, in each cycle
       of an AXI transfer
   * - ``tap``
     - IDCODE, BYPASS, unused codes, pause states, ``trst_n`` with ``tck``
       stopped, SCAN_MODE entry and exit
   * - ``mbist``
     - MBIST started over the TAP during traffic, its status, the tag sweep
       after it, a second start as a run ends

The design review table names the run that covers each finding.

Sign-off figures
----------------

The mutant and coverage figures below come from ``signoff run --only
mutants`` and ``--only coverage`` on commit 708018c.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - mutants over all modules
     - 26 of 30
     - 29 of 30 caught
   * - mutants in control logic
     - 14 of 20
     - 17 of 20 caught
   * - line coverage
     - 90%
     - 98.9%
   * - branch coverage
     - 90%
     - 99.3%

Surviving mutants
-----------------

Each survivor below was traced by hand. None could be made visible at the
ports by any input sequence found so far, and the reasons are given so that a
later test or proof can settle them.

* ``atu_reset_bypass.sv`` line 13, the AXI reset pin in test mode. In test
  mode every valid and ready output is held low, and the specification gives
  no value for the data outputs. When ``test_mode`` falls, both hold flops are
  set and reset their domains at the next clock edge, before any port can take
  a transfer. The change could only be seen through the scan chains, which the
  RTL does not have.
* ``atu_response.sv`` line 107, the response FIFO's write pointer. The mutated
  pointer differs from the real one only in cycles in which no entry can be
  written, so every entry lands in its place.
* ``atu_queue.sv`` lines 320 and 326, the retry buffer's tag and operation.
  Both follow values that stay constant while the retry buffer uses them.

A copy of the RTL that computed each mutated register beside the real one
and flagged any difference where it is read showed none in any of the ten
runs. This supports the reasoning above but is not a proof.

Code that no run reaches
------------------------

The mismatch branches of the MBIST comparators in the three memory wrappers
need a faulty macro, which the MBIST proof supplies and the testbench does
not. The ``default`` arm of the line engine's state machine is reached only
from an unused state code.

Netlist and layout checks of the project
========================================

These scripts cover what the sign-off command does not measure. Each has a
self-test that feeds it a bad input and expects it to fail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``xcheck``
     - a four-state simulation from X in which no control output is unknown
       after the minimum resets, on the RTL and on a netlist
   * - ``scan-shift``
     - a pattern shifted through all 16 chains of the stitched netlist and
       checked bit by bit against the chain definition
   * - ``scan-capture``
     - 12 random states shifted into all 16 chains of the final netlist,
       each followed by one capture edge on ``clk``, on ``axi_clk`` or on
       both (four patterns each) and shifted out. The synthesized netlist
       runs beside it, its registers set by name to the same state, with the
       same inputs and macro read data. Every unloaded bit must equal its
       next state, and at least 114,000 bits must be compared
   * - MBIST proof
     - MBIST through the TAP on a netlist, once clean and once for each macro
       with a stuck bit in its model; exactly that macro must fail, at the
       first address that holds the bit
   * - ``check-floorplan``
     - utilization, keep-outs, pin sides, macro orientation and columns, scan
       chains and routing layers of the placed design
   * - ``timing-report``
     - the ten worst setup and hold paths of every mode by unit and stage,
       clock arrival and skew, the known risks and the request pins of the
       final layout; it stops where it cannot time the layout, on a missing
       input, missing parasitics or an unclocked register
   * - ``signoff-own``
     - all of the above on the final layout, with SLVT share, utilization,
       chain balance and the clock arrival of macros and port registers
   * - ``handoff-check``
     - the hand-off views: LEF against GDS and pin edges, the timing models
       against the flat block at SS and FF, the chain file against the
       netlist, and the TAP list against the RTL, the testbench and the
       interface specification (see the integration notes, section Hand-off
       views)

On the final netlist of the fourth sign-off run (commit 9bfc467),
``make scan-capture-final`` compared 115,200 bits with none wrong or unknown
in 12 s. About 22% of the clocked ``clk`` registers and 13% of the clocked
``axi_clk`` registers changed at each capture, and no register of the
unpulsed clock changed. Its self-test failed, as it must, on a copy of the
synthesized netlist with one inverter in front of a register made a buffer,
and on a chain file with two flops swapped.

Not covered
===========

* Zero-delay simulation cannot show a reset edge inside a flop's setup
  window. The synchronized assertion of every reset is covered by timing.
* The 32-bit error counters are not run to saturation.
* No ATPG is run, so the fault coverage of the chains is unknown (see the
  integration notes, section Test). The capture simulation runs at zero
  delay with one slow capture edge, so capture at speed rests on timing.
* The SRAM models and timing views are the project's own and typical only,
  so macro timing and power are estimates.
