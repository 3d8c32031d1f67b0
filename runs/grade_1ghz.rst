===========
1 GHz grade
===========

The 1 GHz grade of ``atu`` is built from the same RTL and constraint files as
the 900 MHz grade, with ``clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns, and it
keeps the 900 MHz grade's die, core, pins and pin order. This record follows it
from the release 1.1 layout timed at 1.000 ns to the signed-off layout.

Starting point
==============

The release 1.1 base layout (commit ff4b10c), timed by the flow's timing step
at 1.000 ns on its own extraction (``flow/timing.tcl`` with
``ATU_CORE_PERIOD=1000`` on ``build/atu/6_final.odb``), misses setup by 78.5 ps
with a total of −30.8 ns. The failing endpoints by path class
(``flow/path_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Total
     - Worst path
   * - lane float adders
     - 658
     - −78.5 ps
     - −25,309.5 ps
     - ``g_lane[2].u_lane.align_old[61]`` to
       ``g_fp16[3].u_add.round_shift[1]``
   * - bank write data
     - 156 (``func`` only)
     - −72.4 ps
     - −5,461.5 ps
     - lane 0 ``g_fp32[1].u_add.round_shift[1]`` to bank 4 ``wd_in[53]``
   * - port paths
     - 3
     - −24.3 ps
     - −32.3 ps
     - ``u_reset_ctrl.core_hold`` to ``req_ready``
   * - bank read into the lanes, conflict match and accept, queue,
       response, line store, control
     - 0
     - met
     - 0
     -

The MBIST mode shows the same lane paths and no bank write path, because the
wrappers then select the MBIST controller's write data. The worst path spends
995 ps between its registers, most of it in a chain of eight ``FAx1`` carry
cells and ``AO32`` and ``OA331`` gates in RVT and LVT, and its launch clock
arrives 40 ps after the capture clock. The lanes were mapped for 1.111 ns, and
the bank write paths end in the same adders' results. Synthesis sets the
structure of these paths, so the first change is to synthesize for 1.000 ns,
with the threshold swaps and sizing of the repairs behind it.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 14 14 16

   * - Run
     - Change
     - Placed (ideal clocks)
     - Clock tree
     - Routed (flow)
     - Sign-off
   * - A
     - synthesis for 1.000 ns (51,010 cells, 12,944 µm², against 49,858 and
       12,870 µm² for 1.111 ns), otherwise the 900 MHz flow
     - −5.5 ps, ``mbist`` −5.5 ps
     - +15.2 ps
     - +15.7 ps, hold +5.1 ps after the ECO
     - setup +23.4 ps, hold +4.3 ps; ``frozen`` failed
   * - B
     - A with the 900 MHz floorplan's pins copied
     - +29.7 ps, ``mbist`` −125.7 ps
     - ``mbist`` −182.6 ps
     - ``mbist`` −142.9 ps
     - not run
   * - C
     - B with the MBIST inputs of the memory wrappers timed in every repair
     - +29.7 ps in both modes
     - +19.4 ps
     - +30.1 ps, hold +8.2 ps after the ECO
     - see below

Run A closed timing at once: the lane adders of the 1.000 ns netlist met at
placement to within 5.5 ps, and the repairs behind the clock tree took them
positive. Its sign-off run (``signoff run signoff/atu_1ghz.toml``) passed the
``slack`` check in every mode and corner, with 91.0 mW and 2.01% of IR drop.
It failed ``frozen``: the pin placer follows the netlist, and 1,563 of the
1,620 pins had moved from the 900 MHz floorplan's places. The floorplan now
copies the pins of the 900 MHz floorplan's DEF shape for shape when
``PIN_SOURCE_DEF`` is set, and the abstracts are compared after the hand-off
views (``make grade-1ghz-footprint``).

With the 900 MHz pins (run B) the ``func`` mode gained 35 ps at placement, but
the ``mbist`` mode missed by 125.7 ps, and by 142.9 ps after routing. The
failing paths all run from ``u_mbist_ctrl.mbist_wbit`` to the bank write data:

::

    u_mbist_ctrl.mbist_wbit$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   399.0
    _08211_/Y (OR2x4_ASAP7_75t_L)          28 loads           494.3
    rebuffer45/Y (INVx1_ASAP7_75t_R)       17 loads, 308 ps   867.1
    _08797_/Y (AO221x2_ASAP7_75t_R)        MBIST multiplexer 1222.7
    hold7003/Y (HB1xp67_ASAP7_75t_R)                         1332.4
    g_bank[3].u_bank.u_macro/wd_in[4]      slack −142.9 ps

The functional constraints hold ``mbist_active`` off, so no repair had ever
timed these nets: the buffer tree that ``repair_design`` left for the 512 bank
pins has an ``INVx1`` with 17 loads, and a hold cell of the functional fill
path sits on the same pin. In the 900 MHz layouts the same nets met by chance
of placement. Run C sets ``TIME_MBIST_PATHS=1`` for the grade, which lifts the
case analysis on the wrappers' select in the flow's repairs, so that the
functional and MBIST inputs are timed together. Both modes then met at every
stage.

No lane region or bound was needed. In the 900 MHz layout lanes 1 to 3 each
stand in two clusters, one north of the bank columns and one in a lane strip.
In the 1 GHz layout (``runs/atu_1ghz_layout.png``) lane 1 forms one cluster
north of columns 1 and 2, lane 2 fills the strip between columns 1 and 2, and
only lane 3 is split, north of column 2 and in the strip between columns 2 and
3. Lane 0 fills its strip in both. The threshold mix was left to the repairs.

Run C
=====

The layout of run C is the grade's layout (commit ed92447 and later; the flow
of commit 6074428). Its whole sign-off run, ``signoff run
signoff/atu_1ghz.toml -j 8 --record``, gave 28 checks passed and one open:

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  gatesim      10 of 20 items passed
    SIGNOFF OPEN atu_1ghz (not signed off): 28 passed; open: gatesim

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - ``func``
     - +35.0 ps
     - +4.5 ps
     - +9.8 ps
   * - ``mbist``
     - +35.0 ps
     - +4.5 ps
     - +9.8 ps
   * - ``shift``
     - +796.7 ps
     - +4.5 ps
     - +9.8 ps

