Metal-only revision
===================

The revision changes the version field of the TAP's IDCODE register from 3 to 4
and leaves every other bit of the block as signed off. Its layout is made from
the base database by rewiring spare cells on the metal layers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Design
     - IDCODE
     - Version [31:28]
     - Part number [27:12]
     - Manufacturer [11:1]
   * - Base
     - 0x3A7B054B
     - 0x3
     - 0xA7B0
     - 0x2A5
   * - Revision
     - 0x4A7B054B
     - 0x4
     - 0xA7B0
     - 0x2A5

The interface specification and the integration notes give both values.
Release 1.x used versions 1 and 2 for its base and revision, which had no
memory test points.

Sources
-------

The base RTL, testbench and scripts stay as they are, and ``make`` still
builds the base from them. The revision is the patch ``idcode_v4.patch`` in
this folder. It changes the IDCODE constant of the TAP RTL, the value and the
version field that the testbench expects, and the value that the MBIST proof
bench expects, and nothing else.

``make eco-sources`` copies the committed RTL, testbench, simulation benches,
test cases, interface specification and ``design.json`` into
``build/eco/src/`` and applies the patch there with ``patch -p1``. It also
writes ``build/eco/src/design.json``, whose paths point into the copy and stay
relative to the project root, so a sign-off configuration of the revision can
name it as its design. The copy is made again only when the patch or a copied
file changes in content.

Build and checks
----------------

``make eco-layout`` writes the revision's layout into ``build/eco/atu/``
(``6_final.v``, ``.def``, ``.odb``, ``.spef``, ``.gds``, ``.lef`` and the chain
file). It finds the registers whose next state the patch changes, builds their
new logic from the spare cells of the signed-off base layout and routes the
changed nets again, as the plan's section Spare cells and the run record of the
metal ECO describe. The targets below work on that folder and on the patched
copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``eco-sources``
     - the patched copy of the sources in ``build/eco/src/``
   * - ``eco-synth``
     - synthesis of the patched RTL into ``build/eco/atu/1_synth.v`` with the
       base's script and settings, redone only when the patched RTL changes
   * - ``eco-layout``
     - the metal ECO on the base's ``build/atu/6_final.odb`` and the revision's
       final views, redone only when the base layout, the patched synthesis or
       the ECO scripts change
   * - ``equiv-eco``
     - the equivalence proof of ``build/eco/atu/6_final.v`` against the
       patched RTL, with scan held off, as for the base
   * - ``eco-handoff``
     - the hand-off views in ``build/eco/atu/handoff/`` from the revision's
       database and ``6_final.lef``, with the TAP list of the patched RTL,
       followed by the hand-off checks
   * - ``eco-handoff-check``
     - the hand-off checks of ``build/eco/atu/handoff/`` against the patched
       RTL and benches
   * - ``eco-own``
     - the project's own sign-off checks and their self-tests on the
       revision, with the patched synthesis as the scan capture reference;
       results in ``build/eco/checks/``

Run ``eco-handoff`` before ``eco-own``, because the timing report reads the
hand-off parasitics and the hand-off self-test starts from the hand-off views.

The floorplan, placement and global route are the base's. The own figures
therefore read the base's power grid log, and the timing report draws the
base's congestion map, both from ``build/atu/``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Variable
     - Default
     - Use
   * - ``ECO_BASE_DIR``
     - ``build/atu``
     - the base build, when it lies elsewhere
   * - ``ECO_FINAL_NETLIST``
     - ``build/eco/atu/6_final.v``
     - the netlist that ``equiv-eco`` proves
   * - ``ECO_SIGNOFF_OUT``
     - ``build/signoff/atu_eco``
     - the revision's sign-off folder, which the own figures and the timing
       report compare with

Checks on the base netlist
--------------------------

Until the revision's layout exists, the base build stands in for it, and every
check of the IDCODE must fail on it. With the base's layout files copied into
``build/eco/atu/``, each of these checks compares the base's 0x3A7B054B with
the revision's 0x4A7B054B:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Expected on the base
   * - bench of the patched testbench on the base RTL
     - the ``tap`` and ``min_resets`` runs fail with
       ``IDCODE 3a7b054b, expected 4a7b054b``
   * - gate-level bench of the patched testbench
     - every run passes on the patched synthesis, and the ``tap`` and
       ``min_resets`` runs fail on the base's final netlist from every start
       state
   * - ``equiv-eco``
     - no proof of equivalence within the 1,800 s budget, since the version
       bits 28 to 30 of the TAP's data shift register differ. The same job
       proves the base netlist equal to the base RTL.
   * - MBIST proof in ``eco-own``
     - the clean run stops at ``IDCODE 3a7b054b, expected 4a7b054b``
   * - TAP list check in ``eco-handoff-check``
     - the list that the base's RTL gives has 0x3A7B054B, against 0x4A7B054B
       in the patched RTL, both benches and the field check

The other own checks do not read the IDCODE and must pass on the base, and
the patched testbench must pass on the patched RTL.
