==========================================
Stuck-at coverage and scan patterns (1.4)
==========================================

The chains of every layout were signed off by their shift and capture simulations, but
their stuck-at coverage was unknown, and the integration notes left pattern generation to
the chip team. The open ATPG tool that the machine can install did not generate a single
pattern for the block (`ATPG trial <atpg_tool.rst>`_), so ``make atpg-final`` measures the
coverage on a sample of faults and writes patterns that detect them, as the verification
notes describe in their section Stuck-at coverage. The RTL, the testbench and the four
layouts are unchanged: the final netlists that were run are those of release 1.3 (DEF and
netlist md5 equal to the release 1.3 run's).

Runs
====

Each layout's final netlist and chain file went through ``scripts/atpg_run.sh --selftest``
(the steps of ``make atpg-final``) with the engine of commit ab68ea6, four proof workers
and three layouts side by side. Each layout draws its own sample, with seed 20261226, from
its own fault universe. The revision's sample shares 1,964 of its 2,000 classes with the
base's, the square derivative's 74 and the grade's 16, since the grade is synthesized
anew and the derivative's repair cells and names differ.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * -
     - base
     - revision
     - 1 GHz grade
     - square
   * - faults in the universe
     - 480,462
     - 480,462
     - 486,834
     - 479,560
   * - classes after collapsing
     - 363,285
     - 363,273
     - 366,889
     - 362,852
   * - DT / UD / AU / ND of 2,000
     - 1,555 / 118 / 325 / 2
     - 1,555 / 119 / 324 / 2
     - 1,542 / 122 / 334 / 2
     - 1,537 / 137 / 324 / 2
   * - test coverage (95% interval)
     - 82.62% (80.85 to 84.27)
     - 82.67% (80.89 to 84.31)
     - 82.11% (80.31 to 83.78)
     - 82.50% (80.71 to 84.16)
   * - fault coverage (95% interval)
     - 77.75% (75.87 to 79.52)
     - 77.75% (75.87 to 79.52)
     - 77.10% (75.21 to 78.89)
     - 76.85% (74.95 to 78.65)
   * - patterns (random, deterministic)
     - 415 (217, 197)
     - 415 (217, 197)
     - 408 (207, 200)
     - 375 (199, 175)
   * - bits compared in the replay
     - 4,104,012
     - 4,104,012
     - 4,026,875
     - 3,709,748
   * - run time with self-tests
     - 422 s alone
     - 589 s
     - 548 s
     - 563 s

Each count includes the chain test. Every replay passed with no bit wrong or unknown, and
every self-test failed where it must: the summary without the DT class (1 problem), the
summary with DT raised by one (1 problem), the fault list without one detected row (7
problems), the pattern file with its first expected bit flipped (exactly 1 wrong bit, at
pattern 0, chain 0, cycle 0), and the netlist with one detected fault planted. On the base
that fault was pin A2 of ``g_bank[0].u_bank._115_`` stuck at 0, named by the fault list as
detected by pattern 7, and the replay found 93 wrong bits.

Classes of the base
===================

.. list-table::
   :header-rows: 1
   :widths: 70 12

   * - Class and reason
     - Classes
   * - DT, random pattern
     - 1,167
   * - DT, shift
     - 191
   * - DT, deterministic pattern
     - 197
   * - AU, macro input: reaches only macro inputs
     - 230
   * - AU, macro output: detectable only with known macro read data
     - 73
   * - AU, non-scan register: reaches only registers outside the chains
     - 22
   * - UD, redundant: input joined to another input of the cell, proved
     - 89
   * - UD, redundant: proved undetectable under the test-mode state
     - 14
   * - UD, unused: reaches no scan flop or output / pin unconnected
     - 8 / 6
   * - UD, tied
     - 1
   * - ND, proof undecided in 60 s
     - 2

The random patterns found 1,358 of the 1,734 classes that reach a scan flop or an output,
861 of them in the first word of 64 patterns. Of the 376 left, the capture proof found a
pattern for 197, and simulation confirmed all 197. The macro input class sits mostly in the
lanes (37 to 44 classes each, the write data of the banks), the queue memories (10 to 16
each) and the top-level buffers in front of the macros (31). The lanes' test coverage is
81.7% to 83.8%, the units without macros between 90% and 100%, the queue memories' 0% to
31%, and the TAP's 0% (20 classes, all behind its registers). The redundant classes are
mostly pins that synthesis tied to another input of the same wide cell, such as A2 and A3
of ``OA33x2`` or ``AO32x1`` gates in the lanes' adders. The two undecided proofs are pin A
of ``rebuffer3782`` stuck at 1 and pin B of ``u_reset_ctrl._12_`` stuck at 1.

The base's summary by unit, with each unit's interval (the hand-off views hold the same
table for every layout in ``atu_fault_summary.txt``):

==================  ========  =======  =====  =====  =====  =====  ====================
Unit                Classes   Sample   DT     UD     AU     ND     Test coverage %
==================  ========  =======  =====  =====  =====  =====  ====================
g_bank[0]           600       3        1      0      2      0      33.3 (6.2 to 79.2)
g_bank[1]           602       3        1      1      1      0      50.0 (9.4 to 90.5)
g_bank[2]           599       3        1      0      2      0      33.3 (6.2 to 79.2)
g_bank[3]           592       3        2      0      1      0      66.7 (20.8 to 93.8)
g_bank[4]           599       3        0      0      3      0      0.0 (0.0 to 56.1)
g_bank[5]           599       3        1      0      2      0      33.3 (6.2 to 79.2)
g_bank[6]           602       3        2      1      0      0      100.0 (34.2 to 100.0)
g_bank[7]           609       3        1      0      2      0      33.3 (6.2 to 79.2)
g_lane[0]           45,672    252      194    18     40     0      82.9 (77.6 to 87.2)
g_lane[1]           45,587    251      197    16     38     0      83.8 (78.6 to 88.0)
g_lane[2]           45,667    251      196    11     44     0      81.7 (76.3 to 86.0)
g_lane[3]           45,622    251      195    15     41     0      82.6 (77.3 to 86.9)
g_queue[0]          2,866     16       5      0      11     0      31.2 (14.2 to 55.6)
g_queue[1]          2,864     16       0      0      16     0      0.0 (0.0 to 19.4)
g_queue[2]          2,906     16       3      0      13     0      18.8 (6.6 to 43.0)
g_tag[0]            488       3        0      0      3      0      0.0 (0.0 to 56.1)
g_tag[1]            472       3        2      0      1      0      66.7 (20.8 to 93.8)
spare cells         2,968     16       0      14     2      0      0.0 (0.0 to 65.8)
top level           24,269    134      88     3      42     1      67.2 (58.8 to 74.6)
u_axi_slave         1,851     10       10     0      0      0      100.0 (72.2 to 100.0)
u_counters          2,075     12       12     0      0      0      100.0 (75.8 to 100.0)
u_fill              2,761     15       15     0      0      0      100.0 (79.6 to 100.0)
u_line_engine       3,974     22       18     2      2      0      90.0 (69.9 to 97.2)
u_mbist_ctrl        1,135     6        6      0      0      0      100.0 (61.0 to 100.0)
u_mode_ctrl         351       2        2      0      0      0      100.0 (34.2 to 100.0)
u_overlap           4,399     24       24     0      0      0      100.0 (86.2 to 100.0)
u_queue             52,800    291      253    24     14     0      94.8 (91.4 to 96.8)
u_request_stage     16,942    93       92     1      0      0      100.0 (96.0 to 100.0)
u_reset_ctrl        100       1        0      0      0      1      0.0 (0.0 to 79.3)
u_response          22,750    125      118    3      4      0      96.7 (91.9 to 98.7)
u_slot_ctrl         432       2        2      0      0      0      100.0 (34.2 to 100.0)
u_tag_ctrl          2,268     13       13     0      0      0      100.0 (77.2 to 100.0)
u_tap               3,567     20       0      0      20     0      0.0 (0.0 to 16.1)
u_writeback         23,697    131      101    9      21     0      82.8 (75.1 to 88.5)
==================  ========  =======  =====  =====  =====  =====  ====================

Cross-check of the classes
==========================

Twenty faults of the base's list were planted one at a time in copies of the final netlist
(``scripts/pattern_replay.sh --selftest`` with a one-row fault list each, a one-off run
outside make): four of each of the reasons shift, random pattern, deterministic pattern,
redundant and macro output, drawn at random among input pins. The replay failed for all
twelve detected faults, with 1 to 887,993 wrong bits (the latter a clock pin stuck at 1,
whose flop stays unknown), and passed for all eight others. A replay cannot prove that a
fault is undetectable, but none of the eight was found by the patterns.

What the figures rest on
========================

* The macros' read data is unknown in every frame, so the 73 macro output classes count as
  AU even where a known value would not be needed in silicon. One case is a scan enable
  stuck at 0 on a flop whose data input is macro read data: the chain test would find it.
* Faults found in a shift frame (191) are credited to the shift cycles of the set, which
  load random data through every scan path. The replay of four of them failed, as above.
* The coverage is of collapsed classes, not of faults weighted by class size, and of the
  sample, with the interval given. The patterns target only the sampled faults.
* The proofs' limit is wall-clock time (60 s), so a proof near it can end differently on a
  busier or quieter machine. In release run A, one of the grade's two undecided proofs
  ended as redundant, which moved its test coverage from 82.11% to 82.15%
  (``runs/release_1_4.rst``). Given 30 minutes outside make, the first proof of one of the
  base's two undecided classes ended in 124 s with no pattern, and the other was still
  undecided.
* Transition and bridging faults and capture at speed were not run. The replay runs at zero
  delay with a slow capture edge, from the scan-mode entry through the TAP.
