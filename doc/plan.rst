===========================
Topminnow-ATU specification
===========================

Topminnow-ATU is the typed atomic compare-exchange unit of a GPU memory
partition. One unit sits beside each L2 slice, and the GPU has 48 of them. The
unit executes 64-bit and packed-format image atomics at the memory side, so
the shader cores never pull the line. It keeps its own 16 KB line store,
applies the operation in four lanes, writes the new words back into the store
and returns the old values. Misses are filled from the L2 slice, and dirty
lines are written back to it.

The block is one flat level named ``atu`` in ASAP7. It runs at 900 MHz, with a
1 GHz speed grade from the same RTL (section Speed grades), and holds about
50,000 cell instances and 13 SRAM macros. Its ports, registers and
the order of events at each of them are given in the interface specification.
This document gives the function, the pipeline, the test features, the
floorplan, the power grid and the timing budgets, and derives the main sizes.

Function
========

A request names one 32-byte sector of a 128-byte line and up to four 64-bit
words in it. Word *j* of a request is word 4·\ *s* + *j* of the line, where *s*
is the sector. The unit looks the line up, reads the enabled words, applies
the operation to every channel of each word, writes the results and returns
the old words with the request's tag and a status.

Line store
----------

The store holds 128 lines of 128 bytes in 64 sets of two ways. Bits [5:0] of
the line address select the set and bits [31:6] are the tag.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Macro
     - Count
     - Use
     - Organization
   * - ``fakeram_256x64``
     - 8
     - data banks
     - word *w* of a line in bank *w* mod 8, at row {way, set, *w*/8}
   * - ``fakeram7_64x28``
     - 2
     - tags, one macro per way
     - row = set, holding {valid, dirty, tag[25:0]}
   * - ``fakeregfile_32x46``
     - 3
     - parked operands
     - one 138-bit row per queue entry across the three macros: operand 64,
       compare 64, op 3, format 3, half mask 2, word 2

Lane *j* of sector *s* reads bank 4·(*s* mod 2) + *j*. The four words of a
request therefore lie in four different banks, and lane *j* only ever uses
banks *j* and 4 + *j*. Every macro sits behind a wrapper that holds the MBIST
multiplexer on each input pin and forces the chip enable low while
``scan_en`` is high. The macros power up with random contents, which is why
the tag sweep described below follows every reset.

Operations and formats
----------------------

A lane decodes one stored 64-bit word into channels by format, applies the
operation to each channel with the old value *o*, the operand *a* and the
compare value *c*, and encodes the result. Channel 0 sits at the low bits.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Code
     - Format
     - Channels
     - Texel width
     - Legal operations
   * - 0
     - R64UI
     - 1 × 64
     - 64
     - all eight
   * - 1
     - R32UI
     - 2 × 32
     - 32
     - all eight
   * - 2
     - R32SI
     - 2 × 32
     - 32
     - all eight
   * - 3
     - R32F
     - 2 × 32
     - 32
     - CMPXCHG, XCHG, ADD, MIN, MAX
   * - 4
     - RG16F
     - 4 × 16
     - 32
     - CMPXCHG, XCHG, ADD, MIN, MAX
   * - 5
     - RGBA16F
     - 4 × 16
     - 64
     - CMPXCHG, XCHG, ADD, MIN, MAX
   * - 6
     - RGBA8 UNORM
     - 8 × 8
     - 32
     - CMPXCHG, XCHG, ADD, MIN, MAX
   * - 7
     - RGBA8 SNORM
     - 8 × 8
     - 32
     - CMPXCHG, XCHG, ADD, MIN, MAX

The operation codes are 0 CMPXCHG, 1 XCHG, 2 ADD, 3 MIN, 4 MAX, 5 AND, 6 OR
and 7 XOR. Each channel gets the following new value:

* CMPXCHG writes *a* where *o* equals *c* bit for bit, and keeps *o*
  otherwise. Floats are compared as bits: +0 and −0 differ, and a NaN equals a NaN with the same bits.
* XCHG writes *a*.
* ADD wraps modulo 2\ :sup:`64` for R64UI and modulo 2\ :sup:`32` for R32UI
  and R32SI. For the float and normalized formats see the next two sections.
* MIN and MAX compare unsigned for R64UI, R32UI and UNORM, and as two's
  complement for R32SI and SNORM. Floats follow the rules below.
* AND, OR and XOR work bit by bit, and exist for the integer formats only.

A word *j* is written only when bit *j* of the word mask is set and the status
is OK. For the formats with 32-bit texels, texel *k* of word *j* changes only
where bit 2·\ *j* + *k* of the half mask is set, and the other texel keeps its
old bits. The half mask is ignored for R64UI and RGBA16F.

Float add
---------

FP32 (R32F) and FP16 (RG16F, RGBA16F) add follow IEEE 754 binary32 and
binary16 with these rules:

* The sum is rounded to nearest, ties to even.
* Subnormal inputs are used as they are, and subnormal results are kept. No
  value is flushed to zero.
* A sum too large for the format becomes infinity of its sign.
* A NaN in either input, or the sum of two infinities of opposite sign, gives
  the canonical quiet NaN: 0x7FC00000 for FP32 and 0x7E00 for FP16. Input NaN
  payloads are not kept.
* An exact zero sum is +0, unless both inputs are −0, which gives −0.

Float min and max
-----------------

MIN and MAX on floats follow IEEE minNum and maxNum. Where exactly one input
is a NaN, the result is the other input, bit for bit. Where both are NaN, the
result is the canonical quiet NaN. −0 counts as below +0. MIN of +0 and −0 is −0 and MAX is +0, in either order. Infinities order as usual.

Normalized add
--------------

UNORM add is an unsigned 8-bit sum saturated to [0, 255]. SNORM add is a
signed sum clamped to [−127, 127]. ADD therefore never produces −128 (0x80),
although a stored −128 is read as −128, and MIN or MAX can return it.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the operation was applied
   * - 1
     - ILLEGAL
     - the operation is not legal for the format
   * - 2
     - DISABLED
     - the format's bit in FORMAT_ENABLE is clear

DISABLED takes precedence over ILLEGAL. The status is decided in S1 of the
pass that completes the request, so a request that parked uses the
FORMAT_ENABLE value of its last pass. A request with status 1 or 2 goes
through the pipeline like any other, may cause a fill, returns the old words
that it read and writes nothing. Each such response adds one to the matching
error counter at the edge after it enters the response FIFO (stage map, R),
even if a core reset later drops it before the handshake. A request with an empty word mask is legal,
returns zero old words with the status that the same rules give, and writes
nothing. The response returns the whole old word for every word in the mask,
whatever the half mask says, and zero for the other words.

Pipeline
========

Slots
-----

Every word of a request is read and written back on single-port banks, which therefore alternate between a read cycle and a write cycle. A slot
starts on every other ``clk`` edge, the slot edge. Edges below are counted
from the slot edge of the request in question, which for a new request is its
acceptance edge, edge 0. The banks are read on even edges and written on odd
edges. The tag macros are read on odd edges and written on even edges. After
a core reset the first slot edge is the second edge after the release.

Each slot has one owner, chosen in this order of priority: the line engine,
a retry of the oldest parked request, a new request. The owner of the slot at
edge 0 is chosen in cycle −2 from registered state only, and the choice is
registered at edge −1. ``req_ready`` comes from that register and is high only in cycle −1, before a slot edge whose slot goes to a new request.

A new request, and likewise a retry, is admitted only if the response path
has room for it. The response FIFO holds four responses and the output
register a fifth. A response credit is taken at edge 1 by a request that will
answer, given back one edge after its response handshake, and given back at
edge 3 by a request that parks. Admission requires that the credits in use,
plus one for the request in S0 if it will answer, plus one for the new
request, come to at most 5. With ``rsp_ready`` held high this allows one
request every two cycles.

