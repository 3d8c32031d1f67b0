=============
Design review
=============

The architecture plan was reviewed before design work began, by working
concrete cases through it, recomputing its budgets and trying its hazards. The
table keeps each fault that was shown, with its failing case, its severity,
the fix now in the specification and the test or run that covers it. Bench
runs are named by their ``+test`` argument and protocol models by their
configuration in ``make model``. DR-16 to DR-20 came from a second reading of
the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A four-word park writes four rows through one write port per queue
       macro, twice the slot. A second park to the same line two cycles
       later had nowhere to wait and was lost. Retries had the same limit on
       the read port.
     - serious
     - park and retry buffers in flops, with park space reserved before
       acceptance
     - bench ``conflicts`` and model ``atu_pipeline``
   * - DR-2
     - The line engine or a retry could take S0 after a request had been
       accepted, so an uncontended hit answered in 9 cycles instead of 7. The
       response credit was also checked after acceptance.
     - serious
     - slot owner and admission chosen before the slot from registered state,
       with ``req_ready`` driven from that register
     - latency asserted for every uncontended hit in every bench run,
       stressed in ``random`` and ``conflicts``, and goals on the maximum
       latency and its spread
   * - DR-3
     - The overlap check looked at the write-back stage instead of the request
       one slot ahead. Two adds to one word accepted two cycles apart behind
       an unrelated request lost the first add.
     - serious
     - S0 compares with the request one slot ahead and parks the new one
     - bench ``conflicts`` and model ``atu_pipeline``
   * - DR-4
     - Three lanes take two slots for a four-word request, halving the
       throughput below the requirement, and put a 4:1 multiplexer on the
       critical bank path.
     - serious
     - four lanes, with the size estimate corrected from the trial cell count
       where needed
     - bench ``workload`` (cycles per request) and the trial synthesis
       record
   * - DR-5
     - The tag macros power up random. From all ones, the first miss evicted
       a "dirty" way and wrote four beats of garbage to the L2.
     - serious
     - tag sweep of all 128 rows after every core reset and after MBIST, with
       ``req_ready`` low
     - access in the first cycle after every core reset in benches
       ``core_reset``, ``min_resets``, ``axi`` and ``tap``, and the four-state
       simulation after reset
   * - DR-6
     - After a core reset during a fill, the L2's beats of the old line were
       written as the next miss's line, since beats carried no address. A cut
       write-back left the L2 unable to tell the beat order.
     - serious
     - line address and beat number on every fill and write-back beat, and
       unmatched fill beats dropped
     - bench ``core_reset`` (reset in each cycle of a fill and of a
       write-back)
   * - DR-7
     - With a synchronous TAP reset and ``tck`` stopped, the instruction
       register kept its power-up value. If that was SCAN_MODE, test mode was
       on during functional traffic.
     - serious
     - TAP registers and ``test_mode`` cleared asynchronously by ``trst_n``
     - bench ``tap`` and the four-state simulation after reset
   * - DR-8
     - With 14 queue entries waiting on a slow fill, a four-word miss to
       another line was accepted and could not park in the two free entries.
     - serious
     - admission counts the free entries against the words that can still
       park
     - bench ``conflicts`` and model ``atu_pipeline``
   * - DR-9
     - Core events caught in ``axi_clk`` registers were missed on the shared
       edge, so errors went uncounted after half of all core resets. A reset
       of one domain in mid-flush left the busy bit wrong, and a flush written
       during a core reset was accepted.
     - serious
     - counters and flush state in ``clk`` registers sampled by the AXI read
       path, and SLVERR for a flush or counter write during a core reset
     - bench ``axi``
   * - DR-10
     - MBIST started during traffic took the macros from requests in flight
       and wiped parked operands and dirty lines. Leaving scan mode with
       ``rst_n`` high put shifted values on the valid outputs.
     - minor
     - MBIST only after the core drains and flushes, ending with the tag
       sweep, and valid outputs held low in test mode with the core held in
       reset after it
     - benches ``mbist`` and ``tap``
   * - DR-11
     - With the banks in two rows of four facing east, six banks sent 128
       wires each over their neighbours on M6: 1,332 wires against about 850
       tracks. No lane sat level with both of its banks.
     - serious
     - four columns, bank *j* above bank 4 + *j*, mirrored to face lane strip
       *j*
     - congestion map of the first global route and the floorplan check in
       CI
   * - DR-12
     - A resistive estimate put the static drop over the bank field at 5 to
       8% with the platform's strap widths, against a limit of 2.4%.
     - serious (estimate)
     - wide, dense M8 and M9 straps, derived in the specification
     - grid-only IR estimate of the floorplan stage and the sign-off drop
       check, with the activity of bench ``workload``
   * - DR-13
     - ``axi_clk`` enters on its own port. The partition's divider lags by 37
       to 89 ps, which the constraints ignored, and separate trees could
       differ by about 200 ps on every path between AXI and core registers.
     - serious
     - ``axi_clk`` timed with ``clk`` at half its frequency, with the
       divider's delay as source latency for each corner, and its tree
       balanced to that of ``clk``, with both insertion delays published
     - sign-off timing in ``func`` and ``mbist`` at both corners, and benches
       ``axi`` and ``min_resets`` for every register path between the two
       clocks

   * - DR-14
     - The tree builder clocked SRAMs 150 ps before their flops, which the
       bank write path cannot afford.
     - serious
     - macro clock pins joined to the register tree after clock tree
       synthesis, within 30 ps of their flops
     - the clock tree stage's report of macro clock-pin arrival against the
       neighbouring flops, and sign-off slack on the bank paths
   * - DR-15
     - The stage budgets left out the 5% derates, overstating the two lane
       stages by about 140 ps.
     - minor
     - budgets restated at about 1,008 ps of nominal delay a stage
     - placed timing at the slow corner with derates
   * - DR-16
     - A request held in S0 after an overlap collided with the next accepted
       request, or delayed an unrelated hit behind it by two cycles. A second
       park within four cycles delayed later hits in the same way.
     - serious
     - S0 and S1 never stall and an overlapping request parks, with a park
       buffer of two four-word requests reserved by admission
     - bench ``conflicts`` and model ``atu_pipeline``
   * - DR-17
     - An asynchronously asserted reset reached synchronously reset registers
       inside their setup window. A write-back's beat number cleared while its
       valid stayed high for one more cycle, so the L2 took beat 2 as beat 0.
     - serious
     - reset assertion and release both synchronized in each clock domain,
       with the synchronizer counted in the minimum reset lengths
     - benches ``min_resets`` and ``core_reset`` (reset in each cycle of a
       write-back), and sign-off timing of the synchronized resets
   * - DR-18
     - Fill beats from a read issued before a core reset matched a new read
       of the same line in address and beat number, returned stale data and
       later undid a write-back.
     - serious
     - after a core reset every fill beat is dropped until ``l2_idle`` is
       seen high, and admission waits for it
     - bench ``core_reset`` and model ``atu_messages``
   * - DR-19
     - Nothing ordered a write-back before a later read of the same line. An
       L2 that served the read first returned the old line, and completed
       atomics were lost.
     - serious
     - ``l2_wb_done`` for each line write-back, no read of a line whose
       write-back is pending, and a flush that ends after the last pulse
     - bench ``misses``, models ``atu_messages`` and ``atu_pipeline``
   * - DR-20
     - After scan mode only the core stayed in reset. The AXI slave showed a
       shifted write response and kept shifted format enables, which then
       refused legal atomics.
     - serious
     - both domains stay in reset after scan mode until each reset has been
       pulsed
     - bench ``tap``
