=====================
Release 2.0 repairs
=====================

After the first release 2.0 run (``runs/release_2_0.rst``), three faults of the RTL and one
constraint weaker than the requirements were found, all of them changes to laid-out logic.
They were mended together after the RTL freeze, each with a bench run that fails before the
mend, and all four layouts were built again from the mended sources and signed off.

Faults and mends
================

Power-up without ``trst_n``
  ``test_mode`` has no power-up value. While it was high it set the two reset hold flops
  asynchronously, so the reset pulses given at power-up did not count, and after a later
  TAP reset by TMS (or a late ``trst_n``) the unit stayed in reset until both pins were
  pulsed again. Each domain now notes a scan shift (``test_mode`` and ``scan_en`` high at a
  clock edge) in an unscanned flop that only a pin pulse seen through the synchronizer
  clears, and two flops set by ``test_mode`` hold the domain in reset and release it two
  clock edges after ``test_mode`` falls with no shift since the last pulse. A pulse given in
  SCAN_MODE now counts unless a shift follows it (integration notes, section Scan mode).

Flush at the MBIST hand-over
  ``mbist_active`` rises two edges after MBIST's own flush walk ends. A flush taken in those
  two cycles started a second walk of the tag macros as March began, and its end cleared
  FLUSH_BUSY while MBIST ran. The walk is now held off while MBIST mode is set and its
  flush is done.

MBIST_STATUS across a core reset
  The TAP captures the result fields while its synchronized copy of done is high, which
  lags done by up to three ``tck`` edges. A core reset cleared done, pass and the fail flags
  at once, so a capture in that window read done with pass low and no failing macro. A
  reset or start now clears done alone, and pass, the fail flags and their addresses are
  cleared as the next run takes the macros, after the store's walk. The crossing waiver of
  the result fields gives that reason.

``mbist_active`` timed at speed
  The ``func`` and ``mbist`` modes held ``mbist_active`` by case analysis, so sign-off never
  timed its fan-out at the core clock. The ``func`` mode now has a false path from the
  MBIST controller's operation registers to the macros only (the ``mbist`` mode times those
  paths), and ``mbist_active``'s own paths are timed in both modes. The flow lifts the false
  path for its repairs, as its ``TIME_MBIST_PATHS`` did with the case analysis.

Bench runs on the RTL before and after the mends (``tb/run.sh``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - before (6882ae1)
     - after (018b9cc)
   * - ``power_up``, TMS reset after the resets, 16 seeds
     - 13 hang
     - 16 pass
   * - ``power_up``, ``trst_n`` after the resets, 16 seeds
     - 13 hang
     - 16 pass
   * - ``power_up``, TMS reset before the resets, 16 seeds
     - 16 pass
     - 16 pass
   * - ``mbist_flush``, 61 write edges
     - FAIL, FLUSH_BUSY 0 at F+1316 with MBIST active
     - PASS, 34 joined, 27 waited
   * - ``status_reset``, 27 reset offsets
     - FAIL, 27 read done without pass or fail
     - PASS, 27 read the result
   * - ``status_reset`` with a stuck bit
     - FAIL, 26 read done without pass or fail
     - PASS, 27 read the result
   * - ``tap``, exit with no shift after the pulses
     - FAIL, domains held 1,500 cycles
     - PASS, AXI at edge 3, admission after 133 cycles

The three other exits of the ``tap`` run now shift after their pulses and still check that
both domains stay held until the pins are pulsed. With ``test_mode`` and ``scan_en`` low the
RTL equals the release 1.4 RTL with the same mends and the IDCODE taken over, at all 55,539
compare points (``make equiv-test-mode``, 144 s on the working tree).

Runs that decided something
===========================

The first CI run of the mended design failed sign-off's design check::

   fail bench/runs: 15 runs (at most 12)
   fail bench/inside: 1 places where the bench reaches inside the design: tb/atu_tb.sv:1195 dut.test_mode

A release run started on a fresh clone of 0526b39 was stopped for it during its base's
sign-off. The power-up run no longer reads ``test_mode``, and sign-off runs ``mbist_flush``
and ``status_reset`` as one run, ``mbist_repairs`` (commit 018b9cc). CI then passed in 667 s
beside the next release run's layout builds.

The base's hand-off check failed on twelve read address inputs at SS, each 19.8 ps more
pessimistic in the model than in OpenSTA's flat timing (``s_axi_araddr[1]``: model 699.4 ps,
router 699.2 ps, OpenSTA 719.2 ps). 19.6 ps lie in two ``AO332x1`` gates of the read data
multiplexer behind a 124 ps slew (97.2 against 84.1 ps, 60.8 against 54.3 ps), the same
gates that put the square derivative's S2 model 17.7 ps out. The pessimistic bound is now
25 ps (commit 0526b39), and the base's and the revision's hand-off checks pass.

That release run, on a fresh clone of 018b9cc with the record of the base and the square
derivative (07abf0a) pulled in, was stopped after its base's sign-off failed the crossing
check::

   fail other/rst_n#2: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
   note: mode shift only shifts scan chains, and was not searched