A new request is also admitted only if room is reserved for every word that
can still park. Let *U* be the allocated queue entries, *P* the park buffer
words not yet written to the queue macros, *w*\ :sub:`a` the words of a new
request in S2 that parks and is allocated at the next edge, and
*w*\ :sub:`b` the words of the new request in S0. A new request is admitted
only if *U* + *w*\ :sub:`a` + *w*\ :sub:`b` ≤ 12 and *P* + *w*\ :sub:`a` +
*w*\ :sub:`b` ≤ 8, which keeps four queue entries and four park buffer rows
for the words of the request being admitted. A retry needs no new space,
since it keeps its entries.

``req_ready`` is also low while the core is in reset, during the tag sweep,
while a flush or the flush before MBIST is pending or running, and while
MBIST mode is set. Once a request has been accepted nothing delays it. The
pipeline never stalls S0 or S1, and a request that cannot proceed parks
instead.

Stage map
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - Stage
     - Edge or cycle
     - Place
     - Work
   * - IN
     - edge 0
     - west edge
     - request register, loaded from the port when ``req_ready`` is high,
       with no logic in front of it but the load enable
   * - S0
     - cycle 0
     - west band
     - tag read address to both tag macros, overlap comparators and the
       round-robin bit of the set
   * - 
     - edge 1
     - 
     - tag read, overlap flag registered
   * - S1
     - cycle 1
     - west band
     - tag compare, hit, way and status, park decision, dirty-bit write or
       victim invalidation, line engine start, and the bank address
       {way, set, *s*/2} and enables through the MBIST multiplexers
   * - 
     - edge 2
     - bank columns
     - bank read, tag write
   * - S2
     - cycle 2
     - bank columns
     - bank-to-lane multiplexer (lane *j* takes bank *j* for an even sector and bank 4 + *j* for an odd one), queue entries of a parked new request selected
   * - L1
     - edge 3, cycle 3
     - lane strips
     - lane input register and old-word register, then decode, integer
       operations, float exponent compare, alignment and add
   * - L2
     - edge 4, cycle 4
     - lane strips
     - float normalization and rounding, result select and encode, then the
       fill and MBIST multiplexers to the bank pins
   * - WB
     - edge 5
     - bank columns
     - bank write, response FIFO write, error event
   * - R
     - edge 6
     - east band
     - response output register, ``rsp_valid`` high from this edge, error
       counter update

A request meets another in the banks only when that one is a slot ahead. That
request is in S2 while the new one is in S0, and it writes at edge 3 of the
new request's count, after the new request's tag read but before any later
slot reads. The overlap check exists for this case.

Hit latency
-----------

The latency of a request is the number of ``clk`` cycles from its acceptance
edge (``req_valid`` and ``req_ready`` high) to the edge at which its response
is taken (``rsp_valid`` and ``rsp_ready`` high). On an uncontended hit with
``rsp_ready`` held high the latency is exactly 7 cycles, whatever fills,
parks, retries or flush traffic surround it. An uncontended hit is a request
that does not park, and whose response finds no older response waiting in
the response FIFO. The requirements allow at most 11, and the partition's
return path counts on the figure being fixed. The testbench asserts it for
every uncontended hit in every run (``FIGURE hit_latency_cycles``).

With ``rsp_ready`` high the unit sustains one four-word request every two cycles on hits
(``FIGURE cycles_per_request``, at most 2.0).

Overlap, park and retry
-----------------------

Two requests overlap when they name the same line, the same sector and at
least one common word, counting only words whose mask bits are set. In S0 a
new request is compared with every valid queue entry, whether its row is
still in the park buffer, in the queue macros or in the retry buffer, and
with the slot one ahead, whether or not that slot parks. A retry is the oldest parked request. It is compared only with the slot one ahead, and
only if that slot did not park. Seventeen comparators see the registered
address in this one cycle. Two copies of the address, sector and mask
registers feed eight queue comparators each, and the overlap flag is
registered before it drives the park decision, the queue and the pipeline
valids.

A request parks when it has words and either overlaps or misses. A request
with an empty word mask never parks, never misses and never causes a fill.
A parked new request allocates its words at the tail of the queue, lowest word first. They are selected in S2 and written at edge 4. The queue is a circular buffer of 16 word entries in age
order, with the line address, sector, word index, tag and grouping flags in
flops, and the 138-bit rows in the queue macros (entry *e* at row *e*). The
rows go first into the park buffer, eight rows of flops, and from there into
the queue macros one row per cycle, oldest first, since each macro has one
write port. The park buffer thus holds two four-word requests. A park buffer
of one request would lower ``req_ready`` in every other slot even with an
empty queue, and halve the throughput.

Only the oldest parked request retries. Its rows are read into the retry
buffer, four words of flops, one row per cycle once each has been written to
the macros. It retries when all its words are in the retry buffer, the line
engine is idle and a response credit is free. At most one retry is in
flight, and the next attempt starts at the earliest three slots after the
previous one. A retry that hits and overlaps nothing completes, and frees its
entries at edge 3. A retry that misses or overlaps again stays at the head with its entries and keeps its age. Retrying younger requests first can
livelock, and strict age order also means that a request never passes an
older parked request that overlaps it. The order between requests that do not
share a word is free, and a hit may pass a parked request to another word of
the same line.

Line engine
===========

The line engine fills one line at a time. It starts in S1 of a request that
misses, has words, and is the oldest parked request: a retry, or a new
request while the queue is empty and no park is being allocated. That request parks, and the engine works for it. A filled line therefore stays until that request has used it.

#. In the same S1 the victim way is chosen. Way 0 is taken if it is invalid,
   else way 1 if it is invalid, else the way that the set's round-robin bit
   names. The bit is cleared by a core reset and flips each time it is used.
   The victim's tag and dirty bit have been read at edge 1, and its tag is
   written invalid at edge 2. Every later request to the victim line misses
   and parks.
#. If the victim is dirty, the engine waits until its write-back buffer is
   free and fewer than four write-backs are pending, then reads the 16 words
   in two engine slots, eight banks in each. The victim's last write by the
   pipeline comes from the slot one ahead at edge 3, and the first engine
   slot reads at edge 6 at the earliest, so no further wait is needed. The
   words go to the L2 as four write-back beats in order. Beat *b* carries
   words 4·\ *b* to 4·\ *b* + 3.
#. It requests the new line from the L2, but not while a write-back of that
   same line is pending. The L2 may therefore serve reads and write-backs in
   any order and never returns a line older than one that the unit has
   written.
#. Each fill beat that matches takes one engine slot and is written at that
   slot's odd edge, into four banks. Beats may come in any order.
#. After the fourth beat is written, one more engine slot writes the tag
   valid and clean, two slots after the last fill write. No request can hit
   the line before all of its words are in the banks. The engine is idle from
   that tag write on, and the request it worked for retries.

A request with at least one word enabled that hits sets the line's dirty bit
at edge 2 if the line is not yet dirty, the status is OK and it overlaps
nothing. A request with status ILLEGAL or DISABLED parks, misses and fills
like any other, but never sets the dirty bit. The tag macros take at most one
write on an even edge, in this order of precedence: the tag sweep, an engine
tag write, then a request's dirty-bit write or victim invalidation.

``l2_wb_done`` carries no address. The unit keeps up to four pending
write-backs in order and matches each pulse to the oldest. A pulse with no
write-back pending is ignored. Fill beats that carry another line address, or
a beat number that has already arrived, are accepted and dropped, and so is
every beat that comes while no read is outstanding. Once admission runs, only a faulty L2 can send such a beat, and the check is a second line of defence. The protection after a core reset is the wait for ``l2_idle``,
because a beat with the expected address can still be left over from a read
issued before the reset. The L2 protocol and its ordering rules are given in
the interface specification.

Flush
-----

