===============
Release 1.3 run
===============

Release 1.3 adds the square derivative ``atu_square`` beside the base, its
metal revision and the 1 GHz grade, whose layouts it keeps.

``make signoff SIGNOFF_ARGS="-j 8 --release"`` ran on a fresh clone of commit
6649320, placed beside the locked limits, with an empty build folder and an
empty ``signoff/pending``. It built the base to GDS with its timing ECO, then
ran two streams side by side: the base's sign-off, hand-off views and own
checks followed by the metal revision's, and the 1 GHz grade's layout,
sign-off, hand-off views and own checks followed by the square derivative's.
It ended after 7,866 s with the make target passing, against 11,876 s for the
three layouts of release 1.2.1 run one after another.

.. code-block:: text

   base | SIGNOFF PASS atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   base | signoff-own: every own check passed
   base | SIGNOFF PASS atu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   base | signoff-own: every own check passed
   derivatives | SIGNOFF PASS atu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   derivatives | signoff-own: every own check passed
   derivatives | SIGNOFF PASS atu_square: 30 passed; not applicable: antenna, rebuilt, levels, faults
   derivatives | signoff-own: every own check passed
   make exit 0 after 7866 s

Every sign-off run passed its ``record`` check (18 of 18 figures within 2% of
``runs/signoff.csv``), and the four hand-off checks passed. The revision's
``frozen`` (10 of 10) and ``goals`` (9 of 9), the grade's ``frozen`` (4 of 4)
and the derivative's ``frozen`` (1 of 1, its ports against the base's) and
``goals`` (4 of 4, die area 29,303 µm² against at most 29,425 µm²) passed.

The layouts
===========

.. list-table:: DEF checksums (md5) of the clone's final layouts
   :header-rows: 1

   * - Layout
     - ``6_final.def``
     - Against
   * - base
     - 45ff7da21587ae9dc5e991f681c221bd
     - release 1.2.1, equal
   * - metal revision
     - a85475b9c9ab7caf54878d39013a30ae
     - release 1.2.1, equal
   * - 1 GHz grade
     - dd3c1051490f8e174f310ad6c44f4872
     - release 1.2.1, equal
   * - square derivative
     - 6320503978203dc318cf7b3db04a0a81
     - run S6 of the working build, equal

The three released layouts are byte for byte release 1.2.1's, so the flow's
changes for the derivative (the tiered floorplan section, the bump rows, the
macro clock buffers' side, the port buffers after repair, the ECO's second
hold round and its 300 ps slew trigger) left them alone, and every sign-off
figure of theirs equals release 1.2.1's.

.. list-table:: Sign-off figures of the release 1.3 run
   :header-rows: 1

   * - Figure
     - Base
     - Revision
     - 1 GHz grade
     - Square
   * - setup slack
     - +40.1 ps
     - +40.1 ps
     - +35.0 ps
     - +45.6 ps
   * - hold slack
     - +2.8 ps
     - +2.8 ps
     - +4.5 ps
     - +2.5 ps
   * - workload power
     - 82.03 mW
     - 82.03 mW
     - 91.05 mW
     - 81.88 mW
   * - static drop, worst rail
     - 1.81%
     - 1.81%
     - 2.00%
     - 1.98%
   * - routed wire length
     - 459,451 µm
     - 459,621 µm
     - 472,134 µm
     - 433,560 µm
   * - cell area
     - 8,382.2 µm²
     - 8,382.2 µm²
     - 8,494.0 µm²
     - 8,365.0 µm²

Time and memory
===============

The run took 7,866 s (2 h 11 min) on the 15 cores, with two sign-off runs of
8 jobs each side by side for most of it. Used memory, sampled every 20 s
with ``free`` from 16 minutes into the run (after the base's synthesis and
layout, which a single session runs), peaked at 38.2 GB of the machine's 47 GB,
while the grade's own checks ran beside the base's sign-off. The first 16
minutes were not sampled; the base's flow alone stays far below that figure.

The end-of-run summary of ``make signoff`` printed no verdicts in this run,
since it read a log that the sign-off command does not write. The verdicts
above are the streams' own lines. Commit a25afc0 reads them from each
sign-off report instead; it changes nothing that the layouts or the checks
are built from.

CI
==

CI (``make ci``) passed on a fresh clone of commit efaab5d in 1,477 s, beside
a sign-off run of the derivative, and on a fresh clone of commit 2e001fc, which
holds the release and its documents, in 1,583 s.
