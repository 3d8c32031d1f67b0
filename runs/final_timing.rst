============
Final timing
============

This record reads the timing of the final layout path by path, where sign-off
gives one slack per mode and corner. It covers the layout of the release run
(commit 1d4efce), built by ``make signoff`` on a fresh clone of that commit, and
every figure below comes from the one run of ``make timing-report`` that
``make signoff-own`` made in that clone's build folder.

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
the placement. The self-test was started in the same clone after the report.
Its run without sessions stopped as it must, and its other cases had not ended
when this record was written.

Setup at SS
===========

In ``func`` the ten worst setup paths are the lane paths from the L1 input
registers through the float adders to the L2 registers, and the writes of the
lane 0 adder results into the write data of banks 0 and 4 at the end of L2.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 8 32

   * - Slack ps
     - Start (stage)
     - End (stage)
     - Depth
     - Registers
   * - 40.8
     - lane 0 FP16 adder 1 (L2)
     - bank 0 write data (WB)
     - 20
     - ``round_shift[2]`` to ``wd_in[29]``
   * - 41.0
     - lane 3 (L1)
     - lane 3 (L2)
     - 28
     - ``align_operand[32]`` to ``round_result[42]``
   * - 41.0
     - lane 0 FP16 adder 1 (L2)
     - bank 4 write data (WB)
     - 20
     - ``round_shift[2]`` to ``wd_in[29]``
   * - 42.5
     - lane 0 FP32 adder 1 (L2)
     - bank 0 write data (WB)
     - 18
     - ``round_shift[1]`` to ``wd_in[53]``
   * - 44.1
     - lane 1 (L1)
     - lane 1 (L2)
     - 28
     - ``align_old[4]`` to ``round_result[52]``
   * - 44.2
     - lane 0 (L1)
     - lane 0 (L2)
     - 25
     - ``align_old[49]`` to ``round_result[47]``
   * - 44.2
     - lane 3 (L1)
     - lane 3 FP16 adder 1 (L2)
     - 23
     - ``align_operand[28]`` to ``round_sum[12]``
   * - 46.3 to 47.9
     - lanes 1 to 3 (L1)
     - result of lane 3, FP16 adder 0 of lane 2, FP32 adder 0 of lane 1 (L2)
     - 26 to 27
     - three more adder and result cones

In ``mbist`` the bank writes leave the list, because the MBIST multiplexers sit
on them there. Its ten worst paths are the lane paths above and three more of
the same kind, from 41.0 to 49.3 ps.

In ``shift`` the worst setup slack is +911.1 ps. All ten paths run from the
MBIST result registers of the macro wrappers into the TAP data register, under
the one-core-period bound of that crossing, which the shift constraints keep.

Hold at FF
==========

The ten worst hold paths of ``func`` lie between 3.6 and 8.0 ps. Hold repair
pads the ends below a margin of 4 ps (Hold repair by class, Causes), and the
two worst ends, both L2 fill inputs, stay below that margin on the flow's
extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 28 30 8 26

   * - Slack ps
     - Start (stage)
     - End (stage)
     - Depth
     - Pins
   * - 3.6
     - L2 port
     - fill (L2 fill)
     - 1
     - ``l2_fill_data[22]`` to ``fill_data[22]``
   * - 5.9
     - L2 port
     - fill (L2 fill)
     - 1
     - ``l2_fill_data[20]`` to ``fill_data[20]``
   * - 6.6
     - fill (L2 fill)
     - bank 0 write data (WB)
     - 2
     - ``fill_data[16]`` to ``wd_in[16]``
   * - 7.5
     - response (L1)
     - response (WB)
     - 1
     - ``old_data[115]`` to ``g_entry[2].data[115]``
   * - 6.9 to 8.0
     - fill (L2 fill)
     - write data of banks 0, 1, 2 and 6 (WB)
     - 2 to 3
     - six more fill bits into the banks