A flush is started by writing the FLUSH bit over AXI. The first ``clk`` cycle
of the command sets FLUSH_BUSY, unless it is already set, and stops admission
from the next slot choice. A request can therefore still be accepted at the
edge that ends the first cycle with FLUSH_BUSY set, and it completes before
the walk. Retries go on until the queue is empty. Every accepted and parked
request completes, and its misses are filled. Once the pipeline, the queue and
the retry buffer are empty and the engine is idle, the engine walks the store.
Responses waiting in the response FIFO do not delay the walk. For each set in
turn one engine slot reads both tags and writes both invalid, and each valid
dirty way is written back. At the end the walk waits until every write-back
has received its ``l2_wb_done``. Then FLUSH_BUSY clears and admission resumes.

A flush written while FLUSH_BUSY is set is ignored. A flush written while the
core is in reset is refused. A flush written during the tag sweep or during
MBIST after its own flush waits until they are over, and then walks the store,
which holds no valid line.

Tag sweep
---------

After every release of the core reset, after leaving scan mode and after
MBIST, the 64 rows of both tag macros are written invalid on 64 consecutive
slot edges. The sweep then waits for ``l2_idle`` high, through one register,
before admission opens. During the sweep no read is outstanding, so
``l2_fill_ready`` is high and every fill beat is dropped, and ``l2_wb_done``
finds no write-back pending. With ``l2_idle`` already high, the first request
can be accepted about 132 cycles after the core reset ends.

Resets
======

The unit has three resets, all active low. Each domain keeps working while
another is in reset, and no port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Reset
     - Domain
     - Minimum low time
     - Effect
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (4.44 ns)
     - clears the pipeline, queue, line engine, response FIFO, counters,
       flush state and MBIST results, drops requests in flight, parked
       requests, responses not yet taken and every line in the store, and
       ends with the tag sweep
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles (8.89 ns)
     - clears the AXI slave, drops a transfer in progress and sets
       FORMAT_ENABLE back to all formats enabled
   * - ``trst_n``
     - ``tck``
     - 10 ns
     - clears the TAP asynchronously, selects IDCODE and clears
       ``test_mode``, also with ``tck`` stopped

``rst_n`` and ``axi_rst_n`` are asserted and released through a two-flop
synchronizer in their own clock domain. Both edges are synchronized. The reset then reaches each register on a clock edge and never inside its setup window. The registers use a synchronous reset from the synchronizer output,
because the kit's scan flops have no asynchronous reset. One edge with the
synchronized reset high clears every register of the domain, pipeline
valids, queue, handshakes and all.

The minimum low time of these two resets follows from that path. The first
synchronizer flop samples the pin, and an edge that comes close to the pin's
fall or rise may resolve either way. A low time of *n* cycles therefore gives
at least *n* − 1 edges that certainly see the reset, and the synchronized
reset is high for at least as many cycles, two edges later. Every register
clears at the first edge of that time. The synchronized core reset must also
last a whole ``axi_clk`` cycle, which is two ``clk`` cycles, so that a command
pulse from the AXI domain (flush or counter clear) that starts as the reset
arrives also ends inside it and is lost, not taken after the release. Three
cycles of low time are the least that give this, and the minimum of four
keeps one cycle of margin. The AXI reset has the same synchronizer and the
same figure in its own clock. One edge would clear its registers, and the
other cycles are margin for the synchronizer. The core reset need not wait for
the L2, since the tag sweep and the wait for ``l2_idle`` clear that side after
the release.

``trst_n`` needs no clock. Its 10 ns covers the distribution of the reset net
to every TAP register and to ``test_mode``, which the constraints bound to
that figure, and the cells' own minimum pulse width many times over. A reset
of the TAP alone does not stop an MBIST run that has started, and leaves its
results readable.

A core reset alone keeps the AXI slave working. While the core is in reset,
STATUS.CORE_IN_RESET reads 1, the counters read 0, and writes of CONTROL or of
a counter are refused. A read sampled at the first edge that shows
CORE_IN_RESET set may still return the count from before the reset, since the
counters clear at that edge. An AXI reset alone leaves the core, its counters
and a running flush untouched.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 900 MHz
     - core clock, period 1.111 ns
   * - ``axi_clk``
     - 450 MHz
     - made by the partition by dividing ``clk`` by two, with rising edges on alternate ``clk`` rising edges
   * - ``tck``
     - 25 MHz
     - TAP clock, asynchronous to both

``axi_clk`` enters on its own port. The constraints define it on that port with
twice the period of ``clk`` and its rising edges on every other ``clk`` rising
edge, and give it a source latency that covers the clock-to-output delay of
the partition's divider, 37 ps at the fast corner to 89 ps at the slow one.
The divider lies outside the block, so the clock is defined on the port and
not generated from ``clk``. Both clocks are timed together, and AXI and core
registers exchange data without synchronizers. The block balances the
``axi_clk`` tree to the insertion delay of the ``clk`` tree, and the
integration notes publish both insertion delays from the routed block. The
only crossings are between ``tck`` and ``clk`` (``mbist_go``, the MBIST status
and ``test_mode``) and the asynchronous reset pins.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - ``func``
     - functional traffic at 900 MHz, ``scan_en`` low, ``test_mode`` low,
       with ``mbist_active`` changing at speed as MBIST takes and returns the
       macros; the MBIST controller's operation registers are false paths to
       the macros, which the ``mbist`` mode times
   * - ``shift``
     - scan shift with ``scan_en`` and ``test_mode`` high, ``clk`` and
       ``axi_clk`` driven by the tester at 100 MHz, ``tck`` idle
   * - ``mbist``
     - MBIST running at 900 MHz on all 13 macros, with both inputs of every
       wrapper's multiplexers and ``mbist_active`` timed

Test
====

TAP
---

The TAP is an IEEE 1149.1 state machine on ``tck`` with a 3-bit instruction
register. It follows the structure of the reference BSDL model of the part's
1149.1 port (sections INSTRUCTION_OPCODE and IDCODE_REGISTER), with IDCODE
selected after reset and BYPASS for every code without a function. Three user
instructions start MBIST, read its status and enter scan mode. ``tdo``
changes on the falling edge of ``tck``. The TAP is not scanned, and
``trst_n`` clears its registers and ``test_mode`` directly. The instruction
codes, the IDCODE value and the data register layouts are given in the
interface specification.

MBIST_START sets a flag in the ``tck`` domain when the state machine enters
Run-Test/Idle with that instruction loaded. The flag stays set until the next
Update-IR, of any instruction, or a TAP reset, and the core sees its rising
edge through a two-flop synchronizer. MBIST_STATUS captures the status
register. Its done bit crosses to ``tck`` through a two-flop synchronizer, and
the other fields are captured only while the synchronized done bit is high.
Those fields change only while a run has the macros, which is long after done
has fallen at the run's start, and a core reset clears done but leaves them,
so they hold still whenever they are captured.

SCAN_MODE drives ``test_mode`` from Update-IR until another instruction is
updated or the TAP is reset. While ``test_mode`` is high:

* both reset synchronizers are bypassed, and ``rst_n`` and ``axi_rst_n``
  reset their domains directly from the pins,
* every valid and ready output is held low,
* every memory wrapper returns its observe register as read data (section
  Memory test points).

When ``test_mode`` falls after a scan shift, the core and the AXI domain both
stay in reset, with their valid and ready outputs low, until ``rst_n`` and
``axi_rst_n`` respectively have been pulsed low. You must pulse both. In each
domain a flop that is not scanned notes every shift (``test_mode`` and
``scan_en`` high at a clock edge), and only a pulse of the domain's pin, seen
by its synchronizer, clears it. Two further flops, set asynchronously by
``test_mode``, hold the domain in reset while ``test_mode`` is high and
release it two clock edges after ``test_mode`` has fallen and the shift flop
is clear. So when ``test_mode`` falls with no shift since the last pulse, as
it can after a power-up with ``trst_n`` high and a later TAP reset, the domain
is reset once more and comes out of reset at a clock edge, followed by the tag
sweep as after any core reset.

MBIST
-----

One March C- controller in the ``clk`` domain tests all 13 macros at once at
900 MHz. It runs the elements {up w0} {up r0, w1} {up r1, w0} {down r0, w1}
{down r1, w0} {up r0} with solid backgrounds from one shared 8-bit address
counter. Each macro takes part only at the addresses below its depth (256, 64
and 32 rows). Each wrapper compares its own read data, and keeps a fail flag
and the first failing address.

