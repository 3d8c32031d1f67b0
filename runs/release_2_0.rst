===============
Release 2.0 run
===============

Release 2.0 adds the memory test points (specification, section Memory test points) and
rebuilds the base, its metal revision, the 1 GHz grade and the square derivative with them.
This record gives the first sign-off runs of the new base, the renewal of the sign-off
record, the first release run, and every layout against release 1.4. Three RTL faults found
after that run were mended, and the repaired design was signed off in a release run of its
own (``release_2_0_repairs.rst``); the figures here are those of the layouts before the
repairs.

First sign-off of the new base
==============================

The first sign-off ran on a layout of the working tree that had skipped the flow's hold ECO
(``make final`` without ``make eco``), with the false path into the observe registers
written from every clock. It failed on three checks::

   FAIL  slack        54 of 63 items passed
         fail hold/func/FF: -0.005892 ns (at least 0), req_operand[98] to u_request_stage.in_operand[98]$_DFF_P_/D; 1 of 20944 endpoints miss
   FAIL  constrained  25 of 26 items passed
         fail crossings/func: axi_clk to clk: no bound on the paths to g_tag[0].u_tag.observe[0]$_DFF_P_/D, g_tag[0].u_tag.observe[1]$_DFF_P_/D and 2 more
   FAIL  record       12 of 18 items passed
         fail cell_area_um2: 8757.8, recorded as 8382.2 (within 168)

The hold miss is an input port path that the hold ECO mends: in the ECO's own report the
same path stood at +0.2 ps before repair, which it then padded to its 10 ps target. The
crossing check wants a bound on every path between ``axi_clk`` and ``clk``, and the false
path had removed it from four paths that run from the AXI registers through the tag write
data into the observe registers. The false path now starts from ``clk`` alone (commit
e9cdb9b), which keeps the ``axi_clk`` paths timed; the observe registers' clock is stopped
in ``func`` and ``mbist`` either way. The record moved with the added logic, as expected.

With the hold ECO and the narrower false path, a second sign-off of the base passed every
check but the record (28 passed). Its setup slack was +30.3 ps and its hold slack +8.5 ps
at FF, against +40.1 ps and +2.8 ps in release 1.4. The ECO's second round on extracted wires
left the worst hold endpoint at +10.1 ps in the flow.

The first CI run of the new design failed the 1 GHz grade's floorplan check: its placement
put a delay cell (``HB1xp67``) on a link of chain 10 for slew, and the check's chain tracer
passed only ``BUF`` and ``INV`` cells. It now passes ``HB`` cells too (commit 1a8571b), and
CI passed on a fresh clone of commit 7c0dbc1 in 1,100 s.

Record
======

Every figure of the record moved with the test points (719 flops, about 450 µm² of cells,
and the new timing endpoints and exceptions). A first start of the release run with
``--record`` added was stopped after its base's sign-off command refused it::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was therefore renewed first, from the working build, whose base DEF is byte for
byte the release run's, with ``signoff run signoff/NAME.toml --only
size,placement,routing,slack,constrained,exceptions,sdc,record --record`` for each of the
four configurations, two at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Layout
     - Cell area µm²
     - Wire µm
     - Setup ps
     - Hold ps
     - Timed endpoints
     - Exceptions (endpoints)
     - Synthesized cells
   * - base
     - 8,827.9
     - 474,724
     - +30.3
     - +8.5
     - 65,914
     - 34 (3,780)
     - 52,080
   * - metal revision
     - 8,827.9
     - 475,190
     - +30.3
     - +8.5
     - 65,914
     - 34 (3,780)
     - 52,065
   * - 1 GHz grade
     - 8,925.3
     - 484,120
     - +40.6
     - +7.2
     - 65,917
     - 34 (3,780)
     - 53,351
   * - square derivative
     - 8,803.1
     - 457,219
     - +37.7
     - +2.2
     - 65,914
     - 34 (3,780)
     - 52,080

The runs ran two at a time, four threads each, from 19:19 to 21:00 beside CI and the start
of the release run. The renewed figures were committed in two steps (a1c76ff for the base
and the derivative, ff354c4 for the revision and the grade).

Release run
===========

``make signoff SIGNOFF_ARGS="-j 8 --release"`` ran on a fresh clone of commit c4a019d, with
an empty build folder and an empty ``signoff/pending``. The two record commits were pulled
into the clone while the base's sign-off command was still running (a1c76ff at 20:50,
ff354c4 at 21:00; the run started at 20:23), so every sign-off command read the renewed
record. ff354c4 differs from c4a019d in ``runs/signoff.csv`` alone.

