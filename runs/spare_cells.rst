=======================
Base with spare cells
=======================

Release 1.0 had no spare cells, so a functional fix after tape-out would have
needed new base layers. The base layout now carries 45 islands of 13 spare cells
each, placed after global placement on a grid over the standard-cell rows, as
the plan's section Spare cells derives. This record covers the layout that
carries them, its sign-off and what it changed against release 1.0.

Placement of the islands
========================

``flow/spare_cells.tcl`` runs inside the placement step, after global
placement and scan stitching and before legalization. It finds the rows and
the fixed taps by query and keeps the islands 3 µm from every macro (the 2 µm
row cut and 1 µm more) and 6 µm from the core edges.

.. code-block:: text

   spare cells: islands 5.35 um wide
   spare cells: 45 islands of 13 cells, 7 lines 18.0 um apart and islands about 20 um apart along them, 0 places without room, 585 cells

The floorplan and scan check of CI counts them apart:

.. code-block:: text

   PASS placement          0 unplaced instances
        spare cells: 585 in 45 islands, 65 um2 (0.23% of the core), 0.98% of the 59533 other instances; not counted as cells below
   PASS utilization        49.9% of a 28673 um2 core (cells and taps 8219 um2, macros 6100 um2; 50.2% with the spare cells), target 53% -6/+3 before the clock trees
        9600 scan flops, 45 spare flops (outside the chains, not counted below)
   PASS scan-flops         0 clk or axi_clk flops left unscanned besides the reset hold flops

The equivalence proof of the placed netlist passed with the spares in it, and
the clock tree builder took the 45 spare flops as sinks of ``clk``.

Sign-off of the working build
=============================

The first whole sign-off run of the spare-cell layout passed every check but
``slack``:

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 725 s
         fail hold/func/FF: -0.000685 ns (at least 0), u_fill.fill_data[57]$_DFF_P_/QN to g_bank[0].u_bank.u_macro/wd_in[57]; 1 of 20212 endpoints miss, by 0.000685 ns in all
         fail hold/shift/FF: -0.000685 ns (at least 0), u_fill.fill_data[57]$_DFF_P_/QN to g_bank[0].u_bank.u_macro/wd_in[57]; 1 of 20203 endpoints miss, by 0.000685 ns in all

The flow's own extraction gave this path +6.2 ps, so sign-off read it 7 ps
tighter, against a margin of 4 ps. The spares did not cause it: the fill data
reaches the banks by a short path, and their clock pins stand 44 ps after the
launching flops. The timing ECO now adds 6 ps of hold uncertainty at the data
banks' clock pins while it repairs hold. That repair then padded the shared
write data of the two banks of column 0 with the weakest delay cells, which
drove both banks' pins at up to 433 ps against the kit's 320 ps limit.
Running ``repair_design`` after the hold repair mended the slew but cut hold at
``l2_fill_data[26]`` to -5.9 ps, so it was dropped. The ECO instead puts a
``BUFx4`` behind each delay cell whose slew is over the limit on the extracted
wires, three of them, and routes their nets again. Sign-off's ``slack`` and
``electrical`` then passed, and the whole run gave SIGNOFF PASS, 28 checks
passed. It wrote the figures into ``runs/signoff.csv``. The release 1.1 run rebuilt the same
layout from a fresh clone, byte for byte, and gave SIGNOFF PASS with the release bars.

The project's timing report stopped on the new layout, because it counted
every output without parasitics and the 530 open spare outputs passed its 1%
stop. It now leaves out outputs that drive no net and prints both counts.

Against release 1.0
===================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (1d4efce)
     - Spare-cell base
     - Source
   * - Cells after synthesis
     - 49,845
     - 49,845
     - sign-off ``size``
   * - Placed cells
     - 57,705
     - 58,257, of which 585 spares
     - sign-off ``placement``
   * - Cell area
     - 8,317.6 µm²
     - 8,382.2 µm², of which 65 µm² spares
     - sign-off ``placement``
   * - Utilization, cells, taps and macros
     - 50.8%
     - 50.8%, 51.0% with the spares
     - own figures, sign-off ``placement``
   * - SLVT share
     - 3.81%
     - 3.21%
     - own figures
   * - Setup, every mode and corner
     - +49.5 ps
     - +40.1 ps
     - sign-off ``slack``
   * - Hold, every mode and corner
     - +3.5 ps
     - +2.8 ps
     - sign-off ``slack``
   * - Hold cells
     - 2,366 (162.6 µm²)
     - 2,342 (162.4 µm²)
     - flow, ``5_eco_hold_classes.txt``
   * - Workload power
     - 81.9 mW
     - 82.0 mW
     - sign-off ``power``
   * - Static IR drop, VDD and VSS
     - 1.77%, 1.81%
     - 1.77%, 1.81%
     - sign-off ``ir``
   * - Wire length
     - 458,350 µm
     - 459,451 µm
     - sign-off ``routing``

The spares take 0.2 points of utilization. Global placement is the same as
before the islands are added; legalization then moves the cells around them,
and every later stage starts from that. Setup lost 9.4 ps, and its worst path
is now inside lane 2's half-precision adder (``align_old[61]`` to
``round_shift[1]``), where release 1.0 had the lane 0 write into bank 0. The
difference is within the record's 2% of the period. Hold lost 0.7 ps and stays
met beyond the 8 ps of hold uncertainty.