The list of ``shift`` is the same. In ``mbist`` the fill writes into the banks
leave the list, which then holds the two fill inputs, ``l2_fill_data[219]`` at
8.0 ps, ``req_compare[67]`` into ``in_compare[67]`` at 8.0 ps, four response
links from 7.5 to 8.6 ps, a scan link in the conflict queue at 8.3 ps and a
request stage path at 8.8 ps.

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
     - 253.1
     - 270.3
     - 296.7
     - 43.6
   * - ``clk``
     - FF
     - 9,524
     - 148.0
     - 154.7
     - 174.6
     - 26.6
   * - ``axi_clk``
     - SS
     - 78
     - 278.9
     - 279.6
     - 280.4
     - 1.4
   * - ``axi_clk``
     - FF
     - 78
     - 156.5
     - 157.3
     - 158.0
     - 1.6
   * - ``tck``
     - SS
     - 129
     - 68.1
     - 68.9
     - 69.6
     - 1.6
   * - ``tck``
     - FF
     - 129
     - 39.7
     - 40.8
     - 41.7
     - 1.9

The ``axi_clk`` figures include the divider's source latency of each corner,
and six TAP registers on the falling ``tck`` edge are left out. The latest
``clk`` register clock pins are among the flops that exchange data with bank 3
(296.7 ps at SS), while the latest of every other macro's flops is 288.6 ps or
earlier.

The ``axi_clk`` registers are clocked 9.3 ps after the mean of ``clk`` at SS
and 2.6 ps after it at FF. The tree builder now balances the two trees with
the divider delay of the slow corner (66 to 89 ps), so the lag at SS is small,
and at FF the tree delay that stands in for the divider shrinks with the cells
while the divider's delay does not.

Every macro clock pin is within 20.0 ps of the mean arrival of the flops that it
exchanges data with in ``func`` (bank 5 at SS), 20.1 ps in ``shift`` and
20.6 ps in ``mbist`` (bank 5 at SS in both). At SS only bank 0 and the two tag
macros take their clock after their flops, and at FF every macro but banks 4
to 7 does. The ``rclk`` pins of the queue macros are within 0.5 ps of their
``wclk`` pins.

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
     - 248.6 to 272.9
     - 268.0 to 270.8
     - −20.0 to +2.1
     - 142.8 to 159.5
     - 153.1 to 154.6
     - −10.2 to +5.2
   * - queue macro 0 (``wclk``)
     - 269.0
     - 272.5
     - −3.5
     - 157.8
     - 154.1
     - +3.7
   * - queue macro 1 (``wclk``)
     - 271.1
     - 272.7
     - −1.6
     - 159.9
     - 154.4
     - +5.5
   * - queue macro 2 (``wclk``)
     - 271.8
     - 272.9
     - −1.2
     - 158.6
     - 154.7
     - +3.9
   * - tag macros 0 and 1
     - 272.1, 272.3
     - 264.2
     - +7.8, +8.0
     - 160.8, 161.0
     - 153.3
     - +7.5, +7.7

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
     - 219.7
     - 11
     - ``st_retry`` to ``u_overlap.overlap``
   * - 
     - into the park decision (``s2_park``, ``s2_go``)
     - 361.3
     - 8
     - tag macro 0 read data to ``s2_go``
   * - 
     - into admission (``u_slot_ctrl``)
     - 154.4
     - 17
     - ``s2_mask[1]`` to ``req_ready``
   * - 
     - into the queue registers
     - 215.5
     - 13
     - ``tail[0]`` to ``entry_take[7]``
   * - bank crossbar
     - to the bank addresses and enables, through the MBIST multiplexers
     - 238.2 (423.7)
     - 6
     - tag macro 1 read data to bank 7 ``addr_in[7]``
   * - 
     - from the bank read data to the lane registers
     - 579.3
     - 2
     - bank 6 to lane 2 ``align_old[13]``
   * - 
     - from the bank read data to any register
     - 363.7
     - 7
     - bank 7 to its wrapper's ``mismatch``
   * - 
     - from the lane results to the bank write data
     - 40.8 (150.4)
     - 20
     - lane 0 FP16 adder 1 to bank 0 ``wd_in[29]``
   * - west to east
     - request port to register
     - 264.0
     - 3
     - ``req_addr[30]`` to ``in_line[30]``
   * - 
     - register to response port
     - 157.5
     - 5
     - ``core_hold`` to ``rsp_valid``
   * - 
     - register west of column 1 to register east of column 3
     - 358.0
     - 8
     - line engine to write-back buffer
   * - 
     - longest of the 500 worst of these (140.0 µm east)
     - 498.2
     - 7
     - ``s2_mask[3]`` to ``u_response.old_data[203]``

