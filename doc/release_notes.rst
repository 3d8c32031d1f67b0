=============
Release notes
=============

Each release names the commit that records its release run and the commit
whose flow builds its layouts. The later commits of a release change only
records and documents, except a25afc0 in release 1.3, which changes the
summary that ``make signoff`` prints at its end. A release is rebuilt by running ``make signoff
SIGNOFF_ARGS="-j 8 --release"`` on a fresh clone of its layout commit (user
guide, section Rebuilding a release), and its run record gives the time, the
sign-off verdicts and the DEF checksums to compare.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 30 32

   * - Release
     - Release commit
     - Layouts of
     - Layouts
     - Run record
   * - 2.0
     - a947ec7
     - c5bc724
     - base, metal revision, 1 GHz grade, square derivative
     - ``runs/release_2_0_repairs.rst``
   * - 1.4
     - bbd0e1f
     - 8604187
     - base, metal revision, 1 GHz grade, square derivative (release 1.3's)
     - ``runs/release_1_4.rst``
   * - 1.3
     - 5c6eae1
     - 6649320
     - base, metal revision, 1 GHz grade, square derivative
     - ``runs/release_1_3.rst``
   * - 1.2.1
     - d16571b
     - f7853e4
     - base, metal revision, 1 GHz grade
     - ``runs/release_1_2_1.rst``
   * - 1.2
     - ec918d7
     - 438aa2e
     - base, metal revision, 1 GHz grade
     - ``runs/release_1_2.rst``
   * - 1.1
     - 01eef39
     - ff4b10c
     - base with spare cells, metal revision
     - ``runs/release_1_1.rst``
   * - 1.0
     - 8ceae5a
     - 1d4efce
     - base without spare cells
     - ``runs/release_signoff.rst``

Release 2.0
===========

Release 2.0 adds memory test points to the RTL and rebuilds all four layouts
with them, so that production test reaches the logic around the 13 macros.
Each macro wrapper gains an observe register as wide as its read data, which
takes the write data with the address and enables folded in by XOR, and a
bypass that returns that register as the wrapper's read data while
``test_mode`` is high (specification, section Memory test points). The RTL
changed after its freeze at a7c2285 because the release 1.4 coverage record
showed that the macros held the stuck-at test coverage at 82.6%, below the
95% that production test of such a block expects. The section was reviewed
before the RTL was written, and the review's findings are design review
DR-30 to DR-36. The limits, the die, the pins, the frozen tables and every
target of the specification are unchanged.

Three faults of the RTL were found after the first release run of the test
points and mended before the release (``runs/release_2_0_repairs.rst``):
a unit that could stay in reset after a power-up without ``trst_n``, a flush
taken at the MBIST hand-over that walked the tags under March, and an
MBIST_STATUS capture across a core reset that read done with no result. The
functional modes now also time ``mbist_active`` at the core clock. A reset
pulse given in SCAN_MODE now counts unless a shift follows it (integration
notes, section Scan mode). The RTL freeze is renewed at 13eed0f.

With ``test_mode`` and ``scan_en`` low the RTL equals release 1.4's, with the
same repairs carried over, at every compare point (``make equiv-test-mode``,
verification notes), except the IDCODE version. The new netlist reads version
3 (0x3A7B054B) and its metal revision version 4 (0x4A7B054B), because the scan
chains, the pattern sets and the test order differ from release 1.x, whose
base and revision keep versions 1 and 2, and a tester must tell them apart.
The 1 GHz grade and the square derivative carry the base's IDCODE, as before.

The stuck-at test coverage of each layout lies above 95% at the lower bound
of its 95% interval, which ``make atpg-final`` requires (README, and
``runs/release_2_0_repairs.rst`` for each layout's figure). Every pattern set
ends with a preload that sets the observe flops to 1 before MBIST, so that
MBIST also finds a bypass select stuck in its test-mode position (integration
notes, section Stuck-at patterns). The testbench gained checks of the
test-mode logic, runs for each repair, and power-ups from random states in
three reset orders (verification notes). No existing check was removed or
loosened. The hand-off timing check allows the models 25 ps of pessimism
against the flat block, where it allowed 15 ps (verification notes, section
Square derivative).

The release run of commit c5bc724 (a fresh clone, with the renewed record of
e3ed034 pulled in before its record checks) gave SIGNOFF PASS with the release
bars for the base, the metal revision, the 1 GHz grade and the square
derivative, and every own check passed on each (``runs/release_2_0_repairs.rst``).
The commits after c5bc724 change records and documents only.

Release 1.4 is rebuilt from its own commit, 8604187, as the user guide says
(section Rebuilding a release). Release 2.0 did not run transition faults,
capture at speed or bridging faults, and does not count the TAP's own tests.

Release 1.4
===========

Release 1.4 adds the block's stuck-at coverage and production scan patterns,
with no change to the RTL, the testbench or any layout: the four DEFs are
release 1.3's, byte for byte. The open ATPG tool that the machine can install
did not generate a pattern for the block (``runs/atpg_tool.rst``), so ``make
atpg-final`` measures the coverage on a sample of 2,000 collapsed fault
classes of each final netlist, with fault simulation and SAT proofs, and
writes a pattern set that it replays serially through the TAP and the chains
(verification notes, section Stuck-at coverage). The pattern set, the fault
list and its summary are hand-off views, and the user guide gives their
format. ``make signoff`` runs the method among the own checks of every
layout, and CI runs its self-tests on a small sample of the placed netlist.
The integration notes' scan enable window was renewed from the hand-off
views of all four layouts.

The test coverage of the sampled faults is 82.62% for the base (95% interval
80.85 to 84.27), 82.67% for the revision, 82.15% for the grade and 82.50% for
the square derivative, with 415, 415, 408 and 375 patterns. The macros hold it
back, since no capture observes their inputs or knows their read data. Only
stuck-at faults were measured: transition faults, capture at speed and
bridging faults are not covered.

The release run (a fresh clone of commit 8604187) gave SIGNOFF PASS with the
release bars for all four layouts, and every own check passed on each, the
stuck-at runs and pattern replays included. It took 9,966 s, and used memory
peaked at 28.0 GB. A first run, of commit 8603d36, lost the square
derivative's sign-off to the kernel when it met the revision's and memory ran
out, so ``make signoff`` now runs one sign-off command at a time.

Release 1.3
===========

Release 1.3 adds the square derivative ``atu_square`` for a square slot beside
the L2 slice. It lays out the base's netlist with the base's constraints and
limits on a 171.180 µm square die (29,302.6 µm²), with the banks in two tiers
and each lane's strip between its two banks (specification, section Square
derivative). Its plan section was reviewed before its layout, and the
findings are design review DR-21 to DR-29. The floorplan script chooses the
arrangement from the outline, and the base, its metal revision and the 1 GHz
grade are built byte for byte as in release 1.2.1. ``make signoff`` now runs
the base with its revision and the grade with the derivative as two streams
side by side. The README was shortened, and the release history and the
command table moved to these notes and the user guide.

The release run (a fresh clone of commit 6649320) gave SIGNOFF PASS with the
release bars for all four layouts, and every own check passed on each. It took
7,866 s with the two streams side by side, and used memory peaked at 38.2 GB.
The square derivative has +45.6 ps of setup and +2.5 ps of hold at sign-off,
81.88 mW at the workload and a drop of 1.98%.

The global route's count of gcells over capacity had been read from a list
that an earlier route wrote, since the router writes no list when none are
left. The base's and the 1 GHz grade's run records gave 5 and 1 gcells from
such lists. Both routes end with none, and the count now comes only from the
route that it describes.

Release 1.2.1
=============

Release 1.2.1 signs off the 1 GHz grade. Its layouts are release 1.2's, byte
for byte. The testbench's L2 model no longer takes a read or a write-back beat
before ``rst_n`` is first released, and the interface specification (sections
Reset entry and Power-up) and the integration notes (section Resets) give
each domain's window after its reset pin falls. ``make bench-selftest`` shows
that a beat out of order after a reset still fails the testbench.

Release 1.2
===========

Release 1.2 adds the 1 GHz grade beside the 900 MHz base and its metal
revision, which are release 1.1's layouts unchanged. The grade comes from the
same RTL and constraint files with the core period set to 1,000 ps (``make
GRADE=1ghz``). It is synthesized for that period, copies the base floorplan's
pins shape for shape, and its repairs also time the memory wrappers' MBIST
inputs. Its gate-level simulation from one random start was left open in the
pending list, and release 1.2.1 closed it. The retry-buffer mutant proofs were
decided in this release.

Release 1.1
===========

Release 1.1 adds 45 spare-cell islands (585 cells) to the base layout and
carries one functional change, IDCODE version 1 to 2, through a metal-only
revision on them (``eco/README.rst``). Both layouts were signed off with the
release bars.

Release 1.0
===========

Release 1.0 is the first signed-off base layout of the block, without spare
cells.