.. code-block:: text

   base | SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base | signoff-own: every own check passed
   base | test-mode equivalence original: PASS, all 55535 compare points proven (249 s)
   base | test-mode equivalence selftest_bank_bypass: PASS, the proof fails as expected with 1800 unproven points at u_bank.rdata (243 s)
   derivatives | FAIL  electrical   16 of 19 items passed, 1848 s
   derivatives |         fail slew/func/SS: 44 pins over; worst rebuffer102/A 0.3762 ns (at most 0.32), _11250_/A2 0.3683 ns (at most 0.32)
   base | FAIL  goals        8 of 9 items passed, 0 s
   base |         fail nets_rerouted: 43 (at most 40)
   base | SIGNOFF FAIL atu_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The 44 pins of the 1 GHz grade are the ``test_mode`` net and its buffers, which drive the
select inputs of the 706 bypass multiplexers and the reset bypasses. Every mode holds
``test_mode`` by case analysis, so the flow's repairs and its own electrical count never see
those nets, while sign-off judges their slew in every mode. The flow, with ``test_mode``
freed, counts 51 pins over the limit on the grade, 37 on the square derivative and none on
the base and the revision. The grade's other sign-off checks passed until it was stopped
(slack 63 of 63, drc, lvs, equiv, gatesim, mutants and the rest up to the audits of
``constrained`` and ``sdc``). The derivatives' stream was then stopped before the square
derivative's sign-off, and the base's stream went on to the revision. The run ended after
12,345 s with make failing, as it must with the derivatives' stream stopped. Used memory
peaked at 41.1 GB (sampled every 20 s), with the runs after the repair below on the same
machine from 22:00. Every own check of the base and the revision passed, the stuck-at runs
with their pattern replays, preload checks and self-tests included.

The revision passed every check but one of its own goals. Version 3 to 4 changes three bits
of the IDCODE where the first revision changed two, so the ECO routes 34 nets again (24
before), and sign-off counted 43 rerouted nets against the bound of 40 that the first
revision's 24 had set. Commit d2af190 bounds them at 50, with the same room for the
router's repairs, and a sign-off run of the frozen, bench, size, placement and goals checks
on the release run's revision layout then passed (5 of 5 checks, goals 9 of 9 items).

Repair of the test_mode tree
============================

The ECO stage now counts the slew and capacitance limits a second time with the case
analysis on ``test_mode`` removed, and where any is missed it runs ``repair_design`` with the
case removed and restores it (commit 63eaeaf)::

   eco: before: 51 slew and capacitance violations with test_mode free      (1 GHz grade)
   eco: after: 0 slew and capacitance violations with test_mode free
   eco: before: 37 slew and capacitance violations with test_mode free      (square derivative)
   eco: after: 0 slew and capacitance violations with test_mode free
   eco: before: 0 slew and capacitance violations with test_mode free       (base)

The base's ECO takes its old path, and its DEF and netlist are byte for byte those of the
release run, so the base's and the revision's sign-off results stand for 63eaeaf too. On the
repaired grade and derivative, a sign-off ``--only electrical,slack`` run gave 19 of 19 and
63 of 63 items on each, and then a whole sign-off with the release bars was started on each
in the working build.

The grade's whole sign-off passed with the release bars::

   SIGNOFF PASS atu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

with +40.6 ps of setup and +7.0 ps of hold (FF), 2.00% of drop and 91.3 mW, and record
18 of 18 against the figures written before the repair. Its stuck-at run on the repaired
netlist passed (98.28%, 446 patterns). Its other own checks were still running when this
record was written. The square derivative's whole sign-off had passed every check up to
its mutants and was still in the audits of ``constrained`` and ``sdc``, and its own
checks had not started. Its stuck-at run on the repaired netlist passed (98.11%, 450
patterns).

These two are not runs of a fresh clone. No release run of 63eaeaf was made; the release
run of the repaired design, with all four layouts, took its place
(``release_2_0_repairs.rst``).

Release 1.4 against release 2.0
===============================

The release 1.4 figures are those of its release run (a fresh clone of commit 8604187). The
release 2.0 figures of the base and the revision are those of the release run above, and
those of the grade and the derivative come from their whole sign-off runs after the repair.
Slacks are sign-off's, in picoseconds, at the slow (SS) and fast (FF) corners. The read and
write path rows come from the final timing report (``make timing-report``) in ``func`` at
SS. The tag and queue read rows are new in release 2.0.

For the square derivative the slacks are those after the repair (sign-off ``--only
electrical,slack``), and the other figures those of its layout before it (the record run,
whose ``power`` and ``ir`` checks did not run); the repair added 31 buffers. The grade's
figures are those of its whole sign-off after the repair.

