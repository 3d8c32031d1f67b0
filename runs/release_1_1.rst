===============
Release 1.1 run
===============

``make signoff SIGNOFF_ARGS="-j 8 --release"`` ran on a fresh clone of commit ff4b10c, placed
beside the locked limits, with an empty build folder. It built the base layout with its spare
cells, the timing ECO and the base's hand-off views, ran the sign-off command with the release
bars and the own checks, then built the metal revision (patched sources, synthesis, metal ECO,
hand-off views and equivalence proof) and ran the revision's sign-off and own checks. It ended
with exit 0 after 5,972 s. Both layouts are signed off with nothing open.

Base
====

The flow wrote a base DEF byte for byte equal to the working build's, from which the base's
figures in ``runs/signoff.csv`` were recorded. The clone still held the release 1.0 figures,
within 2% of which the run passed ``record``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  slack        63 of 63 items passed, 584 s
   PASS  gatesim      20 of 20 items passed, 1233 s
   PASS  drc          3 of 3 items passed, 1536 s
   PASS  mutants      2 of 2 items passed, 1679 s
   PASS  clocks       33 of 33 items passed, 1705 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff-views`` checked the base's views, and every check of ``make signoff-own`` passed:
the own figures, the four-state check, the scan shift and capture simulations, the MBIST proof,
the timing report, each with its self-test, and the hand-off self-test.

Metal revision
==============

The metal ECO found the same two registers and wrote a DEF byte for byte equal to the working
build's. The revision's hand-off checks passed, and the equivalence checker proved its netlist
equal to the patched RTL (``make equiv-eco``, exit 0).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  frozen       10 of 10 items passed, 308 s
   PASS  slack        63 of 63 items passed, 617 s
   PASS  gatesim      20 of 20 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 1734 s
   PASS  clocks       33 of 33 items passed, 1802 s
   PASS  mutants      2 of 2 items passed, 1848 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of ``make eco-own`` passed on the revision.

Figures
=======

Every figure that ``runs/signoff.csv`` holds for ``atu`` and ``atu_eco`` equals the clean run's
(compared to 0.1%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Metal revision
   * - Setup, every mode and corner
     - +40.1 ps
     - +40.1 ps
   * - Hold, every mode and corner
     - +2.8 ps
     - +2.8 ps
   * - Cell area
     - 8,382.2 µm²
     - 8,382.2 µm²
   * - Workload power
     - 82.03 mW
     - 82.03 mW
   * - Wire length
     - 459,451 µm
     - 459,621 µm
   * - Cells after synthesis
     - 49,845
     - 49,824
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Rerouted nets
     - none
     - 28
