Clock crossings
===============

Every signal that leaves one clock domain for another goes through one of a
few structures, and each has a bound on its routed delay. The table lists the
crossings of the top level's own logic (clocks and resets, reference
monitor, run control, registers and host port) and of the channel I/O.

* A level through a two-flop synchronizer (``sync_bits``) needs a routed
  delay below one period of the receiving clock, so that a change is seen at
  most one cycle late and the latencies below hold.
* A bus that is held still by a four-phase handshake is captured at least one
  receiving cycle after its strobe is first sampled, so its skew to the
  strobe must stay below one receiving period.
* A configuration register is written only outside a run and is first used
  at the next arm, which reaches the core domain at least eight ``ctl_clk``
  cycles (160 ns) after the last write. A bound of 100 ns leaves margin.
* An asynchronous reset or clear is asserted at once and released through a
  three-flop ``reset_sync``. Its bound only limits the time to release a pin.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 36 10

   * - Signal
     - From
     - To
     - Synchronizer
     - Bound
   * - ``run_active`` (arm distribution)
     - ctl
     - core, pin, sram
     - ``sync_bits``, the arm pulse is its rising edge in each domain
     - 8 ns
   * - ``abort_net`` (abort level, tree and pin flush)
     - ctl
     - core, pin, sram
     - ``sync_fanout`` in core and pin, ``sync_bits`` in sram. The core
       side repeats the second stage for each expander and the pin side for
       each pin group and timebase; every copy samples the one first stage.
     - 8 ns
   * - ``abort_net`` or ``pin_rst`` to the drive enable registers
     - ctl, pin
     - pin I/O
     - asynchronous clear of ``OFS1P3DX``, released while the D input is 0
     - 20 ns
   * - ``core_ready``, ``core_finished``
     - core
     - pin
     - ``sync_bits``
     - 8 ns
   * - ``core_run_q``, ``core_ready``, ``core_program``, ``core_parity``
     - core
     - ctl
     - ``sync_bits``
     - 20 ns
   * - ``pin_run_q``, ``started``, ``pin_done``, ``late_flag``,
       ``trig_early``
     - pin
     - ctl
     - ``sync_bits``
     - 20 ns
   * - ``sram_run_q``
     - sram
     - ctl
     - ``sync_bits``
     - 20 ns
   * - ``lock_a``, ``lock_b``, ``lock_c``
     - PLL
     - ctl
     - ``sync_bits`` for status and abort causes
     - 20 ns
   * - ``lock_a``, ``lock_b``, ``lock_c``, ``ref_lost``, ``soft_reset``,
       power-on
     - PLL, ctl
     - every domain reset
     - ``reset_sync``, asserted at once, released after three cycles
     - none
   * - ``core_seen``, ``pin_seen``, ``sram_seen`` (set by a domain's reset
       source)
     - reset source
     - ctl
     - ``sync_bits``. The flag holds the domain in reset until the run
       controller has registered it, so the abort net rises first.
     - 20 ns
   * - ``ref_toggle`` (reference divided by two)
     - ``ref_in``
     - ctl
     - ``sync_bits``
     - 20 ns
   * - ``phase_good``
     - pin
     - ctl
     - ``sync_bits`` and two more stages, so a pin reset is seen before the
       phase loss it causes
     - 20 ns
   * - ``ref_in`` ball to ``ref_fall``
     - backplane
     - pin, falling edge
     - none. The reference is phase locked to ``pin_clk`` and is sampled
       4 ns from the aligned rising edges by a flop pinned beside the ball.
     - 3 ns
   * - ``ctl_por_rst`` to ``ref_toggle``
     - ctl
     - ``ref_in``
     - asynchronous reset, released without a synchronizer because only the
       toggle's changes carry information
     - 20 ns
   * - ``trig_in`` ball
     - backplane
     - pin
     - input register in the I/O cell, used only at reference phase 2 (trigger
       window in Sizes and margins)
     - I/O cell
   * - ``ch_comp_high``, ``ch_comp_low``
     - DUT
     - pin
     - input register in the I/O cell and one fabric register
     - I/O cell
   * - ``reg_req`` with ``reg_write``, ``reg_addr``, ``reg_wdata`` and the
       held ``PREFETCH_PARITY``, ``FAIL_STATUS`` and ``FAIL_DROPPED``
     - sram
     - ctl
     - ``sync_bits`` on the request, the fields held until the acknowledge
     - 20 ns
   * - ``reg_ack`` with ``reg_rdata``, ``reg_status``
     - ctl
     - sram
     - ``sync_bits`` on the acknowledge, the data held until the request falls
     - 8 ns
   * - ``ctl_rst``
     - ctl
     - sram
     - ``sync_bits``, register commands wait while it is high
     - 8 ns
   * - ``start_addr``, ``pin_priority``
     - ctl
     - core
     - none, quasi-static. Writes are refused during a run.
     - 100 ns
   * - snapshot ``req`` with ``select_q``
     - ctl
     - core, pin
     - ``sync_bits`` on the request. The selection is held while the request
       is up and is registered on the source clock before the counter
       multiplexer, so the crossing ends in a flop.
     - 8 ns
   * - snapshot ``ack`` with ``hold``
     - core, pin
     - ctl
     - ``sync_bits`` on the acknowledge, the copy held until the request falls
     - 20 ns
   * - snapshot ``source_rst``, then the selected counter
     - core, pin
     - ctl
     - ``sync_bits`` on the reset. The counter is sampled directly only while
       its domain is in reset or stopped, when it cannot change.
     - 20 ns

