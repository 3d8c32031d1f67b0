===========================
Topminnow-ATU interface
===========================

This is what you see at the ports and registers of ``atu``. The function,
the pipeline and the latency behind them are given in the specification.
Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready channel takes place at a rising edge of the channel's clock at
which both signals are high. Inputs are sampled and outputs change on the
rising edge of the clock in the table, except ``tdo``.

Ports
=====

Request
-------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request is present
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the unit takes a request at the next edge (driven from a register)
   * - ``req_addr``
     - in
     - 32
     - ``clk``
     - line address of a 128-byte line, with the set in [5:0] and the tag in
       [31:6]
   * - ``req_sector``
     - in
     - 2
     - ``clk``
     - 32-byte sector *s*, so that word *j* of the request is word 4·\ *s* + *j* of
       the line
   * - ``req_op``
     - in
     - 3
     - ``clk``
     - operation code
   * - ``req_format``
     - in
     - 3
     - ``clk``
     - format code
   * - ``req_word_mask``
     - in
     - 4
     - ``clk``
     - bit *j* enables word *j*
   * - ``req_half_mask``
     - in
     - 8
     - ``clk``
     - bit 2·\ *j* enables texel bits [31:0] of word *j*, bit 2·\ *j* + 1
       texel bits [63:32], for the formats with 32-bit texels only
   * - ``req_operand``
     - in
     - 256
     - ``clk``
     - operand of word *j* in bits [64·\ *j* + 63 : 64·\ *j*]
   * - ``req_compare``
     - in
     - 256
     - ``clk``
     - compare value of word *j*, laid out as the operand
   * - ``req_tag``
     - in
     - 12
     - ``clk``
     - returned unchanged with the response

The request fields add up to 576 bits. The operation and format codes are
listed in the specification, section Operations and formats.

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - a response is present
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - the crossbar takes the response at the next edge
   * - ``rsp_old``
     - out
     - 256
     - ``clk``
     - old value of word *j* in bits [64·\ *j* + 63 : 64·\ *j*], zero for a
       word outside the word mask
   * - ``rsp_tag``
     - out
     - 12
     - ``clk``
     - the request's tag
   * - ``rsp_status``
     - out
     - 4
     - ``clk``
     - 0 OK, 1 ILLEGAL, 2 DISABLED

The response fields add up to 272 bits.

L2
--

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l2_rd_valid``
     - out
     - 1
     - ``clk``
     - a line read request is present
   * - ``l2_rd_ready``
     - in
     - 1
     - ``clk``
     - the L2 takes the read
   * - ``l2_rd_addr``
     - out
     - 32
     - ``clk``
     - line address to read
   * - ``l2_fill_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is present
   * - ``l2_fill_ready``
     - out
     - 1
     - ``clk``
     - the unit takes the beat
   * - ``l2_fill_addr``
     - in
     - 32
     - ``clk``
     - line address of the beat
   * - ``l2_fill_beat``
     - in
     - 2
     - ``clk``
     - beat *b* carries words 4·\ *b* to 4·\ *b* + 3
   * - ``l2_fill_data``
     - in
     - 256
     - ``clk``
     - word 4·\ *b* + *j* in bits [64·\ *j* + 63 : 64·\ *j*]
   * - ``l2_wb_valid``
     - out
     - 1
     - ``clk``
     - a write-back beat is present
   * - ``l2_wb_ready``
     - in
     - 1
     - ``clk``
     - the L2 takes the beat
   * - ``l2_wb_addr``
     - out
     - 32
     - ``clk``
     - line address of the beat
   * - ``l2_wb_beat``
     - out
     - 2
     - ``clk``
     - beat number, laid out as for fill
   * - ``l2_wb_data``
     - out
     - 256
     - ``clk``
     - four words, laid out as for fill
   * - ``l2_wb_done``
     - in
     - 1
     - ``clk``
     - one-cycle pulse for each completed line write-back
   * - ``l2_idle``
     - in
     - 1
     - ``clk``
     - the L2 holds no read or write-back of this unit, and no fill beat or
       done pulse is on its way to it

