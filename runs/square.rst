=================
Square derivative
=================

The square derivative ``atu_square`` lays out the 900 MHz base's synthesized
netlist with its constraints on a 171.180 µm square die, with the banks in two
tiers (specification, section Square derivative). This record follows it from
the first trial of the arrangement to the signed-off layout, run S6. Each run
was built with ``make OUTLINE=square final eco`` in the working build, and
the sign-off runs used ``signoff/atu_square.toml``.

Runs
====

S1 (commit 9d94466) was a trial of the tiered arrangement, laid out while the
plan section was written and before its review. It placed at +2.1 ps, routed
with no gcell over capacity and ended the timing ECO at +31.0 ps of setup and
+4.4 ps of hold in the flow. Its sign-off run was stopped after 1,070 s, with
every check up to then passing (slack 63 of 63, worst setup +39.0 ps from lane
2 into bank 2's write data, worst hold +2.8 ps at ``l2_fill_data[231]`` at FF,
MBIST paths +376.3 ps of setup and +103.6 ps of hold).

The review of the plan section (design review DR-21 to DR-29) came next. S2
(commit 37440fa) took its fixes: the north tier turned upside down, so that
both tiers face their address and clock pins to the channel, each tier on a
row pair, and the scan slabs cut at the bank field's edges and in the
back-to-back gaps. It placed at +29.1 ps and ended the ECO at +30.9 ps and
+5.3 ps. Sign-off failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 518 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The clock-tree stage's timing repair had moved 14 of the TAP's reset pins from
``trst_n``'s input buffer onto the port net. From S3 (commit 56139b4) on, the
clock-tree and ECO stages put a buffer back between any input port and the
logic that repair joined to it, counting buffers, delay cells and inverters as
buffers, as sign-off does. The base's and the grade's ports drive only such
cells, so their layouts did not change. S3's sign-off failed two items by small
margins:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold8186/Y 0.3229 ns (at most 0.32)
   fail hold/func/FF: -7.6e-05 ns (at least 0), req_operand[216] to u_request_stage.in_operand[216]$_DFF_P_/D

The flow had read ``hold8186/Y`` at 315.5 ps and the input path at +3.5 ps on
its extracted wires. S4 (commit 9976f7c) repaired hold once more on the
extracted wires where the routed layout still missed the flow's 4 ps margin,
and buffered hold cells from 300 ps of slew. Its ECO ended at +27.1 ps and
+10.1 ps, but the floorplan check then found five scan links over banks:
legalization had carried flops near the slab cuts on the bank edges past the
banks. S5, with the outer cuts moved to the outer columns' centres, still had
three such links and two chains broken by slew buffers on long links. S6
(commit efaab5d) cut the slabs at the bank column centres, as in the block,
and its floorplan check passes.

Run S6
======

S6 placed at +29.1 ps, routed with no gcell over capacity, and its ECO met the
flow's hold margin in one round (+32.8 ps of setup, +4.0 ps of hold, 1,032
cells added). Sign-off with ``--record``:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 495 s
   PASS  electrical   19 of 19 items passed, 515 s
   PASS  slack        63 of 63 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 715 s
   PASS  power        4 of 4 items passed, 1060 s
   PASS  gatesim      20 of 20 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  clocks       33 of 33 items passed, 1767 s
   PASS  mutants      2 of 2 items passed, 1813 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atu_square: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 1,830 s with 8 jobs, beside a CI run. Its drop is 1.79% on VDD
(12.5 mV at queue macro 2) and 1.98% on VSS (13.8 mV at queue macro 1), and
the workload's power 81.88 mW, 74.14 mW of it in the macros and 1.73 mW
leakage.

.. list-table:: Worst slack by mode and corner, sign-off of S6 against the base (release 1.2.1 run), ps
   :header-rows: 1

   * - Mode, corner
     - Setup, square
     - Setup, base
     - Hold, square
     - Hold, base
   * - ``func`` SS
     - +45.6
     - +40.1
     - +11.8
     - +15.0
   * - ``func`` FF
     - +359.4
     - +337.0
     - +2.5
     - +2.8
   * - ``mbist`` SS
     - +45.6
     - +40.1
     - +11.8
     - +15.0
   * - ``mbist`` FF
     - +359.4
     - +337.0
     - +2.5
     - +2.9
   * - ``shift`` SS
     - +910.9
     - +911.8
     - +11.8
     - +15.0
   * - ``shift`` FF
     - +1,012.4
     - +1,012.6
     - +2.5
     - +2.8

The worst setup path of the square is inside lane 1's FP16 adder
(``round_result[52]``), and the worst hold path is the L2 fill input
``l2_fill_data[248]`` into the fill register. By path class
(``scripts/slack_classes.awk`` on sign-off's per-endpoint slacks, ``func`` at
SS for setup and FF for hold, ``mbist`` for the MBIST classes):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup
     - Hold
     - Worst setup path
   * - inside a lane
     - +45.6
     - 
     - lane 1 ``align_old[4]`` to ``round_result[52]``
   * - lane to bank write data
     - +47.0
     - 
     - lane 3 ``g_fp16[1].u_add.round_shift[2]`` to bank 3 ``wd_in[29]``
   * - tag read to macro controls
     - +155.3
     - 
     - tag 0 ``rd_out[15]`` to tag 0 ``ce_in``
   * - line engine to bank write data
     - +287.4
     - 
     - ``u_line_engine.write_stage_op[0]`` to bank 3 ``wd_in[5]``
   * - bank read into a lane
     - +692.5
     - 
     - bank 2 ``rd_out[57]`` to lane 2 ``align_old[57]``
   * - MBIST to macro data
     - +185.7
     - +76.9
     - ``mbist_wbit`` to bank 2 ``wd_in[56]``
   * - MBIST to macro controls
     - +558.1
     - +10.0
     - ``mbist_addr[0]`` to bank 3 ``addr_in[0]``

