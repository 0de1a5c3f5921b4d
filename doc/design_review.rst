Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault below has its failing case, the
fix now in the specification, and the test or run that covers it. Test cases
named ``tests/cases/NAME`` run in the top-level testbench. A cover that does
not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Expander 2 strobes pin 5 at cursor + 3, then waits 400 ticks. A guarantee
       taken from the decode cursor lets expander 7's drive at 1,200 pass
       first, and the strobe arrives late.
     - high
     - The guarantee is formed at the FIFO write stage from the start time
       carried with each command (Event order, Key and guarantee).
     - ``formal/order_pipeline.m`` with the cursor fault switched on and off,
       ``tests/cases/dr01_guarantee``, expander unit testbench assertion
   * - DR-02
     - One busy pin fills its FIFO and blocks expander 0, so the idle groups
       are neither full nor finished and ready never asserts.
     - high
     - Ready is quiescence judged at the expanders plus 64 cycles with no
       movement (Event order, Ready).
     - ``tests/cases/dr02_busy_group``, ``tests/cases/dr02_prefill``
   * - DR-03
     - A trigger launched on a reference edge is taken at tick k on one board
       and k + 1 on another.
     - high
     - Only the sample at reference phase 2 is used, and PLL A's feedback is
       compensated (Sizes and margins, Start trigger window).
     - ``smoke --sweep`` and ``full_rate --sweep`` (five trigger offsets, one
       latency), trigger window in Sizes and margins
   * - DR-04
     - An ``sram_clk`` reset during a loop refills a ring from its reset
       address and the expander runs those words. Undrained fail records
       are lost uncounted.
     - high
     - A core, pin, sram or ctl reset during a run asserts the abort net
       first. Rings deliver nothing after a reset until a redirect. The fail
       buffer is outside the pin and sram resets.
     - ``fails_overflow --reset D`` for each of the five domains, with an
       access in the first cycle after the reset, and pattern memory unit
       testbench
   * - DR-05
     - A match wait that publishes its strobe time freezes every tree.
     - high
     - The wait publishes ``S + R`` with ``R`` of at least 64 ticks plus the
       burst allowance of SR-4 (later release).
     - ``formal/order_pipeline.m`` with the deadlock switched on and off,
       and ``tests/cases/dr05_match_clock``, which matches the model and
       passes every testbench check on the RTL of d73a264 with the
       testbench of ea2dac9 (Testbench, Match loop cases). The wait
       publishing ``S`` is row M6 of the planted faults in CI, caught by the
       expander unit testbench and, run alone, by ``make test-top-match``
       (Testbench, Planted faults in CI).
   * - DR-06
     - The device always loads flash address 0, so an upgrade in a second
       slot is never booted.
     - high
     - Open-drain PROGRAMN drive on bank 8, image packed with the second
       slot's boot address, host reboot command.
     - pin plan, the ``bit`` flow target, host link case ``reboot`` and the
       flash unit testbench
   * - DR-07
     - Prefetch past a program's end reads unwritten words with bad parity
       and aborts before the trigger.
     - high
     - The controller only counts prefetch parity errors. The expander aborts
       on an error in a word it executes.
     - ``tests/cases/dr07_unwritten``, ``tests/cases/dr07_parity``
   * - DR-08
     - RGMII receive clock on bank 4, which has no clock-capable pin.
     - high
     - Receive side on bank 0 with ``rgmii_rxc`` on PCLKT0_0.
     - pin plan and the receive budget (Host engine, RGMII budgets), whose
       clock insertion delay is not modelled by the tools
   * - DR-09
     - A delayed copy of an executed fail-buffer read runs again after the
       next request.
     - medium
     - Only last + 1 executes, last is answered from the kept response,
       anything else is refused, and a session number changes with every
       reset.
     - ``formal/host_link.m``, host link cases ``dr09`` and
       ``stale_duplicate``
   * - DR-10
     - A Gray pointer jump of 512 places at a loop release or refetch lets
       the other side sample a value it never held.
     - medium
     - Redirect handshake for refetch. A replayed body is released by the free
       pointer walking one word per cycle (Units, Prefetch ring).
     - ``tests/cases/dr10_loop256``, ``tests/cases/dr10_loop300``,
       ``tests/cases/long_program``, pattern memory unit testbench
   * - DR-11
     - The merge tree takes about 4,000 LUTs against 3,500 in the unit table.
     - medium
     - None to the design. The floorplan is sized from the measured figure.
     - utilization by unit in the full-size run record
   * - SR-1
     - A ``sram_clk`` reset after a run clears 300 undrained fail records and
       the dropped count, which reads as a good part.
     - high
     - The fail buffer, its pointers, overflow flag and dropped count are
       outside the ``sram_clk`` reset too and are cleared only on arm.
     - ``fails_overflow --reset sram@after``, fail-logger unit testbench,
       ``formal/host_link.m``, host link cases ``sr1`` and
       ``fail_reset_resend``
   * - SR-2
     - Expander 3 releases pin 7 at T and then drives it to 1 at T. Index and
       priority cannot tell the two actions apart.
     - medium
     - Of one expander's actions of one kind on one pin and tick, the last
       emitted wins and is not a conflict. Cross-expander priority applies to
       the survivor (Event order, Resolver).
     - ``tests/cases/conflicts_priority``, pin-path unit testbench
   * - SR-3
     - An expander waiting for a match result before start is not quiescent,
       so ready never asserts (later release).
     - high
     - An expander waiting for a match result, with its strobe written and
       ``S + R`` published, counts as quiescent.
     - ``tests/cases/sr3_match_ready`` and ``match_all_waiting``, which
       match the model and pass every testbench check on the RTL of
       d73a264 with the testbench of ea2dac9
   * - SR-4
     - ``R = 64`` covers one event. Eight drives at ``S + 64`` reach their
       pins up to 19 ticks late (later release).
     - high
     - ``R``'s minimum adds the merge time of the largest same-tick group
       burst (16 events, 32 core cycles, 45 ticks), so ``R >= 112``.
     - ``tests/cases/fu3_burst``, which passes on the RTL of d73a264

