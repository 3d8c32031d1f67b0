=================
Release 1.2.1 run
=================

Release 1.2.1 changes the testbench where it judged the unit inside a reset window, and
nothing else that the layouts are built from: the RTL, the constraints, the flow and the three
layouts are release 1.2's.

``make signoff SIGNOFF_ARGS="-j 8 --release"`` ran on a fresh clone of commit f7853e4, placed
beside the locked limits, with an empty build folder and an empty ``signoff/pending``. It built the 900 MHz base
layout, its timing ECO and hand-off views, ran the base's sign-off with the release bars and
its own checks, built and signed off the metal revision the same way, and then built the 1 GHz
grade (with its hand-off views and footprint check), ran its sign-off with the release bars and
its own checks. It ended after 11,876 s with the make target passing: all three layouts give
SIGNOFF PASS with the release bars, and each passes every own check, the new bench self-test
included.

Every layout that the clone built is byte for byte release 1.2's: the base, revision and grade
DEFs equal those of the release 1.2 run (commit 438aa2e), so the base and revision are still
release 1.1's and the grade is still run C's. Every sign-off figure equals release 1.2's.

The testbench change
====================

In release 1.2 the testbench's L2 model raised ``l2_rd_ready`` and ``l2_wb_ready`` after the
first ``clk`` edge and took reads and write-back beats from then on, while the unit was still
in its power-up state. From the first of sign-off's random starts the 1 GHz grade's
synthesized netlist comes up with ``l2_wb_valid`` high, and the model took beat 2 of a line at
1.5 ns and reported it out of order, before the reset synchronizer had asserted the core reset.
The interface specification leaves the ports undefined until then (sections Reset entry and
Power-up). The model now behaves as an L2 slice held in the core's reset at power-up: its
ready outputs stay low until ``rst_n`` is first released. It still draws its random ready
values in every cycle, so the stimulus after the reset is unchanged. The verification notes
(section Reset windows) give every check of the bench and its models with when it judges.

The whole diff of ``tb/`` from release 1.2 (commit ec918d7) to this release:

.. code-block:: diff

   diff --git a/tb/atu_tb_l2.sv b/tb/atu_tb_l2.sv
   index f566a42..6baf772 100644
   --- a/tb/atu_tb_l2.sv
   +++ b/tb/atu_tb_l2.sv
   @@ -297,8 +297,12 @@ module atu_tb_l2
        end
        l2_wb_done <= done_next;

   -    l2_rd_ready <= int'($urandom_range(99)) < rd_ready_pct;
   -    l2_wb_ready <= int'($urandom_range(99)) < wb_ready_pct;
   +    // At power-up the model is a partner held in the core's reset: its ready outputs stay low, so it
   +    // takes no read and no write-back beat, until rst_n is first released. The unit's ports are
   +    // undefined until its synchronized reset is high. The draws are made in every cycle, so that
   +    // the stimulus after the reset is the same.
   +    l2_rd_ready <= int'($urandom_range(99)) < rd_ready_pct && reset_count != 0;
   +    l2_wb_ready <= int'($urandom_range(99)) < wb_ready_pct && reset_count != 0;
        l2_idle <= read_queue.size() == 0 && done_queue.size() == 0 && !fill_valid_next && !done_next;
      end


What the change keeps
=====================

