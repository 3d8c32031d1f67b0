=====================
Hold repair by class
=====================

The fourth layout (commit 9bfc467) carried 8,813 hold cells with 728.6 µm² of cell
area, 8.2% of the standard-cell area, and met hold at sign-off by 12.8 ps. This run
broke the hold endpoints and the hold cells down by class at each stage, fixed the
causes that the breakdown showed, and rebuilt the layout at commit 09c653d.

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

After
=====

.. list-table:: Hold endpoints and cells by stage, commit 09c653d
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
     - 532 (−35.2)
     - 53 (−10.8)
     - 803 (−22.2)
     - 0
     - 42 (−10.8)
     - 1,332
     - 102.8
   * - global route, below 4 ps
     - 67 (0.0)
     - 4 (+0.1)
     - 26 (−0.1)
     - 0
     - 11 (+1.9)
     - 135
     - 8.4
   * - ECO, below 6 ps
     - 104 (+2.8)
     - 2 (+4.3)
     - 6 (−1.6)
     - 0
     - 25 (+2.1)
     - 165
     - 9.7

.. list-table:: Hold cells of the final layout by class
   :header-rows: 1

   * - Class
     - Fourth layout
     - µm²
     - Commit 09c653d
     - µm²
   * - scan links
     - 5,401
     - 428.6
     - 752
     - 47.3
   * - macro inputs
     - 294
     - 23.2
     - 122
     - 8.6
   * - input ports
     - 2,431
     - 223.9
     - 809
     - 68.8
   * - output ports
     - 1
     - 0.1
     - 0
     - 0.0
   * - clk and axi_clk
     - 70
     - 6.6
     - 1
     - 0.1
   * - other
     - 616
     - 46.3
     - 84
     - 5.1
   * - total
     - 8,813
     - 728.6
     - 1,768
     - 129.9

A first rebuild with these fixes (commit 407ebce) met every sign-off timing check
with 1,781 hold cells, but its setup slack fell to +18.9 ps. The worst path ran from
a lane's rounding register into a bank's write data through a delay cell that hold
repair had put at the bank pin (106 ps at SS), since the fill registers reach the same
pin by a short path. Hold repair now keeps 30 ps of setup on the paths that it pads
(``-setup_margin 30``). That left the hold cells as they were and took the flow's
final setup from 12.7 to 28.5 ps.

Sign-off figures
================

From ``signoff run signoff/atu.toml --only placement,routing,power,slack --record``
on each layout. The fourth layout's figures are those of its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth layout (9bfc467)
     - First rebuild (407ebce)
     - This layout (09c653d)
   * - hold cells
     - 8,813
     - 1,781
     - 1,768
   * - hold cell area
     - 728.6 µm²
     - 130.2 µm²
     - 129.9 µm²
   * - placed cells, fill excluded
     - 64,086
     - not recorded
     - 57,229
   * - standard-cell area
     - 8,894.6 µm²
     - 8,280.8 µm²
     - 8,281.4 µm²
   * - utilization of the core
     - 52.8%
     - not recorded
     - 50.6%
   * - wire length
     - 464,258 µm
     - 458,006 µm
     - 457,312 µm
   * - workload power
     - 81.96 mW
     - 81.89 mW
     - 81.90 mW
   * - setup slack, worst mode, SS
     - +27.9 ps
     - +18.9 ps
     - +39.1 ps
   * - hold slack, worst mode and corner
     - +12.8 ps (FF)
     - +0.5 ps (FF)
     - +0.6 ps (FF)

Power falls by 0.06 mW only, because 74 mW of the 82 mW are the macros' and the hold
cells switched little. Combinational power fell by 0.16 mW and clock power rose by
0.10 mW with the new tree.

Hold is now met by 0.6 ps beyond the specification's 8 ps of hold uncertainty, at
the input ``req_compare[73]``. The flow reads that endpoint at +3.4 ps, so sign-off's
extraction of the input wire differs by 2.8 ps there. An ECO aimed at 8 ps instead of
6 ps added 450 cells in place of 165 and left the flow's worst hold at +3.4 ps, so it
was not kept.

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