Link change review
------------------

The register-to-register links were read for overflow, order, guarantee and
arm faults before they were integrated. These are the credit links into the
expander's decode and event queues, the entry stage of the pin fan-out, the
registered flags of run control and the third stage of ``sync_fanout``. We
found no case in which a link queue, the guarantee queue or a pin FIFO is
written while full, an event or guarantee changes order, or a credit or queue
entry survives arm. The guarantee queue holds at most twelve commands, as
derived in Expander, Guarantee.

The MDIO strobe and frame change (9817c3e) and the expander's take-time
values in the command store (989f5ae) were read in the same way, and each
was run cycle for cycle beside its earlier RTL with no difference
(``make sidebyside``, Equivalence of changes): the MDIO master on its unit
testbench with four seeds, the expander on its unit cases with four seeds
and with the real ring. LK-4 and LK-5 are what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LK-1
     - The pin path's fault table still plants ``ALMOST_FULL = 506`` to 508
       in ``pin_group.v``, which now reads 505. The script reports the row
       stale, so nothing plants the FIFO margin. A copy at 506 writes pin 3's
       FIFO while it holds 512 entries in the backpressure phase.
     - medium
     - Fixed. The row plants 506, one entry beyond the margin.
     - pin group unit testbench ``fifo_overflow`` checks, which fail 87 times
       on a copy at 506
   * - LK-2
     - The copies of ``sync_fanout`` are now a third stage, so ``pin_running``
       and ``trig_out[0]`` fall one cycle later. An abort net that misses the
       first ``pin_clk`` edge after its rise drops ``trig_out[0]`` up to six
       cycles after the rise, against the five of Interface. The crossing
       list still has the copies as second stages.
     - low
     - Fixed in the documents. Interface gives six cycles, and Clock
       crossings lists the copies as a third stage.
     - no test, the control testbench does not time it
   * - LK-3
     - Expander, Pipeline bounds the queue RAM to seven entries because a
       credit returns one edge after its word leaves the head. A copy that
       returns the credit on that edge keeps every stream exact and never
       writes a full queue. The eight credits alone give the bound, and the
       stated reason invites a wrong change to the credit count.
     - low
     - Fixed. Expander, Pipeline derives the bound from the eight credits
       and gives the late return as a delay of the sender only.
     - expander unit testbench credit count check, planted row
       ``credit_on_take_edge``
   * - LK-4
     - The MDIO master's rise strobe now compares the divider with 30, a
       cycle ahead, so the flash and MDIO fault table's ``clock_high`` row,
       which planted 31 to 30, no longer finds its line and plants nothing.
     - low
     - Fixed. The row plants 29 in place of 30.
     - ``tb_mdio_master``, which fails on the planted copy, and its strobe
       check against the divider
   * - LK-5
     - Expander, Command queue still gave an 80-bit store and the serial
       step count decoded again from the fields after the take-time values
       moved into the store.
     - low
     - Fixed in the document.
     - no test

