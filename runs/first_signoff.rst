====================
First whole sign-off
====================

The first whole sign-off run (``signoff run signoff/atu.toml -j 4``) judged the routed layout
of commit a7c2285 in all three modes at both corners. It took 65 minutes. Its verdict was
``SIGNOFF FAIL``, with 22 checks passed and seven failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis (``synth_cells``)
     - 49,845
   * - core, die
     - 26,262 µm², 26,981 µm²
   * - cell area
     - 8,919.5 µm²
   * - worst setup slack, all modes and corners
     - +25.3 ps
   * - worst hold slack, all modes and corners
     - +7.0 ps
   * - workload power (``func``, typical corner, macros at the specification's figures)
     - 82.1 mW
   * - ``bench_cycles_per_request``, ``bench_hit_latency_cycles``, spread
     - 2.0, 7, 0

Checks that passed: lock, size, structure, design, equiv, rtl, placement, lvs, grid, power,
macros, coverage, parasitics, corners, routing, bench, drc, clocks, constrained, exceptions,
sdc, goals. The DRC deck ran on 59 of the die's 294 windows; its 59,037 markers lie in 16
rules that stock blocks break too and were not judged.

Failures
========

Electrical, slew at SS in every mode::

   fail slew/func/SS: 211 pins over; worst g_lane[0].u_lane.align_old[25]$_DFF_P_/SE 0.443 ns (at most 0.32)

The scan enable tree hung up to about 280 scan flops on one BUFx4, and its root drove every
tile buffer. Placement repair leaves the net alone, since the SDC holds ``scan_en``
constant. The stitching script now builds a tree of root, region, tile and leaf buffers, with
at most 24 scan-enable pins on a leaf.

IR drop, an error rather than a figure::

   error drop/VDD: power.sources: ['M9', 29.58, 9.23] lies on no wire of VDD

The feed points in the configuration came from an earlier floorplan, whose outline and
strap pitch differed. The outline is now frozen in the flow, so the feed points no longer
move with the netlist.

Gate simulation of the routed netlist failed every run from one of three random starts::

   ERROR 1.667 ns L2: l2_rd_valid or l2_rd_addr changed before l2_rd_ready

The testbench judged the L2 handshake before the first core reset had acted. It now starts
those checks at the end of the first reset (commit 3757279). The synthesized netlist passed
every run.

Mutants could not run, because the bench was being edited in the checkout while the run
copied it. Crossings and slack failed only on pending rows under which nothing failed any
more, since commit a7c2285 had cleared the AXI reset path and the fast-corner hold misses.
Record failed because ``runs/signoff.csv`` did not exist yet.

Not checked by this run: antennas (the kit has no rules), faults (none listed), levels
(one level). The SRAM timing views are typical only, so every path that touches a macro,
and the macros' power, are estimates.