The MBIST inputs, timed and repaired from the first run, meet with +185.7 ps
of setup at SS and +10.0 ps of hold at FF.

Against the base
================

.. list-table:: Square derivative (run S6) against the base (release 1.2.1 run)
   :header-rows: 1

   * - Figure
     - Square
     - Base
   * - die
     - 171.180 × 171.180 µm, 29,302.6 µm²
     - 209.574 × 140.400 µm, 29,424.2 µm²
   * - global-route wire length
     - 542,531 µm
     - 574,911 µm
   * - gcells over capacity after global route
     - 0
     - 0
   * - M6 wires over the busiest bank (global route)
     - 149 of 656 tracks, bank 2
     - 189 of 656 tracks, bank 4
   * - hold cells and ECO cells added
     - 1,032 cells added by the ECO
     - 798 cells added by the ECO
   * - clock insertion, mean arrival at SS (flow)
     - ``clk`` 274.5 ps, ``axi_clk`` 281.3 ps
     - ``clk`` 273.7 ps, ``axi_clk`` 277.4 ps
   * - macro clock pins against their registers (flow)
     - within 11.4 ps
     - within 19.5 ps (own figures)
   * - - hold cells (the ECO's count)
     - 2,432 (169.8 µm²)
     - 2,342 (162.4 µm²)
   * - cell area (sign-off)
     - 8,365 µm²
     - 8,382 µm²
   * - routed wire length (sign-off)
     - 433,560 µm
     - 459,451 µm
   * - utilization (own figures)
     - 50.8%, 51.0% with the spare cells
     - 50.8%, 51.0% with the spare cells
   * - spare cells
     - 507 in 39 islands
     - 585 in 45 islands
   * - SLVT share
     - 3.34%
     - 3.21%
   * - clock skew at SS, ``clk`` (timing report)
     - 32.1 ps over 9,563 registers
     - 44.6 ps over 9,569 registers (release 1.2.1 run)
   * - workload power
     - 81.88 mW
     - 82.03 mW
   * - static drop, VDD and VSS
     - 1.79%, 1.98%
     - 1.77%, 1.81%

Regions
=======

``make region-density`` on S6 gives the cell area of each floorplan region.
Level 0 is the south tier (lanes 2 and 3), level 1 the north tier (lanes 0
and 1).

.. code-block:: text

   region density: /work/main/build/square/atu/6_final.def, 58049 cells, 58049 in the regions below
   region                                    cells um2   free um2  density
   west band                                    2685.2     5149.5    52.1%
   east band                                     147.0     1714.0     8.6%
   south strip                                   409.7     2524.6    16.2%
   north strip                                  1274.6     3874.3    32.9%
   lane strip 52.8-80.3, level 0                 597.9      986.4    60.6%
   lane strip 115.9-143.4, level 0               578.8      986.4    58.7%
   channel above level 0                        1867.0     3796.1    49.2%
   lane strip 52.8-80.3, level 1                 507.5      986.4    51.5%
   lane strip 115.9-143.4, level 1               297.4      986.4    30.1%

Congestion
==========

The router ended with no gcell over capacity. Over each bank the M6 wires
that cross it stay under a quarter of its 656 tracks, since the router took
most west-east wires along the channel, and the fullest 2.85 µm tile reaches
97% on one layer.

.. code-block:: text

   congestion map: bank 0: 100 M6 wires cross it, 656 tracks there
   congestion map: bank 1: 89 M6 wires cross it, 656 tracks there
   congestion map: bank 2: 149 M6 wires cross it, 656 tracks there
   congestion map: bank 3: 50 M6 wires cross it, 656 tracks there
   congestion map: bank 4: 39 M6 wires cross it, 656 tracks there
   congestion map: bank 5: 19 M6 wires cross it, 656 tracks there
   congestion map: bank 6: 65 M6 wires cross it, 656 tracks there
   congestion map: bank 7: 14 M6 wires cross it, 656 tracks there
   congestion map: fullest tile 97%, 7 tiles above 90%, 0 above 100%
   congestion map: each square is a tile of 5 x 5 gcells (2.85 um) coloured by its fullest layer: black 0%, blue 40%, green 60%, yellow 80%, red 100%, white above
   global route: 0 gcells over capacity; the router's final congestion report totals 0, and it wrote no list

Pictures
========

``atu_square_layout_large.png`` shows the final layout with its cells
coloured by unit, and ``atu_square_congestion.png`` the global route's
congestion map, with its figures in ``atu_square_congestion.txt`` (``make
square-layout-pictures``).

What failed or was not checked
==============================

* Run S6 was built in the working build. Its own checks (``make square-own``)
  all passed once the timing report took the tiered arrangement's ends for its
  west-to-east figure, which had stopped it on S6.
* The lanes are not fenced. The placer took most of lane 1 into the channel
  below its banks and part of lane 3 into the north tier's east strip (see
  the picture), so lane 1 reads its banks' data across up to about 50 µm. The
  bank-to-lane paths keep +692.5 ps of setup.
* Hold is met by 2.5 ps beyond the 8 ps of hold uncertainty at FF, on the L2
  fill input ``l2_fill_data[248]``, against 2.8 ps in the base.
* The hand-off timing check failed on runs S2 and S4 (the AXI4-Lite model
  17.7 ps pessimistic, beyond its 15 ps bound) and passes on S6 (11.8 ps), as
  the verification notes say.
* The bump positions assume that the chip's 50 µm bump array lands on the
  derivative's rows, which are centred on the die (integration notes).
