============
Final timing
============

This record reads the timing of the final layout path by path, where sign-off
gives one slack per mode and corner. It covers the layout of commit 09c653d,
and every figure below comes from one run of ``make timing-report`` on that
layout's build folder.

The report times each mode at one corner per session, with setup at SS and hold
at FF, on the flow's own extraction of the routed wires (``handoff/atu_ss.spef``
and ``atu_ff.spef``) and the constraints of ``constraints/``. A register's stage
is the stage of the specification's stage map (Pipeline, Stage map) whose logic
it feeds, named by the edge that loads it, so a path from an IN register to an
S1 register is the logic of S0. Logic depth counts the cells between the
launching and the capturing element, buffers included. Clock arrivals are taken
midway between the early and the late arrival at each rising-edge register
clock pin, without macros and clock gates.

You run it as follows, and find the tables in ``build/checks/timing-report/``::

   make timing-report                      # about 5 minutes on 4 threads
   make timing-report-selftest             # must see the report stop on bad inputs
   make layout-pictures                    # the two pictures of this record

On a saved build folder you set ``RESULTS_DIR`` to it and add ``-o groute``, so
that make leaves the folder alone. The figures below were made on the layout's
own build folder instead, where the report's global-route prerequisite follows
the placement. The self-test was not run on this layout.

Setup at SS
===========

The ten worst setup paths of ``func`` and ``mbist`` are the same lane paths,
since the MBIST multiplexers are not on them. All ten run from the L1 input
registers through the float adders to the L2 registers, in lanes 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 8 32

   * - Slack ps
     - Start (stage)
     - End (stage)
     - Depth
     - Registers
   * - 29.9
     - lane 2 (L1)
     - lane 2 FP16 adder 1 (L2)
     - 23
     - ``align_operand[26]`` to ``round_shift[1]``
   * - 32.0
     - lane 2 (L1)
     - lane 2 FP16 adder 1 (L2)
     - 25
     - ``align_operand[26]`` to ``round_shift[0]``
   * - 37.4
     - lane 1 (L1)
     - lane 1 FP16 adder 3 (L2)
     - 26
     - ``align_operand[59]`` to ``round_sum[10]``
   * - 38.2
     - lane 2 (L1)
     - lane 2 FP16 adder 3 (L2)
     - 23
     - ``align_old[59]`` to ``round_sum[10]``
   * - 42.1
     - lane 2 (L1)
     - lane 2 FP16 adder 1 (L2)
     - 24
     - ``align_operand[27]`` to ``round_infinity``
   * - 42.4 to 43.8
     - lanes 1 and 3 (L1)
     - FP32 adder 0 of lane 1, FP32 adder 1, FP16 adder 3 and result of lane 3
       (L2)
     - 23 to 27
     - five more adder and result cones

In ``shift`` the worst setup slack is +914.2 ps. All ten paths run from the
MBIST result registers of the macro wrappers into the TAP data register, under
the one-core-period bound of that crossing, which the shift constraints keep.

Hold at FF
==========

The ten worst hold paths lie between 3.9 and 5.5 ps. Hold repair now pads only
the ends below a margin of 4 ps (Hold repair by class, Causes), so the worst ends
sit a few picoseconds above zero.

.. list-table::
   :header-rows: 1
   :widths: 8 28 30 8 26

   * - Slack ps
     - Start (stage)
     - End (stage)
     - Depth
     - Pins
   * - 3.9
     - request port (IN)
     - request stage (IN)
     - 1
     - ``req_compare[73]`` to ``in_compare[73]``
   * - 5.3
     - response (L1)
     - response (WB)
     - 1
     - ``old_data[196]`` to ``g_entry[1].data[196]``
   * - 5.4
     - L2 port
     - fill (L2 fill)
     - 1
     - ``l2_fill_data[4]`` to ``fill_data[4]``
   * - 5.1 to 5.5
     - write-back buffer, conflict queue, response
     - the next flop of the chain, in the same unit or in lanes 0 and 1
     - 0
     - seven scan links from QN straight to SI

The lists of ``func``, ``shift`` and ``mbist`` are the same.

Clocks
======

