====================
Third whole sign-off
====================

The third whole run (``signoff run signoff/atu.toml -j 8 --record``) judged the layout of
commit 1db69fc, the first on the frozen outline, with the west-band grid and the tuned macro
clocks. It took 34 minutes and gave ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - This run
   * - setup slack, all modes and corners
     - +26.2 ps
     - +20.8 ps
   * - hold slack, all modes and corners
     - +7.7 ps
     - +8.5 ps
   * - IR drop, VDD and VSS
     - 3.47% and 2.45%
     - 1.78% and 1.80%
   * - workload power
     - 82.1 mW
     - 82.0 mW
   * - core, die
     - 26,262 µm², 26,981 µm²
     - 28,673 µm², 29,424 µm²
   * - cell area
     - 8,942.9 µm²
     - 8,907.6 µm²
   * - utilization of the final layout (own figures)
     - 57.8%
     - 52.8%
   * - worst macro clock against its flops (own figures, DR-14)
     - +53.3 ps
     - −21.6 ps

::

   PASS  ir           2 of 2 items passed, 1531 s
   PASS  slack        63 of 63 items passed, 599 s
   SIGNOFF PASS atu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What followed
=============

The CI's floorplan check then failed twice on the placed design of this commit::

   FAIL utilization   49.9% of a 28673 um2 core (cells and taps 8212 um2, macros 6100 um2), target 53% +/- 3
   chain 9: scan_lockup_9_523 (95.9, 32.8) to u_axi_slave.format_enable\[1\]$_DFFE_PP_ (65.3, 5.8) crosses bank column 1

The first is a fault of the check. The specification's 53% now includes the clock trees and
hold repair, which add about 3 points after placement, so the check holds the placed design
to 53% from 6 points below to 3 above, while the own figures hold the final layout to 53%
within 3 points. The second is a fault of the stitching: the lockup latch between a chain's
last ``clk`` flop and its first ``axi_clk`` flop stood halfway between them, and its link to
the AXI slave in the south strip cut across the foot of bank column 1. Such a latch now stands
in the south strip below its first end (commit 0e13ed3). The fourth whole run judges the
layout with both fixes.