Crossings inside the units
--------------------------

The units' own crossings are described in their notes (Pattern memory, Pin
path). They all take one of the structures above, and their bounds are one
receiving period of skew.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 32 10

   * - Signal
     - From
     - To
     - Synchronizer
     - Bound
   * - ring ``req`` and ``request_addr`` (redirect), per ring
     - core
     - sram
     - ``sync_bits`` on the level, the address held while it is up
     - 8 ns
   * - ring ``free_ptr`` and ``reach_ptr``, 10 bits Gray, per ring
     - core
     - sram
     - ``sync_bits``, one step per cycle
     - 8 ns
   * - ring ``ack`` and ``write_ptr``, 10 bits Gray, per ring
     - sram
     - core
     - ``sync_bits``
     - 11.1 ns
   * - ring RAM data
     - sram
     - core
     - read only after the write pointer has crossed
     - 11.1 ns
   * - per-pin FIFO write pointer, 10 bits Gray, per pin
     - core
     - pin
     - ``sync_bits``
     - 8 ns
   * - per-pin FIFO read pointer, 10 bits Gray, per pin
     - pin
     - core
     - ``sync_bits``
     - 11.1 ns
   * - per-pin FIFO RAM data
     - core
     - pin
     - read only after the write pointer has crossed
     - 8 ns
   * - pin group ``core_empty``
     - core
     - pin
     - ``sync_bits``. It rises five core cycles after the last FIFO write, so
       the pin side sees the final write pointer first.
     - 8 ns
   * - pin time bits 47:16 (``pin_lower``), Gray
     - pin
     - core
     - ``sync_bits`` without reset, two agreeing samples
     - 11.1 ns
   * - fail logger request toggle and snapshot
     - pin
     - sram
     - ``sync_bits`` on the toggle, snapshot held until acknowledged
     - 8 ns
   * - fail logger acknowledge toggle and read pointer, 10 bits Gray
     - sram
     - pin
     - ``sync_bits`` without reset
     - 8 ns
   * - fail buffer RAM data
     - pin
     - sram
     - read only after the snapshot has crossed
     - 8 ns

The MAC's crossings between ``rx_clk`` and ``sram_clk`` are listed in Host
engine, Crossings. Each is a held register with a handshake or a Gray-coded
counter, and each has the 8 ns bound of its receiving clock.

Out of context the largest routed delays were 1.96 ns (core to sram) and
1.20 ns (sram to core) in the pattern memory, and 2.55 ns (core to pin),
2.82 ns (pin to core), 5.07 ns (pin to sram) and 1.17 ns (sram to pin) in the
pin path. In the full-size run 2026-12-21-g (13e2545) every one of the 18
clock pairs is within its bound on all four seeds. The closest are ``ctl`` to
``core`` at 6.38 to 6.68 ns, ``ctl`` to ``pin`` at 6.32 to 6.63 ns and ``pin``
to ``sram`` at 5.17 to 6.59 ns, each against 8 ns (runs/). In run
2026-12-21-h (b82e6cf), with the abort copies, all 18 pairs pass again on
every seed, with ``ctl`` to ``core`` at 6.49 to 7.81 ns, ``ctl`` to ``pin``
at 6.11 to 7.28 ns and ``pin`` to ``sram`` at 5.74 to 6.40 ns. The abort's
second stages are reached from the first in 1.13 to 3.14 ns on ``core_clk``
and 0.71 to 4.45 ns on ``pin_clk``, which the first stage loses from its
settling time.

Done is decided on ``pin_clk`` from three flags that cross separately. The
core side's ``core_finished`` needs 64 quiet core cycles, so a group that has
taken an event has lowered its ``core_empty`` at least 60 core cycles before
``core_finished`` can rise. A group raises ``core_empty`` again only five core
cycles after its last FIFO write, and ``drained`` also needs every FIFO empty
as the pin side sees it. With both skews below 8 ns, the pin side therefore
never sees ``core_finished`` and ``drained`` together while an entry is
still on its way.

Run-state latencies follow from the synchronizers. A reference loss is seen
within 8 ``ctl_clk`` cycles of the missing toggle and reaches the drive enable
clear one register later. In simulation with the PLL models, every drive enable
was released 150 ns after the last reference edge by the toggle watch alone,
and 80 ns after it when PLL A's lock drop came first.

The bounds are checked against the routed design by syn/check_crossings.py,
which reads the worst path of every pair of clocks from the nextpnr report.
Every crossing of a pair has to meet the tightest bound of that pair, unless
the worst path is one of the named looser crossings and still meets the
tighter bound. Otherwise the check fails, because the report shows only one
path per pair.