The conflict match and the crossbar read keep over 150 ps in hand, and the
tightest risk path is the write of the lane results into the banks at the end
of L2, which is now also the worst setup path of the block. In ``mbist`` the
worst write starts at the MBIST controller's write bit, at depth 8. Lane 2 is
not placed in its own strip. Its cells sit between columns 1 and 2 and north of
column 2, as the large picture of this layout shows, so the
read data of banks 2 and 6 leave their east-facing pins and run back west past
column 2. The worst of these paths ends 27.6 µm west of its bank and still
keeps 579 ps. The ``mismatch`` register of the bank 7 wrapper stands 117.8 µm
west of the macro's read pin, and that path keeps 364 ps.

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
     - 154
     - 209
     - 1.86%
     - 0.17%
     - 16.7 µm
     - M5 44.1%
     - 377
   * - 1
     - 72
     - 114
     - 2.78%
     - 1.27%
     - 79.4 µm
     - M5 46.7%
     - 276
   * - 2
     - 97
     - 135
     - 2.28%
     - 1.51%
     - 16.7 µm
     - M5 48.4%
     - 231
   * - 3
     - 80
     - 115
     - 2.78%
     - 0.04%
     - 9.1 µm
     - M5 40.1%
     - 212

None of the 9,601 scan links has its ends on both sides of a column at heights
the column covers. Links beside the banks span 2.4 to 5.9 µm on average, and
the nets that carry a link alone make at most 2.78% of the wire beside a
column. The last column gives the M6 wire over each column as a number of full
crossings, which stays under the estimate of 622, 536, 450 and 364 in the
specification (Floorplan, Wires over the bank columns).

The report's congestion figures come from the global route of this layout's
placement, which the report's prerequisite ran in the same clone. On that route
the fullest tile reaches 102%, one tile is over 100% and 56 over 90%, and 373,
239, 202 and 182 M6 wires cross level with columns 0 to 3, of 1,346 tracks
there. These are the same figures as on the layout of commit 09c653d, whose placement
this layout shares, and the congestion map (``atu_congestion.png``) is drawn from
this route.

Request pins
============

The request pins stand in groups below and above the west stack of tag and
queue macros (y 29.5 to 100.5 µm), with five single pins between the macros.
The operand, compare, op, format and half-mask registers stand within 62 µm of
their pins, and 481 of their 526 within 30 µm. The line address, word mask,
sector and tag registers stand 42 to 80 µm from their pins.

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
     - 292.5
     - ``req_operand[255]``
     - 10.7
     - 45.3
   * - beside
     - 5
     - 47.3 to 82.6
     - 314.4
     - ``req_operand[238]``
     - 14.8
     - 21.4
   * - north
     - 302
     - 101.5 to 135.7
     - 264.0
     - ``req_addr[30]``
     - 22.9
     - 84.9

The worst pin is ``req_addr[30]`` of the north group, whose register stands
65.3 µm away and takes 78.2 µm of wire. The next north pins are operand and
compare bits at 285 to 294 ps, with about 30 µm of wire. Both groups keep over
260 ps of the 523 ps budget, so the west stack does not need to move for
timing. Where that wire must shrink, placing the address, mask, sector and tag
registers nearer their pins comes before moving the stack, since their wires
run up to 1.6 times the distance between pin and register (47 to 85 µm).

Against sign-off
================

