=====================
Hold repair by class
=====================

The fourth layout (commit 9bfc467) carried 8,813 hold cells with 728.6 µm² of cell
area, 8.2% of the standard-cell area, and met hold at sign-off by 12.8 ps. This run
broke the hold endpoints and the hold cells down by class at each stage, fixed the
causes that the breakdown showed, and rebuilt the layout. The final layout is that of
commit 1d4efce, which the release run judged.

The classes are assigned by ``flow/hold_classes.tcl`` from the worst hold path at the
fast corner: a scan link (the path ends at an ``SI`` pin), a macro input or output pin,
an input or output port, a path between ``clk`` and ``axi_clk``, or the rest. A hold
cell takes the class of the worst path through its output. The flow writes the tables
below to ``build/atu/reports/4_cts_hold_classes.txt``, ``5_route_hold_classes.txt`` and
``5_eco_hold_classes.txt``.

Before
======

The scripts of the fourth layout were run again from its placement with the class
report added (8,775 hold cells, within 0.5% of that layout's 8,813).

.. list-table:: Hold endpoints and cells by stage, fourth layout's scripts
   :header-rows: 1

   * - Stage and margin
     - Scan links
     - Macro inputs
     - Input ports
     - clk and axi_clk
     - Other
     - Cells added
     - Area µm²
   * - clock tree, below 10 ps
     - 3,424 (−24.4)
     - 39 (+1.5)
     - 997 (−56.0)
     - 1 (−7.6)
     - 35 (+2.5)
     - 6,012
     - 486.8
   * - global route, below 5 ps
     - 2 (+4.8)
     - 0
     - 2 (+2.5)
     - 0
     - 0
     - 910
     - 66.3
   * - ECO, below 15 ps
     - 1,101 (+7.5)
     - 0
     - 53 (+11.2)
     - 0
     - 18 (+12.4)
     - 1,806
     - 131.7

Each cell gives the endpoints below the margin and, in parentheses, the worst slack
in ps. No output port or macro output path came below a margin.

Causes
======

Four causes accounted for nearly all of the cells.

1. The platform's list of cells not to use bars every name with ``xp``, which takes
   the kit's ``HB1xp67`` to ``HB4xp67`` delay cells too. Hold repair strung two or
   three ``BUFx2`` where one delay cell serves. Allowing the delay cells alone took
   the clock-tree stage from 6,012 cells (486.8 µm²) to 4,283 (278.5 µm²).
2. Hold repair padded ends that met the margin narrowly, and the margins had grown
   to 10 ps at the clock tree and 15 ps at the ECO, whose trigger was 10 ps. The
   ECO's margin had been set when the flow's fast-corner hold read 7 ps better than
   sign-off's. On the fourth layout the two agreed to 0.2 ps (flow +12.9 ps,
   sign-off +12.8 ps). The global-route repair found 4 endpoints below its margin
   and added 910 cells. Repair now pads only the ends below a margin of 4 ps
   (``-hold_missed_only``), and the ECO acts below 4 ps and aims at 6 ps. With
   causes 1 and 2 fixed, the clock-tree stage added 2,307 cells (160.4 µm²).
3. Scan links between the branches of two clock gates. On that layout's clock
   tree, no scan link between two flops on one leaf needed a hold cell (4,000
   links), nor did 844 of 845 links within one gate's branch, while 1,527 of the
   4,359 links between two gates' branches did. The tree builder balances gated
   branches only to about 20 ps, so such a link can start 20 to 25 ps before its
   end is clocked. The scan stitcher now takes, within each band of rows, the next
   flop behind the same gate from the next 12 on the path. That cut the changes of
   gate along the path from 4,421 to 1,453, with no link across a bank column.
4. The flow loads both corners in one session, and its constraints gave
   ``axi_clk`` the divider delay of both (37 to 89 ps). Hold at the fast corner
   then saw 41 ps more skew into ``axi_clk`` registers than that corner has (37 to
   48 ps), and setup repair, which also repairs hold, padded every AXI input. The
   flow now takes the fast corner's range. The paths whose setup the slow range
   would shorten had at least 189 ps of setup slack at the slow corner on the
   fourth layout, and sign-off times each corner with its own range.

A bound on clock skew in the tree builder (``-max_skew`` of 12 ps) was tried and
rejected: the clock-tree stage then added 2,777 cells, and the layout ended 1.1 ps
short of hold and 8.5 ps lower in setup than without it.

Three more changes followed from the sign-off runs of the rebuilt layouts.

5. A first rebuild (commit 407ebce) met sign-off timing with 1,781 hold cells, but
   its setup slack fell to +18.9 ps. The worst path ran from a lane's rounding
   register into a bank's write data through a delay cell that hold repair had put
   at the bank pin (106 ps at SS), since the fill registers reach the same pin by a
   short path. Hold repair now keeps 30 ps of setup on the paths that it pads.
