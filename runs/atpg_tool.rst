==========
ATPG trial
==========

The open DFT toolchain fault-dft is the one ATPG tool that installs on the build machine. It
was tried on the base block's final netlist (``build/atu/6_final.v`` of the working build),
within an hour of tool time on 4 cores, of which about 30 minutes were used. It did not
generate a single pattern for the whole block.

Tool and preparation
====================

fault-dft 0.9.4 and pyverilog 1.3.0 were installed with pip into a Python 3.11 venv outside the
repository. The package wraps a compiled ``fault`` program, which reads the netlist with
pyverilog and simulates each test vector in a testbench of its own, compiled and run by Icarus
Verilog 13.0. ``fault atpg`` wants a combinational netlist, a Verilog cell model and the names
of the clock and reset ports. Its generator is pseudo-random. The deterministic generators that
its help names (Atalanta and PODEM) do not come with the package.

The tool's own cut step, which turns flops into ports, refused the ASAP7 scan flop in a
one-flop test netlist, because that cell has an inverted output only::

   $ fault cut --dff SDFHx1_ASAP7_75t_L --clock clk --reset rst_n --activeLow ...
   Error: Cell r1 missing either a 'D' or 'Q' port.

The netlist was therefore cut with Yosys. The filler and tap cells were deleted, and
``expose -evert`` replaced the 9,600 scan flops, the 182 flops outside the chains, the lockup latch, the
47 clock gates and the 13 macros by ports. Only the capture path was kept, so each flop left
its D pin as an output and its QN pin as an input, and its clock, scan enable and scan data
pins were dropped. The result has 45,431 gates, 9,832 inputs and 10,186 outputs. The tool's
testbenches name their signals by adding ``.gm`` to each port name, so the hierarchical port
names, which need escaping, were replaced by plain ones. The cell model is the platform's RVT
models, with copies renamed for the LVT and SLVT cells.

Runs
====

Every run was ``fault atpg -c cells.v --clock clk --reset rst_n --activeLow -v 4 -r 4 -m 99
--ceiling 8 NETLIST`` (``--ceiling 4`` for ``u_queue``) under ``taskset`` on 4 cores and
``timeout``, so that each of the four threads takes one vector at a time. With ``-m 0``, which
should stop after the first batch, the tool simulated nothing. When the whole block stalled,
three units were cut out of the same cut netlist by their instance names, with Yosys's
``submod``, to measure the time per vector.

.. list-table::
   :header-rows: 1

   * - Input
     - Size (gates, fault sites, outputs)
     - Time
     - Result
   * - whole block
     - 45,431, 207,774, 10,186
     - 23 min, stopped
     - netlist read in 5.5 min, first four testbenches still compiling after 17 min, no vector
       simulated
   * - ``u_overlap``
     - 1,017, 4,524, 2
     - 8.4 s for 8 vectors, about 4 s a vector
     - coverage 0.84%
   * - ``u_request_stage``
     - 788, 5,621, 706
     - 19.0 s for 8 vectors, about 9.5 s a vector
     - coverage 89.9%
   * - ``u_queue``
     - 3,137, 21,038, 1,387
     - 42.2 s for 4 vectors, about 42 s a vector
     - coverage 69.8%

The times per vector are per thread, with four vectors running side by side. ``u_overlap``
ends in one overlap flag, so random vectors seldom observe its comparators. The whole block's
run, and the ``u_queue`` run for comparison::

   Processing module atu…
   Found 207774 fault sites in 45431 gates and 20018 ports.
   Performing simulations…
   Initial coverage: 0.0%
   Command terminated by signal 15

   Found 21038 fault sites in 3137 gates and 3202 ports.
   Time elapsed: 42.16s.
   Simulations concluded: Coverage 69.84505%

Where it stalls
===============

Each vector gets a testbench that holds the netlist twice, forces every fault site in turn and
compares all outputs in one continuous assignment, a chain of ``||`` terms. For the block each
testbench is 36.7 MB (1.32 million lines), and after 17 minutes the Icarus elaborator was still
inside that assignment, about 13,900 stack frames deep. Icarus alone, given only such an
assignment, took 4.1 s, 33 s and 238 s for 1,000, 2,000 and 4,000 outputs, close to the cube
of the output count.

By extrapolation from these figures, which were not run at full size, the comparison alone
takes about an hour for the block's 10,186 outputs, and it is compiled again for every vector.
The tool's default first batch of 100 vectors would then take more than 25 hours on 4 threads.
Cutting the block into about 15 units the size of ``u_queue`` avoids that cost, but at 42 s a
vector, 100 vectors for each unit would still take about 4.4 hours, and the 0.84% of
``u_overlap`` after 8 vectors suggests that random vectors would need many more than 100.

Verdict
=======

fault-dft cannot serve this block. It cannot finish ATPG at this size within two hours, whole
or in units, and it reaches the block only through a netlist cut outside the tool. The block's
stuck-at coverage is therefore estimated by the fault-sampling method described in the
verification notes.

What failed or was not checked
==============================

* The whole-block run was stopped after 23 minutes, and no pattern or coverage figure exists
  for it. The figures beyond the measured units are extrapolations.
* The cut netlist treats every flop outside the chains, the clock gates' enables and the
  macros' pins as freely controllable or observable, which is more than the test hardware
  gives.
* The tool's fault sites are the cell pins and ports of the cut netlist, and each testbench
  forces them to one stuck value. Its coverage figures are therefore not comparable with a
  stuck-at coverage over both values.
* The pre-scan netlist (``build/atu/1_synth.v``) was not tried. Its 49,845 cells include 9,784
  flops, latches and clock gates, so once cut it would have about 40,000 gates and nearly as
  many outputs as the final netlist.
