====
Runs
====

Each row is a run of the flow on the full design that decided something. Slacks are
in picoseconds at the slow corner (SS, 0.63 V, 100 °C) with 5% OCV and 33 ps of setup
uncertainty, in the ``func`` mode unless a column says otherwise. Before the clock
tree the clocks are ideal. Area is the standard-cell area after placement. The
record of each run says what it decided.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 9 9 9 9 8 10 16

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area µm²
     - Record
   * - trial placement
     - 5ca7cf7
     - placement
     - −33.6
     - −170
     - −16.5 (ideal)
     - not run
     - not run
     - 15,137 with macros
     - `Trial placement <trial_placement.rst>`_
   * - first route
     - 67ad4a8
     - GDS
     - −1.1 (flow)
     - not recorded
     - +5.5 (flow)
     - 0
     - 0
     - not recorded
     - `First route <first_route.rst>`_
   * - first whole sign-off
     - a7c2285
     - sign-off
     - +25.3 (sign-off, every mode and corner)
     - 0
     - +7.0
     - 1 track
     - 0
     - 8,919.5
     - `First whole sign-off <first_signoff.rst>`_
   * - second whole sign-off
     - 04ba6d2
     - sign-off
     - +26.2 (sign-off, every mode and corner)
     - 0
     - +7.7
     - not recorded
     - 0
     - 8,942.9
     - `Second whole sign-off <second_signoff.rst>`_
   * - third whole sign-off
     - 1db69fc
     - sign-off, PASS
     - +20.8 (sign-off, every mode and corner)
     - 0
     - +8.5
     - not recorded
     - 0
     - 8,907.6
     - `Third whole sign-off <third_signoff.rst>`_
   * - fourth whole sign-off
     - 9bfc467
     - sign-off, PASS
     - +27.9 (sign-off, every mode and corner)
     - 0
     - +12.8
     - not recorded
     - 0
     - 8,894.6
     - `Fourth whole sign-off <fourth_signoff.rst>`_
   * - hold rebuild
     - 407ebce
     - sign-off, placement to slack only
     - +18.9 (sign-off)
     - 0
     - +0.5
     - not recorded
     - not run
     - 8,280.8
     - `Hold repair by class <hold_classes.rst>`_
   * - hold rebuild, setup kept
     - 09c653d
     - sign-off, placement to slack only
     - +39.1 (sign-off)
     - 0
     - +0.6
     - not recorded
     - not run
     - 8,281.4
     - `Hold repair by class <hold_classes.rst>`_
   * - first clean run
     - 0482f02
     - sign-off, FAIL
     - +30.3 (sign-off)
     - 0
     - +0.6
     - not recorded
     - 0
     - 8,280.6
     - `Release run <release_signoff.rst>`_
   * - release run
     - 1d4efce, 8ceae5a
     - sign-off, see record
     - +49.5 (sign-off, every mode and corner)
     - 0
     - +3.5
     - not recorded
     - 0
     - 8,317.6
     - `Release run <release_signoff.rst>`_
   * - base with spare cells
     - ff4b10c (working build)
     - sign-off
     - +40.1 (sign-off, every mode and corner)
     - 0
     - +2.8
     - 0 (5 gcells in the router's report)
     - 0
     - 8,382.2 with 65 of spares
     - `Base with spare cells <spare_cells.rst>`_
   * - metal revision
     - ff4b10c (working build)
     - sign-off
     - +40.1 (sign-off, every mode and corner)
     - 0
     - +2.8
     - 0
     - 0
     - 8,382.2
     - `Metal ECO <metal_eco.rst>`_
   * - release 1.1 run
     - ff4b10c
     - sign-off of both layouts
     - +40.1
     - 0
     - +2.8
     - 0
     - 0
     - 8,382.2
     - `Release 1.1 <release_1_1.rst>`_
   * - release 1.1 layout timed at 1 GHz
     - ff4b10c
     - timing of the routed layout
     - −78.5 (flow)
     - −30,803
     - +4.0 (flow)
     - not run
     - not run
     - 8,382.2
     - `1 GHz grade <grade_1ghz.rst>`_
   * - 1 GHz run A
     - f62ae4c
     - sign-off
     - +23.4 (sign-off, every mode and corner)
     - 0
     - +4.3
     - 1 gcell
     - 0
     - 8,524.7
     - `1 GHz grade <grade_1ghz.rst>`_
   * - 1 GHz run B
     - 9996d93
     - GDS
     - −142.9 in ``mbist`` (flow)
     - −4,402.9 in ``mbist``
     - −1.3 (flow)
     - not recorded
     - 0
     - 8,357 placed
     - `1 GHz grade <grade_1ghz.rst>`_
   * - 1 GHz run C
     - 6074428
     - sign-off
     - +35.0 (sign-off, every mode and corner)
     - 0
     - +4.5
     - 1 gcell
     - 0
     - 8,494.0
     - `1 GHz grade <grade_1ghz.rst>`_
   * - release 1.2 run
     - 438aa2e
     - sign-off of the three layouts
     - +40.1 (900 MHz), +35.0 (1 GHz)
     - 0
     - +2.8, +4.5
     - 0, 1 gcell
     - 0
     - 8,382.2, 8,494.0
     - `Release 1.2 <release_1_2.rst>`_
   * - release 1.2.1 run
     - f7853e4
     - sign-off of the three layouts
     - +40.1 (900 MHz), +35.0 (1 GHz)
     - 0
     - +2.8, +4.5
     - 0, 1 gcell
     - 0
     - 8,382.2, 8,494.0
     - `Release 1.2.1 <release_1_2_1.rst>`_
   * - release 1.3 run
     - 6649320
     - sign-off of the four layouts
     - +40.1 (900 MHz), +35.0 (1 GHz), +45.6 (square)
     - 0
     - +2.8, +4.5, +2.5
     - 0
     - 0
     - 8,382.2, 8,494.0, 8,365.0
     - `Release 1.3 <release_1_3.rst>`_
   * - square S1, trial before the review
     - 9d94466
     - sign-off, stopped after 1,070 s
     - +39.0 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - not run
     - not recorded
     - `Square derivative <square.rst>`_
   * - square S2, the review's fixes
     - 37440fa
     - sign-off, stopped
     - +30.9 (flow)
     - 0
     - +5.3 (flow), ``trst_n`` unbuffered
     - 0
     - not run
     - not recorded
     - `Square derivative <square.rst>`_
   * - square S3, port buffers
     - 56139b4
     - sign-off, stopped
     - +27.1 (flow)
     - 0
     - −0.08 (sign-off), one slew 2.9 ps over
     - 0
     - not run
     - not recorded
     - `Square derivative <square.rst>`_
   * - square S4, second hold round
     - 9976f7c
     - timing ECO
     - +27.1 (flow)
     - 0
     - +10.1 (flow), 5 scan links over banks
     - not run
     - not run
     - not recorded
     - `Square derivative <square.rst>`_
   * - square S6
     - efaab5d
     - sign-off
     - +45.6 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0
     - 8,365
     - `Square derivative <square.rst>`_
   * - test points, first base sign-off
     - working tree before e9cdb9b
     - sign-off
     - +39.7 (sign-off)
     - 0
     - −6.2 (sign-off, no hold ECO)
     - not recorded
     - 0
     - 8,757.8
     - `Release 2.0 <release_2_0.rst>`_
   * - test points, base with its hold ECO
     - e9cdb9b
     - sign-off
     - +30.3 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 1 gcell
     - 0
     - 8,827.9
     - `Release 2.0 <release_2_0.rst>`_
   * - release 2.0 run
     - c4a019d, ff354c4
     - sign-off, base and revision; grade failed electrical
     - +30.3 (sign-off, base)
     - 0
     - +8.5 (sign-off, base)
     - 1 gcell (base)
     - 0
     - 8,827.9 (base)
     - `Release 2.0 <release_2_0.rst>`_
   * - grade and square derivative after the test_mode repair
     - 63eaeaf
     - sign-off
     - +40.6 ps, +37.7 ps (sign-off)
     - 0
     - +7.0 ps, +2.2 ps (sign-off)
     - not recorded
     - 0
     - see the record, see the record
     - `Release 2.0 <release_2_0.rst>`_
   * - release 2.0 repairs, base before the hold ECO
     - 13eed0f
     - route
     - +39.4 (flow)
     - 0
     - −1.2 (flow)
     - not recorded
     - not run
     - see the record
     - `Release 2.0 repairs <release_2_0_repairs.rst>`_
   * - release run of the repaired design
     - c5bc724, e3ed034
     - sign-off, all four layouts
     - +45.9 (sign-off, base)
     - 0
     - +3.8 (sign-off, base)
     - 0 (base)
     - 0
     - 8,870.1 (base)
     - `Release 2.0 repairs <release_2_0_repairs.rst>`_

The overflow of 1 gcell in the 1 GHz grade's rows, and the 5 gcells of the base's congestion
figures before release 1.3, were counted from a list that an earlier route had left, since the
router writes none when no gcell is over capacity. Both routes end with none.

The layout picture of release 1.1 (the base layout of commit ff4b10c, equal to that of the
working build) is ``atu_layout.png``. It shows the four bank columns, each
with bank *j* above bank 4 + *j*, the tag and queue macros in the west band, and the M8 and M9
mesh over everything.

`Final timing <final_timing.rst>`_ reads the timing of the release 1.0 layout path by path, by
unit and pipeline stage, with its clock figures and the known risks. Its pictures,
``atu_layout_large.png`` with the cells coloured by unit and ``atu_congestion.png``, the flow's
global-route congestion map, now show the release 1.1 base, where the spare islands stand as
short grey rows. ``atu_congestion.txt`` gives the map's figures: its colour scale and tile size,
each routing layer's peak and mean usage over the die's tiles, the M6 wires across each bank
column and the gcells over capacity in the router's own report.

The 1 GHz grade's pictures are ``atu_1ghz_layout.png`` and ``atu_1ghz_congestion.png``,
with the map's figures in ``atu_1ghz_congestion.txt``, all of run C (``make
grade-1ghz-pictures``).

