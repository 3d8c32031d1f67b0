Metal-only revision
===================

The revision changes the version field of the TAP's IDCODE register from 1 to 2
and leaves every other bit of the block as signed off. The layout is made from
the base database by rewiring spare cells on the metal layers, so the base
masks below the first metal layer are reused.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Design
     - IDCODE
     - Version [31:28]
     - Part number [27:12]
     - Manufacturer [11:1]
   * - Base
     - 0x1A7B054B
     - 0x1
     - 0xA7B0
     - 0x2A5
   * - Revision
     - 0x2A7B054B
     - 0x2
     - 0xA7B0
     - 0x2A5

Sources
-------

The base RTL, testbench and scripts stay as they are, and ``make`` still
builds the base from them. The revision is the patch ``idcode_v2.patch``
in this folder. It changes the IDCODE constant of the TAP RTL, the value that
the testbench expects with its field check, and the value that the MBIST proof
bench expects, and nothing else.

``make eco-sources`` copies the committed RTL, testbench, simulation benches,
test cases, interface specification and ``design.json`` into
``build/eco/src/`` and applies the patch there with ``patch -p1``. It also
writes ``build/eco/src/design.json``, whose paths point into the copy and stay
relative to the project root. The copy is made again only when the patch or
one of the copied files changes in content.

Build and checks
----------------

The revision's layout is written into ``build/eco/atu/`` by the layout ECO.
The targets below work on that folder and on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``eco-sources``
     - the patched copy of the sources in ``build/eco/src/``
   * - ``eco-synth``
     - synthesis of the patched RTL into ``build/eco/atu/1_synth.v``, with the
       base's script and settings
   * - ``equiv-eco``
     - the equivalence proof of ``build/eco/atu/6_final.v`` against the
       patched RTL, with scan held off
   * - ``eco-own``
     - the project's own sign-off checks and their self-tests on the
       revision, with results in ``build/eco/checks/``
   * - ``eco-handoff-check``
     - the hand-off checks of ``build/eco/atu/handoff/`` against the patched
       RTL and benches

The floorplan, placement and global route of the revision are the base's, so
the own figures read the base's power grid log and the timing report draws
the base's congestion map from ``build/atu/``. Set ``ECO_BASE_DIR`` when the
base build lies elsewhere.

The interface specification and the integration notes give the base's
IDCODE. The table above gives the revision's.