Sign-off's figures come from its slack and clock checks on the same layout, in
``report.json`` of the release run, and the report's summary sets them side by
side.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18

   * - Figure
     - This report
     - Sign-off
     - Difference
   * - setup, ``func`` at SS
     - +40.8 ps
     - +49.5 ps
     - −8.7 ps
   * - setup, ``mbist`` at SS
     - +41.0 ps
     - +50.9 ps
     - −9.9 ps
   * - setup, ``shift`` at SS
     - +911.1 ps
     - +913.2 ps
     - −2.1 ps
   * - hold, ``func`` and ``shift`` at FF
     - +3.6 ps
     - +3.5 ps
     - +0.1 ps
   * - hold, ``mbist`` at FF
     - +3.6 ps
     - +4.8 ps
     - −1.2 ps
   * - mean ``clk`` arrival, SS and FF
     - 270.3 and 154.7 ps
     - 270.4 and 155.4 ps
     - −0.1 and −0.7 ps
   * - mean ``axi_clk`` arrival, SS and FF
     - 279.6 and 157.3 ps
     - 278.4 and 156.7 ps
     - +1.2 and +0.6 ps
   * - mean ``tck`` arrival, SS and FF
     - 68.9 and 40.8 ps
     - 68.3 and 40.4 ps
     - +0.6 and +0.4 ps

In ``mbist`` both name the same worst setup path (lane 3, ``align_operand[32]``
to ``round_result[42]``). In ``func`` sign-off's worst is the write of lane 0's
``round_shift[2]`` into bank 4 ``wd_in[29]``, which is third here at 41.0 ps
behind the same start into bank 0. The flow's extraction is again about 9 ps
more pessimistic on these paths. Sign-off's worst hold in ``func`` is
``fill_data[16]`` into bank 0 ``wd_in[16]``, which reads 6.6 ps here, and in
``mbist`` ``l2_fill_data[22]`` into ``fill_data[22]``, this report's worst in
every mode. The two timers therefore rank the fill inputs and the fill writes
into the banks differently by a few picoseconds. Both differences are taken to
come from the parasitics, since the paths, cells and constraints are the same,
but the script was not run with sign-off's parasitics of this layout. The mean
clock arrivals agree within 1.2 ps.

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
   * - lane result to bank write data
     - +40.8
     - Drive the fill and MBIST selects of the bank data multiplexers from flops
       beside each column, and give the encode cone SLVT cells.
   * - L1 to L2 float add in the lanes
     - +41.0
     - Give the adder cones SLVT cells, then compute the normalization shift
       (``round_shift``) with a leading-zero anticipator beside the adder
       instead of after it.
   * - hold at the L2 fill inputs and the fill writes into the banks
     - +3.6
     - Hang the clock gate of the fill unit one level higher in the tree
       (Hold repair by class, Where a cell is the right fix), which takes the
       lateness of its registers off the input paths, and check why the two
       worst fill inputs stay below the 4 ps margin after the ECO.
   * - conflict match and admission
     - +154.4
     - Nothing needed. Admission is the tightest control path, from the S2 word
       mask through the space check to ``req_ready``.
   * - bank read data to the lanes
     - +579.3
     - Nothing needed for timing. Lane 2 would move into its own strip east of
       column 2 at the next placement change, so that its reads stop running
       back past the column.
   * - request ports
     - +264.0
     - Place the address, mask, sector and tag registers nearer their pins
       before the stack moves.
   * - response port and the bank field
     - +157.5
     - Nothing needed.

Not run or not checked
======================

* The report reads the flow's extraction, not sign-off's. Its setup is 8.7 ps
  (``func``) and 9.9 ps (``mbist``) worse than sign-off's, and the script was
  not run on sign-off's parasitics of this layout to confirm the cause.
* 90 drivers have no parasitics in the flow's SPEF at each corner, under the
  report's limit of 1% of the nets, and they were not looked at one by one.
* The SRAM timing views are typical only, so every path into or out of a macro
  is an estimate.
* The net names of the global-route guides were not compared with the
  placement. Only the report's prerequisite ties the congestion figures to
  this layout.
* The pictures were not drawn again from this layout.
* The typical corner, ATPG and scan capture timing were not run.

Pictures
========

``atu_layout_large.png`` shows the layout of commit 1d4efce with the cells
coloured by unit and labelled where each unit is densest: request, tag and
queue in green, lanes 0 to 3 in yellow, cyan, magenta and red, the response in
dark green, the L2 fill and write-back in purple, and the AXI slave, TAP, MBIST
controller and bank wrappers in blue. ``atu_congestion.png`` is the flow's
global-route congestion map described above, from black and blue through green
and yellow to red, and white over 100%.