The square derivative's pictures are ``atu_square_layout_large.png`` and
``atu_square_congestion.png``, with the map's figures in ``atu_square_congestion.txt``, all
of run S6 (``make square-layout-pictures``). The README's picture, ``atu_placement.png``, is
the base's placement (``make readme-picture``).

``signoff.csv`` holds the main figures of the release 2.0 layouts (``atu``, ``atu_eco``,
``atu_1ghz``, ``atu_square``), written by the sign-off command's ``--record`` option from
the working build before the release 2.0 run, and later whole runs are held within 2% of
them. The pictures are drawn by ``flow/image.tcl`` (small) and
``make layout-pictures``.

``atu_test_points.png`` is the release 2.0 base's final layout with the memory wrappers'
cells alone (``make test-point-picture``): the observe registers in red, in narrow strips
along the pin edge of each bank column and beside the tag and queue macros, and the bypass,
MBIST multiplexers and comparisons in green.

CI (``make ci``, through ``.ci/run`` with an empty home) passed on a fresh clone of commit
49634f8 in 531 s with nothing else running, and on a fresh clone of 018b9cc in 667 s beside
the release run's layout builds and two record runs. Before that, it ran on a fresh clone of commit 7c0dbc1 in 1,100 s, beside
four sign-off runs that renewed the record. Its steps run three at a time
after the base's flow through placement. The early sign-off runs take most of the time
(step times of the 7c0dbc1 run):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Time
   * - packages, base synthesis to placement, equivalence reference
     - 70 s
   * - sign-off bench, coverage and mutants (``signoff-bench``)
     - 422 s
   * - bench self-test, test mode check
     - 149 s, 153 s
   * - 1 GHz grade: flow to placement, equivalence, floorplan check
     - 105 s
   * - 1 GHz grade: early sign-off
     - 560 s
   * - square derivative: flow to placement, equivalence
     - 85 s
   * - square derivative: early sign-off
     - 517 s
   * - base: early sign-off
     - 456 s
   * - base: equivalence, floorplan check and self-test
     - 97 s
   * - stuck-at self-test on 120 faults of the placed netlist
     - 130 s
   * - revision and grade bench checks
     - 82 s, 57 s

Before the checks ran side by side, CI took 2,037 s on a fresh clone of fae3b98 at the start
of the release 2.0 work, also beside other runs.

`Stuck-at coverage with the memory test points (2.0) <atpg_coverage_2_0.rst>`_ gives the
release 2.0 coverage of every layout, its classes and the repeatability of the proofs.

`ATPG trial <atpg_tool.rst>`_ records the open ATPG tool's attempt on the base's final
netlist, and `Stuck-at coverage <atpg_coverage.rst>`_ the fault-sampling runs of the four
layouts, with their coverage, classes and pattern counts.