Host engine review
------------------

The plan of the MAC and host engine (Host engine) was reviewed in the same way
before its RTL was integrated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HE-1
     - An ``sram_clk`` reset asserted 0.1 ns before the edge that frees a
       60-byte frame leaves the kept read pointer between 0x0F80 and 0x0FBE,
       six bytes into a frame.
     - high
     - The host units' resets are asserted synchronously, so nothing that
       feeds a kept register changes near its clock edge.
     - MAC unit testbench, resets asserted on the edges that commit and free
       a frame
   * - HE-2
     - A page program cut by a reset leaves the write-enable latch set. The
       reissued program passes the latch check, the busy flash ignores it,
       and the engine answers OK.
     - high
     - Every operation but the status read checks the busy bit first and is
       refused with FLASH_BUSY.
     - host link cases ``flash`` and ``flash_reset``, flash unit testbench
   * - HE-3
     - Program data with a ready signal registered at both ends of the die is
       seen four cycles late, so three bytes are lost and the page shifts.
     - high
     - Program data is pulled one byte per request.
     - flash unit testbench with a late program byte, host link cases
       ``flash`` and ``flash_reset``
   * - HE-4
     - A write of the ``sram_clk`` soft reset resets the engine before its
       response leaves, and the host repeats it forever. A repeated arm or
       ``STATUS`` read changes the board.
     - high
     - The engine applies the ``sram_clk`` soft reset after the response has
       left. ``CONTROL`` writes and ``STATUS`` reads are not repeated by the
       host (Host protocol, Sequence rules).
     - host link cases ``sr1`` and ``soft_reset_lost``, ``fails_overflow
       --reset sram``
   * - HE-5
     - The host moves the board to a new IPv4 address and the response is
       lost. Every resend to the old address is dropped.
     - high
     - The old address is accepted as well until the next number executes.
     - host link cases ``address_change`` and ``address_change_reset``
   * - HE-6
     - A PHY whose transmit delay is off by default garbles every response,
       and the host can never reach the board to set it.
     - high
     - The board straps the PHY for its delays and 1000BASE-T only (Host
       engine, PHY management).
     - board requirement, no test
   * - HE-7
     - No RGMII receive budget, so the delay choice and a PHY strap are open.
     - medium
     - The budget is written from the routed delays (Host engine, RGMII
       budgets).
     - full-size run record
   * - HE-8
     - An ``rx_clk`` reset ending in mid-frame makes a payload byte 0xD5 start
       a phantom frame, or loses a frame that starts in the first cycle after.
     - medium
     - A frame starts only on a rising ``rx_dv``. The input cells, the
       previous ``rx_dv`` and the counters are kept through the reset.
     - MAC unit testbench phantom-frame check, host link case ``rx_reset``
   * - HE-9
     - A 16-bit no-room counter wraps every 44 ms under a flood.
     - medium
     - Receive counters are 32 bits.
     - MAC unit testbench, counters started near their wrap
   * - HE-10
     - ``records_freed`` cleared by an ``sram_clk`` reset makes the host
       discard 1,064 new records as repeats.
     - medium
     - The count is kept with the fail buffer and cleared only on arm.
     - host link cases ``sr1`` and ``fail_reset_resend``
   * - HE-11
     - The protocol loads the session when the PHY reports link up, which
       nothing on the board reports.
     - medium
     - The counter stops at the first frame that reaches the engine.
     - host link case ``basic``
   * - HE-12
     - The message model did not cover records kept through a reset or the
       reissue after STALE_SESSION.
     - medium
     - The model was brought up to the protocol.
     - ``formal/host_link.m``
   * - HE-13
     - A reboot during an erase reads a floating bus and reports a good slot
       as failed.
     - medium
     - The busy check of HE-2.
     - host link case ``flash``
   * - HE-14
     - The logic estimate was not derived.
     - low
     - It is in Host engine, Sizes.
     - utilization by unit in the full-size run record
   * - HE-15
     - ``slot_id`` and ``phy_mdio`` enter ``sram_clk`` unsynchronized.
     - low
     - Both pass ``sync_bits``.
     - crossing list
   * - HE-16
     - Writes to read-only engine registers have no outcome, and the PHY
       reset read-back can never be seen.
     - low
     - Such writes are refused with BAD_ADDRESS, and the read-back is 0.
     - engine unit testbench, host link case ``basic``

