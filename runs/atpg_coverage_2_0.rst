===================================================
Stuck-at coverage with the memory test points (2.0)
===================================================

Release 1.4 measured 82.6% test coverage on the base (`Stuck-at coverage and scan
patterns (1.4) <atpg_coverage.rst>`_): 230 of 2,000 sampled classes reached only macro
inputs and 73 needed known macro read data. Release 2.0 adds the memory test points, which
the chains use to observe every macro's inputs and to control its read data, and proves
each fault with a conflict budget instead of a time limit. This record gives the figures of
``make atpg-final`` on the release 2.0 layouts.

Runs
====

The base's run is that of the release 2.0 run (a fresh clone of c4a019d), and the
revision's is that of the same run's revision. The grade's and the derivative's ran on the working build after the
repair of their ``test_mode`` tree (commit 63eaeaf), outside the release run, since the
release run stopped after the grade's sign-off (``runs/release_2_0.rst``). Each layout draws
its own sample of 2,000 classes with seed 20261226, and every proof runs with a budget of
1,000,000 conflicts on four workers.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * -
     - base
     - revision
     - 1 GHz grade
     - square
   * - classes after collapsing
     - 380,083
     - 380,069
     - 383,728
     - 379,524
   * - DT / UD / AU / ND of 2,000
     - 1,813 / 154 / 33 / 0
     - 1,814 / 150 / 36 / 0
     - 1,824 / 144 / 32 / 0
     - 1,817 / 148 / 35 / 0
   * - test coverage (95% interval)
     - 98.21% (97.50 to 98.72)
     - 98.05% (97.32 to 98.59)
     - 98.28% (97.58 to 98.78)
     - 98.11% (97.38 to 98.64)
   * - fault coverage (95% interval)
     - 90.65% (89.29 to 91.85)
     - 90.70% (89.35 to 91.90)
     - 91.20% (89.88 to 92.36)
     - 90.85% (89.51 to 92.04)
   * - patterns
     - 442
     - 447
     - 446
     - 450
   * - run time
     - 470 s
     - 535 s
     - 477 s
     - 495 s

Each pattern count includes the chain test and the preload. Every replay passed with no
bit wrong or unknown, every preload check found all 706 observe flops still at 1 after 148
``clk`` cycles out of scan mode, and every self-test failed where it must. On the base the
planted faults at the test points gave these wrong bits in the replay:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Planted fault
     - Wrong bits
   * - pin D of ``g_bank[0].u_bank.observe[63]`` stuck at 0 (write data observe input)
     - 92
   * - the same pin stuck at 1
     - 142
   * - pin B1 of ``_11373_`` stuck at 0 (observe side of a bypass multiplexer)
     - 35
   * - the same pin stuck at 1
     - 55

The proofs show that each of the 706 bypass outputs stays known while the macro read data
is X, and none of the base's flops or outputs depends on macro read data in scan mode
(2,168 did in release 1.4).

Repeatability
=============

The base's run in the release clone and a run on the working build, whose final netlist is
the same, gave the same fault list byte for byte, the same summary, and pattern files that
differ only in their first comment line, which names the work folder. The largest proof of
the base took 2,594 conflicts. With the old engine's limit of 60 s, the release 1.4
grade's figure had moved from 82.11% to 82.15% between two runs. The new engine on release
1.4's base gives 82.71% (two classes that its old proofs left undecided are now proved
redundant), in three runs at different machine loads.

Classes of the base
===================

.. list-table::
   :header-rows: 1
   :widths: 70 12

   * - Class and reason
     - Classes
   * - AU, macro input: reaches only macro inputs
     - 6
   * - AU, macro output: acts only on the macro side of the read data bypass, which MBIST covers
     - 7
   * - AU, non-scan register: reaches only registers outside the chains
     - 20
   * - DT, deterministic pattern
     - 223
   * - DT, random pattern
     - 1,421
   * - DT, shift
     - 169
   * - UD, redundant: input joined to another input of the cell, proved
     - 112
   * - UD, redundant: proved undetectable under the test-mode state
     - 12
   * - UD, tied: the test-mode state holds the pin at this value
     - 14
   * - UD, unused: pin unconnected
     - 5
   * - UD, unused: reaches no scan flop or output
     - 11