AXI4-Lite
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - byte address of the register
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 00 OKAY, 10 SLVERR
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - byte address of the register
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 00 OKAY, 10 SLVERR

The slave has no protection inputs.

TAP, scan, clocks and resets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``tck``
     - in
     - 1
     - 
     - TAP clock, 25 MHz, asynchronous
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge, low when no register is shifting
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs, shifted on ``clk`` and ``axi_clk`` at 100 MHz
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 900 MHz
   * - ``axi_clk``
     - in
     - 1
     - 
     - ``clk`` divided by two, rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset

The scan ports are unused in the RTL (``scan_out`` is tied low) and are
connected when the chains are stitched.

Handshakes
==========

Request and response
--------------------

The unit takes a request at an edge where ``req_valid`` and ``req_ready`` are
high, and reads no request field at any other edge. It places no rule on
``req_valid``. ``req_ready`` is high for at most one cycle of each two-cycle
slot, and the unit takes at most one request every two cycles.

``rsp_valid`` stays high, with the response fields unchanged, until the
response is taken. Only a core reset withdraws a response that has not been
taken. Each accepted request gets exactly one response, unless a core reset
drops it. The tag is returned as it came, and the unit does not check tags for
uniqueness.

L2 read and fill
----------------

The line engine has at most one read outstanding. It raises ``l2_rd_valid``
with the line address and holds both until ``l2_rd_ready``. The read is
outstanding from that handshake until all four of its beats have matched.

The L2 answers a read with four fill beats of that line, each with its line
address and beat number. The beats may come in any order and at any pace, and
not before the read's handshake. The L2 holds a beat until it is taken.
``l2_fill_ready`` is driven from a register and is low in reset. While no read
is outstanding it stays high, and every beat is taken and dropped. While a
read is outstanding, ``l2_fill_ready`` falls after each beat taken while the
beat is checked. A beat whose address differs from the read, or whose beat
number has already arrived, is dropped, and ``l2_fill_ready`` rises again in
the next cycle. A matching beat keeps it low until the beat has been written
into the banks. From the release of the core reset until the tag sweep is
done and ``l2_idle`` has been seen high, no read is outstanding and every beat is dropped.

Write-back
----------

The unit sends a dirty line as four write-back beats in the order 0, 1, 2, 3,
each with its line address and beat number, and finishes one line before it
starts the next. It holds ``l2_wb_valid`` and the beat until ``l2_wb_ready``.
Up to four line write-backs can be pending at once, and the unit starts no
further write-back until a pulse of ``l2_wb_done`` frees a place.

The L2 raises ``l2_wb_done`` for one cycle for each line whose four beats it
has taken, in the order of the write-backs, and only once a later L2 read of
that line returns the written data. A write-back is pending from the moment
the unit decides to write the line back until its ``l2_wb_done``. A pulse
while no write-back is pending is ignored.

Ordering rules of the L2 port
-----------------------------

These rules keep the line store and the L2 consistent:

* The unit never issues a read of a line while a write-back of that line is
  pending, so the L2 may serve reads and write-backs in any order.
* The unit never holds two copies of a line, and never writes back a line it
  does not hold. Two write-backs of the same line are separated by its
  ``l2_wb_done`` and a read.
* A flush ends only after every write-back has received its ``l2_wb_done``.
* After a core reset the unit ignores ``l2_wb_done`` and drops fill beats
  until it sees ``l2_idle`` high after the tag sweep. The L2 must raise
  ``l2_idle`` only once it has served or dropped every read and write-back of
  this unit and sent every beat and done pulse for them. It must not wait for
  the rest of a write-back that the reset cut short.

AXI4-Lite
---------

