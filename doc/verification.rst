============
Verification
============

The unit is verified at four levels: a bit-exact reference model of the
operations, two Murphi models of the protocol and the pipeline, a
self-checking top-level testbench written from the specification, and checks
of the netlists and the layout. The sign-off command runs the testbench on the
RTL, on the synthesized netlist and on the routed netlist, and judges coverage
and mutants. This page lists what each part covers and what it leaves out.

Reference model
===============

``model/atu_model.py`` computes every format and operation of the
specification bit by bit, including FP32 and FP16 add with round to nearest
even and subnormals, minNum and maxNum, and UNORM and SNORM saturation.
``model/selftest.py`` compares it with independent computations (NumPy's
float16 and float32, and exact double arithmetic rounded to half), and fails
when run with ``--wrong``, which plants a wrong expectation.
``model/gen_cases.py`` writes the vectors in ``tests/cases/``, which the
testbench reads. The testbench also computes every operation itself, so the
two models check each other.

Protocol models
===============

``make model`` runs the Murphi models in ``formal/murphi/``. Their sizes,
state counts, run times, the rules they forced and the counterexamples that
became bench cases are given in that folder's README. The models need the
Debian package ``rumur`` and run outside CI.

Testbench
=========

The testbench ``tb/atu_tb.sv`` drives the request port, watches the response
port, models the L2 slice (delayed fills, write-backs that become visible only
at ``l2_wb_done``, ``l2_idle``, stray and stale fill beats), and drives the
AXI4-Lite and TAP ports. Every uncontended hit is checked for the fixed
latency of 7 cycles. ``tb/run.sh`` builds it as the sign-off command does and
runs its 13 runs and 48 power-ups, 61 in all. The sign-off command takes at
most 12 runs, so it runs the first ten, ``mbist_repairs`` (``mbist_flush``
followed by ``status_reset`` in one run) and the ``tms_after`` power-up with
seed 1, as listed under ``bench.plusargs`` in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - sustained FP16 add on every lane, all hits; prints
       ``FIGURE cycles_per_request`` and gives the activity for power
   * - ``random`` (seeds 1 and 2)
     - every format and operation with random masks, misses, evictions and
       response back-pressure, checked against the vectors and a final flush
   * - ``misses``
     - misses, dirty evictions, victim choice, stray fill beats, write-back
       ordering against re-reads, flush
   * - ``conflicts``
     - same-word and same-line traffic, parks and retries, a full queue behind
       a held fill, an unrelated hit behind two overlapping requests
   * - ``core_reset``
     - core reset alone in mid-traffic and in each cycle of a fill and of a
       write-back, stale fill beats, an access in the first cycle after reset
   * - ``axi``
     - registers, SLVERR, counters and their clear, format enables changing
       under parked requests, AXI reset and core reset alone in mid-flush
   * - ``min_resets``
     - every reset at its minimum length, alone and together, in each cycle
       of an AXI transfer
   * - ``tap``
     - IDCODE, BYPASS, unused codes, pause states, ``trst_n`` with ``tck``
       stopped, SCAN_MODE entry and exit with reset pulses before and after
       the last shift (case 5, below), AXI and core resets in SCAN_MODE;
       prints ``FIGURE scan_exit_open_cycles`` and ``FIGURE
       scan_exit_axi_edges``
   * - ``mbist``
     - MBIST started over the TAP during traffic, its status, the tag sweep
       after it, a second start as a run ends
   * - ``mbist_flush``
     - a flush written at every second ``clk`` cycle from 80 cycles before
       to 40 cycles after MBIST_ACTIVE is first read high, each in its own
       MBIST run on an empty store; FLUSH_BUSY must either clear with MBIST's
       own flush or stay set through the run and the tag sweep, both
       outcomes must occur, and the L2 must see no read or write-back;
       prints ``FIGURE flushes_joined`` and ``FIGURE flushes_waited``
   * - ``status_reset``
     - 27 MBIST runs, each followed by an MBIST_STATUS capture with ``rst_n``
       falling 18 to 96 ns into the scan in steps of 3 ns; every capture must
       give the run's result or zero, and the status must read zero after
       the reset; prints ``FIGURE captures_result`` and ``FIGURE
       captures_zero``
   * - ``status_reset`` with a stuck bit
     - the same with bit 30 of row 17 of queue macro ``g_queue[2]`` stuck
       at 1, so that every run fails in macro 12 at address 17 and each
       capture must give that result or zero
   * - ``power_up`` (seeds 1 to 16 in each of three orders)
     - power-up from a random register state with ``trst_n`` high and
       ``tck`` stopped, ``rst_n`` and ``axi_rst_n`` released 1 to 4 cycles
       apart in random order, and the TAP reset by ``tms`` 50 cycles after
       them (``tms_after``), by ``trst_n`` then (``trst_after``) or by
       ``tms`` while they are still low (``tms_before``); admission must
       open within 150 cycles but not before the tag sweep can have ended,
       and the AXI readies must rise within 4 ``axi_clk`` edges, each
       counted from the later of its domain's release and the TAP reset;
       requests, registers, counters, IDCODE and a flush follow

