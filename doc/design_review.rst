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
     - ``formal/order_pipeline.m`` with the deadlock switched on and off.
       The top-level test belongs to the later release and does not exist
       yet.
   * - DR-06
     - The device always loads flash address 0, so an upgrade in a second
       slot is never booted.
     - high
     - Open-drain PROGRAMN drive on bank 8, image packed with the second
       slot's boot address, host reboot command.
     - pin plan and the ``bit`` flow target. The reboot command needs the
       host engine and its test does not exist yet.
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
     - pin plan. The receive budget needs the MAC and does not exist yet.
   * - DR-09
     - A delayed copy of an executed fail-buffer read runs again after the
       next request.
     - medium
     - Only last + 1 executes, last is answered from the kept response,
       anything else is refused, and a session number changes with every
       reset.
     - ``formal/host_link.m``. The top-level case needs the host engine and
       does not exist yet.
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
       ``formal/host_link.m``. The resend of unconfirmed records needs the
       host engine and its case does not exist yet.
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
     - later release, no test yet
   * - SR-4
     - ``R = 64`` covers one event. Eight drives at ``S + 64`` reach their
       pins up to 19 ticks late (later release).
     - high
     - ``R``'s minimum adds the merge time of the largest same-tick group
       burst (16 events, 32 core cycles, 45 ticks), so ``R >= 112``.
     - later release, no test yet
