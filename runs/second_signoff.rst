=====================
Second whole sign-off
=====================

The second whole run (``signoff run signoff/atu.toml -j 6 --record``) judged the layout of
commit 04ba6d2, after the scan enable tree was rebuilt and a hold ECO added 1,929 buffers.
It took 58 minutes, and every check passed but two.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - setup slack, all modes and corners
     - +25.3 ps
     - +26.2 ps
   * - hold slack, all modes and corners
     - +7.0 ps
     - +7.7 ps
   * - electrical (slew, capacitance)
     - 211 scan-enable pins over at SS
     - pass, 19 of 19
   * - gate simulation, synthesized and routed netlists
     - 10 of 20
     - 20 of 20
   * - mutants (all modules, control logic)
     - did not run
     - 29 of 30, 17 of 20
   * - IR drop, VDD and VSS
     - error (stale feed points)
     - 3.47% and 2.45%, limit 2.4%
   * - workload power
     - 82.1 mW
     - 82.1 mW
   * - cell area
     - 8,919.5 µm²
     - 8,942.9 µm²

The two failures::

   fail drop/VDD: 3.467 % (at most 2.4), 24.3 mV at g_tag[0].u_tag.u_macro (8.395, 68.16)
   fail drop/VSS: 2.453 % (at most 2.4), 17.2 mV at g_queue[0].u_queue_ram.u_macro (4.12, 34.896)
   fail pending/*: nothing fails under the pending row atu:record: remove the row

The record row had been listed before the run that writes ``runs/signoff.csv``, so it failed
once the file was written.

The project's own figures on this layout missed twice. Utilization was 57.8% of the core
(cells 8,943, taps 129 and macros 6,100 µm²) against 53%, and six of the eight banks were
clocked up to 53.3 ps later than the flops they exchange data with, against 30 ps (DR-14).
SLVT was 2.35% of instances, and the chains were 16 of 600 flops with one lockup latch.

Diagnosis
=========

Sign-off's workload power is 82 mW, of which 74 mW is in the macros, because it adds each
macro's Liberty power to the specification's figure. The grid had been derived for 33.6 mW
of macros. The drop built up at the tag and queue macros in the west band, which draw a
third of the power from a sixth of the core and met only two or three M6 straps of each
net, and in the mesh between the west band and the nearest bumps.

The core had been sized with the plan's 15% of cell growth. Repair, the clock trees and the
hold ECO grew the cells by 17%.

Each bank's clock pin had been joined to the leaf buffer of its nearest flop, and the flops
that a bank exchanges data with sit on other leaves, some of them earlier.

Fixes
=====

* The tag and queue macros got dense M5 to M7 straps of their own, and the bump array was
  shifted to put a column over the west band (commit 5cc2ebb).
* The outline was frozen at a core of 207.414 × 138.240 µm, from 17% of growth (commit
  1ad97ea).
* Each bank's clock buffer is now chosen and sized by the arrival of the registers that the
  bank exchanges data with (commit 077ba0a).

On the layout of these commits, ``--only`` runs read 1.78% on VDD and 1.80% on VSS,
utilization 52.8% and every macro within 21.6 ps of its flops. The third whole run judges
that layout.