The design review table names the run that covers each finding. The
``mbist_flush`` and ``status_reset`` runs set the watchdog to 1,000 µs in place
of 400 µs.

Case 5 of the ``tap`` run checks the rule for leaving scan mode given in the
integration notes, section Scan mode. It enters SCAN_MODE, shifts, pulses
``axi_rst_n`` and ``rst_n`` and shifts again. After the exit both domains must
stay in reset, with their valid and ready outputs low, until each pin is
pulsed. It then enters SCAN_MODE again, shifts, pulses both pins with both
clocks running, and leaves with no further shift. Both domains must now leave
reset without a pulse. The AXI readies must rise within 4 ``axi_clk`` edges of
the falling ``tck`` edge in Update-IR, and admission must open within 150
cycles of it, but not before the tag sweep can have ended. A request in a
format that was disabled before scan mode must then be taken, and
FORMAT_ENABLE and STATUS must read their reset values. In the ``tap`` run of
``tb/run.sh`` the readies rose at the third ``axi_clk`` edge and admission
opened after 133 cycles. The exits by Test-Logic-Reset and by ``trst_n`` that
follow also shift before they leave, and both domains must stay in reset until
their pins are pulsed.

In each of the three orders of the ``power_up`` runs, 13 of the 16 seeds
brought the unit up with ``test_mode`` high, read from inside the unit in a
run of ``tb/run.sh`` made while the runs were written. The bench itself makes
every check at the ports, since the sign-off benches must not reach inside
the design. The power-up that the sign-off command runs starts with
``test_mode`` high.

Reset windows
-------------

A reset does not act at once (interface specification, sections Reset entry
and Power-up). At power-up the core and AXI ports are undefined until the
domain's synchronized reset is first high, just after the second edge of its
clock with the pin low. After a later fall of ``rst_n`` or ``axi_rst_n`` the
domain keeps running normally at the first two edges of its clock, and its
ports are forced low after that. The TAP has no window, since ``trst_n`` acts
without a clock, and neither has a domain in SCAN_MODE, whose reset pins
bypass the synchronizers. A check may therefore judge the ports at power-up
only once the synchronized reset has been high, and after a later fall it may
judge the two running edges as ordinary ones, or leave them out.

