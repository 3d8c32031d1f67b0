===============
Release 1.4 run
===============

Release 1.4 adds the stuck-at coverage and scan patterns of every layout (``make
atpg-final`` among the own checks) and keeps the four layouts of release 1.3.

Run A: two sign-offs at once
============================

``make signoff SIGNOFF_ARGS="-j 8 --release"`` ran on a fresh clone of commit 8603d36,
with an empty build folder and an empty ``signoff/pending``. The base, the revision and
the grade gave SIGNOFF PASS with the release bars (29, 30 and 30 checks), and the own
checks of all four layouts passed, the stuck-at runs included. The square derivative's
sign-off did not finish: its command and the revision's started within a minute of each
other, used memory reached 47.3 GB of 48 GB, and the kernel killed the derivative's::

   derivatives | /bin/bash: line 16:  2511 Killed                  signoff run signoff/atu_square.toml --out build/signoff/atu_square -j 8 --release
   [131123.082390] Out of memory: Killed process 2511 (python3) total-vm:9860072kB, anon-rss:5672048kB, file-rss:52kB, shmem-rss:0kB, UID:0 pgtables:12072kB oom_score_adj:0
   signoff: atu PASS
   signoff: atu_eco PASS
   signoff: atu_1ghz PASS
   signoff: no report in build/signoff/atu_square

In release 1.3 the two streams' sign-off runs also overlapped, but their peaks did not meet
(38.2 GB). The stuck-at runs, about nine minutes in each layout's own checks, shifted the
streams until the revision's and the derivative's sign-off runs started together. ``make
signoff`` now runs one sign-off command at a time under a lock (commit 8604187), and the
derivatives' stream builds both of its layouts before its first sign-off run, while the
base's holds the lock.

All four DEFs of run A were release 1.3's (md5 45ff7da2, a85475b9, dd3c1051 and 63205039
as the first eight digits). Its stuck-at figures equal those of ``runs/atpg_coverage.rst``
except for the grade, where one proof near its 60 s limit ended differently: pin A3 of
``g_lane[2].u_lane._4785_`` stuck at 1 was undecided (ND) before and proved redundant (UD)
in run A, which moves the grade's test coverage from 82.11% to 82.15%.

Run B: the release run
======================

The same command ran on a fresh clone of commit 8604187, which differs from run A's only in
the lock and the order of the derivatives' stream. The four sign-off runs took the lock in
turn (base, grade, revision, derivative), while the streams built layouts, hand-off views
and own checks beside them. It ended after 9,966 s with the make target passing, and used
memory peaked at 28.0 GB (sampled every 20 s from the start), against 47.3 GB in run A.
Run B took 9,966 s against about 9,075 s for run A (taken from its log's start and last line),
because the sign-off runs no longer overlap.

.. code-block:: text

   base | SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base | atpg_run: PASS: 415 patterns replayed, ... after 549 s
   base | signoff-own: every own check passed
   derivatives | SIGNOFF PASS atu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   derivatives | atpg_run: PASS: 408 patterns replayed, ... after 493 s
   derivatives | signoff-own: every own check passed
   base | SIGNOFF PASS atu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   base | atpg_run: PASS: 415 patterns replayed, ... after 509 s
   base | signoff-own: every own check passed
   derivatives | SIGNOFF PASS atu_square: 30 passed; not applicable: antenna, rebuilt, levels, faults
   derivatives | atpg_run: PASS: 375 patterns replayed, ... after 487 s
   derivatives | signoff-own: every own check passed
   signoff: atu PASS
   signoff: atu_eco PASS
   signoff: atu_1ghz PASS
   signoff: atu_square PASS
   make exit 0 after 9966 s

Every sign-off run passed its ``record`` check (18 of 18 figures within 2% of
``runs/signoff.csv``), so the sign-off figures are release 1.3's. The revision's
``frozen`` (10 of 10) and ``goals`` (9 of 9), the grade's ``frozen`` (4 of 4) and the
derivative's ``frozen`` (1 of 1) and ``goals`` (4 of 4) passed, the revision's layout
netlist was proven equivalent to its patched RTL, and every hand-off check passed.

.. list-table:: DEF checksums (md5) of run B's final layouts, each equal to release 1.3's
   :header-rows: 1

   * - Layout
     - ``6_final.def``
   * - base
     - 45ff7da21587ae9dc5e991f681c221bd
   * - metal revision
     - a85475b9c9ab7caf54878d39013a30ae
   * - 1 GHz grade
     - dd3c1051490f8e174f310ad6c44f4872
   * - square derivative
     - 6320503978203dc318cf7b3db04a0a81

.. list-table:: Stuck-at figures of run B (``make atpg-final`` in each layout's own checks)
   :header-rows: 1
   :stub-columns: 1

   * -
     - base
     - revision
     - 1 GHz grade
     - square
   * - DT / UD / AU / ND of 2,000
     - 1,555 / 118 / 325 / 2
     - 1,555 / 119 / 324 / 2
     - 1,542 / 123 / 334 / 1
     - 1,537 / 137 / 324 / 2
   * - test coverage (95% interval)
     - 82.62% (80.85 to 84.27)
     - 82.67% (80.89 to 84.31)
     - 82.15% (80.35 to 83.82)
     - 82.50% (80.71 to 84.16)
   * - fault coverage (95% interval)
     - 77.75% (75.87 to 79.52)
     - 77.75% (75.87 to 79.52)
     - 77.10% (75.21 to 78.89)
     - 76.85% (74.95 to 78.65)
   * - patterns, all replayed with every bit matching
     - 415
     - 415
     - 408
     - 375

The replay self-tests failed where they must on every layout: one flipped expected bit gave
exactly one wrong bit, and the planted fault gave 93 (base and revision), 25 (grade) and
90 (square) wrong bits.

What was not run
================

Transition faults, capture at speed and bridging faults were not run, and the stuck-at
figures are of a sample of collapsed classes, with the intervals given. The pattern set
targets the sampled faults only.