The clock arrivals are the same in the three modes.

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 12 12 12 12

   * - Clock
     - Corner
     - Registers
     - Min ps
     - Mean ps
     - Max ps
     - Skew ps
   * - ``clk``
     - SS
     - 9,524
     - 260.9
     - 272.3
     - 337.2
     - 76.3
   * - ``clk``
     - FF
     - 9,524
     - 147.9
     - 155.2
     - 187.8
     - 40.0
   * - ``axi_clk``
     - SS
     - 78
     - 315.7
     - 316.3
     - 317.4
     - 1.7
   * - ``axi_clk``
     - FF
     - 78
     - 176.9
     - 177.8
     - 178.8
     - 1.9
   * - ``tck``
     - SS
     - 129
     - 68.0
     - 69.0
     - 69.7
     - 1.7
   * - ``tck``
     - FF
     - 129
     - 39.7
     - 40.8
     - 41.7
     - 2.0

The ``axi_clk`` figures include the divider's source latency of each corner,
and six TAP registers on the falling ``tck`` edge are left out. The latest
``clk`` register clock pins are among the flops that exchange data with bank 3
(337.2 ps at SS), while the latest of every other macro's flops is 331.1 ps or
earlier.

The ``axi_clk`` registers are clocked 44.0 ps after the mean of ``clk`` at SS
and 22.6 ps after it at FF. The tree builder balances the two trees at the slow
corner, but with the divider delay of the fast corner (37 to 48 ps), which the
flow's constraints now take. At SS the divider takes 66 to 89 ps, and at FF the
tree delay that stands in for the divider shrinks with the cells while the
divider's delay does not.

Every macro clock pin is within 14.1 ps of the mean arrival of the flops that it
exchanges data with in ``func`` (bank 1 at SS), 13.5 ps in ``shift`` (bank 1 at
SS) and 13.5 ps in ``mbist`` (bank 0 at SS). Banks 1 to 3, 6 and 7 take their
clock after their flops, and banks 0, 4 and 5 before them. The ``rclk`` pins of
the queue macros are within 0.5 ps of their ``wclk`` pins.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Macro, ``func``
     - SS macro
     - SS flops
     - SS diff.
     - FF macro
     - FF flops
     - FF diff.
   * - banks 0 to 7
     - 260.8 to 283.8
     - 268.7 to 272.9
     - −11.6 to +14.1
     - 144.4 to 163.8
     - 153.2 to 155.2
     - −10.8 to +9.3
   * - queue macro 0 (``wclk``)
     - 273.3
     - 273.4
     - −0.1
     - 157.0
     - 154.2
     - +2.8
   * - queue macro 1 (``wclk``)
     - 275.5
     - 273.7
     - +1.8
     - 159.4
     - 154.5
     - +4.9
   * - queue macro 2 (``wclk``)
     - 265.1
     - 274.5
     - −9.4
     - 149.8
     - 155.0
     - −5.2
   * - tag macros 0 and 1
     - 276.5, 276.7
     - 279.7
     - −3.2, −3.0
     - 160.5, 160.8
     - 159.8
     - +0.7, +0.9

Known risks
===========

Each figure is the worst setup slack at SS in ``func`` of the paths named, from
the same run. Where ``mbist`` differs it is given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 8 26

   * - Risk
     - Paths
     - Slack ps
     - Depth
     - Worst path
   * - conflict match
     - into the overlap flag
     - 245.5
     - 11
     - ``st_retry`` to ``u_overlap.overlap``
   * - 
     - into the park decision (``s2_park``, ``s2_go``)
     - 361.2
     - 8
     - tag macro 0 read data to ``s2_go``
   * - 
     - into admission (``u_slot_ctrl``)
     - 141.1
     - 17
     - ``s2_mask[1]`` to ``req_ready``
   * - 
     - into the queue registers
     - 216.9
     - 10
     - ``core_hold`` to ``entry_take[11]``
   * - bank crossbar
     - to the bank addresses and enables, through the MBIST multiplexers
     - 222.1 (417.7)
     - 6
     - tag macro 1 read data to bank 7 ``addr_in[7]``
   * - 
     - from the bank read data to the lane registers
     - 574.8
     - 2
     - bank 6 to lane 2 ``align_old[13]``
   * - 
     - from the bank read data to any register
     - 389.3
     - 9
     - bank 7 to its wrapper's ``mismatch``
   * - 
     - from the lane results to the bank write data
     - 55.3 (69.5)
     - 23
     - lane 3 FP16 adder 3 to bank 7 ``wd_in[61]``
   * - west to east
     - request port to register
     - 267.2
     - 2
     - ``req_addr[23]`` to ``in_line[23]``
   * - 
     - register to response port
     - 151.5
     - 5
     - ``core_hold`` to ``rsp_valid``
   * - 
     - register west of column 1 to register east of column 3
     - 249.8
     - 9
     - line engine to write-back buffer
   * - 
     - longest of the 500 worst of these (140.0 µm east)
     - 492.6
     - 7
     - ``s2_mask[3]`` to ``u_response.old_data[203]``

