============
Final timing
============

This record reads the timing of the final layout path by path, where sign-off
gives one slack per mode and corner. It covers the layout of commit 9bfc467, the
fourth sign-off run's layout, and every figure below comes from one run of
``make timing-report`` on that run's build folder. The report will be made again
from the final run.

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
that make leaves the folder alone. The figures below were made that way, with
the report taking 5 min 12 s. The self-test took 1 min 42 s and saw the report
stop on a missing SPEF, on a summary without its sessions, and on a layout whose
``axi_clk`` tree had lost one leaf buffer, where 19 register clock pins had no
clock.

Setup at SS
===========

The ten worst setup paths of ``func`` and ``mbist`` are the same lane paths,
since the MBIST multiplexers are not on them. All ten run from the L1 input
registers through the float adders to the L2 registers, in lanes 0 to 2.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 8 32

   * - Slack ps
     - Start (stage)
     - End (stage)
     - Depth
     - Registers
   * - 18.8
     - lane 1 (L1)
     - lane 1 FP16 adder 3 (L2)
     - 26
     - ``align_old[59]`` to ``round_sum[10]``
   * - 18.9
     - lane 1 (L1)
     - lane 1 FP32 adder 1 (L2)
     - 27
     - ``align_operand[60]`` to ``round_shift[1]``
   * - 19.4
     - lane 2 (L1)
     - lane 2 FP16 adder 3 (L2)
     - 25
     - ``align_operand[58]`` to ``round_shift[2]``
   * - 19.4
     - lane 0 (L1)
     - lane 0 FP16 adder 0 (L2)
     - 27
     - ``align_old[11]`` to ``round_infinity``
   * - 19.5
     - lane 1 (L1)
     - lane 1 (L2)
     - 23
     - ``align_operand[4]`` to ``round_result[11]``
   * - 19.5 to 21.4
     - lanes 1 and 2 (L1)
     - FP32 adder 1, FP16 adder 3, result (L2)
     - 22 to 28
     - five more of the same cones

In ``shift`` the worst setup slack is +917.3 ps. All ten paths run from the
MBIST result registers of the macro wrappers into the TAP data register, under
the one-core-period bound of that crossing, which the shift constraints keep.

Hold at FF
==========

.. list-table::
   :header-rows: 1
   :widths: 8 28 30 8 26

   * - Slack ps
     - Start (stage)
     - End (stage)
     - Depth
     - Pins
   * - 11.1
     - scan port
     - conflict queue (L2)
     - 2
     - ``scan_in[1]`` to ``g_park[3].row[25]/SI``
   * - 12.5
     - scan port
     - response (WB)
     - 2
     - ``scan_in[14]`` to ``g_entry[3].data[201]/SI``
   * - 12.8
     - fill
     - bank 5 (WB, bank write)
     - 3
     - ``fill_data[92]`` to ``wd_in[28]``
   * - 13.8 to 14.2
     - response, request stage, write-back, line engine
     - the next flop of the chain
     - 0 or 1
     - scan links from QN straight to SI

The lists of ``func`` and ``shift`` are the same. In ``mbist`` the fill path drops
out, since the wrappers then select the MBIST inputs of the banks, and the rest
stays.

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
     - 254.9
     - 270.4
     - 303.4
     - 48.4
   * - ``clk``
     - FF
     - 9,524
     - 141.3
     - 152.7
     - 173.0
     - 31.7
   * - ``axi_clk``
     - SS
     - 78
     - 280.9
     - 281.7
     - 282.3
     - 1.4
   * - ``axi_clk``
     - FF
     - 78
     - 157.6
     - 158.2
     - 158.8
     - 1.2
   * - ``tck``
     - SS
     - 129
     - 66.9
     - 67.8
     - 68.6
     - 1.7
   * - ``tck``
     - FF
     - 129
     - 39.3
     - 40.2
     - 41.0
     - 1.7