The slave takes one write and one read at a time. Write address and data may
arrive in either order or together. ``s_axi_bvalid`` rises at the edge after
the one at which the later of the two was taken, and no new write address or
data is taken until the response has gone. A write takes effect, and its
response is decided, at the edge at which ``s_axi_bvalid`` rises. A CONTROL or
counter write then drives its command to the core for the next ``axi_clk``
cycle. The read data is sampled at the edge at which the read address is
taken, and ``s_axi_rvalid`` rises at that same edge. No new read address is
taken until the read response has gone. Every ready and valid output of the
slave is low while the AXI domain is in reset.

Registers
=========

The registers are 32 bits wide at 12-bit byte addresses. Only the exact
addresses below decode. An access to any other address is answered with
SLVERR, a read returns zero and a write has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - FORMAT_ENABLE
     - RW
     - 0x000000FF
     - [7:0] one enable for each format code, bit *f* for format *f*, and
       [31:8] reading zero
   * - 0x004
     - CONTROL
     - WO
     - 
     - [0] FLUSH, write 1 to start a flush (reads return zero)
   * - 0x008
     - STATUS
     - RO
     - 
     - [0] FLUSH_BUSY, [1] CORE_IN_RESET, [2] MBIST_ACTIVE (writes are
       answered OKAY and ignored)
   * - 0x010
     - ILLEGAL_COUNT
     - RO, write clears
     - 0
     - [31:0] responses with status ILLEGAL, saturating at 0xFFFFFFFF
   * - 0x014
     - DISABLED_COUNT
     - RO, write clears
     - 0
     - [31:0] responses with status DISABLED, saturating at 0xFFFFFFFF

FORMAT_ENABLE is an ``axi_clk`` register that the core reads directly. A
write changes it only when ``s_axi_wstrb[0]`` is set. The counters,
FLUSH_BUSY and the MBIST state are ``clk`` registers that the read path
samples. A write to CONTROL starts a flush only when ``s_axi_wstrb[0]`` and
``s_axi_wdata[0]`` are set. Any write to a counter clears it, whatever its
data and strobes.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Access
     - Response
     - Effect
   * - read of a register listed above
     - OKAY
     - as listed, with the counters at zero during a core reset, except that a
       read sampled at the first edge that shows CORE_IN_RESET set may still
       return the count from before the reset
   * - write of FORMAT_ENABLE or STATUS
     - OKAY
     - as listed, also during a core reset
   * - write of CONTROL or a counter, core out of reset
     - OKAY
     - flush started or counter cleared
   * - write of CONTROL or a counter, core in reset
     - SLVERR
     - none
   * - write of CONTROL while a flush runs
     - OKAY
     - none, the running flush goes on
   * - access to any other address
     - SLVERR
     - none, and a read returns zero

CORE_IN_RESET is high while the synchronized core reset is asserted, and while
the core is held after scan mode. It does not cover the tag sweep that
follows. MBIST_ACTIVE is high while MBIST owns
the macros.

TAP
===

Instructions
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 001
     - IDCODE
     - 32 bits
     - selected after Test-Logic-Reset
   * - 111
     - BYPASS
     - 1 bit
     - 
   * - 010
     - MBIST_START
     - 1 bit
     - entering Run-Test/Idle with this instruction starts MBIST
   * - 011
     - MBIST_STATUS
     - 119 bits
     - Capture-DR loads the MBIST status
   * - 100
     - SCAN_MODE
     - 1 bit
     - ``test_mode`` is high from Update-IR while this is the instruction
   * - 000, 101, 110
     - BYPASS
     - 1 bit
     - 

The instruction register is 3 bits long and captures 001. Data registers
shift least significant bit first, from ``tdi`` toward ``tdo``.

IDCODE
------

The IDCODE register reads 0x3A7B054B on the base and 0x4A7B054B on the metal
revision. Its fields follow the layout of the reference BSDL model of the
part's 1149.1 port (section IDCODE_REGISTER). The version, part number and
manufacturer values are the project's own.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Value
   * - [31:28]
     - version
     - 0x3 on the base, 0x4 on the metal revision
   * - [27:12]
     - part number
     - 0xA7B0
   * - [11:1]
     - manufacturer
     - 0x2A5
   * - [0]
     - fixed
     - 1