base
----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 1.4
     - release 2.0
   * - synthesized cells, registers
     - 49845, 9737
     - 52080, 10456
   * - placed cells, cell area µm²
     - 58257, 8382.2
     - 61233, 8827.9
   * - utilization
     - 50.98%
     - 52.53%
   * - setup func SS / FF, ps
     - +40.1 / +329.9
     - +30.3 / +334.1
   * - setup mbist SS / FF, ps
     - +40.1 / +329.9
     - +41.2 / +334.1
   * - setup shift SS / FF, ps
     - +911.8 / +1012.6
     - +921.5 / +1017.5
   * - hold func SS / FF, ps
     - +15.0 / +2.8
     - +19.9 / +8.5
   * - hold mbist SS / FF, ps
     - +15.0 / +2.9
     - +19.9 / +8.5
   * - hold shift SS / FF, ps
     - +15.0 / +2.8
     - +19.9 / +8.5
   * - bank read data to lane registers (S2), func SS, ps
     - +577.8
     - +432.6
   * - bank read data to any register, func SS, ps
     - +353.1
     - +304.0
   * - tag read data to any register, func SS, ps
     - not reported
     - +137.0
   * - queue read data to any register, func SS, ps
     - not reported
     - +259.9
   * - bank write data (L2), func SS, ps
     - +38.9
     - +24.1
   * - bank address and enables (S1), func SS, ps
     - +270.3
     - +144.6
   * - workload power
     - 82.03 mW
     - 82.21 mW
   * - static IR drop
     - 1.81%
     - 1.80%
   * - routed wire
     - 459451 µm
     - 474724 µm
   * - global route congestion
     - 0 gcells over capacity; the router's final congestion report totals 0, and it wrote no list
     - 1 gcells over capacity in the router's congestion report
   * - scan chains (flops a chain, lockup latches)
     - 600 to 600, 1 latch
     - 644 to 645, 1 latch
   * - SLVT share
     - 3.21%
     - 3.92%
   * - clock skew, clk at SS
     - 47.7 ps
     - 32.5 ps

metal revision
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 1.4
     - release 2.0
   * - synthesized cells, registers
     - 49824, 9737
     - 52065, 10456
   * - placed cells, cell area µm²
     - 58257, 8382.2
     - 61233, 8827.9
   * - utilization
     - 50.98%
     - 52.53%
   * - setup func SS / FF, ps
     - +40.1 / +328.3
     - +30.3 / +334.3
   * - setup mbist SS / FF, ps
     - +40.1 / +328.3
     - +41.3 / +334.3
   * - setup shift SS / FF, ps
     - +870.2 / +996.1
     - +755.1 / +941.6
   * - hold func SS / FF, ps
     - +14.6 / +2.8
     - +19.9 / +8.5
   * - hold mbist SS / FF, ps
     - +14.6 / +3.0
     - +19.9 / +8.5
   * - hold shift SS / FF, ps
     - +14.6 / +2.8
     - +19.9 / +8.5
   * - bank read data to lane registers (S2), func SS, ps
     - +577.8
     - +432.6
   * - bank read data to any register, func SS, ps
     - +353.4
     - +304.0
   * - tag read data to any register, func SS, ps
     - not reported
     - +137.0
   * - queue read data to any register, func SS, ps
     - not reported
     - +259.9
   * - bank write data (L2), func SS, ps
     - +38.9
     - +24.1
   * - bank address and enables (S1), func SS, ps
     - +270.3
     - +144.6
   * - workload power
     - 82.03 mW
     - 82.21 mW
   * - static IR drop
     - 1.81%
     - 1.80%
   * - routed wire
     - 459621 µm
     - 475189 µm
   * - global route congestion
     - -
     - -
   * - scan chains (flops a chain, lockup latches)
     - 600 to 600, 1 latch
     - 644 to 645, 1 latch
   * - SLVT share
     - 3.21%
     - 3.92%
   * - clock skew, clk at SS
     - 47.7 ps
     - 32.5 ps