A run has these phases:

#. The synchronized rising edge of the MBIST_START flag asks the core to
   stop. Admission stops, and every accepted and parked request completes.
#. The store is flushed as by the FLUSH command, and no dirty line is lost.
#. MBIST takes the macros and runs. It destroys the contents of every macro.
#. The tag sweep runs, and admission resumes after it.

The status register reads the results from done until the next start or
core reset, and zero at other times. The fail flags, addresses and pass bit
themselves are cleared only when the next run takes the macros. A start that arrives
while a run is in progress, from the stop request until done is set, is
dropped, and you must load MBIST_START again after the run has ended. A start
during a tag sweep is kept, and the run begins after the sweep and the wait
for ``l2_idle``. March C- makes 10 operations at each of 256 addresses, 2,560
in all, plus a few cycles to start and end, and the drain, the flush and the
tag sweep add to that. The bench's ``mbist`` run holds MBIST_ACTIVE high for
at most 3,840 cycles of a run. The macro numbering of the status register is
given in the interface specification. The proof runs MBIST on the final
netlist once clean, when every macro must pass, and then once for each macro
with a stuck bit injected into its model, when exactly that macro must fail at
the first address that holds the bit.

Scan
----

Every core and AXI register becomes a scan flop after synthesis. The TAP and
the six flops that hold each domain in reset after test mode are not scanned. Clock gates are ICG
cells behind a wrapper, with ``scan_en`` as their test enable.

* There are 16 chains, stitched by placement after a first global placement.
* The longest chain is at most 2% longer than the shortest.
* A lockup latch (``DLLx1``) sits at every change between ``clk`` and
  ``axi_clk`` in a chain.
* A chain is stitched within one region of the floorplan and never hops
  across a bank column, to avoid wires over the banks.
* No chain ends on the first flop of a synchronizer.

The chains invert, because ASAP7's scan flop has only an inverted output. The flow
writes the chain definitions (order, scan-in, scan-out and lockup latches) as a
hand-off file.

Memory test points
------------------

Production test needs a stuck-at test coverage of at least 95% at the lower
bound of its 95% interval, measured on a sample of 2,000 collapsed fault
classes of each final netlist (verification notes, section Stuck-at coverage).
Seen from the chains, a macro is a black box. Without help, the logic that
drives a macro's inputs can't be observed in a capture cycle, and the logic
behind its read data gets unknown values. Each of the 13 wrappers therefore
holds an observe register as wide as its read data, and a bypass that returns
that register as the wrapper's read data while ``test_mode`` is high.

* The observe register is made of ordinary scan flops in the ``clk`` domain,
  behind a clock gate of its own whose test enable is ``scan_en``. The gate's
  enable is ``test_mode`` retimed by one ``clk`` flop in the wrapper, because
  ``test_mode`` comes from the ``tck`` domain and the enable of a clock gate
  must change only just after a ``clk`` edge. The observe register is clocked
  only in scan mode and costs no power in functional or MBIST operation, where
  it keeps its last value.
* Its data input is the write data at the macro pins, after the MBIST
  multiplexers. The macro's control inputs (address, chip or port enables and
  write enable, also taken at the pins) are folded into the low bits by XOR,
  one control bit to one data bit, so that a fault on any of them flips one
  observe bit.
* The wrapper's read data is ``test_mode ? observe : macro read data``.
  ``scan_en`` plays no part in the selection, because the read data must be
  known in the capture cycle, where ``scan_en`` is low.
* The MBIST comparator reads the wrapper's read data after the bypass. MBIST
  runs with ``test_mode`` low, so it compares each macro's own read data, and
  a stuck input of the bypass on the macro's side fails MBIST like a stuck bit
  of the macro.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 10 10 10

   * - Wrapper
     - Count
     - Observe bits 0 and up take, by XOR
     - Observe flops
     - XOR gates
     - Bypass multiplexers
   * - ``atu_bank_ram``
     - 8
     - ``ce``, ``we``, ``addr[7:0]``
     - 64 each
     - 10 each
     - 64 each
   * - ``atu_tag_ram``
     - 2
     - ``ce``, ``we``, ``addr[5:0]``
     - 28 each
     - 8 each
     - 28 each
   * - ``atu_queue_ram``
     - 3
     - ``wen``, ``ren``, ``waddr[4:0]``, ``raddr[4:0]``
     - 46 each
     - 12 each
     - 46 each
   * - all
     - 13
     -
     - 706
     - 132
     - 706

Each wrapper also holds the enable flop of its observe clock gate, 13 in all.
The other observe bits take the write data alone. The write mask of the queue
macros is tied high and is not observed.

In a capture cycle (``test_mode`` high, ``scan_en`` low, one clock pulse) the
macros are enabled as the logic drives them and may be written, since their
contents no longer reach the logic. The enable flops are in the chains, so a
pattern loads each one, and an observe register whose enable flop holds 1
takes the values at the macro pins. The logic behind the macros sees the
contents that were shifted into the observe registers. During shift the wrappers hold every chip
and port enable low as before, so the macros keep their contents, and the
observe registers shift with the rest of their chains.

The test points add 719 scan flops to the 9,600 of release 1.4. The 10,319
flops make 16 chains of 644 or 645 flops (0.2% apart), stitched by placement
as before, with lockup latches where a chain changes clock. By the cell areas
of the library (scan flop 0.365 µm², AO22 0.131 µm², XOR 0.131 µm², clock gate
0.262 µm²) the test points add about 376 µm² before hold repair, which raises
the base's placed utilization from 49.9% to about 51.2% of its frozen core
(28,673 µm²), inside the 53% −6/+3 window of the floorplan check. The
derivatives' cores take the same cells.

The functional cost is one multiplexer level on every macro read path, and
one more load on every write data and control net at the macro pins. An
``AO22x1`` in RVT takes 51 to 59 ps at the slow corner with 1.4 to 2.9 fF of
load, about 60 ps with the 5% derate, and an SLVT one about 40 ps. In the
release 1.3 sign-off the read paths had the slack below at 900 MHz, and the
1 GHz grade has 111 ps less. With 60 ps taken off, every read path keeps at
least 59 ps at 1 GHz (estimate).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Read path
     - 900 MHz, release 1.3
     - 1 GHz, release 1.3 less 111 ps
     - 1 GHz with the multiplexer
   * - bank read data to the lanes
     - 579 ps
     - 468 ps
     - 408 ps
   * - bank read data to the MBIST comparison
     - 364 ps
     - 253 ps
     - 193 ps
   * - tag read data to the park decision
     - 361 ps
     - 250 ps
     - 190 ps
   * - tag read data to the bank addresses, with the XOR load on the address
     - 238 ps
     - 127 ps
     - about 59 ps

The read data of banks 2 and 3 also runs to the write-back register across
up to 200 µm of wire (220 µm in the square derivative), which the multiplexer
now drives instead of the macro. The write data path from the lanes to the
bank pins is the tightest path class of both grades. On bits 0 to 11 the added
load is an XOR input (0.91 fF), elsewhere a flop input (0.51 fF), which costs
5 to 10 ps with its wire. The release 2.0 run records give the measured slack
of every one of these paths.

The ``func`` and ``mbist`` constraints hold ``test_mode`` low by case analysis,
as they do already, because SCAN_MODE is never the current instruction in
either mode. The multiplexers then pass only the macro read data, and the
paths from the observe registers are not timed there. The observe registers
are not clocked in these modes either, since their clock gate's enable flop
and test enable are both low. The enable flop is a register to the static
timer, which therefore propagates ``clk`` through the gate, so the two modes
declare a false path to the observe registers' data inputs. (With
``test_mode`` on the gate's enable directly, case analysis would stop the
clock there and leave 706 registers unclocked, which the timing checks
refuse.) Without it, these never-used endpoints would be about 22 ps tighter
than the bank write data pins they sit beside, and the repairs would spend
cells on them. A testbench assertion checks in every run that no observe
register changes while ``test_mode`` and ``scan_en`` are both low.