Field upgrade review
--------------------

The plan of the later release (match loops and the second image, Later
release) was reviewed in the same way against the release 1.0 design. Rows
FU-1 to FU-4 concern logic that only the field upgrade adds, so their covers
come with it. FU-5 is split, because release 1.0 stays at flash address 0 and
can never be changed in the field: its checks of the second image and of the
fallback region are in release 1.0 and covered there, and the upgrade's own
watchdog reboot comes with the upgrade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FU-1
     - Match compares sent as ordinary strobes write a fail record and a fail
       count on every failing poll. A good part then reads as failing, a long
       poll fills the 512-record fail buffer, and a strobe from another
       expander on the same pin and tick takes the result by priority.
     - high
     - A match compare is a request beside the event path, sampled on the
       ``pin_clk`` side at ``S`` and returned tagged with the expander that
       asked. It makes no fail record and no count.
     - field upgrade: ``tests/cases/fu1_failing_compares`` and
       ``fu1_long_poll``, which match the model and pass every testbench
       check on the RTL of d73a264 with the testbench of ea2dac9
   * - FU-2
     - A device that never answers makes the expander retry every ``R``
       forever. Every tree waits at its published ``S + R``, done never
       comes, and the drive enables stay on.
     - high
     - The match command carries a retry limit, and its outcome at the limit
       is a match-timeout fail record with the run going on, or an abort with
       a cause of its own.
     - field upgrade: ``tests/cases/fu2_timeout_record``,
       ``fu2_timeout_abort``, and ``match_wait_disrupt`` with each domain
       reset, a host abort and a reference loss, which match the model and
       pass every testbench check on the RTL of d73a264 with the testbench
       of ea2dac9. The time of the abort is checked against Interface, Run
       states in ``fu2_timeout_abort`` and ``fu2_abort_late_slot`` since
       f5eeaf7
   * - FU-3
     - ``R`` at 112 ticks covers 16 events at ``S + R``. A 32-pin vector on
       resume reaches group 3 48 to 63 core cycles later, past the 48 ticks
       left after the round trip, and its pins abort late.
     - high
     - The assembler checks every resume point ``S + kR`` up to the retry
       limit and every window after it, counting the resuming expander's own
       events at one per core cycle, and states one minimum.
     - field upgrade: ``tests/cases/fu3_vector32``, ``fu3_burst`` and
       ``fu3_later_compare``, with the minimum less one refused in
       ``tests/model/test_match_cases.py``, which pass on the RTL of
       d73a264 at the minimums for a round trip of 92 ticks
   * - FU-4
     - A tenth more logic in each expander takes the design to about 82% of
       the logic cells, near the size that did not finish routing, and the
       wait control would sit on the command store's path into the generator,
       the expander's critical path.
     - medium
     - Release 1.0 closes on two seeds first. The upgrade gets a budget by
       unit, the result network included, before its RTL, and keeps its
       control off that path.
     - field upgrade: ``make units`` against release 1.0, and the placement
       estimate before the routed run. At d73a264 each expander grew by
       9.0% and the design packs into 84.1% of the logic cells. Run
       2026-12-23-c placed it and had not finished routing after about
       13,300 s, so the size is not yet covered (Later release, Budget by
       unit)
   * - FU-5
     - An upgrade that configures but whose host link fails leaves the board
       unreachable. An image for another device or a cut image passes a CRC
       check and fails to load. A program or erase in the fallback's region
       leaves nothing to fall back to.
     - medium
     - Release 1.0 refuses program and erase below 0x400000 and checks the
       second slot's length, CRC, device ID and end bytes before it pulses
       ``PROGRAMN`` (Host protocol, Image slots). The upgrade is packed with
       boot address 0 and pulses ``PROGRAMN`` itself when no host request
       executes within a set time after configuration.
     - release 1.0: host link cases ``fallback_region``, ``image_checks`` and ``reboot``; field upgrade: the watchdog
       reboot in its testbench