The ``axi_clk`` figures include the divider's source latency, and six TAP
registers on the falling ``tck`` edge are left out. Every macro clock pin is
within 22.3 ps of the mean arrival of the flops that it exchanges data with in
``func`` (queue macro 0 at SS), 22.7 ps in ``shift`` and 15.0 ps in ``mbist``.
At SS every macro clock arrives before its flops.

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
     - 253.8 to 262.8
     - 265.7 to 271.5
     - −17.7 to −3.0
     - 141.1 to 158.3
     - 149.9 to 153.1
     - −9.9 to +5.8
   * - queue macro 0 (``wclk``)
     - 255.7
     - 278.0
     - −22.3
     - 140.1
     - 156.7
     - −16.6
   * - queue macro 1 (``wclk``)
     - 265.3
     - 278.2
     - −13.0
     - 149.9
     - 156.9
     - −7.0
   * - queue macro 2 (``wclk``)
     - 258.9
     - 278.9
     - −20.0
     - 145.1
     - 157.5
     - −12.3
   * - tag macros 0 and 1
     - 265.5, 266.1
     - 270.8
     - −5.3, −4.7
     - 150.1, 150.7
     - 152.3
     - −2.1, −1.6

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
     - 235.1
     - 14
     - ``line_copy_b[13]`` to ``u_overlap.overlap``
   * - 
     - into the park decision (``s2_park``, ``s2_go``)
     - 360.0
     - 8
     - tag macro 0 read data to ``s2_go``
   * - 
     - into admission (``u_slot_ctrl``)
     - 113.2
     - 17
     - ``s2_mask[1]`` to ``req_ready``
   * - 
     - into the queue registers
     - 214.1
     - 12
     - ``tail[0]`` to ``entry_take[3]``
   * - bank crossbar
     - to the bank addresses and enables, through the MBIST multiplexers
     - 288.8 (330.5)
     - 6
     - line engine to bank 7 ``addr_in[1]``
   * - 
     - from the bank read data to the lane registers
     - 631.4
     - 2
     - bank 6 to lane 2 ``align_old[15]``
   * - 
     - from the lane results to the bank write data
     - 23.6 (188.2)
     - 23
     - lane 0 FP32 adder 0 to bank 4 ``wd_in[22]``
   * - west to east
     - request port to register
     - 251.1
     - 4
     - ``req_addr[31]`` to ``in_line[31]``
   * - 
     - register to response port
     - 171.8
     - 4
     - ``core_hold`` to ``rsp_valid``
   * - 
     - register west of column 1 to register east of column 3
     - 289.9
     - 8
     - line engine to write-back buffer
   * - 
     - longest of the 500 worst of these (144.2 µm east)
     - 530.7
     - 6
     - ``s2_mask[3]`` to ``u_response.old_data[193]``

The conflict match and the crossbar read keep over 100 ps in hand, and the
tightest risk path is the write of the lane results into the banks at the end
of L2. Lane 2 is not placed in its own strip. Its cells sit between columns 1
and 2 and north of column 2, as the large picture shows, so the read data of
banks 2 and 6 leave their east-facing pins and run back west past column 2.
The worst of these paths ends 27.9 µm west of its bank and still keeps 631 ps.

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
     - 156
     - 212
     - 2.4%
     - 1.2%
     - 11.6 µm
     - M5 46.6%
     - 366
   * - 1
     - 79
     - 125
     - 3.2%
     - 0.9%
     - 86.2 µm
     - M5 48.2%
     - 274
   * - 2
     - 87
     - 127
     - 0.4%
     - 1.1%
     - 45.6 µm
     - M5 47.5%
     - 235
   * - 3
     - 56
     - 117
     - 3.3%
     - 0.4%
     - 17.7 µm
     - M5 39.7%
     - 199

No scan link has its ends on both sides of a column at heights the column
covers. Links beside the banks span 2.1 to 5.4 µm on average, and the nets that
carry a link alone make at most 3.3% of the wire beside a column. The last
column gives the M6 wire over each column as a number of full crossings, which
stays under the estimate of 622, 536, 450 and 364 in the specification
(Floorplan, Wires over the bank columns).

The flow's global-route congestion map (``atu_congestion.png``) is the one in
the same build folder. Its global route was made on an earlier placement of the
same floorplan, since 1,238 of its 57,426 nets are not in the placement that led
to this layout. On that route the fullest tile reaches 110%, 14 tiles are over
100% and 73 over 90%, and 339, 241, 227 and 248 M6 wires cross level with
columns 0 to 3.

Request pins
============

