===============
Trial placement
===============

The first synthesis of the full RTL (commit 5ca7cf7) was placed on the designed floorplan at
900 MHz, with scan flops swapped in after the floorplan and 16 chains stitched after global
placement.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement
     - 68,817 (placement buffers included)
   * - core
     - 204.9 × 136.6 µm, utilization 54.1%
   * - SLVT share
     - 4.3% of instances
   * - scan
     - 9,440 flops in 16 chains of 590, 1 lockup latch, no link across a bank column
   * - grid-only IR estimate
     - 1.02% on VDD, 0.83% on VSS
   * - WNS, TNS (``func`` and ``mbist``)
     - −33.6 ps, −170.4 ps
   * - hold, ideal clocks
     - −16.5 ps

The worst paths all end in the first floating-point stage of the lanes, for example::

   g_lane[2].u_lane.round_result[5]$_DFF_P_/D   required 1054.2  actual 1087.8  slack -33.6
   g_lane[0].u_lane.g_fp32[1].u_add.round_shift[0]$_DFF_P_/D          slack -14.1

Diagnosis and fix
=================

The lane's first stage held the exponent compare, the alignment shift and the mantissa add
of a single-path adder. The adder was split into a near path (subtraction with exponents at
most one apart, with a leading-zero count) and a far path (alignment with a sticky bit and
at most one bit of normalization). In the core pipeline, the request selected for S1 is now
registered, the line engine start and the round-robin update come from registered flags,
and each unit has its own copy of the slot phase (commit 67ad4a8).

The run met the issue's placement target (WNS no worse than −55 ps). Hold was not repaired
at this stage.
