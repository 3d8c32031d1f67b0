=================
Integration notes
=================

The ``atu`` block is delivered as a hard macro with its layout, abstract,
timing models, netlist and test files. This page tells you what the partition
must provide around it and how to use each view. The ports and their protocols
are specified in the interface specification, and the figures below come from
the routed layout that ``make handoff`` was last run on.

Hand-off views
==============

``make handoff`` writes every view to ``build/atu/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``atu.gds``
     - layout; the SRAM macros keep their LEF outline, pins and
       obstructions, since the kit ships no layout for them
   * - ``atu.lef``
     - abstract: outline, signal pins at their edges, supply pins and
       obstructions
   * - ``atu_ss.lib``, ``atu_ff.lib``
     - timing models at SS (0.63 V, 100 °C) and FF, each written with one
       corner loaded, from the functional constraints without driving cells
   * - ``atu_ss.spef``, ``atu_ff.spef``
     - parasitics of the routed layout at each corner
   * - ``atu.v``
     - the scan-inserted netlist of the routed layout
   * - ``atu_func.sdc``, ``atu_shift.sdc``, ``atu_mbist.sdc``
     - the constraints of the three modes
   * - ``atu_scan_chains.tsv``
     - the 16 scan chains in shift order, with their scan-in and scan-out
       ports and lockup latches
   * - ``atu_tap_instructions.tsv``
     - the TAP instruction codes and data register lengths
   * - ``atu_clock_insertion.txt``
     - clock insertion delays at SS and FF

Clocks
======

The partition must drive ``axi_clk`` from ``clk`` through a divide-by-two
register, so that every ``axi_clk`` rising edge coincides with a ``clk``
rising edge. Paths between the two clocks are timed as synchronous, with no
synchronizer. The constraints assume that the divider adds 66 to 89 ps at SS
and 37 to 48 ps at FF to ``axi_clk``. If your divider is slower, the block
must be timed again with your figures.

The block's ``axi_clk`` tree is balanced to its ``clk`` tree, source latency
included. On the routed layout the mean arrival at the register clock pins is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 234.5 ps
     - 136.6 ps
   * - ``axi_clk``, with the divider's source latency
     - 272.4 ps
     - 152.9 ps

The port budgets of the specification count from the mean arrival of the
port's clock at the block's registers, so the partition's registers on these
paths must be clocked with the same insertion.

``tck`` is asynchronous to both and may stop. The tester drives ``clk`` and
``axi_clk`` in phase at 100 MHz during scan shift, and MBIST runs on ``clk``
at 900 MHz.

Resets
======

Each reset input is asynchronous. The block synchronizes ``rst_n`` and
``axi_rst_n`` in their own clocks for assertion and release, and ``trst_n``
clears the TAP directly. Hold ``rst_n`` low for at least 4 ``clk`` cycles,
``axi_rst_n`` for at least 4 ``axi_clk`` cycles, and ``trst_n`` for at least
10 ns, with the clocks running for the first two. After scan mode, pulse both
``rst_n`` and ``axi_rst_n``: each domain stays in reset until its own reset has
been pulsed.

L2 slice
========

Beyond the valid and ready channels, the L2 slice must provide two signals:

* ``l2_wb_done``, one ``clk`` cycle for each line whose four write-back beats
  it has taken, once a later read of that line returns the new data, in the
  order of the write-backs;
* ``l2_idle``, high only while it holds no read or write-back of this unit
  and has no fill beat or ``l2_wb_done`` pulse on its way.

After a core reset the block waits for ``l2_idle`` before it accepts
requests. An L2 slice that never raises it keeps ``req_ready`` low.

Test
====

Scan mode is entered through the TAP instruction SCAN_MODE. With ``scan_en``
high, the chains shift from ``scan_in[i]`` to ``scan_out[i]``. Each scan flop
shifts through its inverting output, so a bit is inverted at every flop, and
the chain file gives the order for pattern translation. MBIST is started and
read through the TAP instructions MBIST_START and MBIST_STATUS, and the
interface specification gives the status register layout.

In a capture cycle ``scan_en`` is low and ``clk``, ``axi_clk`` or both are
pulsed once. When both are pulsed they must rise together, as every
``axi_clk`` rising edge coincides with a ``clk`` rising edge in functional
operation. The TAP and the two reset hold flops are not in the chains, and the
TAP must keep SCAN_MODE through the test.

``make scan-capture-final`` simulates such cycles on the final netlist. It
shows that, for random loaded states and inputs, the capture paths of the
scan-inserted netlist compute the next state of the synthesized netlist, on
each clock alone and on both together across the lockup latch. It does not
measure fault coverage, it runs at zero delay with a slow capture edge, and
the testbench sets the macros' read data, so the macros and their inputs are
not observed. No ATPG is run, because none of the project's tools can run ATPG
on a netlist of this size. You must generate the production patterns from the
hand-off netlist and chain file.

Floorplan and power
===================

The block is a rectangle, long in the west-east direction. Requests enter on
the west edge, responses leave on the east edge, the L2 port is on the north
edge, and the AXI4-Lite port, the TAP, scan, clocks and resets are on the
south edge. Signals are routed on M1 to M7. M8 and M9 carry only VDD and VSS,
as straps that the partition's bumps, at a 50 µm pitch in a checkerboard,
feed from above.