* On the RTL, ``tb/run.sh`` gives the same log, line for line, with the bench of release 1.2
  and with this one, in all ten runs (the simulator's closing statistics left out): the RTL's
  power-up state never had the L2 model take a read or a beat, and the stimulus after the reset
  is the same.
* On the 1 GHz grade's synthesized netlist of run C, the bench rebuilt as sign-off builds it
  (its ``gatesim`` build command, with this bench) passes all ten runs from the ``seed1``
  start that failed before. ``signoff run signoff/atu_1ghz.toml --only gatesim`` on the working
  build of run C then passed all 20 run items (ten runs on each netlist, each from three random
  starts and from all ones); its one other item failed because the pending row had nothing left
  to cover, and the row was then removed (commit f7853e4).
* A beat out of order after a reset still fails the bench. ``make bench-selftest`` applies
  ``tests/bench_selftest/writeback_beat_reset.patch`` to a copy of the sources, a write-back
  unit whose beat counter keeps its value through a core reset, and requires the ``core_reset``
  run to fail with a beat out of order after the first reset:

  .. code-block:: text

     test=core_reset          FAIL    0.3 s  hit_latency_cycles 7
     bench self-test: run test=core_reset failed as it must: ERROR 23491.540 ns L2: write-back beat 3 of line 04003b13 out of order (beats 0000 taken)
     bench self-test: PASS

  The other nine runs pass on that copy. Given a harmless comment change instead of the patch,
  the self-test fails, as it must: ``bench self-test: FAIL: the bench passed on the wrong copy``.
* Sign-off's mutant count on the changed bench (``signoff run signoff/atu.toml --only
  mutants,bench,coverage`` on the bench of commit f13ee50) is 29 of 30 and 17 of 20, the same
  four survivors as before, with line and branch coverage at 98.9% and 99.3%.
  The release run below gave the same counts on the base and on the revision.

Sign-off of the three layouts
=============================

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 1758 s
   PASS  mutants      2 of 2 items passed, 2081 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bench self-test: PASS
   signoff-own: every own check passed
   PASS  frozen       10 of 10 items passed, 379 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS atu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-own: every own check passed
   lef footprint: outline and signal pins match
   grade footprint self-test: PASS: the moved clk pin fails the comparison
   PASS  frozen       4 of 4 items passed, 318 s
   PASS  gatesim      20 of 20 items passed, 1273 s
   PASS  slack        63 of 63 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1788 s
   PASS  drc          3 of 3 items passed, 1796 s
   SIGNOFF PASS atu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-own: every own check passed
   make exit 0 after 11876 s

The equivalence check proved the revision's netlist equal to the patched RTL (``make
equiv-eco``, EQUIVALENT). The grade's ``gatesim`` passes all ten runs on its synthesized and
final netlists from the three random starts and from all ones; in release 1.2 ten of these
items failed from ``seed1``. The sign-off figures of the report files equal release 1.2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz base
     - metal revision
     - 1 GHz grade
   * - setup slack, worst mode and corner
     - +40.1 ps
     - +40.1 ps
     - +35.0 ps
   * - hold slack, worst mode and corner
     - +2.8 ps
     - +2.8 ps
     - +4.5 ps
   * - workload power
     - 82.03 mW
     - 82.03 mW
     - 91.05 mW
   * - static IR drop
     - 1.81%
     - 1.81%
     - 2.00%
   * - cells after synthesis, placed
     - 49,845, 58,257
     - 49,824, 58,257
     - 50,997, 59,412
   * - mutants
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The MBIST inputs of the memory wrappers in the base
===================================================

The 900 MHz flow repairs its layouts against the functional constraints, which hold MBIST
off, so it never repairs the nets from the MBIST controller to the macros' pins; the 1 GHz
grade's run B failed on them by 142.9 ps before the grade's repairs were made to time them.
In the base, sign-off times them in mode ``mbist``. Its per-endpoint slacks of this run
(``build/signoff/atu/timing/mbist/SS/sta.tsv`` and ``FF/sta.tsv``), read for the 838 endpoints
on macro pins, all of whose worst paths start in the MBIST controller:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - setup at SS
     - +149.8 ps
     - ``u_mbist_ctrl.mbist_wbit`` to bank 7 ``wd_in[62]``
   * - hold at FF
     - +36.6 ps
     - ``u_mbist_ctrl.mbist_addr[6]`` to bank 0 ``addr_in[6]``
   * - hold at SS
     - +139.5 ps
     - ``u_mbist_ctrl.mbist_addr[4]`` to queue 2 ``raddr_in[4]``
   * - setup at FF
     - +579.5 ps
     - ``u_mbist_ctrl.mbist_wbit`` to bank 2 ``wd_in[10]``

These nets meet by placement alone. The README names them as a risk for the next rebuild of the
base.