MBIST status
------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - [0]
     - done
     - the run has ended
   * - [1]
     - pass
     - done, and no macro failed
   * - [14:2]
     - fail
     - bit 2 + *m* set if macro *m* failed
   * - [118:15]
     - first failing address
     - bits [22 + 8·\ *m* : 15 + 8·\ *m*] hold macro *m*'s first failing
       address, zero if it passed

Before done is set, every field reads zero. Macros 0 to 7 are the data banks
0 to 7, macro 8 is the tag macro of way 0, macro 9 that of way 1, and macros 10
to 12 are the queue macros. An address is the row at which the first
mismatch was read.

Where requests meet
===================

This section gives the outcome wherever two requests, or a request and
another activity, meet on one address or resource. Where it says the order is
free, any order that the rules allow is correct, and a testbench must accept
each of them.

Two requests to one word
  Requests that overlap take effect in the order of acceptance. The later one
  reads the value that the earlier one wrote, and its response comes after the
  earlier one's. If the later one is accepted while the earlier is a slot
  ahead, or parked, it parks and retries after the earlier has written. This
  holds for requests of any status, since each returns the old value it read,
  and for requests whose half masks do not intersect.

Two requests to one line, different words or sectors
  They do not overlap, and neither sees the other's writes. Both hit or miss
  on their own. The order of their responses is free.

Requests to one set, different lines
  Each line is looked up in both ways. A third line in a set evicts the victim
  that the specification's victim rule chooses. A request to a line of the set
  that is not the victim is not delayed.

A line under fill
  A request to the line being filled misses and parks until the tag is
  written valid, then retries in age order and hits. Requests to it from
  before the fill are answered in their order of acceptance where they
  overlap.

A line under eviction
  Once the victim's tag is invalid, a request to the victim line misses and
  parks. It retries after the current fill, misses again, and the line is read
  from the L2 only after its ``l2_wb_done``. The request sees every write
  made before the eviction. A request that hit the victim before the
  invalidation completes before the line is read for write-back.

Empty word mask
  A request with no word enabled overlaps nothing, never parks and never
  fills. It is answered with the fixed latency, and its order against other
  responses is free.

FORMAT_ENABLE and requests in flight
  A request takes its status from FORMAT_ENABLE as it stands in S1 of the
  pass that completes it. A request that parked therefore sees a change that
  is written while it waits, and requests in flight around the write may see
  either value.

Counter clear and error events
  A counter clear acts in the first ``clk`` cycle of its command. An error event in that same cycle counts after the clear, and the
  counter then holds 1. An event in flight that enters the response FIFO later
  is counted normally.

Flush and traffic
  No request is accepted after the edge that ends the first ``clk`` cycle with
  FLUSH_BUSY set. Requests accepted up to that edge, parked ones included,
  complete before the flush walks the store, and their misses are filled and
  may evict lines as usual.
  After the flush every line is invalid, every dirty line has been written back
  and acknowledged, and the first request to any line misses.

MBIST and traffic
  MBIST_START stops admission like a flush. Accepted and parked requests
  complete, the store is flushed, MBIST runs, and the tag sweep follows. No
  request is accepted from the stop until the sweep and the wait for
  ``l2_idle`` are over, and no written data is lost. A flush that is running
  when MBIST is requested, or is written before MBIST's own flush has ended, is
  served by that flush, and FLUSH_BUSY clears at its end. A flush written later
  is answered OKAY, keeps FLUSH_BUSY set, and walks the store after the sweep.

