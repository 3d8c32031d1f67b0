=====================
Fourth whole sign-off
=====================

The fourth whole run (``signoff run signoff/atu.toml -j 8 --record``) judged the layout of
commit 9bfc467, after the lockup latch of chain 9 was moved into the south strip. It took
34 minutes and gave ``SIGNOFF PASS``, with 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. It wrote ``runs/signoff.csv``, which later
runs are compared with.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - setup slack, all modes and corners
     - +20.8 ps
     - +27.9 ps
   * - hold slack, all modes and corners
     - +8.5 ps
     - +12.8 ps
   * - IR drop, VDD and VSS
     - 1.78% and 1.80%
     - 1.78% and 1.80%
   * - workload power
     - 82.0 mW
     - 82.0 mW
   * - cell area
     - 8,907.6 µm²
     - 8,894.6 µm²
   * - hold buffers added by the ECO
     - 1,878
     - 1,842

::

   PASS  slack        63 of 63 items passed, 663 s
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS atu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff-own`` passed on the same layout: SLVT 2.77% of instances, utilization 52.8%,
16 chains of 600 flops traced with one lockup latch, every macro within 22.3 ps of its
flops, the four-state check and the scan shift on the final netlist, and the MBIST proof
(a clean run that passes all 13 macros, and 13 runs with a stuck bit that each flag exactly
their macro). The floorplan check of the placed design passed, the chain link fault
included. Not checked: scan capture and ATPG, and the SRAMs beyond their typical-only views
and LEF abstracts.
