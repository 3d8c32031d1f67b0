===============================
Metal ECO: IDCODE version 2
===============================

The metal revision advances the version field of the TAP's IDCODE from 1 to 2
(0x1A7B054B to 0x2A7B054B), so that a tester can tell it from the base at the
TAP. It is made from the signed-off base database by rewiring spare cells
only. The patch ``eco/idcode_v2.patch`` changes the RTL constant, the value
and version field that the testbench expects and the value of the MBIST proof
bench; ``make eco-sources`` applies it to a copy of the sources, and the base's
sources and scripts stay as they are.

Unless a figure names another run, it comes from ``make eco-layout`` and the
revision's whole sign-off run (``signoff run signoff/atu_eco.toml --record
-j 8``) on the working build, whose layouts the flow of commit ff4b10c rebuilds
byte for byte from a fresh clone (release 1.1 run).

Changed registers and new logic
===============================

``flow/eco_logic.py`` simulates the base layout's netlist and the patched
synthesis (49,824 cells by sign-off's count) over 4,096 random register states, inputs and macro
outputs, and compares the next state of each of the 9,737 registers that both
hold. Two differ, bits 28 and 29 of the TAP's data shift register, which load
the version field at Capture-DR:

.. code-block:: text

   eco logic: 9737 registers compared over 4096 random states, 2 with a changed next state
   eco logic: changed register u_tap.dr_shift[28]$_DFFE_PN0P_
   eco logic: changed register u_tap.dr_shift[29]$_DFFE_PN0P_
   eco logic: new logic: 4 gates of the patched netlist over 12 nets that the layout has
   eco logic: spare gates needed: 1 aoi22, 3 inv, 2 nand2, 3 nor2, 1 oai22

The walk back from each register's new data input stops at every net whose
values equal a net of the layout, or its complement, so the new logic reuses
the layout's capture, shift and status select terms. The four remaining gates
of the patched netlist are mapped onto the spare gate types by the logic
optimizer, into 10 gates. ``flow/eco_metal.tcl`` then puts each gate on the
nearest unused spare of its type, measured from the register that it serves:

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 16 34

   * - Spare
     - Type
     - Place (µm)
     - From its register
     - Inputs → output
   * - spare_02_inv_0
     - INVx1
     - 54.6, 16.3
     - 10.3 µm, bit 29
     - net2964 → eco_net_0
   * - spare_02_nand2_0
     - NAND2x1
     - 53.4, 16.3
     - 9.1 µm, bit 29
     - u_tap._0034_, net2961 → eco_net_1
   * - spare_02_nand2_1
     - NAND2x1
     - 53.7, 16.3
     - 9.4 µm, bit 29
     - eco_net_0, eco_net_1 → eco_net_2
   * - spare_02_aoi22_0
     - AOI22x1
     - 55.1, 16.3
     - 10.9 µm, bit 29
     - net2909, _03969_, u_tap._0033_, net3049 → eco_net_3
   * - spare_02_inv_1
     - INVx1
     - 54.8, 16.3
     - 10.5 µm, bit 29
     - eco_net_3 → eco_net_4
   * - spare_02_nor2_0
     - NOR2x1
     - 54.1, 16.3
     - 9.8 µm, bit 29
     - eco_net_2, eco_net_4 → eco_net_5 (D of bit 29)
   * - spare_02_nor2_1
     - NOR2x1
     - 54.4, 16.3
     - 9.2 µm, bit 28
     - u_tap._0033_, net2963 → eco_net_6
   * - spare_02_oai22_0
     - OAI22x1
     - 55.7, 16.3
     - 10.5 µm, bit 28
     - u_tap._0164_, u_tap._0032_, u_tap._0168_, _03968_ → eco_net_7
   * - spare_01_nor2_1
     - NOR2x1
     - 34.8, 16.3
     - 20.0 µm, bit 28
     - eco_net_6, eco_net_7 → eco_net_8
   * - spare_01_inv_1
     - INVx1
     - 35.2, 16.3
     - 19.6 µm, bit 28
     - eco_net_8 → eco_net_9 (D of bit 28)

Island 02 in the south strip, about 10 µm from the TAP's registers, held eight
of the gates. Its two NOR2 and two inverters were taken by then, so the last two
gates of bit 28 went to island 01, 20 µm away. The distances are Manhattan,
centre to centre.

The registers' data inputs move to eco_net_9 and eco_net_5. The four gates that
drove them before (``u_tap._0537_`` AO221x1, ``u_tap._0538_`` AOI21x1,
``u_tap._0539_`` OA332x1 and ``u_tap._0540_`` INVx1) then drive nothing. They
stay where they are, with their outputs disconnected and their inputs tied to
the nearest island's tie cell, so that they load no signal and no gate input
floats.

Nets and layers
===============

The ECO wires 24 nets again: the 10 new nets, the 12 nets of the layout that
now also reach spare inputs or no longer reach the replaced gates, and the tie
nets of islands 01 and 02. The four output nets of the replaced gates are
removed. Sign-off counts 28 rerouted nets. The incremental global route and the
detailed router, limited to M2 to M7, routed them with no violation left after
the router's first repair pass.

.. code-block:: text

   eco layers: 24 of the 24 rerouted nets carry wires in build/eco/atu/6_final.def
   eco layers: M1        24 nets
   eco layers: M2        24 nets
   eco layers: M3        17 nets
   eco layers: M4        17 nets
   eco layers: M5         9 nets
   eco layers: M6         3 nets
   eco layers: V1        24 nets
   eco layers: V2        17 nets
   eco layers: V3        17 nets
   eco layers: V4         9 nets
   eco layers: V5         3 nets

The changed layers are M1 to M6 and V1 to V5 (M1 for the pin access of the
rewired pins). M7 and V6 are not touched, and sign-off's ``frozen`` check holds
M8, M9, V7 and V8 unchanged.

Timing of the changed paths
===========================

Slack at the two data inputs, worst over the slow and fast corners, on the
base's sign-off parasitics before and on the revision's extraction after, in
the ``func`` mode. The worst setup path to both is the MBIST status bit from
the ``clk`` domain under its maximum delay, not a ``tck`` path.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Register
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``u_tap.dr_shift[28]``
     - +985.8 ps
     - +861.7 ps
     - +35.7 ps
     - +58.4 ps
   * - ``u_tap.dr_shift[29]``
     - +932.5 ps
     - +916.9 ps
     - +28.1 ps
     - +45.6 ps

Bit 28 lost 124 ps of setup, because its last two gates stand 20 µm away on
x1 spares. Its margin is large, and the whole layout's worst slacks are those
of the base.

Sign-off
========

The revision's configuration ``signoff/atu_eco.toml`` includes the same locked
limits and shared settings as the base, names the patched sources and
synthesis, and holds a ``[frozen]`` table that starts from the base's DEF and
keeps the base layers (cells and fill in place), pins, pin order, outline,
clock tree, ports and the layers M8, M9, V7 and V8. Its goals are no cell
added, removed, moved or resized, and at most 40 rerouted nets.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  gatesim      20 of 20 items passed, 1518 s
   PASS  slack        63 of 63 items passed, 638 s
   PASS  clocks       33 of 33 items passed, 2453 s
   PASS  drc          3 of 3 items passed, 1981 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS atu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release 1.1 run repeated this from a fresh clone with the release bars, on a byte for byte
equal layout, and gave ``SIGNOFF PASS atu_eco: 30 passed``, ``record`` included.

Figures: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
nets_rerouted 28; setup +40.1 ps and hold +2.8 ps over every mode and corner,
82.0 mW, IR drop 1.81%. ``record`` was not applicable because the run wrote
the revision's figures into ``runs/signoff.csv``.

The equivalence checker proved the revision's layout netlist equal to the
patched RTL (``make equiv-eco``, EQUIVALENT, about a minute). On the base's
netlist the same job gives no answer within its 1,800 s budget and names bits
28 and 29 of the data shift register as undecided, so a wrong IDCODE fails it,
though without a counterexample. The patched testbench passes on the patched
RTL, on the patched synthesis and on the revision's netlist (sign-off's
``bench`` and ``gatesim``), and fails in its ``tap`` and ``min_resets`` runs on
the base's RTL and netlist. ``make eco-own`` passed on the revision: the own
figures, the four-state check, the scan shift and capture simulations of all
16 chains, the MBIST proof with its 13 faulty runs and the timing report, each
with its self-test. ``make eco-handoff`` wrote the revision's views and their
checks passed, the TAP list giving IDCODE 0x2A7B054B.

Not checked
===========

The revision reuses the base's scan chains; its capture simulation compares
against the patched synthesis. No ATPG runs on either revision. The spare cells
that the ECO left unused stay tied as before, and the four replaced gates are
now spares of their own types, though the islands' list does not name them.
