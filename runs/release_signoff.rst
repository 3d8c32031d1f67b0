===========
Release run
===========

The release run rebuilds the block from a fresh clone with an empty build folder and judges it
with the sign-off command's release bars (``--release``), so that nothing may stay open. It took
three passes.

First clean run
===============

``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a fresh clone of commit 0482f02 took 3,400 s.
The flow wrote a DEF byte for byte equal to the working build's. The clone stood where no copy
of the locked limits lies beside it, so the lock check had nothing to compare (N/A). Sign-off
failed two checks, and the project's own figures one:

.. code-block:: text

   FAIL  gatesim      10 of 20 items passed, 1719 s
         fail final/test=workload: ... ERROR 1.667 ns L2: l2_rd_valid or l2_rd_addr changed before l2_rd_ready
   FAIL  clocks       31 of 33 items passed, 2116 s
         fail port_skew/func/SS/clk: 0.059786 ns (at most 0.05555), u_response.read_ptr[0]$_DFFE_PP_/CLK at 0.3322, mean 0.2724; 9 of 1590 port registers over
   MISS scan-order           16 of 16 chains traced in the layout, 789 faults

* Gate simulation: the testbench counted a reset epoch at time zero when the random start
  value of ``rst_n`` was 1, and then judged the L2 handshake inside the first reset. The synthesized
  netlist's start values hid it, the final netlist's did not. The epochs now start at the first
  release of ``rst_n`` (commit 5dec4fd), and all 40 runs of the final netlist passed again
  with the sign-off command's own build of it.
* Clocks: macro clock buffers hung one or two levels above the leaves loaded a ``BUFx4`` of the
  tree, which delayed every register below it by up to 45 ps. The drivers of those nets are now
  ``BUFx12`` (commit afb9b3b).
* Own figures: the chain tracer stopped at the new delay cells on scan links. It now passes
  through them like buffers (commit afb9b3b).

The rebuilt layout then failed hold at 31 request inputs by up to 5.9 ps in a partial sign-off
run, because the flow had chosen its port-budget reference register before the wires were
known. The flow reads its constraints again once wires exist (commit 1d4efce).

Second clean run
================

``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a fresh clone of commit 1d4efce, placed
beside the locked limits, took 3,676 s, of which the flow to GDS with its ECO and hand-off views took about 9 minutes.
The flow wrote the same layout as the working build. Every check passed but ``record``:

.. code-block:: text

   PASS  clocks       33 of 33 items passed, 2101 s
   PASS  gatesim      20 of 20 items passed, 1757 s
   FAIL  record       17 of 18 items passed, 0 s
         fail setup_slack_ns: 0.049533, recorded as 0.025379 (within 0.0222)
   SIGNOFF FAIL atu (not signed off): 28 passed; failed: record

``runs/signoff.csv`` still held the figures of an earlier layout (commit 2cf93d8), whose setup
slack was 24.2 ps lower. ``signoff run --only placement,slack,clocks,power,routing --record`` on
the working build of the same commit wrote this layout's figures, which equal the clean run's
to the last digit, and they were committed as 8ceae5a. Every project check of ``make signoff-own`` passed on the clone's build: the own figures, the
four-state check, the scan shift and capture simulations, the MBIST proof, the timing report,
each with its self-test, and the hand-off views' self-test (``make handoff`` had run the view
checks themselves).

Release pass
============

The clone was moved to commit 8ceae5a, which changes only ``runs/signoff.csv``, and the sign-off
command ran again on the same build: ``signoff run signoff/atu.toml --release -j 8``. It took
2,524 s and gave SIGNOFF PASS with the release bars, 29 checks passed and nothing open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      20 of 20 items passed, 1596 s
   PASS  slack        63 of 63 items passed, 924 s
   PASS  clocks       33 of 33 items passed, 2508 s
   PASS  drc          3 of 3 items passed, 1871 s
   PASS  mutants      2 of 2 items passed, 2033 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (9bfc467)
     - Release run (1d4efce)
   * - setup slack, worst mode, SS
     - +27.9 ps
     - +49.5 ps
   * - hold slack, worst mode and corner
     - +12.8 ps
     - +3.5 ps
   * - hold cells
     - 8,813
     - 2,366
   * - standard-cell area
     - 8,894.6 µm²
     - 8,317.6 µm²
   * - utilization
     - 52.8%
     - 50.8%
   * - placed cells, fill excluded
     - 64,086
     - 57,705
   * - wire length
     - 464,258 µm
     - 458,350 µm
   * - workload power
     - 82.0 mW
     - 81.9 mW
   * - IR drop, VDD and VSS
     - 1.78%, 1.80%
     - 1.77%, 1.81%
   * - SLVT share
     - 2.77%
     - 3.81%
   * - clock skew (sign-off), port-register skew
     - 47.5 ps, 28.3 ps
     - 47.9 ps, 20.9 ps
   * - macro clock pins against their flops
     - within 22.3 ps
     - within 19.2 ps

Every difference from the fourth run follows from the changes recorded in
`Hold repair by class <hold_classes.rst>`_ and above. The working build and both fresh clones
gave the same layout, so no input escapes the stamps.

Not run or not judged
=====================

Antennas (no rules in the kit), levels (no hardened block), faults (none listed), frozen and
rebuilt (nothing listed) are N/A. The DRC deck ran on 63 of the die's 315 windows. No ATPG was
run. The mutant proofs (``make mutant-proofs``) run outside sign-off and leave two proofs
undecided.
