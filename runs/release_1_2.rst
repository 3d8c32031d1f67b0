===============
Release 1.2 run
===============

``make signoff SIGNOFF_ARGS="-j 8 --release"`` ran on a fresh clone of commit 438aa2e, placed
beside the locked limits, with an empty build folder. It built the 900 MHz base layout, its
timing ECO and hand-off views, ran the base's sign-off with the release bars and its own checks,
built and signed off the metal revision the same way, and then built the 1 GHz grade (with its
hand-off views and footprint check), ran its sign-off with the release bars and its own checks.
It ended after 9,770 s with the make target failing: the base and the revision give SIGNOFF PASS
with the release bars and pass every own check, and the 1 GHz grade passes every own check and
every sign-off check but one, its gate-level simulation from one random start, which stands in
``signoff/pending`` and which the release bars refuse.

Every layout that the clone built is byte for byte the working build's: the base and revision
DEFs equal those of the release 1.1 run (commit ff4b10c), and the grade's DEF equals run C's
(runs/grade_1ghz.rst).

900 MHz base and metal revision
===============================

.. code-block:: text

   SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-own: every own check passed
   PASS  frozen       10 of 10 items passed, 373 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-own: every own check passed

The equivalence checker proved the revision's netlist equal to the patched RTL (``make
equiv-eco``, EQUIVALENT). Since both layouts equal release 1.1's, every figure of release 1.1
stands for them.

1 GHz grade
===========

The grade passed its footprint check and its self-test after the hand-off views:

.. code-block:: text

   lef footprint: outline and signal pins match
   grade footprint self-test: PASS: the moved clk pin fails the comparison

Its sign-off run with the release bars failed on the one item that ``signoff/pending``
lists, which the release bars do not admit:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 286 s
   PASS  slack        63 of 63 items passed, 545 s
   PASS  ir           2 of 2 items passed, 1592 s
   FAIL  gatesim      10 of 20 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 1953 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL atu_1ghz (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults

The ten failing items are the ten testbench runs on the synthesized netlist from the first
random start, each with ``write-back beat 2 of line 10e55324 out of order`` at 1.5 ns, before
the reset synchronizer has acted (runs/grade_1ghz.rst). The same runs pass from the other three
starts, and every run passes on the final netlist from all four. The figures equal run C's:
setup +35.0 ps and hold +4.5 ps in every mode and corner, 91.05 mW, IR drop 2.00%.

Every check of ``make grade-1ghz-own`` passed on the grade: the own figures (SLVT 3.67%,
utilization 51.1%, 16 chains of 600 flops with one lockup latch, macro clocks within 27.6 ps),
the four-state check, the scan shift and capture simulations, the MBIST proof, the timing report,
each with its self-test, and the hand-off self-test. The whole run's largest process held
10.9 GB.