AXI and core reset
  While the core is in reset, writes of CONTROL and of the counters are
  refused with SLVERR, and the counters read zero from the second edge that
  shows CORE_IN_RESET set (Registers). A flush taken before the
  reset is cancelled by it, and FLUSH_BUSY clears. FORMAT_ENABLE, an AXI
  register, keeps its value through a core reset. An AXI transfer in progress
  when the AXI domain is reset is dropped without a response. A write that took
  effect at one of the reset's entry edges keeps its effect. The AXI master must
  be reset with the AXI domain.

AXI reset and core traffic
  An AXI reset alone sets FORMAT_ENABLE to all formats enabled. Requests that
  reach S1 from the edge at which it takes effect see the new enables. A
  running flush and the counters are not affected.

Core reset and requests in flight
  Requests in the pipeline, parked requests and responses not yet taken are
  dropped without a response when the reset takes effect, and the response
  port shows ``rsp_valid`` low from then on. Every line in the store is lost,
  dirty ones too, so the results of requests completed since the line's last
  write-back are lost. A reference model restarts from the L2 contents when
  ``req_ready`` rises again. Errors counted before the reset are cleared with
  the counters.

Core reset and L2 transfers
  A read not yet taken is withdrawn. The beats of a read taken before
  the reset arrive before the unit can issue a new read, since it issues none
  before it has seen ``l2_idle``, and they are dropped. A write-back cut by the
  reset leaves the L2 with the beats it took, each a correct copy of its four
  words. The L2 may keep or discard them, so each word of that line then holds
  either its old or its new value. The unit ignores any ``l2_wb_done`` that
  follows.

Reset timing
  A port of a domain in reset accepts nothing. ``req_ready``,
  ``l2_fill_ready``, the AXI ready outputs and every valid output of the domain
  are forced low from the moment its synchronized reset is high, without
  waiting for a clock edge, and stay low while it is high. The first request can be taken at the first slot after the sweep
  and the wait for ``l2_idle``. The AXI ready outputs rise at the third or
  fourth ``axi_clk`` edge after ``axi_rst_n`` rises, depending on how the
  synchronizer resolves the first, and the first transfer can be taken at the
  edge after that.

Reset entry
  ``rst_n`` and ``axi_rst_n`` are synchronized in their own clock by two
  flip-flops, for assertion as for release, so a domain does not enter reset
  at once. After its pin falls, the domain keeps running at the first two
  rising edges of its clock (``clk`` for the core ports, ``axi_clk`` for the
  AXI ports), or at the first three when the first edge comes so close to the
  fall that the synchronizer resolves it as high. Its synchronized reset is high
  just after the last of these edges, its ports are forced low then, and the
  next edge clears its registers. A handshake at one of these edges is an
  ordinary one: a request taken then is dropped without a response, a
  response taken then is complete, a read taken then is served by the L2 and
  its beats are dropped, and the write-back beats taken then count as taken
  (Core reset and L2 transfers). An AXI transfer whose response is taken at
  one of these edges is complete, and one still in progress after them is
  dropped (AXI and core reset). A partner that stays out of
  reset may therefore complete handshakes at these edges. A partner whose own
  reset is asserted with the domain's must, while its reset is asserted, hold
  its ready outputs low (``l2_rd_ready``, ``l2_wb_ready``, ``rsp_ready``,
  ``s_axi_bready``, ``s_axi_rready``) or ignore the domain's valid outputs.

Power-up
  Until a domain's synchronized reset is first high, its ports are
  undefined: any valid or ready output may be high, and a handshake means
  nothing. With the pin low from power-up and the clock running, the
  synchronized reset is high just after the second rising edge of the domain's
  clock, or earlier. Every partner must hold its ready outputs low or ignore
  the domain's valid outputs until then. A partner that is reset with the
  unit does so by holding its ready outputs low while its own reset is
  asserted, provided that reset lasts until the unit's pin has been low for
  two edges of the domain's clock. The TAP has no such window: ``trst_n`` resets it
  asynchronously, and ``tdo`` is low while the TAP is in reset. In SCAN_MODE
  the reset pins reach their domains without the synchronizers, so neither
  window applies there.
