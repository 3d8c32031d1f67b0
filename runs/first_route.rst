===========
First route
===========

The RTL of commit 67ad4a8 was taken through the clock tree, routing and GDS for the first
time, and sign-off's timing checks (``--only slack,electrical,clocks``) were run on the
routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis, after placement, after the clock tree
     - 49,997, 59,223, 67,205
   * - placed WNS, TNS (``func``, ``mbist``)
     - −28.0 ps, −114 ps
   * - global route
     - overflow 0, WNS −23.7 ps
   * - clock tree
     - mean arrival 275 ps on ``clk``, 280 ps on ``axi_clk``; macro clock pins within 21.4 ps
       of their flops
   * - routed (flow's own timing)
     - 0 router violations, WNS −1.1 ps, hold +5.5 ps at both corners

Sign-off found two faults:

* Setup of five AXI handshake outputs from ``axi_rst_n``: −94 ps at SS, −38 ps at TT,
  −3 ps at FF in ``func`` and ``mbist``. Synthesis had merged the test-mode reset bypass with
  the hold of the handshake outputs, so the raw pin reached the output ports through one
  OA222 gate, and the reset crossing check saw the raw pin at 44 AXI registers.
* Hold at FF: 294 endpoints, the fill data into the bank write pins, missed by up to 19 ps.

Fixes: the bypass multiplexer became a module of its own, kept through synthesis, and the
handshake outputs are now quieted from the synchronizer and hold registers alone (commit
a7c2285). The flow now times and repairs at both corners in every stage (commit b5c4e60).