The ``shift`` mode holds ``test_mode`` and ``scan_en`` high. The scan flops
keep the setup and hold arcs of their data inputs, so the capture paths are
timed at 100 MHz as before, the paths from the observe registers through the
bypass and the paths into the observe registers included.

A stuck-at-1 fault on the select input of a bypass multiplexer can't be seen
in scan, where ``test_mode`` is always high. In functional operation it ORs
the observe bit into the read data. MBIST catches it only while the observe
bit is 1, so the production test ends its scan part with a load that sets
every observe flop to 1 before it leaves SCAN_MODE and starts MBIST. The
observe registers keep that value while ``test_mode`` is low, and the first
read element of March C- then fails the affected macro.

Floorplan
=========

Core size
---------

The plan's cell estimate is 10,000 scan flops (3,650 µm²), 40,000 other cells
(2,800 µm²) and 1,100 flops of park and retry buffers (400 µm²), with 15% added
by repair and the clock tree, which gives 7,880 µm². The macros take 6,100
µm² (eight banks of 16.72 × 42.0 µm, two tag macros of 14.63 × 6.0 µm and three
queue macros of 6.08 × 16.8 µm). At 53% utilization the core needs
(7,880 + 6,100) / 0.53 = 26,380 µm². At 1.5:1 this is a core of about
199 × 133 µm, long in the west-east direction.

The synthesized netlist of RTL freeze has 7,668 µm² of cells once its flops
are counted as their scan twins. On the first routed layouts, repair, the
clock trees and the hold fixes grew that by 17%, not 15%, and a core sized by
the plan's figure came out at 57.8% on the final layout. The outline is
therefore frozen at

(7,668 × 1.17 + 130 µm² of well taps + 6,100) / 0.53 ≈ 28,670 µm²,

a core of 207.414 × 138.240 µm at 1.5:1, rounded to whole sites and row
pairs. The die adds a 1.08 µm margin for the pins on each side and measures
209.574 × 140.400 µm. The run records give the utilization that each layout
reaches.

Regions
-------

Every signal pin of a data bank lies on one 42 µm edge, on M4. The banks stand
in four columns. Column *j* holds bank *j* above bank 4 + *j*, mirrored so
that their pins face east into lane strip *j*. Bank data thus crosses no other bank.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - west band, 35 µm
     - request pins and input register, S0 and S1 logic, queue flops, park and
       retry buffers, with the three queue macros and the two tag macros
       stacked against the west edge, pins facing east
   * - columns and lane strips
     - column 0, lane 0, column 1, lane 1, column 2, lane 2, column 3 and
       lane 3, each column 16.72 µm wide and each strip a quarter of the
       remaining width (about 23 µm in the trial floorplan)
   * - east band, 10 µm
     - response register, response FIFO and output register at the east edge
   * - north strip
     - L2 beat registers and the line engine, whose fill and write-back words
       run to and from the lane strips on M5 and M7
   * - south strip
     - AXI slave, TAP, MBIST controller, scan ports, clock and reset pins

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - request port
   * - east
     - response port, toward the return crossbar
   * - north
     - L2 port
   * - south
     - AXI4-Lite, TAP, scan, clocks and resets

Signals are routed on M1 to M7, and M8 and M9 carry only power. The macros
block M1 to M4. Wires cross them on M5 to M7, with M6 the only horizontal layer over them. The macros' clock pins are disconnected before clock tree
synthesis and joined to the register tree after it, with their arrival within
30 ps of the flops they exchange data with.

Wires over the bank columns
---------------------------

A column of two banks with the 2.16 µm gap between them is 86.2 µm high,
which gives 1,346 M6 tracks at the 64 nm pitch. The M6 power straps take
about 13% of them, and with a third kept as the router's margin about 780
remain for signals. Data flows west to east, and the wires that cross column
*k* on M6 are these:

* the lane inputs of every lane *j* ≥ *k* (operand 64, compare 64, op 3,
  format 3, half mask 2, valid and write), 138 wires a lane, since lane *j*
  lies east of column *j*,
* the address and enables of every column *j* ≥ *k*, about 12 wires a column,
  since the bank pins face east,
* the shared MBIST bus to the bank wrappers, about 22 wires,
* the old words of every lane *j* < *k* on their way to the response
  register in the east band, 64 wires a lane.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 10 11 11 12 20

   * - Column
     - Lane inputs
     - Bank controls
     - MBIST
     - Old words
     - Total
     - Share of 780
     - Trial global route
   * - 0
     - 552
     - 48
     - 22
     - 0
     - 622
     - 80%
     - 414
   * - 1
     - 414
     - 36
     - 22
     - 64
     - 536
     - 69%
     - 321
   * - 2
     - 276
     - 24
     - 22
     - 128
     - 450
     - 58%
     - 306
   * - 3
     - 138
     - 12
     - 22
     - 192
     - 364
     - 47%
     - 188

Column 0 is the most loaded. The MBIST fail flags and first failing addresses
run south to the controller inside the lane strips, and the fill and
write-back words run north, on the vertical layers. Neither crosses a column.
The congestion map of each global route counts the M6 wires level with each
column. A trial route counted fewer than the estimate, since some wires pass
north or south of the stacks.

Spare cells
-----------

The layout carries spare cells so that a late functional fix can be made in
metal alone, by rewiring gates that already stand in the base layers. They
serve no function of the design. Each island holds one row of 13 cells, 5.35 µm
wide:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1, INVx1
     - 2 each
     - any small function, and polarity
   * - AOI22x1, OAI22x1
     - 1 each
     - two-level and-or logic, a changed condition
   * - XOR2x1
     - 1
     - a compare or a parity bit
   * - AO22x1
     - 1
     - with one of the inverters on the select, a 2-to-1 multiplexer, which
       ASAP7 lacks as a cell
   * - BUFx2
     - 1
     - a long ECO net, or a repeater
   * - DFFHQNx1
     - 1
     - a new register of clk
   * - TIELOx1
     - 1
     - holds every spare input of the island low

A typical fix changes a condition or a constant in one or two registers and
needs 3 to 10 gates, so each island holds one such fix and a nearby island
a second. The logic that fixes most often touch lies in every region: the
lanes, the request stage and queue in the west band, the response in the east
band, and the TAP, AXI and MBIST registers in the south strip. The islands
are therefore spread evenly over the standard-cell area rather than grouped.

The pitch follows from the cost of an ECO net. A spare of size x1 loads about
6.4 ps/fF at the slow corner, and a routed wire adds about 0.17 fF/µm, so each
micrometer of ECO net costs about 1.1 ps. At a pitch of about 20 µm no cell is
more than about 10 µm from an island along either axis, so an ECO net runs at
most about 20 µm and costs at most about 20 ps. That is small against the
setup margin of most paths, though not against the tightest lane paths, which
a metal fix should avoid.

The placement adds the islands after global placement, before legalization,
along seven lines 18.0 µm apart between bands of 6 µm left free at the core
edges for the port cells. Along each line, every stretch free of the macros
and their keep-outs takes islands about 20 µm apart, so that each lane strip
and band has its own. This gives 45 islands: 10 in each of the north and
south strips, and five each in the west band, in lane strips 0 to 2, and in
the strip of lane 3 with the east band. The 585 spare cells are 1.0% of the
instances and take 65 µm² (0.23% of the core).

The islands are placed first and fixed, and legalization moves the logic
around them. Every spare input is tied to its island's tie cell and every
output is left open. The gates, the tie cells and the tie nets are marked
dont_touch, so that repair leaves them alone. The flops are clocked by clk
and are not marked, so that the clock tree builder takes them as sinks, and
they stay out of the scan chains, which are stitched before the islands are
added. The scan, floorplan and utilization checks count the spares apart from
the functional cells.

Power grid
==========

