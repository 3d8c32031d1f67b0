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

The hand-off checks compare the LEF with the GDS, both timing models with the
flat block port by port, the chain file with the netlist's scan path, and the
TAP list with the RTL, the testbench and the specification. The grade's LEF is
also held to the base's outline and signal pins. The integration notes are
written for chip integration and test engineering.

Rebuilding a release
====================

Each release names the commit whose flow builds its layouts (release notes).
Check that commit out in a fresh clone, link ``build/`` and run:

.. code-block:: sh

   make signoff SIGNOFF_ARGS="-j 8 --release"