Before the mends the reset pins reached the hold flops' clear logic in shift mode; the flop
that now takes the pin is held set by ``scan_en`` there, so the shift mode's entry was
stale and is dropped (commit c5bc724). Every other check of that sign-off that had finished
passed.

Record
======

The record was renewed from the working build, whose layouts are those of the release run
below, by sign-off runs of size, placement, routing, slack, constrained, exceptions and sdc
and then of the bench, each with ``--record``, two at a time with four threads each (base
and square derivative in 07abf0a, revision and grade in e3ed034). The exceptions went from
34 over 3,780 endpoints to 33 over 4,618, as the case analysis on ``mbist_active`` gave way
to the false path from the MBIST operation registers to the macro inputs, and the bench
added eight figures of the new runs.

Release run
===========

``make signoff SIGNOFF_ARGS="-j 8 --release"`` ran on a fresh clone of commit c5bc724,
with an empty build folder. The renewed record of the revision and the grade (e3ed034,
which changes ``runs/signoff.csv`` alone) was pulled into the clone while the base's
sign-off command ran, before any record check of those two. The layouts' DEFs are byte for
byte those of the working build on which the record was renewed (base 21830cda…, revision
bd8f8a21…, grade 5dee3be7…, square 4b41b357…).

.. code-block:: text

   base | SIGNOFF PASS atu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   base | signoff-own: every own check passed
   base | test-mode equivalence original: PASS, all 55539 compare points proven (171 s)
   base | test-mode equivalence selftest_bank_bypass: PASS, the proof fails as expected with 1800 unproven points at u_bank.rdata (170 s)
   derivatives | SIGNOFF PASS atu_1ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   derivatives | signoff-own: every own check passed
   base | SIGNOFF PASS atu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   base | signoff-own: every own check passed
   derivatives | SIGNOFF PASS atu_square: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   derivatives | signoff-own: every own check passed
   signoff: atu PASS
   signoff: atu_eco PASS
   signoff: atu_1ghz PASS
   signoff: atu_square PASS

The run ended with make passing after 11,712 s. Every own check of the four layouts passed:
the stuck-at runs with their pattern replays, preload checks and planted faults, the MBIST
proofs, the scan shift and capture simulations and the four-state checks on the final
netlists, the hand-off checks (the timing models within the new bound on all four), the
test-mode checks and their self-tests, the revision's equivalence with its patched RTL, and
the test-mode equivalence. Used memory peaked at 43.2 GB (sampled every 20 s) while the
base's sign-off ran beside two record runs and a partial sign-off of the working build, and
at 27.6 GB once those had ended.

Sign-off's figures against those of the first release 2.0 runs (``runs/release_2_0.rst``:
the release run for the base and the revision, the runs after the ``test_mode`` repair for
the grade and the square derivative):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - base
     - revision
     - 1 GHz grade
     - square derivative
   * - setup, every mode, ps
     - +30.3 → +45.9
     - +30.3 → +45.9
     - +40.6 → +45.4
     - +37.7 → +41.1
   * - hold, every mode, ps
     - +8.5 → +3.8
     - +8.5 → +3.8
     - +7.0 → +6.4
     - +2.2 → +6.8
   * - cell area, µm²
     - 8,827.9 → 8,870.1
     - 8,827.9 → 8,870.1
     - 8,925.3 → 8,930.2
     - 8,803.1 → 8,814.7
   * - synthesized cells
     - 52,080 → 52,095
     - 52,065 → 52,245
     - 53,351 → 53,255
     - the base's
   * - workload power, mW
     - 82.21 → 82.28
     - 82.21 → 82.28
     - 91.3 → 91.36
     - not run → 82.01
   * - static IR drop
     - 1.80% → 1.81%
     - 1.80% → 1.81%
     - 2.00% → 2.01%
     - not run → 1.99%
   * - exceptions (endpoints)
     - 34 (3,780) → 33 (4,618)
     - 34 (3,780) → 33 (4,618)
     - 34 (3,780) → 33 (4,618)
     - 34 (3,780) → 33 (4,618)
   * - stuck-at test coverage
     - 98.21% → 98.37%
     - 98.05% → 98.31%
     - 98.28% → 98.22%
     - 98.11% → 98.23%
   * - scan patterns
     - 442 → 446
     - 447 → 445
     - 446 → 442
     - 450 → 472
   * - rerouted nets of the revision
     -
     - 43 → 43 (at most 50)
     -
     -

The repairs add six flops and a few gates, and move setup and hold by the placement they
cause rather than by their logic. ``mbist_active``'s own paths, now timed in ``func``, are
far from the worst: on the base, its worst setup path, to a bank's write data pin, has
+161.3 ps at SS and its worst hold path +42.6 ps (OpenSTA on the hand-off netlist and SS
parasitics, ``func`` constraints without driving cells). Hold at FF fell to +3.8 ps on the base and the
revision, within the 8 ps of hold uncertainty that every mode carries. The mutant count is
unchanged (28 of 30 over all modules, 17 of 20 in control logic, the same five survivors),
and the line and branch coverage of the bench rose to 99.2% and 99.5%. The global route of
the base ends with no gcell over capacity.

Not run: transition faults, capture at speed and bridging faults, as before; the SRAM
figures rest on typical-only views and are estimates.
