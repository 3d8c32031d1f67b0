=============
Design review
=============

The architecture plan was reviewed before design work began, by working
concrete cases through it, recomputing its budgets and trying its hazards. The
table keeps each fault that was shown, with its failing case, its severity,
the fix now in the specification and the test or run that covers it. Bench
runs are named by their ``+test`` argument and protocol models by their
configuration in ``make model``. DR-16 to DR-20 came from a second reading of
the plan. DR-21 to DR-29 came from a review of the specification's section
Square derivative, by a reader who had only that section and the
requirements, before the derivative's layout; its runs S1 (a trial of the
arrangement, laid out while the section was written) and S2 are recorded in
the derivative's run record. DR-30 to DR-36 came from a review of the
specification's section Memory test points, by a reader who had only the
specification, before the test points' RTL.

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
   * - DR-21
     - The lanes' room counted the whole 27.49 µm strip, but the rows stop
       2 µm short of each bank. A lane alone (834 µm²) fills 85% of the
       986 µm² of rows between its banks before the clock tree and hold
       cells, not 72%.
     - serious
     - rows counted as the usable strip, and the lanes left free to spread
       into the channel, with each region's density measured
     - ``make region-density`` on runs S1 to S6 (lane strips 30 to 61%,
       channel 49% in S6's final layout), and the lanes' setup slack at
       sign-off (+45.6 ps in S6)
   * - DR-22
     - The M6 crossings were counted over banks 4 and 1 only. Bank 0 carries
       the inputs of lanes 0 and 1, the controls of four banks and the MBIST
       bus, 346 wires or 91% of its signal tracks, above the block's 80%.
     - moderate
     - every bank counted, with the channel's M4 and M6 tracks as the way
       round, and the router's crossings reported for each bank
     - congestion map of run S6 (at most 149 of 656 M6 tracks over a bank, 0
       gcells over capacity)
   * - DR-23
     - Scan slabs cut at the bank column centres leave a slab between two
       back-to-back banks with no rows beside them in either tier, so its
       chain runs pass over banks between the strips.
     - moderate
     - tried in runs S2 to S5 and withdrawn: with cuts on the bank field's
       edges and in the back-to-back gaps, legalization carried flops past a
       bank and 5 links crossed banks. The column-centre cuts are kept, and
       the narrow slab's chains run through the strips and the channel.
     - floorplan check of runs S4 (5 links over banks), S5 (3 links, 2 chains
       broken by slew buffers) and S6 (none)
   * - DR-24
     - The MBIST inputs of the far tier are the longest paths of the
       derivative, up to about 250 µm, and they missed by 142.9 ps on the
       first 1 GHz layout. The section gave no budget for them.
     - moderate
     - budget derived (977 ps to a macro pin), MBIST inputs timed in every
       repair
     - sign-off slack of runs S1 and S6 in mode ``mbist`` (S6: +185.7 ps of
       setup at SS, +10.0 ps of hold at FF)
   * - DR-25
     - Sixteen bumps fit only at the derivative's own row offset. A chip bump
       array placed 19 µm or more off it leaves three rows or columns, and
       the section gave no drop estimate.
     - moderate
     - bump positions made an integration requirement and given in the
       integration notes, grid-only estimate given
     - pdn estimate of the floorplan (1.51% and 1.62%) and sign-off ``ir``
       of run S6 (1.79% and 1.98%)
   * - DR-26
     - The stage budget and the wire delay per µm were asserted, not
       derived, and the macro figures were not marked as estimates.
     - minor
     - 1,078 ps, 1,027 ps nominal and about 977 ps to a macro pin derived,
       wire rate replaced by measured slack per path class
     - sign-off slack by class of run S6 in the run record
   * - DR-27
     - The banks' vertical orientation was not stated. Their address and
       clock pins are the top 4 µm of the pin edge, so an upright north tier
       turns them away from the channel and the tag macros.
     - minor
     - north tier turned upside down (R180 and MX)
     - runs S2 to S6 and the floorplan check's macro pin edges
   * - DR-28
     - The north strip of 31.56 µm was no whole number of row pairs, and the
       rounded widths did not add up to the core.
     - minor
     - north tier placed on a row pair, exact widths given
     - floorplan of runs S2 to S6 (channel 33.06 µm, north strip 31.44 µm)
   * - DR-29
     - Neither stretch of the west edge beside the macro stack holds the
       55.5 µm of request pins, so the port is split in two groups, which
       the section did not say.
     - minor
     - the split stated in the specification and the integration notes
     - pin placement of runs S2 to S6 (295 pins below the stack, 278 above,
       5 in the gaps between macros)
   * - DR-30
     - The bypass multiplexer was put at about 20 ps. An ``AO22x1`` in RVT
       takes 51 to 59 ps at the slow corner, about 62 ps derated, which
       leaves the tag read to the bank addresses about 59 ps at 1 GHz, not
       107 ps. The read path of banks 2 and 3 to the write-back register was
       not counted.
     - minor
     - multiplexer delay and the slack of each read path restated for 1 GHz,
       the write-back read path named
     - sign-off setup slack of the read path classes in the release 2.0 run
       records of every layout
   * - DR-31
     - The write data path from the lanes to the bank pins was shown only at
       900 MHz (40.8 ps). At 1 GHz it is the grade's tightest class, and its
       low bits gain an XOR input (0.91 fF), not a flop input.
     - moderate
     - added loads stated by bit, measured slack of the class required of
       each layout's run record
     - sign-off setup slack of the lane to bank write data class in the
       release 2.0 run records of the 900 MHz and 1 GHz layouts
   * - DR-32
     - The timer passes ``clk`` through the observe registers' clock gate in
       ``func`` and ``mbist``, so their 706 data inputs became endpoints
       about 22 ps tighter than the bank write data pins beside them, on
       paths that never operate.
     - moderate
     - false path to the observe registers' data inputs in ``func`` and
       ``mbist``, with a testbench assertion that no observe register
       changes while ``test_mode`` and ``scan_en`` are low
     - constraint files; bench assertion in every run, seen to fail with the
       observe clock gate's enable tied high
   * - DR-33
     - The section did not say whether the ``shift`` mode times the capture
       paths through the bypass. If it did not, the paths from the observe
       registers through the bypass would be timed in no mode, hold
       included.
     - minor
     - the ``shift`` mode keeps the data input arcs of the scan flops, so
       capture paths through the bypass and into the observe registers are
       timed for setup and hold at 100 MHz
     - sign-off ``timing`` in mode ``shift`` at SS and FF for every layout
   * - DR-34
     - A stuck-at-1 on a bypass multiplexer's select input escapes scan,
       where ``test_mode`` is always high, and escapes MBIST while the
       observe bit is 0. A later power-up that leaves the bit at 1 sticks
       that read bit at 1.
     - moderate
     - the production test sets every observe flop to 1 with its last scan
       load before it runs MBIST
     - the preload pattern that ends every pattern set, and the replay's
       check that all 706 observe flops still hold 1 after 148 ``clk``
       cycles out of scan mode (``make atpg-final``), seen to fail on a
       preload that leaves one gate's enable flop set
   * - DR-35
     - The 900 MHz base relied on its MBIST input paths meeting without
       repair. With a new layout and an extra load on each MBIST multiplexer
       output, an unrepaired layout like the first 1 GHz one would miss by
       about 32 ps in ``mbist``.
     - moderate
     - every layout times the MBIST inputs in its repairs
     - sign-off ``timing`` in mode ``mbist`` of the release 2.0 base
   * - DR-36
     - Two other sections still gave 16 chains of 600 flops and the
       derivative's old utilization, so a check written from them would fail
       on the new netlist.
     - minor
     - chain lengths (644 or 645) and the derivative's utilization (49.5%)
       updated
     - chain check of the floorplan check and the scan shift simulation on
       every final netlist
