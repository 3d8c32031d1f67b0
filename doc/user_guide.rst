==========
User guide
==========

The repository builds four layouts of the ``atu`` block from one set of RTL,
constraints and flow scripts. Make runs every step, and each stage is redone
only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Layout
     - Build folder
     - What it is
   * - base
     - ``build/atu/``
     - the 900 MHz block on its frozen 209.574 × 140.400 µm die, with spare
       cells
   * - metal revision
     - ``build/eco/atu/``
     - the base with IDCODE version 2, rewired on its spare cells in metal
       only (``eco/README.rst``)
   * - 1 GHz grade
     - ``build/1ghz/atu/``
     - the same RTL synthesized for 1.000 ns, on the base's die and pins
   * - square derivative
     - ``build/square/atu/``
     - the base's netlist on a 171.180 µm square die, with the banks in two
       tiers (specification, section Square derivative)

Setting up
==========

You need the sign-off command ``signoff``, which is the project's sign-off and
reads its configurations from ``signoff/``, and the implementation tools
listed in ``tools/README.rst`` with the step each one runs. OpenROAD draws the
layout pictures, KLayout merges the GDS, and Verilator runs the testbench.
``FLOW_HOME`` must point to the flow installation with the ASAP7 platform.

``build/`` holds every result. Make it a link to a folder with room before the
first build, since a whole sign-off run of the four layouts needs about 20 GB:

.. code-block:: sh

   mkdir -p /var/cache/atu-build && ln -sfn /var/cache/atu-build build

Commands
========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - What it does
   * - ``make ci``
     - the test command. It runs sign-off's lock, design, bench, coverage and
       mutant checks, the bench self-test, the base's flow through placement
       with the equivalence proof of its placed netlist, sign-off's early run
       on the placed design, and the floorplan and scan checks with their
       self-tests. It also runs the lock, design and bench checks of the
       metal revision's patched sources, and for the 1 GHz grade and the
       square derivative their flows through placement, the equivalence
       proofs of their placed netlists, their floorplan checks and their
       early sign-off runs.
   * - ``make final``
     - synthesis, floorplan, power grid, scan, placement, clock trees, routing
       and GDS of the base
   * - ``make OUTLINE=square final``, ``make square-place``
     - the same for the square derivative, on a copy of the base's
       synthesized netlist (``make square-STAGE`` runs any stage)
   * - ``make GRADE=1ghz final``, ``make grade-1ghz``
     - the same for the 1 GHz grade, whose floorplan copies the base's pins
   * - ``make handoff``
     - the hand-off views of all four layouts, each followed by the hand-off
       checks, which hold them to each other, the netlist, the RTL and the
       specification
   * - ``make signoff``
     - everything from a clean checkout: the four layouts to GDS, the whole
       sign-off run of each (``signoff/atu.toml``, ``atu_eco.toml``,
       ``atu_1ghz.toml``, ``atu_square.toml``) and the project's own checks
       on each. The base is built first, then the base with its revision and
       the grade with the derivative run as two streams side by side, whose
       lines are prefixed with ``base |`` and ``derivatives |``.
       ``SIGNOFF_ARGS`` passes options to the sign-off command, such as
       ``--release`` or ``-j 8``.
   * - ``make signoff-own``, ``eco-own``, ``grade-1ghz-own``, ``square-own``
     - the project's own checks of one layout (figures, unknown states after
       reset, scan shift and capture, the MBIST proof, the timing report and
       the bench self-test); ``square-own`` adds the floorplan check and its
       self-test
   * - ``make check-floorplan``, ``check-floorplan-selftest``
     - the floorplan and scan check of the placed design, held to the
       layout's outline (die, pin edges, macro pin edges, bank arrangement,
       keep-outs, chains, routing layers), and its self-test on bad inputs
   * - ``make region-density``
     - the cell area and density of every floorplan region of the placed and
       the final layout
   * - ``make timing-report``
     - the worst paths, clock arrivals and known risks of the final layout
   * - ``make layout-pictures``, ``grade-1ghz-pictures``,
       ``square-layout-pictures``, ``readme-picture``
     - the pictures of each final layout and its congestion map for the run
       records, and the placement picture of the README
   * - ``make mutant-proofs``, ``make test-mode-check``
     - the miter proofs of the surviving mutants and the white-box test mode
       check, outside CI
   * - ``make model``
     - the Murphi models of the L2 protocol and the pipeline (needs the
       Debian package ``rumur``)
   * - ``tb/run.sh``
     - the testbench's ten runs on the RTL
   * - ``make bench-selftest``
     - the testbench's ten runs on a copy of the RTL with a wrong write-back
       unit (``tests/bench_selftest/``), which must fail with a beat out of
       order after a reset
   * - ``make eco-sources``, ``eco-synth``, ``eco-layout``, ``equiv-eco``,
       ``eco-handoff``
     - the metal revision: the patched copy of the sources, its synthesis,
       its layout on the base's spare cells, the equivalence proof of its
       layout netlist and its hand-off views