6. The flow's port budgets count from the register whose clock arrival is the mean,
   and that register was chosen when the constraints were read, before the wires
   were known. On the routed layout it stood 11 ps after the mean, so the flow read
   input hold 11 ps better than sign-off, which failed 31 request inputs by up to
   5.9 ps. The flow now reads its constraints again once wires are estimated or
   extracted, and the ECO aims 6 ps past its 4 ps margin.
7. The release run's first pass failed the port-register skew check by 4.3 ps at 9
   response registers. Macro clock buffers hung on nets one or two levels above the
   leaves had loaded a ``BUFx4`` of the tree, which slowed every flop below it by up
   to 45 ps. The tree buffers that drive those nets are now ``BUFx12``, and the
   latest register arrives 30 ps after the mean at SS in place of 72 at the clock-tree
   stage. Sign-off's port-register skew is now 20.9 ps against its limit of 55.6 ps.

After
=====

.. list-table:: Hold endpoints and cells by stage, commit 1d4efce
   :header-rows: 1

   * - Stage and margin
     - Scan links
     - Macro inputs
     - Input ports
     - clk and axi_clk
     - Other
     - Cells added
     - Area µm²
   * - clock tree, below 4 ps
     - 517 (−23.7)
     - 49 (−3.7)
     - 836 (−23.3)
     - 0
     - 41 (−10.8)
     - 1,297
     - 98.7
   * - global route, below 4 ps
     - 76 (+0.5)
     - 3 (+1.7)
     - 23 (−0.1)
     - 1 (+3.0)
     - 35 (+0.4)
     - 161
     - 9.8
   * - ECO, below 10 ps
     - 564 (+0.8)
     - 43 (+4.9)
     - 74 (+2.0)
     - 0
     - 130 (+4.9)
     - 814
     - 48.2

.. list-table:: Hold cells of the final layout by class
   :header-rows: 1

   * - Class
     - Fourth layout
     - µm²
     - Commit 1d4efce
     - µm²
   * - scan links
     - 5,401
     - 428.6
     - 1,201
     - 71.9
   * - macro inputs
     - 294
     - 23.2
     - 151
     - 10.3
   * - input ports
     - 2,431
     - 223.9
     - 813
     - 68.3
   * - output ports
     - 1
     - 0.1
     - 0
     - 0.0
   * - clk and axi_clk
     - 70
     - 6.6
     - 2
     - 0.1
   * - other
     - 616
     - 46.3
     - 199
     - 11.9
   * - total
     - 8,813
     - 728.6
     - 2,366
     - 162.6

Sign-off figures
================

The fourth layout's figures come from its whole sign-off run, the others from
``signoff run signoff/atu.toml --only placement,routing,power,slack --record`` on each
layout, and the final column from the release run, which gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth layout (9bfc467)
     - First rebuild (407ebce)
     - Final layout (1d4efce)
   * - hold cells
     - 8,813
     - 1,781
     - 2,366
   * - hold cell area
     - 728.6 µm²
     - 130.2 µm²
     - 162.6 µm²
   * - placed cells, fill excluded
     - 64,086
     - not recorded
     - 57,705
   * - standard-cell area
     - 8,894.6 µm²
     - 8,280.8 µm²
     - 8,317.6 µm²
   * - utilization of the core
     - 52.8%
     - not recorded
     - 50.8%
   * - wire length
     - 464,258 µm
     - 458,006 µm
     - 458,350 µm
   * - workload power
     - 81.96 mW
     - 81.89 mW
     - 81.91 mW
   * - setup slack, worst mode, SS
     - +27.9 ps
     - +18.9 ps
     - +49.5 ps
   * - hold slack, worst mode and corner
     - +12.8 ps (FF)
     - +0.5 ps (FF)
     - +3.5 ps (FF)

The hold cells fell by 6,447 and their area by 566 µm². Power falls by 0.04 mW only,
because 74 mW of the 82 mW are the macros' and the hold cells switched little. Setup
gained 21.6 ps, and hold is met by 3.5 ps beyond the specification's 8 ps of hold
uncertainty, at the bank write data from the fill unit.

Where a cell is the right fix
=============================

Input ports are now the largest class. The port budgets give every input a minimum
delay of 0 at the mean clock arrival, so an input captured by a register clocked at
the mean needs its hold time and the 8 ps of uncertainty as delay on the path, and one
delay cell is the right fix there. Of the 803 inputs below the margin at the clock
tree, 566 are request inputs and 209 L2 inputs, whose first registers stand behind the
clock gates of the request stage and the fill unit, on branches that arrive 10 to 20 ps
after the mean. Hanging those gates one level higher in the tree would take most of
that lateness, within the 30 ps that sign-off allows at port registers, and is the next
thing to try.

The scan links still below the margin at the clock tree lie among the 1,453 links
between two gates' branches, where a delay cell is the right fix. The macro inputs
below the margin are the bank write data from the fill unit. Each macro's clock is
set to the mean arrival of all registers that exchange data with it, so a register
clocked before that mean needs delay on its path, and a cell is the right fix there
too.