The bench counts reset epochs (``reset_count``): each edge of ``rst_n`` starts
one, counting from the first release, so the count is zero through the whole
power-up reset. ``RESET_EFFECT_EDGES`` (2) is the number of ``clk`` or
``axi_clk`` edges after a fall at which the domain still runs. The table gives,
for every check of the bench and its port models, when it judges, read from
``tb/`` of commit f13ee50. "Changed" marks the one check whose window release
1.2 got wrong.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Check (message) and model
     - At power-up
     - After a later fall of its domain's pin
     - Against the specification
   * - ``request accepted while none was presented``, request driver
     - judges only with ``req_valid`` high, which the bench raises after
       ``req_ready`` has first risen
     - at every edge; a request taken at the two running edges is accepted
       and then dropped with the others
     - right: these handshakes are ordinary
   * - ``request accepted after a core reset before l2_idle was high``,
       request driver
     - not armed: the first request comes after the reset, with the L2
       model's ``l2_idle`` high throughout
     - armed at the second edge with the pin low, until ``l2_idle`` is seen
       from the third edge after the release
     - right
   * - ``bench reused tag``, ``vector ... differs from the bench's``
       (status, old word, model word), request driver
     - judge the bench and the vectors, not the unit
     - the same
     - not a port check
   * - ``response changed before rsp_ready``, response monitor
     - from the first release of ``rst_n``
     - not for a response waiting at the fall; judged again for responses
       raised after the release
     - right, and leaves out the two running edges
   * - ``response with tag ... that no outstanding request has``,
       ``status ..., expected``, ``old word ... expected``, ``uncontended
       hit answered after ... cycles``, response monitor
     - from the first release of ``rst_n``; until then no response is taken
     - at every response taken, also at the two running edges, whose
       responses are complete
     - right
   * - ``core port active in reset``, port monitor
     - from the third ``clk`` edge with ``rst_n`` low, and in SCAN_MODE at
       once
     - from the third ``clk`` edge with ``rst_n`` low
     - right: the ports are forced low after the second edge
   * - ``AXI port active while it must be held in reset``, port monitor
     - only in SCAN_MODE, where the ports are held low at once
     - the same
     - right
   * - ``write-back before any line was written since the core reset``,
       port monitor
     - from the third ``clk`` edge after the first release
     - not while ``rst_n`` is low; from the third edge after the release
     - right
   * - ``read of line ... while its write-back awaits l2_wb_done``, L2 read
     - release 1.2: from the second ``clk`` edge, on reads taken from a
       unit still in its undefined state. Now: no read is taken before the
       first release, since the model holds ``l2_rd_ready`` low
     - at every read taken, also at the two running edges, where reads are
       ordinary
     - changed; right now
   * - ``l2_rd_valid or l2_rd_addr changed before l2_rd_ready``, L2 read
     - from the first release of ``rst_n``
     - not for a read waiting at the fall
     - right
   * - ``l2_fill_ready still low in the second cycle after a dropped beat``,
       L2 fill
     - only in the stray-beat phase of ``misses``, long after the reset
     - not for a beat dropped before the fall
     - right
   * - ``write-back beat changed before l2_wb_ready``, L2 write-back
     - from the first release of ``rst_n``
     - not for a beat waiting at the fall
     - right
   * - ``write-back beat ... of line ... arrived while line ... had beats``,
       L2 write-back
     - release 1.2: from the second ``clk`` edge. Now: no beat is taken
       before the first release, since the model holds ``l2_wb_ready`` low
     - only for a write-back opened after the fall; a write-back cut by
       the reset is discarded when another line or a repeated beat arrives
     - changed; right now, and lenient at the two running edges
   * - ``write-back beat ... of line ... out of order``, L2 write-back
     - release 1.2: from the second ``clk`` edge, which failed the 1 GHz
       grade's synthesized netlist from one random start. Now: no beat is
       taken before the first release
     - at every beat taken, also at the two running edges, where the
       write-back continues in order
     - changed; right now
   * - ``s_axi_bvalid without an open write``, ``s_axi_rvalid without an
       open read``, AXI master
     - from the release of ``axi_rst_n``, when the ports are still held low
       for two or three edges
     - not while ``axi_rst_n`` is low
     - right, and leaves out the running edges
   * - ``AXI port active while the AXI domain is in reset``, AXI master
     - from the third ``axi_clk`` edge with ``axi_rst_n`` low
     - the same
     - right
   * - ``write response before both address and data``, ``read data before
       the address was accepted``, ``write to ... not accepted``, ``no write
       response for ...``, ``read of ... not answered``, AXI master
     - no transfer is started before the release
     - a transfer is abandoned at the first edge with ``axi_rst_n`` low
     - right
   * - ``... of ...: response ..., expected ...``, ``read of ...: ...,
       expected ...``, ``... did not complete``, AXI master
     - on checked transfers only, which the runs start after the reset
     - the runs reset the AXI domain only during unchecked transfers
     - right
   * - ``tdo is ... outside a shift state``, ``instruction register
       captured ..., expected 001``, TAP driver
     - from the release of ``trst_n``; ``tck`` starts later
     - ``trst_n`` resets the TAP and the model's state at once
     - right: no window
   * - ``axi_rst is ... with test_mode high and axi_rst_n low``, ``AXI
       registers not at reset``, test mode check (``make test-mode-check``
       only)
     - only in SCAN_MODE
     - at every ``axi_clk`` edge in SCAN_MODE with the pin low
     - right: no window in SCAN_MODE
   * - scenario checks of the runs: L2 contents after a flush, L2 read
       counts, counters, FLUSH_BUSY, MBIST status and MBIST_ACTIVE, IDCODE,
       BYPASS, throughput, timeouts of the waits
     - at points that each run chooses after its resets have ended
     - the same; ``axi`` reads and writes registers 8 cycles into a core
       reset, and ``min_resets`` takes OKAY or SLVERR for a counter write
       cut by a core reset
     - right

The L2 model now behaves at power-up as an L2 slice held in the core's reset:
its ready outputs stay low until ``rst_n`` is first released, so it takes no
read and no write-back beat from a unit whose state is still undefined. It
draws its random ready values in every cycle as before, so the stimulus after
the reset is the same, and every check after the window is unchanged. After
later resets the model stays out of reset, as an L2 slice does, and judges
the two running edges as ordinary handshakes, which the specification allows.

Two weaknesses remain and are left as they are: the response and read
stability checks and the write-back line check do not judge the two running
edges after a fall, where the unit still runs, and the ``l2_idle`` rule is not
armed for the first request after power-up, where the model's ``l2_idle`` is
high anyway.

``make bench-selftest`` (in CI and the own checks) shows that the write-back
order check still judges after a reset. It copies the sources, applies
``tests/bench_selftest/writeback_beat_reset.patch``, a wrong write-back unit
whose beat counter keeps its value through a core reset, and runs the bench on
the copy. The ``core_reset`` run must fail with a beat out of order after the
first reset, and it does (``write-back beat 3 of line 04003b13 out of order``
at 23,312 ns); the other 12 runs pass. Of the 48 power-ups, 42 fail as well,
since the patched counter also keeps its random power-up value and the first
write-back starts at a later beat. With a harmless change in place of
the patch, the self-test fails, as it must, because the bench passes.