The request pins stand in groups below and above the west stack of tag and
queue macros (y 29.5 to 100.5 µm), with five single pins between the macros.
The operand, compare, op, format and half-mask registers sit within 20 µm of
the west edge. The line address, word mask, sector and tag registers are placed
40 to 67 µm in, north of column 0, next to the comparator copies that they feed.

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
     - 299.2
     - ``req_compare[92]``
     - 17.6
     - 48.6
   * - beside
     - 5
     - 47.3 to 82.6
     - 315.9
     - ``req_operand[58]``
     - 17.9
     - 23.1
   * - north
     - 302
     - 101.5 to 135.7
     - 251.1
     - ``req_addr[31]``
     - 28.3
     - 88.1

The worst pins are the address and sector bits of the north group, whose
registers stand about 73 µm away and take 85 to 88 µm of wire. Both groups keep
over 250 ps of the 523 ps budget, so the stack does not need to move for
timing. Where that wire must shrink, holding the address, mask, sector and tag
registers to the west edge comes before moving the stack, since the wire runs
east, not around the stack.

Against sign-off
================

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18

   * - Figure
     - This report
     - Sign-off
     - Difference
   * - setup, ``func`` and ``mbist`` at SS
     - +18.8 ps
     - +27.9 ps
     - −9.1 ps
   * - setup, ``shift`` at SS
     - +917.3 ps
     - +919.5 ps
     - −2.2 ps
   * - hold, every mode at FF
     - +11.1 ps
     - +12.8 ps
     - −1.7 ps
   * - mean ``clk`` arrival at SS
     - 270.4 ps
     - 269.9 ps
     - +0.5 ps

The differences come from the parasitics. The same script, run in ``func`` at
each corner with the parasitics that sign-off extracted for this layout, gives
+27.9 ps of setup at SS, +12.8 ps of hold at FF and 269.9 ps of mean ``clk``
arrival, the sign-off figures. The flow's extraction is thus about 9 ps more
pessimistic on the lane paths.

The kit's clock gate cells put their falling clock arc under a condition that is
always true while ``scan_en`` is high, and the timer then drops the rising edge
at the gate. In ``shift`` 8,388 of the 9,537 ``clk`` register clock pins would
see no rising clock. The report reads copies of the sequential libraries
without that condition, and stops on any register that no rising clock reaches.

Next steps
==========

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Path class
     - Worst ps
     - What would be tried next
   * - L1 to L2 float add in the lanes
     - +18.8
     - Give the adder cones SLVT cells (2.8% of the instances are SLVT, against
       a limit of 28%), then compute the normalization shift (``round_shift``)
       with a leading-zero anticipator beside the adder instead of after it.
   * - lane result to bank write data
     - +23.6
     - Drive the fill and MBIST selects of the bank data multiplexers from flops
       beside each column, and give the encode cone SLVT cells.
   * - hold at scan inputs and bank data
     - +11.1
     - Nothing needed. A larger hold margin on the scan ports would add only a
       few buffers.
   * - conflict match and admission
     - +113.2
     - Nothing needed. Admission is the tightest control path, from the S2 word
       mask through the space check to ``req_ready``.
   * - bank read data to the lanes
     - +631.4
     - Nothing needed for timing. Lane 2 would move into its own strip east of
       column 2 at the next placement change, so that its reads stop running
       back past the column.
   * - request ports
     - +251.1
     - Hold the address, mask, sector and tag registers to the west edge before
       the stack moves.
   * - response port and the bank field
     - +171.8
     - Nothing needed.

Not run or not checked
======================

* The report reads the flow's extraction, not sign-off's, and its figures are
  therefore a little worse than sign-off's.
* The SRAM timing views are typical only, so every path into or out of a macro
  is an estimate.
* The congestion map is of an earlier placement, and no global route of this
  layout's placement is in the build folder.
* The typical corner, ATPG and scan capture timing were not run, and the
  self-test damages its inputs in ``func`` at SS only.

Pictures
========

``atu_layout_large.png`` shows the final layout with the cells coloured by unit
and labelled where each unit is densest: request, tag and queue in green, lanes
0 to 3 in yellow, cyan, magenta and red, the response in dark green, the L2 fill
and write-back in purple, and the AXI slave, TAP, MBIST controller and bank
wrappers in blue. ``atu_congestion.png`` is the flow's global-route congestion
map described above, from black and blue through green and yellow to red, and
white over 100%.