The grid feeds both rails from bumps at a 50 µm pitch over the block, with
VDD and VSS alternating in a checkerboard. The first column of bumps stands
over the west band, its pads flush with the west edge of the core, and the
first row 28 µm above the south edge, so that a VDD bump sits over the tag and
queue macros. The sign-off analysis feeds each bump at the points where its
net's M9 straps cross a 16 µm square centred on it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - Role
   * - M1, M2
     - horizontal
     - 0.018 µm
     - 0.54 µm
     - rails along the rows
   * - M5
     - vertical
     - 0.12 µm
     - 5.4 µm
     - straps, at 1.08 µm over the banks and 0.54 µm over the tag and queue
       macros to reach their M4 supply pins
   * - M6
     - horizontal
     - 0.288 µm
     - 5.4 µm
     - sparse straps, since M6 is the only signal layer across the banks;
       1.08 µm over the tag and queue macros
   * - M7
     - vertical
     - 0.544 µm
     - 10.8 µm
     - straps; 2.16 µm over the tag and queue macros
   * - M8
     - horizontal
     - 1.6 µm
     - 5.2 µm
     - mesh, power only, VDD and VSS 1.0 µm apart
   * - M9
     - vertical
     - 1.6 µm
     - 5.2 µm
     - mesh, power only, VDD and VSS 1.0 µm apart

Derivation
----------

The requirements limit the static drop to 3% per rail at 1.25 times the
workload's power. Static drop is linear in current, and sign-off computes it
at the workload's power, so the limit is 3% / 1.25 = 2.4%, or 16.8 mV of the
0.70 V typical supply.

The workload's power is 33.6 mW in the macros (8 × 3.5 mW in the banks,
2 × 1.0 mW in the tags and 3 × 1.2 mW in the queue macros) and an estimated
20 mW in the logic, so 53.6 mW or 77 mA over about 0.027 mm². That is 2.0
W/mm² on average, and about 5 W/mm² over a bank. Each rail has six bumps over
the core, each serving about 5,000 µm² and 13 mA.