The conflict match and the crossbar read keep over 100 ps in hand, and the
tightest risk path is the write of the lane results into the banks at the end
of L2. In ``mbist`` the worst write starts at the MBIST controller's write bit,
at depth 9. Lane 2 is not placed in its own strip. Its cells sit between columns 1
and 2 and north of column 2, as the large picture shows, so the read data of
banks 2 and 6 leave their east-facing pins and run back west past column 2. The
worst of these paths ends 28.7 µm west of its bank and still keeps 575 ps. The
``mismatch`` register of the bank 7 wrapper stands 115.9 µm west of the macro's
read pin, and that path keeps 389 ps.

Scan routing beside the banks
=============================

The report traces every scan link back from its scan input through the link's
buffers. It counts the links that end in a 5 µm strip on each side of a bank
column, and sums the routed wire in the strips, on each layer, from the final
DEF. Occupancy is the routed length times the track pitch over the strip's
area, without the power straps taken off.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 14 14 12 14 16

   * - Column
     - Links west
     - Links east
     - Scan share west
     - Scan share east
     - Scan over the column
     - Fullest beside
     - M6 wires across
   * - 0
     - 152
     - 211
     - 1.30%
     - 0.07%
     - 76.4 µm
     - M5 44.9%
     - 372
   * - 1
     - 73
     - 120
     - 3.81%
     - 0.77%
     - 17.9 µm
     - M5 46.7%
     - 293
   * - 2
     - 94
     - 130
     - 1.67%
     - 1.19%
     - 0.0 µm
     - M5 48.1%
     - 229
   * - 3
     - 77
     - 115
     - 2.07%
     - 0.03%
     - 8.2 µm
     - M5 41.6%
     - 212

None of the 9,601 scan links has its ends on both sides of a column at heights
the column covers. Links beside the banks span 2.3 to 6.0 µm on average, and the
nets that carry a link alone make at most 3.8% of the wire beside a column. The
last column gives the M6 wire over each column as a number of full crossings,
which stays under the estimate of 622, 536, 450 and 364 in the specification
(Floorplan, Wires over the bank columns).

The flow's global-route congestion map (``atu_congestion.png``) comes from the
global route of this layout's placement, whose guides were written after the
layout's commit. On that route the fullest tile reaches 102%, one tile is over
100% and 56 over 90%, and 373, 239, 202 and 182 M6 wires cross level with
columns 0 to 3, of 1,346 tracks there.

Request pins
============

The request pins stand in groups below and above the west stack of tag and
queue macros (y 29.5 to 100.5 µm), with five single pins between the macros.
The operand, compare, op, format and half-mask registers stand within 62 µm of
their pins, and 481 of their 526 within 30 µm. The line address, word mask,
sector and tag registers stand 42 to 81 µm from their pins.

.. list-table::
   :header-rows: 1
   :widths: 12 8 18 16 24 11 11

   * - Group
     - Pins
     - y µm
     - Worst ps
     - Worst pin
     - Wire mean µm
     - Wire max µm
   * - south
     - 270
     - 2.6 to 28.4
     - 272.0
     - ``req_compare[237]``
     - 10.7
     - 43.6
   * - beside
     - 5
     - 47.3 to 82.6
     - 320.0
     - ``req_operand[233]``
     - 14.8
     - 21.4
   * - north
     - 302
     - 101.5 to 135.7
     - 267.2
     - ``req_addr[23]``
     - 22.9
     - 93.9