Sign-off figures
----------------

The mutant figures below come from ``signoff run --only mutants`` on commit
e01dda5, and the coverage figures from ``--only coverage`` on commit 708018c.
The release 1.2.1 run, on the testbench whose L2 model holds its ready outputs
low at power-up, gave the same figures with the same four survivors, for the
base and for the metal revision.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - mutants over all modules
     - 26 of 30
     - 29 of 30 caught
   * - mutants in control logic
     - 14 of 20
     - 17 of 20 caught
   * - line coverage
     - 90%
     - 98.9%
   * - branch coverage
     - 90%
     - 99.3%

Surviving mutants
-----------------

The sign-off mutants check leaves four survivors, the same four before and
after the test mode run below was added. ``make mutant-proofs`` settles them
where it can, outside CI, in about six minutes on four threads, and fails
while any proof is undecided. Each proof is a miter of one unit built twice,
from the RTL and from a copy with the mutation applied
(``formal/mutants/*.patch``). Yosys builds it with ``miter -equiv``, and SBY
proves it in prove mode with ABC ``pdr`` after signal correspondence, with z3
for traces. Both copies start from all-zero registers with reset asserted in
the first cycle, undefined values in the RTL are taken as zero in both, and
every other input is free unless an assumption below says otherwise. Clock
gates are mapped to enables, and ``scan_en`` is held low, as in every
functional mode. A proof that is not decided within 600 s fails. The limit
was 300 s until the response proof, which takes 165 s alone, ran past it on a
machine shared with a sign-off run. The response time below is from ``make
mutant-proofs`` on commit 11673b4 (7 minutes 15 seconds in all), and the retry
times from the same target on commit 0872601 (332 s in all, every proof and
self-test passing). On commit ec918d7, beside a CI run, the whole target passed
again in 448 s, with the response proof at 216 s and the retry proofs at 106
and 108 s.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Survivor
     - Unit
     - Result
   * - ``atu_response.sv`` line 107, response FIFO write pointer
     - slot control and response FIFO
     - equal at every output, proven in 165 s
   * - ``atu_queue.sv`` line 326, retry operation
     - slot control, request stages and conflict queue
     - equal at every output with the queue invariants assumed, proven in 63 s
   * - ``atu_queue.sv`` line 320, retry tag
     - slot control, request stages and conflict queue
     - equal at every output with the queue invariants assumed, proven in 66 s
   * - ``atu_reset_bypass.sv`` line 13, AXI reset pin in test mode
     - reset bypass
     - differs, caught by the test mode check

The mutation inverts bit 0 of the response FIFO's next write pointer at every
edge, but the pointer is used only to enable an entry in a cycle in which a
response can be written, and there the two pointers agree. With ``slot_last``
free, the proof of ``atu_response`` alone finds a difference 7 cycles after
reset, with ``slot_last`` held low throughout. That cannot happen at the top,
because the slot phase alternates from the release of the core reset
(specification, section Slots). The unit therefore contains the slot control
that makes the phase, and with it the two copies are equal.
``make mutant-proofs`` runs both proofs, and the one without the slot control
must find the difference.

The two retry buffer mutants load the buffer register in more cycles than the
RTL does, and the request stage reads the register only when a retry enters
S1. Their unit therefore contains the slot control and the request stages, so
that retries are started as at the top. The queue macros are outside the unit,
and their read data is constrained. It changes only at an edge after a queue
read, or while the queue is empty, which is the only time that MBIST can own
the macros (specification, section MBIST).

The two copies agree only in the states that the queue's bookkeeping allows,
and ABC does not find that bookkeeping by itself. Without it, neither miter is
decided within 300 s. The unit therefore states 17 invariants of the original
RTL (``formal/mutants/retry_unit.sv``), which are proven on their own and then
assumed of the original copy in both retry miters. The mutants depend on these:

* Admission keeps at most 16 queue words booked, counting the queue, the park
  in S2, the request in S0 and four words for a request admitted in the current
  slot. No allocation can therefore write the head entry while the queue holds
  a request.
* Every four entries from the head contain a last word, and so does the entry
  before the tail. The load of the retry buffer therefore reads the head request
  only, at most four words, and a completed retry moves the head to the next
  request.
* From the start of the load to the retry, the head entry keeps its tag and the
  retry tag equals it. Once the buffer is loaded, the queue is not empty and no
  read is issued, so the read data holds, and the retry operation equals its
  operation field.

The mutated tag follows the head entry, and the mutated operation follows the
read data, in every cycle but the one that starts the load. With the invariants
both hold the RTL's values whenever a retry enters S1.

``make mutant-proof-original-retry-invariants`` proves the invariants by
k-induction with z3. No invariant fails in the 16 cycles after reset, and all of
them hold after any cycle that starts in a state where they all hold. A copy
with a queue limit of 13 words instead of 12 (``selftest_queue_limit.patch``, a
deliberate test bug) must fail this proof, and it fails the admission invariant
14 cycles after reset. The base case and the induction step take a thread each,
so ``make mutant-proofs`` runs these two proofs first, two at a time.

Assuming the invariants in the miter is sound, because its original copy gets
the same inputs and the same read data constraint as in the invariant proof,
and the mutated copy constrains the read data in the same way. ABC unfolds the
assumptions into constraints again (``unfold -s``) and computes signal
correspondence under them (``scorr -c``). That leaves a constant miter output,
which ``pdr`` then proves. Both mutants are thus equal to the RTL at every
output of the unit from reset, with MBIST included, and no test can kill them
while the macros behave as constrained. They stay survivors of the sign-off
check for that reason.

The figures for these proofs are from ``make mutant-proofs`` on commit 0872601,
which passed as a whole in 332 s on four threads. The invariant proof took
54 s and its self-test 27 s, and the tag and operation proofs took 66 s and
63 s.

The AXI reset pin mutant really differs. The proof of ``atu_reset_bypass``
finds it at once, with ``test_mode`` and the pin reset high, and that input is
legal, since in SCAN_MODE the reset pins reset their domains directly
(specification, section TAP). The only effect is on the AXI registers while
test mode is on. Every valid and ready output is held low then, and the hold
flops reset the domain again when test mode falls, so no port shows the
change. The ``tap`` run therefore holds ``axi_rst_n`` low for 8 ``axi_clk``
cycles twice in SCAN_MODE, and ``make test-mode-check`` builds the testbench
with a white-box checker (``tb/atu_tb_test_mode_check.sv``) bound into the
design. At each ``axi_clk`` edge in that state the checker requires the AXI
reset to be asserted and FORMAT_ENABLE, the command pulses and the slave's
handshake registers to hold their reset values. It passes on the RTL with 16
edges checked in the ``tap`` run and 6 in the power-up, and fails
on the mutated copy with 56 errors, 32 of them in the ``tap`` run. The
sign-off benches must not reach inside the design, so the checker is not part
of them, and the sign-off check still counts this mutant as a survivor.

Both checks have self-tests, which ``make mutant-proofs`` runs too. Mutations
that change the outputs must make the proofs fail. A mutant that the testbench
kills, the response FIFO count rising in every cycle, fails the response proof
in 6 s. The retry operation taken from the wrong bits of a queue row and the
retry tag taken from the entry after the head fail the retry proof, with the
invariants assumed, in 78 s and 69 s on commit 0872601. The test mode check must
fail on the mutated copy, as above.

Memory test points
------------------

The memory test points act only in scan mode, where every valid and ready
output is held low and the chains, which exist only after placement, are the
way to the observe registers. The port-level testbench therefore sees little
of them, and ``make test-mode-check`` binds a checker into each of the 13
wrappers as well. It runs with every run of the testbench and checks:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - When
   * - the observe register takes the write data at the macro pins with the
       controls folded in as the specification's table gives them
     - at each ``clk`` edge of scan mode with ``scan_en`` low and the gate's
       enable flop set
   * - the observe register holds its value
     - at every ``clk`` edge with the gate's enable flop and ``scan_en`` low,
       in every run; the false path of the ``func`` and ``mbist``
       constraints into the observe registers rests on this
   * - the wrapper's read data is the observe register
     - while ``test_mode`` is high
   * - the wrapper's read data is the macro's own read data
     - while ``test_mode`` is low, in every run
   * - no chip or port enable of a macro is high
     - while ``scan_en`` is high

The ``tap`` run ends with a scan-mode phase: it enters SCAN_MODE with requests
in flight, drives random request pins while ``req_ready`` is held low, shifts
twice, pulses a core reset, then leaves scan mode and resets both domains, and
the port checks and the final flush apply after it. So that every control and
data bit of each wrapper is captured both low and high, the checker's
stimulus forces random values onto the wrappers' control and write data
inputs for 53 captures and 30 shift cycles of that phase, which the core's own
traffic in scan mode does not reach (such as bank address bit 7). The check
fails where a bit was not exercised both ways.

Five mutated copies of the RTL must trip the checkers, and do
(``make test-point-selftest-NAME``, run by the base's release run): the
bypass select inverted, the observe clock gate's enable held at 1, the gate's
enable flop inverted, bank address bit 7 left out of the fold, and a queue
read enable left on during shift.

In the base's sign-off of the release 2.0 run the testbench gave 98.9% of
lines and 99.3% of branches, as before, and caught 28 of 30 mutants drawn over
all modules (one more replaced as proved equal) and 17 of 20 in control logic,
against 29 of 30 and 17 of 20 in release 1.4. One of the 30 now falls in the
new logic and survives (mutant 3): ``observe_enable`` of tag wrapper 0
inverted, which clocks the observe register in functional operation and
freezes it in capture. No port shows that, as above, and the test mode check
catches the same mutation in every run (its self-test
``test-point-selftest-observe_enable_inverted``). The other survivors, 27, 100,
104 and 106, are those of release 1.4.

Code that no run reaches
------------------------

The mismatch branches of the MBIST comparators in the three memory wrappers
need a faulty macro, which the MBIST proof supplies and the testbench does
not. The ``default`` arm of the line engine's state machine is reached only
from an unused state code.

Netlist and layout checks of the project
========================================

These scripts cover what the sign-off command does not measure. Each has a
self-test that feeds it a bad input and expects it to fail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - ``xcheck``
     - a four-state simulation from X in which no control output is unknown
       after the minimum resets, on the RTL and on a netlist
   * - ``scan-shift``
     - a pattern shifted through all 16 chains of the stitched netlist and
       checked bit by bit against the chain definition
   * - ``scan-capture``
     - 12 random states shifted into all 16 chains of the final netlist,
       each followed by one capture edge on ``clk``, on ``axi_clk`` or on
       both (four patterns each) and shifted out. The synthesized netlist
       runs beside it, its registers set by name to the same state, with the
       same inputs and macro read data. Every unloaded bit must equal its
       next state, and at least 114,000 bits must be compared
   * - MBIST proof
     - MBIST through the TAP on a netlist, once clean and once for each macro
       with a stuck bit in its model; exactly that macro must fail, at the
       first address that holds the bit
   * - ``check-floorplan``
     - the die against the layout's outline, utilization, keep-outs, pin
       sides, the edge of every macro's pins, the bank arrangement (columns in
       the base, tiers in the square derivative), scan chains and routing
       layers of the placed design. Its self-test moves a request pin to the
       east edge, checks the layout against the other outline, turns a bank
       and raises the top signal layer
   * - ``timing-report``
     - the ten worst setup and hold paths of every mode by unit and stage,
       clock arrival and skew, the known risks and the request pins of the
       final layout; it stops where it cannot time the layout, on a missing
       input, missing parasitics or an unclocked register
   * - ``atpg-final``
     - stuck-at coverage on a sample of 2,000 fault classes, and the scan
       pattern set replayed serially through the TAP and the chains
       (section Stuck-at coverage)
   * - ``signoff-own``
     - all of the above on the final layout, with SLVT share, utilization,
       chain balance and the clock arrival of macros and port registers
   * - ``handoff-check``
     - the hand-off views: LEF against GDS and pin edges, the timing models
       against the flat block at SS and FF, the chain file against the
       netlist, and the TAP list against the RTL, the testbench and the
       interface specification (see the integration notes, section Hand-off
       views)

On the final netlist of the fourth sign-off run (commit 9bfc467),
``make scan-capture-final`` compared 115,200 bits with none wrong or unknown
in 12 s. About 22% of the clocked ``clk`` registers and 13% of the clocked
``axi_clk`` registers changed at each capture, and no register of the
unpulsed clock changed. Its self-test failed, as it must, on a copy of the
synthesized netlist with one inverter in front of a register made a buffer,
and on a chain file with two flops swapped.

Metal revision
==============

The metal revision (IDCODE version 2) is verified as the base is, on its own
patched sources and layout. The patched testbench passes on the patched RTL,
its synthesis and its layout netlist (sign-off's ``bench`` and ``gatesim``
under ``signoff/atu_eco.toml``), and fails in its ``tap`` and ``min_resets``
runs on the base. The equivalence checker proves the revision's layout netlist
equal to the patched RTL (``make equiv-eco``), and sign-off's ``equiv`` and
``rtl`` compare it with the patched synthesis and RTL. ``make eco-own`` runs
every check of the previous section on the revision, with the patched
synthesis as the scan capture reference and the patched MBIST proof bench.
Sign-off's ``frozen`` check holds the revision to the base's cells, fill,
pins, outline, clock tree and power layers. CI runs the lock, design and bench
checks of the patched sources.

1 GHz grade
===========

The 1 GHz grade has the RTL and testbench of the 900 MHz grade, so the
testbench, coverage and mutant figures above hold for it. Its own netlists are
checked as the base's are: sign-off's ``gatesim`` runs every testbench run on
its synthesized and final netlists, ``make grade-1ghz-own`` runs every check of
the netlist and layout section on its layout, and ``make
grade-1ghz-footprint`` holds its abstract to the base's outline and signal pins.
In release 1.2 all of these passed except one start of the gate-level
simulation: from the first of sign-off's random starts the synthesized netlist
came up with ``l2_wb_valid`` high, and the testbench's L2 model took and
rejected a beat at 1.5 ns, before the reset synchronizer had asserted the core
reset. The interface specification leaves the ports undefined until then
(section Power-up), and the L2 model judged write-back beats from the second
clock edge. With the L2 model holding its ready outputs low until the first
release of ``rst_n`` (section Reset windows above), all ten runs pass on that
netlist from that start, and sign-off's ``gatesim`` passes all 20 of its
items for the grade, the ten runs on each of the two netlists, each from three
random starts and from all ones (``signoff run signoff/atu_1ghz.toml --only
gatesim`` on the layout of run C, testbench of commit f13ee50; the one other
item then failed only because the pending row had nothing left to cover).

Square derivative
=================

The square derivative has the base's netlist, so the testbench, coverage and
mutant figures hold for it, and sign-off's ``gatesim`` runs the testbench on
its netlists. ``make square-own`` runs the floorplan check with its self-test,
the check of the feed points against the flow's bumps and every check of the
netlist and layout section on its layout. CI runs its flow through placement,
the equivalence proof of its placed netlist, its floorplan check and its
early sign-off run.

The hand-off timing models must lie within 2 ps on the optimistic side and
25 ps on the pessimistic side of the flat block. On runs S2 and S4 of the
derivative the SS model timed 11 of the AXI4-Lite read address inputs
(``s_axi_araddr``) 17.7 ps worse than the flat block, and the check failed.
The model agreed with the router's own timer on the flat layout to 0.2 ps
(``s_axi_araddr[0]`` on S2: 727.8 ps in the model, 728.0 ps in the router,
745.5 ps in OpenSTA). The two timers differ on the two ``AO332x1`` gates of
the read data multiplexer behind those inputs, 87.9 against 77.0 ps and 61.2
against 54.8 ps at the same input slew (97 ps) and load. A model written by
OpenSTA itself was tried on S2 and came out 18 ps optimistic on the L2 fill
address inputs, so the router's model is kept. On the signed-off layout S6 the
difference is 11.8 ps. The base of the release 2.0 repairs crossed the former
bound of 15 ps in the same way: its SS model timed ``s_axi_araddr[1]`` at 699.4
ps, the router 699.2 ps and OpenSTA 719.2 ps, with 19.6 ps of the difference in
the same two gates behind a 124 ps slew (97.2 against 84.1 ps and 60.8 against
54.3 ps). The bound is therefore 25 ps. It still rests on how these gates are
placed and loaded.

Stuck-at coverage
=================

No ATPG tool that the project can install finishes on a netlist of this size
(``runs/atpg_tool.rst``), so the stuck-at coverage is measured on a sample of
faults, with the project's simulator for fault simulation and a SAT solver
(PySAT's MiniSat) for the faults that random patterns miss. ``make atpg-final``
runs the method on the final netlist of a layout, in the own checks of all
four, and fails where the lower bound of the test coverage's 95% interval is
below 95% (``ATPG_MIN_COVERAGE``).

The fault universe is stuck-at 0 and stuck-at 1 at every signal pin of every
standard cell instance, the macros left out. Faults collapse by equivalence
in the usual way: an input at a value that forces the output of a
single-output cell (found from the cell's Liberty function) joins the output
stuck at the forced value, and the two ends of a net with one driver pin and
one load pin join. The sample is 2,000 classes drawn with seed 20261226
(NumPy's default generator), stratified by unit in proportion to the unit's
classes. A unit is the first level of the hierarchy, each generate instance
of a lane, bank, tag or queue memory is one of its own, the repair, clock and
scan buffers at the top form one, and the spare cells another.

The netlist is cut at the scan flops into two frames, a capture frame with
``scan_en`` low and a shift frame with it high. The loaded state and the free
inputs are the pattern's. The reset pins, ``trst_n``, ``tck``, ``tms`` and
``tdi`` are held as in scan mode, and the registers outside the chains (the
TAP, the six reset hold flops, the spare flops and the lockup latch) keep the
state that a simulation of the scan-mode entry gives them
(``scripts/test_mode_state.sh``). Macro read data is unknown (X), and the
memory test points' bypass replaces it with the observe registers in scan
mode, so no flop or output depends on it (the run proves that each bypass
output stays known while the read data is X). A flop takes
its next state only when its clock pulses, which the clock gates' enables
decide, so faults on clock nets and gate enables act as they do in the
netlist. A fault is detected where the fault-free and the faulty value at a
flop's next state, or at an output in the capture frame, are both known and
differ.

The simulator runs the frames four-state, 64 patterns to a word: 2,048 random
capture patterns, which pulse ``clk``, ``axi_clk`` and both in turn, and 64
shift frames. A fault detected in a shift frame is credited to the shift
cycles of the pattern set, since every load passes random data through every
scan path. Every sampled fault that they miss is proven on a dual-rail miter
of its cone (a fault-free and a faulty copy, with X as a third value): in the
capture frame, then in the shift frame, first with the macro read data
unknown and then free. The miter is written as clauses straight from the
netlist's signal graph and solved with a budget of 1,000,000 conflicts, so a
proof ends the same way on every run, whatever the load of the machine. Twenty
proofs of each run, ten satisfiable and ten not, are repeated by Yosys's
``sat`` command on a Verilog miter, and the two must agree. A capture pattern
found by a proof joins the set, with its other bits drawn at random, and it
counts only where simulation confirms that it is the first to detect a
sampled fault. The classes follow:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Class
     - Faults
   * - DT
     - detected in simulation by a random or a deterministic pattern, or by
       a shift frame
   * - UD
     - unused (no path to a scan flop, an output, a macro or a register, or
       the pin is unconnected, as at the spare cells), tied (held at the
       stuck value in scan mode) or redundant (no proof finds a pattern, even
       with the macro read data free)
   * - AU
     - reaching only macro inputs that no observe register takes (the tied
       write masks of the queue memories, and hold buffers between a macro
       pin and the branch to its observe register); acting only on the macro side of
       a read data bypass, which MBIST covers; detectable only with known
       macro read data; or reaching only registers outside the chains
   * - ND
     - a proof undecided within its conflict budget, or a proof's pattern
       that simulation does not confirm

Test coverage is DT / (sample − UD) and fault coverage DT / sample, each with
its 95% Wilson interval. Because the sample is drawn in proportion to the
units, the plain ratio estimates the coverage of the collapsed faults, and the
interval of the plain ratio is a little wider than the stratified one.

The pattern set holds the chain test, the random patterns that first detected
a sampled fault, the deterministic patterns and, last, the observe preload,
which sets every observe flop to 1 for the MBIST run that follows scan.
``scripts/pattern_replay.sh`` replays it serially on the netlist from the
scan-mode entry through the TAP, compares every bit that is not X, and fails
on any mismatch or unknown value. After the preload it leaves scan mode as a
tester does (TAP reset, both reset pins pulsed) and fails unless all 706
observe flops still hold 1 after 148 ``clk`` cycles.
``scripts/atpg_check.py`` counts every class, reason and unit of the fault
list again and holds the summary to them. Their self-tests must fail on a
summary that lost a class, a summary with one count raised, a fault list that
lost a row, a pattern file with one expected bit flipped, a preload that
leaves one observe gate's enable flop set, a gate set just
above the measured lower bound, and copies of the netlist with a fault
planted (a pin tied to the stuck value): a detected fault from the list, and
each polarity of a stuck-at on a bank's write data observe input and on the
observe side of a bypass multiplexer. They do. CI runs the whole method with
these self-tests, but without the gate, on 120 faults of the placed netlist.

In the release run of c5bc724 the base's test coverage is 98.37% (97.69 to 98.86) and its
fault coverage 90.65% (89.29 to 91.85), with 446 patterns. The revision, the 1 GHz grade and
the square derivative come to 98.31% (97.61 to 98.81), 98.22% (97.52 to 98.73) and 98.23%
(97.53 to 98.74) test coverage with 445, 442 and 472 patterns
(``runs/atpg_coverage.rst`` gives the figures by unit of an earlier release). Of the base's 2,000
classes, 30 are AU: 20 reach only the TAP and the other
registers outside the chains, 6 act only on the macro side of a
bypass multiplexer and 4 reach only macro inputs (the queue macros'
tied write masks, and hold buffers between a macro pin and the branch to its
observe register). No proof was left undecided, and the largest on the base took 3,625
conflicts of the 1,000,000 allowed. Every replay passed, the observe preload's
check included, and each planted fault at the test points made its replay
fail. In the release 1.4 run, on layouts without the test points, the base
had 82.62% (80.85 to 84.27), held back by 230 classes that reached only macro
inputs and 73 that needed known macro read data.

The method leaves the following weaknesses:

* Four-state evaluation of the cells' Liberty functions is pessimistic where
  an X reconverges, so a few detectable faults can count as AU or UD.
* The bypass multiplexers' macro-side inputs and select inputs are counted as
  AU or UD. MBIST covers the first kind. It covers a select stuck at its
  test-mode value only when every observe flop holds 1 as MBIST starts,
  which the pattern set's last load sets up (integration notes, section
  Stuck-at patterns).
* Only the sampled faults are targeted, so the coverage of the whole universe
  is an estimate with the interval above, and the pattern set is sized for
  the sample, not for the universe.
* The TAP is outside the chains and is tested through its own instructions
  (IDCODE, BYPASS), which this method does not count.
* Transition faults, capture at speed and bridging faults are not covered.
  The replay runs at zero delay with a slow capture edge.

Not covered
===========

* Zero-delay simulation cannot show a reset edge inside a flop's setup
  window. The synchronized assertion of every reset is covered by timing.
* The 32-bit error counters are not run to saturation.
* Stuck-at coverage is measured on a sample (section Stuck-at coverage
  above). Transition and bridging faults are not measured, and the capture
  simulation and the pattern replay run at zero delay with one slow capture
  edge, so capture at speed rests on timing.
* The SRAM models and timing views are the project's own and typical only,
  so macro timing and power are estimates.