The AU classes left are the TAP and the other registers outside the chains, the macro side
of bypass multiplexers (which MBIST covers), and macro inputs that no observe register
takes: the queue macros' write masks, tied high, and hold buffers that the layout put
between a macro pin and the branch to its observe register. The TAP's own tests (IDCODE,
BYPASS and the instruction register) exercise its logic and are not counted.

The base's summary by unit (the hand-off views hold the same table for every layout in
``atu_fault_summary.txt``):

==================  ========  =======  =====  =====  =====  =====  ======================
Unit                Classes   Sample   DT     UD     AU     ND     Test coverage %
==================  ========  =======  =====  =====  =====  =====  ======================
g_bank[0]           1,263     7        7      0      0      0      100.0 (64.6 to 100.0)
g_bank[1]           1,249     7        7      0      0      0      100.0 (64.6 to 100.0)
g_bank[2]           1,253     7        7      0      0      0      100.0 (64.6 to 100.0)
g_bank[3]           1,251     7        6      1      0      0      100.0 (61.0 to 100.0)
g_bank[4]           1,245     6        6      0      0      0      100.0 (61.0 to 100.0)
g_bank[5]           1,263     7        6      1      0      0      100.0 (61.0 to 100.0)
g_bank[6]           1,263     7        7      0      0      0      100.0 (64.6 to 100.0)
g_bank[7]           1,263     7        6      1      0      0      100.0 (61.0 to 100.0)
g_lane[0]           45,785    241      222    19     0      0      100.0 (98.3 to 100.0)
g_lane[1]           45,717    241      222    19     0      0      100.0 (98.3 to 100.0)
g_lane[2]           45,679    240      221    19     0      0      100.0 (98.3 to 100.0)
g_lane[3]           45,663    240      231    9      0      0      100.0 (98.4 to 100.0)
g_queue[0]          3,421     18       14     4      0      0      100.0 (78.5 to 100.0)
g_queue[1]          3,414     18       17     1      0      0      100.0 (81.6 to 100.0)
g_queue[2]          3,373     18       11     3      4      0      73.3 (48.0 to 89.1)
g_tag[0]            781       4        4      0      0      0      100.0 (51.0 to 100.0)
g_tag[1]            785       4        4      0      0      0      100.0 (51.0 to 100.0)
spare cells         2,970     16       0      15     1      0      0.0 (0.0 to 79.3)
top level           33,603    177      145    23     9      0      94.2 (89.3 to 96.9)
u_axi_slave         1,848     10       9      1      0      0      100.0 (70.1 to 100.0)
u_counters          2,074     11       11     0      0      0      100.0 (74.1 to 100.0)
u_fill              2,698     14       14     0      0      0      100.0 (78.5 to 100.0)
u_line_engine       4,095     21       21     0      0      0      100.0 (84.5 to 100.0)
u_mbist_ctrl        1,158     6        6      0      0      0      100.0 (61.0 to 100.0)
u_mode_ctrl         355       2        2      0      0      0      100.0 (34.2 to 100.0)
u_overlap           4,409     23       23     0      0      0      100.0 (85.7 to 100.0)
u_queue             52,849    278      258    20     0      0      100.0 (98.5 to 100.0)
u_request_stage     16,781    88       88     0      0      0      100.0 (95.8 to 100.0)
u_response          22,719    119      110    9      0      0      100.0 (96.6 to 100.0)
u_slot_ctrl         429       2        1      1      0      0      100.0 (20.6 to 100.0)
u_tag_ctrl          2,274     12       11     1      0      0      100.0 (74.1 to 100.0)
u_tap               3,589     19       0      0      19     0      0.0 (0.0 to 16.8)
u_writeback         23,472    123      116    7      0      0      100.0 (96.8 to 100.0)
==================  ========  =======  =====  =====  =====  =====  ======================

What the figures rest on
========================

* The coverage is of collapsed classes, not of faults weighted by class size, and of the
  sample, with the interval given. The patterns target only the sampled faults.
* Faults found in a shift frame are credited to the shift cycles of the set, which load
  random data through every scan path.
* A bypass select stuck in its test-mode position is found only by MBIST after the
  preload, which the integration notes make part of the test order.
* Transition and bridging faults and capture at speed were not run. The replay runs at zero
  delay with a slow capture edge, from the scan-mode entry through the TAP.