Hand-off views
==============

``make handoff`` writes the views of each layout into ``handoff/`` in its build
folder.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``atu.gds``, ``atu.lef``
     - layout and abstract
   * - ``atu_ss.lib``, ``atu_ff.lib``
     - timing models at SS and FF, each written in a session of its own
   * - ``atu_ss.spef``, ``atu_ff.spef``
     - extracted parasitics
   * - ``atu.v``
     - scan-inserted netlist
   * - ``atu_func.sdc``, ``atu_shift.sdc``, ``atu_mbist.sdc``
     - constraints of the three modes, with the grade's core period set at
       the top
   * - ``atu_scan_chains.tsv``
     - the 16 chains in shift order
   * - ``atu_tap_instructions.tsv``
     - TAP instruction codes, data register lengths and the IDCODE with its
       fields
   * - ``atu_clock_insertion.txt``
     - clock insertion delays at SS and FF
   * - ``atu_scan_patterns.txt``
     - stuck-at scan patterns with every expected bit, in the format below
   * - ``atu_faults.tsv``, ``atu_fault_summary.txt``, ``atu_fault_summary.json``
     - the sampled faults with their class and detecting pattern, and the
       coverage figures that follow from them

The hand-off checks compare the LEF with the GDS, both timing models with the
flat block port by port, the chain file with the netlist's scan path, and the
TAP list with the RTL, the testbench and the specification. The grade's LEF is
also held to the base's outline and signal pins. The pattern set, the fault
list and its summary are written by ``make atpg-final``, which the own checks
of every layout run after the views. The integration notes are written for
chip integration and test engineering.

Production test patterns
========================

``make atpg-final`` measures the stuck-at coverage of a final netlist on a
sample of its faults and writes the patterns that detect them. It runs in
about eight minutes on four threads, in ``build/checks/atpg`` (the build's
check folder for the other layouts), and fails where a step cannot run or
the replay of the patterns fails. The verification notes, section Stuck-at
coverage, give the method, and ``runs/atpg_coverage.rst`` the figures of each
layout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - What it does
   * - ``make atpg-final``
     - the register state in scan mode, the fault sample, fault simulation,
       proofs, the pattern set, the check of the summary against the fault
       list, and the serial replay of every pattern on the netlist, followed
       by the self-tests of the last two
   * - ``make -f scripts/sim_checks.mk atpg ATPG_NETLIST=... ATPG_CHAINS=...``
     - the same on any scan-inserted netlist and chain file, without the
       self-tests (``ATPG_SAMPLE`` and ``ATPG_RANDOM`` set the sample and the
       number of random patterns)
   * - ``scripts/pattern_replay.sh --netlist N --patterns P``
     - the replay of a pattern file alone
   * - ``make atpg-placed-selftest``
     - the self-tests on 120 faults of the placed netlist, as CI runs them

A pattern file is plain text, one item per line, and ``#`` starts a comment
line. The header gives the format, the chains and their length, the pins held
for the whole test and the order of the functional inputs and of the outputs:

.. code-block:: text

   format atu-scan-patterns 1
   chains 16
   shift 645
   hold rst_n 1            (also axi_rst_n 1, trst_n 1, tck 0, tms 0, tdi 0)
   inputs 938
   input l2_fill_valid     (one line for each functional input bit)
   outputs 657
   output l2_fill_ready    (one line for each output bit)

Each pattern follows as a block:

.. code-block:: text

   pattern 12 random both          (index, chain_test|random|deterministic|preload, capture: none|clk|axi_clk|both)
   scan_in 0 0110...               (16 lines of 645 characters 0 or 1)
   force 0101...                   (one character a functional input; not with capture none)
   measure 01X0...                 (one character an output, X not compared; not with capture none)
   scan_out 0 10X1...              (16 lines of 645 characters 0, 1 or X)
   end

Character *c* of a ``scan_in`` line is driven on ``scan_in[k]`` before shift
edge *c* of the pattern's load. Character *c* of a ``scan_out`` line is the
value expected on ``scan_out[k]`` before shift edge *c* of the shift that
follows the pattern's capture, which is the next pattern's load. The file
therefore gives the bits as a tester sees them, with the inversion at every
scan flop already applied. The shift length is that of the longest chain. A
shorter chain's ``scan_in`` line starts with padding 0s and its ``scan_out``
line ends with X for the padding. Pattern 0 is the chain test: ``0011``
repeated into every chain and unloaded without a capture. The last pattern,
of kind ``preload``, has capture ``none`` and only X in its ``scan_out``
lines, because no shift follows it. Its load sets every observe flop of the
memory test points to 1 and every observe clock gate's enable flop to 0. An X
marks a bit that depends on a register whose state is unknown in scan mode.

Apply the patterns in the order of the file, as ``scripts/pattern_replay.sh``
does:

#. Enter scan mode as the integration notes give it (section Scan mode), and
   set the held pins. The functional inputs start at 0.
#. With ``scan_en`` high, give as many shift cycles at 100 MHz as the
   ``shift`` line says. In cycle *c*,
   drive the pattern's ``scan_in`` character *c*, compare ``scan_out`` with
   character *c* of the previous pattern's ``scan_out`` lines (none for the
   first), then pulse ``clk`` and ``axi_clk``. The functional inputs keep the
   values of the last ``force`` line.
#. Unless the capture is ``none``, set ``scan_en`` low, apply the ``force``
   values, compare the outputs with the ``measure`` line, pulse the capture
   clock once (``clk`` before ``axi_clk`` when both are pulsed, inside the
   lag window of the integration notes, section Clocks), and set
   ``scan_en`` high again.
#. The preload's load unloads the pattern before it. Shift no more after it.
   Set ``scan_en`` low, leave scan mode as the integration notes give it
   (section Scan mode) and run MBIST. The observe registers keep their 1s, so
   a bypass select stuck at 1 fails MBIST.

``atu_faults.tsv`` lists one sampled fault class a row: its unit, the
instance and pin of its representative fault, the stuck value, the class (DT,
UD, AU or ND) with its reason, the detecting pattern (an index of the pattern
file, ``shift`` where the shift cycles detect it, ``-`` otherwise) and the
number of faults that collapsed into it. The summary gives the counts by
class, reason and unit and the coverage figures with their 95% intervals.

Rebuilding a release
====================

Each release names the commit whose flow builds its layouts (release notes).
Check that commit out in a fresh clone, link ``build/`` and run:

.. code-block:: sh

   make signoff SIGNOFF_ARGS="-j 8 --release"

A release's commit holds its own record (``runs/signoff.csv``) and scripts, so
the rebuild is compared with the figures of that release. Releases 1.4 and
earlier are rebuilt the same way from their commits. Their stuck-at proofs had
a wall-clock limit, so a rebuild can move a coverage figure by a few
hundredths of a percent (release 1.4's 1 GHz grade gave 82.11% and 82.15% in
two runs), and their pattern sets end without the observe preload, which
their netlists do not have.