The open item is not a timing miss. Every run of the testbench passes on the
final netlist from all four starts (three random and all ones), and on the
synthesized netlist from three. From the first random start (``seed1``) the
synthesized netlist comes up with ``l2_wb_valid`` high, and the testbench's L2
model takes a beat at 1.5 ns, before the two-flop synchronizer has asserted
the core reset:

::

    PHASE start-up (0.000 ns, cycle 0, 0 accepted, 0 answered, 0 errors)
    ERROR 1.500 ns L2: write-back beat 2 of line 10e55324 out of order (beats 0000 taken)

The interface specification forces the valid outputs low only once the
synchronized reset is high (section Reset timing), and the sign-off command
asks a testbench to judge no output before reset has acted. The testbench and
the RTL are frozen for this grade, so the item stands in ``signoff/pending``.
The 900 MHz netlists pass from the same starts, where the registers of each
netlist draw other values.

Release 1.2.1 closed the item in the testbench: its L2 model now holds its
ready outputs low until ``rst_n`` is first released, and all ten runs pass on
this netlist from ``seed1``. The grade's layout is unchanged, and it gives
SIGNOFF PASS with the release bars (runs/release_1_2_1.rst).

Worst paths at the end
======================

The project's timing report (``make grade-1ghz-own``, on the hand-off SPEF of
each corner) reads the same layout within a few picoseconds of sign-off.
Its worst paths by mode, with pipeline stage and logic depth:

::

    func and mbist at SS, setup
      31.2  lane 0            (L1, edge 3)   lane 0 FP16 adder 3   (L2, edge 4)   depth 24
      31.5  lane 1            (L1, edge 3)   lane 1 FP16 adder 3   (L2, edge 4)   depth 23
      33.4  lane 2 FP32 adder 0 (L2, edge 4) bank 6                (WB, bank write) depth 19
    shift at SS, setup
     794.7  bank 5 wrapper    (MBIST compare) TAP                  (TAP)          depth 2
    every mode at FF, hold
       6.2  L2 port           (L2 port)      fill                  (L2 fill)      depth 2
       7.9  request port      (IN, port)     request stage         (IN, edge 0)   depth 1

The lane adders and the lane-to-bank write data are still the worst setup
paths, as at 900 MHz, now 31.2 ps clear here (35.0 ps in sign-off) where they
were 78.5 ps short on the release 1.1 layout. Hold binds at the L2 fill inputs and the request inputs,
whose minimum outside delay is 0 ps.

Against the 900 MHz grade
=========================

The 900 MHz figures are those of the release 1.1 run (commit ff4b10c), the
1 GHz figures those of run C. Cells, area and power are sign-off's figures,
the SLVT share and utilization the own figures' (``make signoff-own``, ``make
grade-1ghz-own``), and the hold cells the flow's count after the timing ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
   * - cells after synthesis
     - 49,845
     - 50,997
   * - placed cells, spares included
     - 58,257
     - 59,412
   * - cell area
     - 8,382.2 µm²
     - 8,494.0 µm²
   * - utilization (cells, taps and macros over the core)
     - 50.8%
     - 51.1%
   * - SLVT share
     - 3.21%
     - 3.67%
   * - hold cells
     - 2,342 (162.4 µm²)
     - 2,067 (147.6 µm²)
   * - setup, every mode
     - +40.1 ps
     - +35.0 ps
   * - hold, every mode
     - +2.8 ps
     - +4.5 ps
   * - workload power
     - 82.03 mW, 1.73 mW leakage
     - 91.05 mW, 1.73 mW leakage
   * - of it in the macros
     - 74.16 mW
     - 82.24 mW
   * - IR drop, VDD and VSS
     - 1.77%, 1.81%
     - 1.96%, 2.00%
   * - clock latency (sign-off's ``clock_latency_ns``)
     - 275.4 ps
     - 294.5 ps
   * - wire length
     - 459,451 µm
     - 472,134 µm

The SLVT cells of the grade sit in the lanes (418, 406, 450 and 527 cells, 6
to 8% of each lane, 3.06% of all instances together), in cells that the
repairs added at the top level (297, 0.50%) and in the error counters (55,
0.09%). The rest of the share is under 0.01% per unit.

The global route of run C has 1 gcell over capacity in the router's report;
the congestion map (``runs/atu_1ghz_congestion.png``, figures in
``runs/atu_1ghz_congestion.txt``) has 4 tiles above 100%, the fullest at 107%
on M3.