1 GHz grade
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 1.4
     - release 2.0
   * - synthesized cells, registers
     - 50997, 9737
     - 53351, 10456
   * - placed cells, cell area µm²
     - 59412, 8494.0
     - 62332, 8927.7
   * - utilization
     - 51.37%
     - 52.88%
   * - setup func SS / FF, ps
     - +35.0 / +252.5
     - +40.6 / +260.3
   * - setup mbist SS / FF, ps
     - +35.0 / +252.5
     - +40.6 / +260.3
   * - setup shift SS / FF, ps
     - +796.7 / +897.9
     - +810.4 / +906.8
   * - hold func SS / FF, ps
     - +9.8 / +4.5
     - +12.0 / +7.0
   * - hold mbist SS / FF, ps
     - +9.8 / +4.5
     - +12.0 / +7.0
   * - hold shift SS / FF, ps
     - +9.8 / +4.5
     - +12.0 / +7.0
   * - bank read data to lane registers (S2), func SS, ps
     - +446.3
     - +331.4
   * - bank read data to any register, func SS, ps
     - +319.9
     - +194.3
   * - tag read data to any register, func SS, ps
     - not reported
     - +58.3
   * - queue read data to any register, func SS, ps
     - not reported
     - +275.7
   * - bank write data (L2), func SS, ps
     - +33.4
     - +37.1
   * - bank address and enables (S1), func SS, ps
     - +132.9
     - +84.6
   * - workload power
     - 91.05 mW
     - 91.28 mW
   * - static IR drop
     - 2.00%
     - 2.00%
   * - routed wire
     - 472134 µm
     - 484208 µm
   * - global route congestion
     - 0 gcells over capacity; the router's final congestion report totals 0, and it wrote no list
     - 0 gcells over capacity; the router's final congestion report totals 0, and it wrote no list
   * - scan chains (flops a chain, lockup latches)
     - 600 to 600, 1 latch
     - 644 to 645, 2 latch
   * - SLVT share
     - 3.67%
     - 3.67%
   * - clock skew, clk at SS
     - 59.4 ps
     - 39.4 ps

square derivative
-----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 1.4
     - release 2.0
   * - synthesized cells, registers
     - 49845, 9737
     - 52080, 10456
   * - placed cells, cell area µm²
     - 58049, 8365.0
     - 61082, 8803.1
   * - utilization
     - 51.00%
     - 52.53%
   * - setup func SS / FF, ps
     - +45.6 / +353.9
     - +37.7 / +339.3
   * - setup mbist SS / FF, ps
     - +45.6 / +353.9
     - +37.7 / +339.3
   * - setup shift SS / FF, ps
     - +910.9 / +1012.4
     - +918.5 / +1015.7
   * - hold func SS / FF, ps
     - +11.8 / +2.5
     - +6.6 / +2.2
   * - hold mbist SS / FF, ps
     - +11.8 / +2.5
     - +6.6 / +2.2
   * - hold shift SS / FF, ps
     - +11.8 / +2.5
     - +6.6 / +2.2
   * - bank read data to lane registers (S2), func SS, ps
     - +564.1
     - +343.0
   * - bank read data to any register, func SS, ps
     - +323.3
     - +343.0
   * - tag read data to any register, func SS, ps
     - not reported
     - +90.5
   * - queue read data to any register, func SS, ps
     - not reported
     - +278.5
   * - bank write data (L2), func SS, ps
     - +37.1
     - +33.7
   * - bank address and enables (S1), func SS, ps
     - +289.5
     - +90.5
   * - workload power
     - 81.88 mW
     - not run after the repair
   * - static IR drop
     - 1.98%
     - not run after the repair
   * - routed wire
     - 433560 µm
     - 457219 µm
   * - global route congestion
     - 0 gcells over capacity; the router's final congestion report totals 0, and it wrote no list
     - 0 gcells over capacity; the router's final congestion report totals 0, and it wrote no list
   * - scan chains (flops a chain, lockup latches)
     - 600 to 600, 2 latch
     - 644 to 645, 1 latch
   * - SLVT share
     - 3.34%
     - 3.34%
   * - clock skew, clk at SS
     - 32.5 ps
     - not run

On the base the test points cost 719 flops and 445.7 µm² of cells (5.3%), 1.55 points of
utilization and 0.18 mW at the workload. The bank read data lost 145 ps to the lane
registers (577.8 to 432.6 ps of slack) and 49 ps to any register, the tag read data kept
137.0 ps and the queue read data 259.9 ps. The tightest functional class is still the lane
to bank write data, which now also feeds the observe registers' XOR inputs: 24.1 ps against
38.9 ps. The MBIST paths, now repaired on the base too, have +41.2 ps of setup at SS.

Layout picture
==============

``atu_test_points.png`` (``make test-point-picture``) shows the base's final layout with the
memory wrappers' cells alone. The observe registers (red) stand in narrow strips along the
east pin edge of every bank column and beside the tag and queue macros in the west band,
next to the macro pins whose values they take, and the rest of the wrappers' cells (green:
the bypass multiplexers, the MBIST input multiplexers and the comparisons) lie among them and
along the west band.

Not run or not checked
======================

* A release run of commit 63eaeaf. The grade's and the derivative's sign-offs after the
  repair ran on the working build, not on a fresh clone.
* Transition faults, capture at speed and bridging faults. The TAP's own tests are not
  counted in the stuck-at coverage.
* The global route of the base, which the flow runs for its congestion figures, ends with
  one gcell over capacity by one track on M4 (release 1.4: none). Detailed routing and
  sign-off's routing check pass.
* The record check of the release run compared with figures written from the working build,
  not with release 1.4's, which the tables above compare instead.