Most of the drop arises in the M8 and M9 mesh, where each bump's current
spreads out from its 16 µm square. Treat the two layers as a sheet whose
resistance is the metal's sheet resistance times the ratio of pitch to width.
For current *I* drawn evenly from a disc of radius *R* = 40 µm around a source
of radius *r* = 9 µm, the drop is *I* · *R*\ :sub:`sheet` / 2π ·
(ln(*R*/*r*) − 1/2), about 0.16 · *I* · *R*\ :sub:`sheet`. M8 and M9 have 0.4
Ω per square. With 1.6 µm straps at a 5.2 µm pitch the sheet is 1.3 Ω per
square, and 13 mA gives about 2.7 mV (0.4%) on average. The bank field draws
two and a half times the average density and the bumps near the edges serve
uneven areas. A mesh model with the power of each region put in its place
reads about two and a half times that: 1.0% on VDD with the bumps centred on
the core, and 1.7% at the worst alignment of the 50 µm array. The difference
is the margin for the partition's bump placement.

Below the mesh, each strap carries the current of its band over half its span
to the next layer up. The M1 and M2 rails, the M5 straps over the banks and
the M6 and M7 straps add under 0.3% together at a bank's density. The vias
between the layers add little, since each M8 and M9 crossing holds over a
hundred cuts. The total stays under 2.0% at the worst alignment, within the
2.4% limit.

Sign-off computes more power than this. Its workload power on the first
routed layouts was 82 mW, of which 74 mW was in the macros, because it adds
each macro's Liberty power at the workload's activity to the specification's
figure. The tag and queue macros then draw about a third of the power from a
sixth of the core. Through the core grid alone their current met only two or
three M6 straps and one M7 strap of each net, and the first layout dropped
3.47% on VDD and 2.45% on VSS at the west edge. The tag and queue macros
therefore have dense M5 to M7 straps of their own up to the mesh, and the
bump array is placed with a column over them. With both changes the flow's
grid-only estimate, at sign-off's macro power and the kit's sheet
resistances, reads 1.52% on VDD and 1.59% on VSS, and the run records give
sign-off's figure.

The straps are 1.6 µm wide, the width that is known to pass the kit's rules
on M8 and M9. Above 1.0 µm of width, parallel straps must stand 1.0 µm apart,
so VDD and VSS alternate with 1.0 µm gaps, and each net covers 31% of each
layer. The grid-only estimate of the flow on the trial floorplans,
with the macros at their workload power and the logic spread over the well
taps, reads about 1% on either rail, in line with the mesh model. All these figures are estimates, since the macro power is given
and the logic's placement is not yet known. Sign-off's drop on the routed
block is given in the run records.

Timing budgets
==============

Sign-off times setup and hold at the slow corner (SS, 0.63 V, 100 °C) and hold
also at the fast corner, in all three modes, with 33 ps of setup and 8 ps of
hold uncertainty. It derates data and launch clock paths by 5% late and the
capture clock by 5% early. A stage then leaves a nominal delay *d* with
1.05 · *d* ≤ 1,111 − 33 − 0.10 · *I*, where *I* is the clock insertion delay
common to launch and capture. With *I* about 200 ps, a stage leaves about
1,008 ps, and each further 100 ps of insertion costs about 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Path
     - Nominal budget at the slow corner
   * - one stage
     - about 1,008 ps
   * - request input to its register
     - 1,111 − 555 − 33 = 523 ps before derates, so the register stands at
       the west edge
   * - response register to output
     - 1,111 − 500 − 33 = 578 ps before derates, so the register stands at the
       east edge
   * - L2 port, both ways
     - 1,111 − 445 − 33 = 633 ps before derates
   * - AXI4-Lite ports
     - 2,222 − 1,000 − 33 = 1,189 ps before derates
   * - TAP inputs
     - 40 − 16 = 24 ns at the inputs, and 4 ns for ``tdo``, which leaves on
       the falling edge
   * - tag read to bank address pin (S1)
     - 218 ps clock to output in the typical-only model, which sign-off
       derates by 10% to 240 ps, then compare, way select, MBIST multiplexer
       and wire to column 3, and 50 ps of setup, leaving about 718 ps for the
       logic and wire (estimate)
   * - bank read to lane register (S2)
     - 240 ps of clock to output, the bank-to-lane multiplexer and a few µm of
       wire in the lane strip (estimate)
   * - lane, two stages (L1, L2)
     - about 2,016 ps for decode, float add, rounding, encode, the fill and
       MBIST multiplexers and the wire back to the bank pins, with 50 ps of
       setup at the bank (estimate)

The figures marked as estimates rest on the typical-only SRAM model. The
macro pins also need about 50 ps of hold at every corner, which the hold
repair supplies with a few buffers on each input.

At most 28% of the instances may be SLVT cells, for the leakage budget.

Speed grades
============

The block is built in two speed grades, 900 MHz and 1 GHz, because the L2
clock of the GPU is binned. Both grades come from the same RTL and the same
constraint files, and the 1 GHz grade drops into the floorplan of the 900 MHz
grade. Every target of this specification applies to both. The metal revision
(integration notes, section Revisions) exists for the 900 MHz grade only.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - 900 MHz grade
     - 1 GHz grade
     - Note
   * - ``clk``
     - 1.111 ns
     - 1.000 ns
     - core clock in ``func`` and ``mbist``
   * - ``axi_clk``
     - 2.222 ns
     - 2.000 ns
     - ``clk`` divided by two
   * - ``clk``, ``axi_clk`` in ``shift``
     - 10 ns
     - 10 ns
     - tester clock
   * - ``tck``
     - 40 ns
     - 40 ns
     - asynchronous

The constraints take the core period from the variable ``ATU_CORE_PERIOD``
(1111 or 1000 ps). The AXI period, the scan ports' share of the core period
and the bounds on the TAP and reset crossings follow from it. Sign-off sets
the variable in each mode of a grade, and make exports it to the flow. The
outside delays of the ports keep their picosecond values, because the
crossbar's and the L2's wires do not shorten with the grade.

Port budgets at 1.000 ns
------------------------

The table gives what is left for the block's own logic on each port path at
the slow corner. The derates take 5% of the path and about 13 ps of the
capture clock, which stands about 260 ps after the edge (5% of that). The
figures in brackets are those of the 900 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Path
     - Outside delay
     - Uncertainty
     - Derates
     - Left for the block
   * - request input to its register
     - 555 ps
     - 33 ps
     - 34 ps
     - 378 ps (484 ps)
   * - response register to output
     - 500 ps
     - 33 ps
     - 36 ps
     - 431 ps (536 ps)
   * - L2 port, both ways
     - 445 ps
     - 33 ps
     - 39 ps
     - 483 ps (588 ps)
   * - scan ports in ``func`` and ``mbist``
     - 500 ps, half the period
     - 33 ps
     - 36 ps
     - 431 ps (484 ps)
   * - AXI4-Lite ports
     - 1,000 ps
     - 33 ps
     - 61 ps
     - 906 ps (1,117 ps)
   * - TAP ports
     - 16 ns
     - 33 ps
     - under 1 ns
     - about 23 ns (the same)

A register-to-register stage leaves about 900 ps of nominal delay at 1.000 ns,
against about 1,008 ps at 1.111 ns. The worst paths of the 900 MHz layout run
through the lanes' float adders and from the lanes to the bank write data.

Power and drop
--------------

The macros' workload power scales with the clock. Each data bank is taken at
3.89 mW, each tag macro at 1.12 mW and each queue macro at 1.34 mW, 37.4 mW in
all against 33.6 mW at 900 MHz. The logic's estimate grows by the same ratio to
about 22 mW. Static drop is linear in current, so the grid-only estimate of
the floorplan (1.52% on VDD, 1.59% on VSS) rises by about 11%, to about 1.7%
and 1.8%, within the 2.4% limit. These are estimates on the typical-only SRAM
model, and the run records give sign-off's figure.

What the grades share
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Shared by both grades
     - RTL, pipeline and hit latency (7 cycles), constraint files, die and
       core outline, macro placement, power grid and bumps, pins and pin
       order, the spare-cell plan, the scan structure (16 chains of 644 or 645
       flops with the memory test points, one lockup latch) and the test
       procedure
   * - Own to each grade
     - synthesis, placement, clock tree, repair, hold cells and threshold
       mix, hence the netlist, the order of the flops in the chains, the
       timing models and the clock insertion

Threshold flavours
------------------

At most 28% of the instances may be SLVT cells, in either grade. The repairs
choose the flavour of each cell by its slack, and the own figures report the
share by unit. In the 1 GHz grade's layout (run record of the grade) the share
is 3.67%: the four lanes hold 1,801 SLVT cells (6 to 8% of each lane, 3.06% of
all instances), the cells that repair added at the top level 297 (0.50%), and
the error counters 55 (0.09%). The rest of the share is under 0.01% per unit.
The 900 MHz grade uses 3.21%, nearly all of it in the lanes as well. The
ceiling leaves room for about 14,000 more SLVT cells, enough to take every
lane's adders to SLVT if a later grade needs it.

Implementation
--------------

The 1 GHz grade is synthesized for 1.000 ns. Its floorplan copies the pins of
the 900 MHz floorplan shape for shape, because the pin placer follows the
netlist. Its repairs time the memory wrappers' MBIST inputs, which the
functional constraints leave to the ``mbist`` mode, as every layout's repairs
now do.

Square derivative
=================

A derivative of the memory partition gives the unit a square slot beside its
L2 slice. The derivative, ``atu_square``, lays out the netlist of the 900 MHz
grade with its constraints on a square die. RTL, netlist, constraints, limits,
modes, ports, hit latency and test structure are the 900 MHz grade's. Only
the outline and what is laid out on it change. Every other target of this
specification applies unchanged, including setup and hold in every mode at SS
and FF, the port budgets, the drop, the routing layers, the SLVT share, the
scan chains, the MBIST proof on the final netlist, the macro clock arrival
(design review DR-14) and the spare cells. The repairs time the memory
wrappers' MBIST inputs from the first run, as in the 1 GHz grade. Design
review DR-21 to DR-29 apply to this section.

Outline
-------

The die is square and no larger than the block's 209.574 × 140.400 µm
(29,424 µm²), so that the same netlist stands at the same utilization. With
the block's 1.08 µm pin margin, a core of 169.020 × 169.020 µm (3,130 sites,
313 row pairs) gives a die of 171.180 × 171.180 µm, 29,302.6 µm², 0.4% less
than the block's. The core is 28,568 µm² against the block's 28,673 µm². The
synthesized netlist (7,668 µm² of cells after the scan swap, 6,100 µm² of
macros) fills 48.2% of it before taps, against 48.0% in the block. The memory
test points add about 376 µm², which makes 49.5% and 49.3%.

Arrangement
-----------

The block's scheme of four columns of two stacked banks, each with its lane
strip to the east, needs the width. At a 169.020 µm core, after the 35 µm
west band, the 10 µm east band and four 16.72 µm columns, the four strips
would be 14.3 µm each, below the 16 µm that the floorplan allows a lane. The
square core has height to spare instead (169 µm against two stacked banks'
86.2 µm). The derivative therefore puts the banks in two tiers and gives each
lane a strip between its own two banks.

* Each tier holds, from west to east, bank *j* with its pins east, lane strip
  *j*, bank 4 + *j* with its pins west, a 2.16 µm gap with two banks back to
  back, bank *j* + 1 with its pins east, lane strip *j* + 1 and bank 5 + *j*
  with its pins west.
* Lanes 0 and 1 are in the north tier and lanes 2 and 3 in the south tier, at
  the same x, so the core still holds four columns of two banks.
* The north tier is turned upside down. A bank's address, enable and clock
  pins are the top 4 µm of its pin edge and its read data the bottom 18 µm,
  so both tiers turn their controls toward the channel between them and
  their read data toward the outer strips.
* The queue and tag macros are stacked against the west edge as in the
  block, centred on the channel, pins east.

Lane *j* uses only banks *j* and 4 + *j* (section Line store), so every bank
read and write stays inside one strip, and no bank data crosses another bank.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Region
     - Size, µm
     - Contents
   * - west band
     - 35.000 wide
     - request pins and input register, S0 and S1, queue flops, park and
       retry buffers, queue and tag macros
   * - bank
     - 16.720 × 42.000
     - four in a tier
   * - lane strip
     - 27.486 wide, 23.486 with rows
     - lane *j* between banks *j* and 4 + *j*, two in a tier
   * - back-to-back gap
     - 2.160 wide
     - nothing, since the rows are cut 2 µm around every macro
   * - east band
     - 10.008 wide
     - response register, response FIFO and output register
   * - north strip
     - 31.44 high
     - L2 beat registers, fill and write-back paths, line engine
   * - north tier
     - 42.00 high
     - banks 0 (R180), 4 (MX), 1 (R180), 5 (MX), lanes 0 and 1
   * - channel
     - 33.06 high
     - room for the lanes of both tiers and west-east wiring clear of the
       banks
   * - south tier
     - 42.00 high
     - banks 2 (MY), 6 (R0), 3 (MY), 7 (R0), lanes 2 and 3
   * - south strip
     - 20.52 high
     - AXI slave, TAP, MBIST controller, scan, clock and reset pins

The widths add up to the 169.020 µm core, and so do the heights. The floorplan
script chooses this arrangement from the outline, giving a core at least 1.2
times as wide as it is high the block's columns and a squarer one the tiers.
The south strip is 20.52 µm (38 row pairs), and the north tier starts on the
row pair nearest below a 31.32 µm north strip (58 row pairs), both close to
the block's 20.83 and 31.25 µm. The channel takes the rest.

Pins against the edges
----------------------

Each interface keeps its edge. Pins on the west and east edges are on M4,
those on the north and south edges on M5, both at a 0.048 µm pitch, and the
pin placer keeps them two tracks (0.096 µm) apart. The west macro stack
closes 73.04 µm of the west edge to pins (its 71.04 µm and 1 µm either side),
which leaves 43.55 µm below it and 54.59 µm above it. Neither stretch holds
the 55.5 µm that the request port needs, so the request pins stand in two
groups, one on each side of the stack.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 22 18 18

   * - Edge
     - Interface
     - Pins
     - Edge open to pins
     - Pins need
     - Block
   * - west
     - request
     - 578
     - 98.1 µm
     - 55.5 µm, 57%
     - 55.5 of 67.4 µm, 82%
   * - east
     - response
     - 274
     - 171.18 µm
     - 26.3 µm, 15%
     - 19%
   * - north
     - L2
     - 620
     - 171.18 µm
     - 59.5 µm, 35%
     - 28%
   * - south
     - AXI, TAP, scan, clocks, resets
     - 148
     - 171.18 µm
     - 14.2 µm, 8%
     - 7%

The pin placer places the derivative's pins itself, because the block's pin
shapes cannot be copied onto another die. The ports and their edges are the
block's.

Room for the lanes
------------------

A lane holds 834 µm² of cells at placement in the block, about 6,800 cells.
The rows stop 2 µm short of each bank, so the strip between two banks offers
23.486 × 42.0 = 986 µm² of rows. A lane alone would fill 85% of it before the
clock tree and hold cells. The lanes are therefore not held to their strips.
They spread into the channel (33.06 × 124.1 µm across the bank field, shared
by the four lanes and the wiring) and into the north and south strips. In
the signed-off layout (run S6) the four strips hold 30 to 61% and the channel
49% (``make region-density``). In the block each lane strip is 19.88 µm of
rows by 86.16 µm (1,713 µm²), 49% for a lane alone.

Paths across the macro field
----------------------------

The hit latency is fixed at 7 cycles and carries data across the macro field
with no spare stage, so every cycle that crosses the field must fit its wire
into the period. A register-to-register path has 1,111 − 33 = 1,078 ps, which
is 1,027 ps of nominal delay under the 5% derate. A path that ends at a macro
pin also gives up the pin's setup time (about 50 ps in the typical-only view),
leaving about 977 ps. The macros' figures rest on typical-only views, so every
figure that involves a macro is an estimate. The longest paths of the
arrangement, by Manhattan distance between the registers' likely places and
the macro pins, are these.

.. list-table::
   :header-rows: 1
   :widths: 40 18 16 26

   * - Path
     - Direction
     - Length, µm
     - Block
   * - tag read (west stack) to the address pins of bank 5 (north tier, east
       pair, pins at the tier's south end)
     - west to east
     - about 150
     - about 180 (column 3)
   * - fill register (north strip) to the write data of banks 6 and 7 (south
       tier)
     - north to south
     - up to about 220
     - up to about 200 (bottom row)
   * - banks 2 and 3 read data to the write-back register (north strip)
     - south to north
     - up to about 220
     - up to about 200
   * - MBIST controller (south strip) to the pins of banks 0, 1, 4, 5 (north
       tier)
     - south to north
     - up to about 250
     - up to about 230
   * - S2 operand registers (west band) to lane 1 and lane 3 inputs
     - west to east
     - about 110
     - about 150 (lane 3)
   * - lane 0 or 2 result to the response register (east band)
     - west to east
     - about 100
     - about 145 (lane 0)
   * - lane write data to its banks
     - within a strip
     - under 30 across, up to 19 along the pins
     - up to 86 along a column

The west-to-east paths are shorter than in the block, because the core is
narrower, and the north-to-south paths to and from the far tier are up to
about 20 µm longer. The far-tier paths carry little logic (a register, a
multiplexer and the macro's setup), and the paths with the least slack in
the block, the lanes' FP16 adders and the lane-to-bank write data, stay
inside a strip. The MBIST inputs, which missed by 142.9 ps on the first
1 GHz layout before the flow repaired them, are timed and repaired here from
the first run. The run record gives the sign-off slack of each of
these path classes.

Wires over the banks
--------------------

West-east wires cross a bank on M6, the only horizontal layer above it, or
pass through the channel on any layer. Over 42 µm a bank offers 656 M6 tracks,
about 380 for signals after the straps and a third kept as the router's
margin. The wires that start in the west band and end beside or past a bank
are these.

* The lane inputs (138 wires a lane) of lanes 0 and 1 in the north tier and of
  lanes 2 and 3 in the south tier.
* The address and enables of every bank (12 wires a bank) and the shared
  MBIST bus (22).
* The old words of lanes 0 and 2 (64 wires a lane) on their way to the east
  band.

If all of them crossed on M6 over the tier, bank 0 would carry lane 0's and
lane 1's inputs, the controls of four banks and the MBIST bus, 346 wires or
91% of its 380 tracks, more than the block's 80% over column 0. Bank 4 and
bank 1 would carry 248 (65%). Their pins face the lane strips and the
channel, so the router can take them along the channel instead, which has
516 M6 tracks and 688 M4 tracks over its 33.06 µm. The run record gives
the router's crossings over each bank and the channel's congestion. In run S6
the router put at most 149 M6 wires over a bank (bank 2), and no gcell was
over capacity.

Bumps and power grid
--------------------

The grid is the block's, with M1 and M2 rails, M5 to M7 straps and the M8
and M9 mesh at the same widths and pitches. The mesh is uniform, so it does
not depend on where the bumps land. The bumps keep the 50 µm pitch and the
checkerboard. Four columns fit the 169 µm width with the first column 8 µm in
from the west core edge, as in the block, over the queue and tag macros. Four
rows fit the height only when centred, with the first 9.51 µm up, since the
block's first row at 28 µm would put the fourth off the core. The derivative
then has 16 bumps, 8 on each rail, against the block's 12, 6 on each rail,
over nearly the same area and power, so each bump carries three quarters of
the block's current. The grid-only estimate of the floorplan gives 1.51% on
VDD and 1.62% on VSS, against 1.52% and 1.59% for the block, and sign-off
gives 1.79% and 1.98% at the workload (run S6). The drop is highest at the
queue macros against the west edge, as in the block.

The chip's bump array must land on these positions. A slot that places the
array 19 µm or more off them in either axis leaves room for only three rows or
columns, and the drop must then be analysed again. The integration notes give
the bump centres.

Scan, clock and spare cells
---------------------------

Scan stitching orders each chain slab by slab, alternately up and down, so
that links pass between slabs only in the north or south strip. The slabs are
cut at the centres of the bank columns in both arrangements. With tiers, the
slab between two back-to-back banks has no rows beside the banks in either
tier, and its chain runs pass between the strips and the channel. Cuts on the
bank field's edges or through the back-to-back gaps were tried (runs S2 to
S5), and there legalization carried flops past a bank into the next slab, so
that links crossed banks. A cut through a column's centre lies inside the
banks, where no flop is placed. The floorplan check holds every link off
every bank. There are sixteen chains of 644 or 645 flops, with a lockup latch
at every change of clock, as in the block.

The macros' clock pins hang on the register tree after clock tree synthesis,
each with a buffer just outside its pin edge (east of banks 0 to 3 and the
west macros, west of banks 4 to 7). Their arrival must stay within 30 ps of
their flops.

Spare-cell islands follow the block's plan (section Spare cells), with the
same island, the same pitch of about 20 µm along each free stretch and 18 µm
between lines, 3 µm from every macro and 6 µm from the core edges. The square
core has fewer and shorter free stretches beside the banks, so the count of
islands follows from the placement and is given in the run record.

Known risks
-----------

* Lane density. The strips alone cannot hold the lanes, which share the
  channel.
* The far tier. Fill, write-back and MBIST paths to the far tier are the
  longest of the derivative, up to about 250 µm.
* Hold. The fill and request inputs set the block's hold margin (2.8 ps
  beyond the 8 ps uncertainty), and the derivative's pins are placed anew, so
  those paths change length.
* Bump alignment, as above.