The worst pins are the address, word mask and sector bits of the north group,
whose registers stand 47 to 57 µm away and take 74 to 94 µm of wire. Both groups
keep over 260 ps of the 523 ps budget, so the stack does not need to move for
timing. Where that wire must shrink, placing the address, mask, sector and tag
registers nearer their pins comes before moving the stack, since their wires run
up to about twice the distance between pin and register.

Against sign-off
================

Sign-off's figures come from its placement, routing, power and slack checks on
the same layout.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18

   * - Figure
     - This report
     - Sign-off
     - Difference
   * - setup, ``func`` and ``mbist`` at SS
     - +29.9 ps
     - +39.1 ps
     - −9.2 ps
   * - setup, ``shift`` at SS
     - +914.2 ps
     - +916.8 ps
     - −2.6 ps
   * - hold, every mode at FF
     - +3.9 ps
     - +0.6 ps
     - +3.3 ps
   * - mean ``clk`` arrival at SS
     - 272.3 ps
     - not run
     - 

Both name the same worst setup path (lane 2, ``align_operand[26]`` to
``round_shift[1]``) and the same worst hold path (``req_compare[73]`` into
``in_compare[73]``). The flow's extraction is about 9 ps more pessimistic on the
lane paths, as on the fourth layout. On hold it is now 3.3 ps more optimistic,
on the one-cell input path of ``req_compare[73]``. Both differences
are taken to come from the parasitics, since the paths, cells and constraints
are the same, but the script was not run with sign-off's parasitics of this
layout.

The kit's clock gate cells put their falling clock arc under a condition that is
always true while ``scan_en`` is high, and the timer then drops the rising edge
at the gate, so in ``shift`` most ``clk`` register clock pins would see no
rising clock. The report reads copies of the sequential libraries without that
condition, and stops on any register that no rising clock reaches. No session
found one.

Next steps
==========

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Path class
     - Worst ps
     - What would be tried next
   * - L1 to L2 float add in the lanes
     - +29.9
     - Give the adder cones SLVT cells, then compute the normalization shift
       (``round_shift``) with a leading-zero anticipator beside the adder
       instead of after it.
   * - lane result to bank write data
     - +55.3
     - Drive the fill and MBIST selects of the bank data multiplexers from flops
       beside each column, and give the encode cone SLVT cells.
   * - hold at the request and L2 inputs and scan links
     - +3.9
     - Hang the clock gates of the request stage and the fill unit one level
       higher in the tree (Hold repair by class, Where a cell is the right
       fix), which takes the lateness of their registers off the input paths.
   * - conflict match and admission
     - +141.1
     - Nothing needed. Admission is the tightest control path, from the S2 word
       mask through the space check to ``req_ready``.
   * - bank read data to the lanes
     - +574.8
     - Nothing needed for timing. Lane 2 would move into its own strip east of
       column 2 at the next placement change, so that its reads stop running
       back past the column.
   * - request ports
     - +267.2
     - Place the address, mask, sector and tag registers nearer their pins
       before the stack moves.
   * - response port and the bank field
     - +151.5
     - Nothing needed.

Not run or not checked
======================

* The report reads the flow's extraction, not sign-off's. Its setup is 9.2 ps
  worse and its hold 3.3 ps better than sign-off's, and the script was not run
  on sign-off's parasitics of this layout to confirm the cause.
* Sign-off's clock figures were not run on this layout, so the clock arrivals
  have no sign-off counterpart.
* 90 drivers have no parasitics in the flow's SPEF at each corner, under the
  report's limit of 1% of the nets, and they were not looked at one by one.
* The SRAM timing views are typical only, so every path into or out of a macro
  is an estimate.
* The net names of the global-route guides were not compared with the
  placement. Only the order of their writing and the report's prerequisite tie
  the congestion map to this layout.
* The self-test, the typical corner, ATPG and scan capture timing were not run.

Pictures
========

``atu_layout_large.png`` shows the final layout with the cells coloured by unit
and labelled where each unit is densest: request, tag and queue in green, lanes
0 to 3 in yellow, cyan, magenta and red, the response in dark green, the L2 fill
and write-back in purple, and the AXI slave, TAP, MBIST controller and bank
wrappers in blue. ``atu_congestion.png`` is the flow's global-route congestion
map described above, from black and blue through green and yellow to red, and
white over 100%.
