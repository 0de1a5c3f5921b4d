Clock crossings
===============

Every signal that leaves one clock domain for another goes through one of a
few structures, and each crossing has a bound on its routed arrival at the
first register of the receiving domain. The tables below list every crossing
of the design, the units' own included. They are also the input of the
routed check (Check, below), so a crossing is added here and nowhere else.

Bounds
------

The arrival is taken from the launching clock edge and includes the
clock-to-output delay, any logic on the way and the routing. The periods are
20 ns for ``ctl_clk``, 11.1 ns for ``core_clk``, 8 ns for ``pin_clk``,
``sram_clk`` and ``rx_clk``, and 40 ns for the reference.

.. list-table::
   :header-rows: 1

   * - Kind
     - Structure
     - Bound
   * - level
     - two-flop ``sync_bits``, or ``sync_fanout`` with its copies after
       the second stage
     - one receiving period, so a change is seen at most one cycle late and
       the latencies below hold
   * - Gray pointer
     - Gray-coded counter through ``sync_bits``
     - the shorter of the two periods. The pointer steps at most once per
       source cycle and is sampled once per receiving cycle, so no sample
       sees two steps in flight.
   * - handshake
     - register held still by a request and acknowledge
     - one receiving period. The field is launched no later than its request
       and taken at least one receiving cycle after the request is first
       sampled.
   * - quasi-static
     - configuration register
     - 100 ns. It is written only outside a run and first used at the next
       arm, which reaches the core domain at least eight ``ctl_clk`` cycles
       (160 ns) after the last write.
   * - reset release
     - asynchronous assertion, release through a three-flop ``reset_sync``
     - one receiving period, so the release count holds to within a cycle
   * - clear
     - asynchronous clear of an I/O register
     - one ``ctl_clk`` period
   * - sample
     - input taken at a known phase of ``pin_clk``
     - given in the row
   * - RAM
     - dual-clock block RAM
     - none. nextpnr times each port on its own clock, and a word is read
       only after the pointer that covers it has crossed.

A crossing is named in the tables by its registers. The domains are ``ctl``,
``core``, ``pin``, ``sram``, ``rx`` and ``ref`` for the clocks, ``pad`` for a
ball with no clock, and ``pll`` for a lock output. The first stage is the
instance path of the receiving register, as the flattened netlist keeps it,
where ``*`` stands for any part of one level of the path (a generate index,
for example). Two other entries are used where synthesis keeps no usable
name at the receiving end:

* ``any`` takes every register of the receiving domain that a register of
  the Source column drives directly. It is used for held fields, whose
  receiving registers are renamed after the logic they feed.
* ``pair`` judges the crossing by the worst path that nextpnr reports for its
  clock pair, which bounds every arrival of the pair.

A bound of ``untimed`` means that the report holds no path for the crossing,
because its source has no clock (a lock output or a ball taken in an I/O
register) or because it passes through a block RAM.

Top level
---------

.. list-table:: Top level
   :header-rows: 1
   :widths: 20 5 18 5 22 9 6 15

   * - Crossing
     - From
     - Source
     - To
     - First stage
     - Kind
     - Bound (ns)
     - Reason
   * - ``run_active`` (arm)
     - ctl
     - ``u_run_control.run_active``
     - core
     - ``u_run_control.core_sync.meta``
     - level
     - 11.1
     - one receiving period
   * - ``run_active`` (arm)
     - ctl
     - ``u_run_control.run_active``
     - pin
     - ``u_run_control.pin_sync.meta``
     - level
     - 8.0
     - one receiving period
   * - ``run_active``, ``abort_net``
     - ctl
     - ``u_run_control.run_active``, ``u_run_control.abort_net``
     - sram
     - ``u_run_control.sram_sync.meta``
     - level
     - 8.0
     - one receiving period
   * - ``abort_net`` (abort level, tree flush)
     - ctl
     - ``u_run_control.abort_net``
     - core
     - ``u_run_control.core_abort_sync.meta``
     - level
     - 11.1
     - one receiving period. The thirteen copies are a third stage on
       ordinary ``core_clk`` paths.
   * - ``abort_net`` (abort level, pin flush)
     - ctl
     - ``u_run_control.abort_net``
     - pin
     - ``u_run_control.pin_abort_sync.meta``
     - level
     - 8.0
     - one receiving period. The seven copies are a third stage on
       ordinary ``pin_clk`` paths.
   * - ``abort_net``, and the core reset flag from arm until done, to the
       drive enable registers
     - ctl
     - ``u_run_control.abort_net``, ``u_run_control.run_open``,
       ``u_clock_reset.core_seen``
     - pin
     - ``ch_enable[*]$tr_io$IOL``
     - clear
     - 20.0
     - one ``ctl_clk`` period, inside the 1 us release of a reference
       loss. The clear is asserted at once and released while the D
       input is 0.
   * - ``core_ready``, ``core_finished``
     - core
     - ``u_run_control.core_*``
     - pin
     - ``u_run_control.pin_sync.meta``
     - level
     - 8.0
     - one receiving period, which the done argument below needs
   * - ``core_run_q``, ``core_ready``, ``core_program``,
       ``core_parity``
     - core
     - ``u_run_control.core_*``
     - ctl
     - ``u_run_control.ctl_sync.meta``
     - level
     - 20.0
     - one receiving period
   * - ``pin_run_q``, ``started``, ``pin_done``, ``late_flag``,
       ``trig_early``
     - pin
     - ``u_run_control.*``
     - ctl
     - ``u_run_control.ctl_sync.meta``
     - level
     - 20.0
     - one receiving period
   * - ``sram_run_q``
     - sram
     - ``u_run_control.sram_run_q``
     - ctl
     - ``u_run_control.ctl_sync.meta``
     - level
     - 20.0
     - one receiving period
   * - ``lock_a``, ``lock_b``, ``lock_c``
     - pll
     - PLL lock outputs
     - ctl
     - ``u_run_control.ctl_sync.meta``,
       ``u_ref_monitor.watch_sync_ctl.meta``, ``u_clock_reset.*_seen``
     - level
     - untimed
     - a lock output has no clock in the report. The monitor and the
       reset sources tolerate any delay.
   * - ``ref_toggle`` (reference divided by sixteen)
     - ref
     - ``u_ref_monitor.ref_toggle``
     - ctl
     - ``u_ref_monitor.watch_sync_ctl.meta``
     - level
     - 20.0
     - one receiving period, so an interval is counted to within one cycle
       at each end and the window of 15 to 17 cycles holds
   * - ``phase_good``
     - pin
     - ``u_ref_monitor.phase_good``
     - ctl
     - ``u_ref_monitor.phase_good_sync_ctl.meta``
     - level
     - 20.0
     - one receiving period. Two more stages follow, so a pin reset is
       seen before the phase loss it causes.
   * - ``ref_in`` ball to ``ref_fall``
     - pad
     - ``ref_in`` ball
     - pin
     - ``u_ref_monitor.ref_fall``
     - sample
     - 3.0
     - the reference is phase locked to ``pin_clk`` and sampled on the
       falling edge, 4 ns from the aligned rising edges
   * - ``trig_in`` ball
     - pad
     - ``trig_in`` ball
     - pin
     - ``trig_in$tr_io$IOL``
     - sample
     - untimed
     - input register in the I/O cell, used only at reference phase 2
       (trigger window in Sizes and margins)
   * - ``ch_comp_high``, ``ch_comp_low``
     - pad
     - comparator balls
     - pin
     - ``ch_comp_high[*]$tr_io$IOL``, ``ch_comp_low[*]$tr_io$IOL``
     - level
     - untimed
     - input register in the I/O cell and one fabric register, covered
       by the pin timing budget
   * - ``slot_id``
     - pad
     - slot ID balls
     - sram
     - ``u_host_engine.slot_sync.meta``
     - level
     - 8.0
     - one receiving period
   * - ``phy_mdio``
     - pad
     - MDIO ball
     - sram
     - ``u_mdio_master.mdio_sync.meta``
     - level
     - 8.0
     - one receiving period, so each read bit is the pad sampled two
       edges before MDC rises
   * - ``reg_req``
     - sram
     - ``u_host_port.reg_req``
     - ctl
     - ``u_regs.req_sync_ctl.meta``
     - level
     - 20.0
     - one receiving period
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - sram
     - ``u_host_port.reg_*``, ``u_host_port.in_*``
     - ctl
     - any
     - handshake
     - 20.0
     - held until the acknowledge and taken after the synchronized
       request
   * - ``PREFETCH_PARITY``, ``FAIL_STATUS``, ``FAIL_DROPPED``
     - sram
     - parity count and fail logger read side
     - ctl
     - pair
     - handshake
     - 20.0
     - held while a register read is open. Synthesis keeps none of
       their names.
   * - ``reg_ack``, ``ctl_rst``
     - ctl
     - ``u_regs.host_ack``, ``ctl_rst``
     - sram
     - ``u_host_port.ctl_sync_sram.meta``
     - level
     - 8.0
     - one receiving period. Register commands wait while ``ctl_rst``
       is high.
   * - ``reg_rdata``, ``reg_status``
     - ctl
     - ``u_regs`` read value
     - sram
     - ``u_host_port.answer_data``, ``u_host_port.answer_status``
     - handshake
     - 8.0
     - held until the request falls and taken after the synchronized
       acknowledge
   * - ``run_busy`` (run state for the host engine)
     - ctl
     - ``u_regs.run_busy``
     - sram
     - ``u_host_engine.run_sync.meta``
     - level
     - 8.0
     - one receiving period, so the orderings of Host engine, Run state
       hold with their margin of more than 1 us
   * - ``start_addr``, ``pin_priority``
     - ctl
     - ``u_regs.start_addr``, ``u_regs.pin_priority``
     - core
     - pair
     - quasi-static
     - 100.0
     - written only outside a run and first used at the next arm, at
       least 160 ns later. Synthesis keeps none of their names.
   * - snapshot ``req``
     - ctl
     - ``u_regs.core_snapshot.req``
     - core
     - ``u_regs.core_snapshot.req_sync_source.meta``
     - level
     - 11.1
     - one receiving period
   * - snapshot ``req``
     - ctl
     - ``u_regs.pin_snapshot.req``
     - pin
     - ``u_regs.pin_snapshot.req_sync_source.meta``
     - level
     - 8.0
     - one receiving period
   * - snapshot ``select_q``
     - ctl
     - ``u_regs.core_snapshot.select_q``
     - core
     - any
     - handshake
     - 11.1
     - held while the request is up and registered on the source clock
       before the multiplexer
   * - snapshot ``select_q``
     - ctl
     - ``u_regs.pin_snapshot.select_q``
     - pin
     - any
     - handshake
     - 8.0
     - held while the request is up and registered on the source clock
       before the multiplexer
   * - snapshot ``ack``, ``source_rst``
     - core
     - ``u_regs.core_snapshot.ack``, ``core_rst``
     - ctl
     - ``u_regs.core_snapshot.ack_sync_ctl.meta``
     - level
     - 20.0
     - one receiving period
   * - snapshot ``ack``, ``source_rst``
     - pin
     - ``u_regs.pin_snapshot.ack``, ``pin_rst``
     - ctl
     - ``u_regs.pin_snapshot.ack_sync_ctl.meta``
     - level
     - 20.0
     - one receiving period
   * - snapshot ``hold``, or the counter itself
     - core
     - ``u_regs.core_snapshot.hold``, conflict counters
     - ctl
     - pair
     - handshake
     - 20.0
     - held until the request falls. A counter is read directly only
       while its domain is in reset or stopped.
   * - snapshot ``hold``, or the counter itself
     - pin
     - ``u_regs.pin_snapshot.hold``, fail counters
     - ctl
     - pair
     - handshake
     - 20.0
     - held until the request falls. A counter is read directly only
       while its domain is in reset or stopped.
   * - ``core_rst`` release
     - ctl
     - ``core_source``, ``core_seen``
     - core
     - ``u_clock_reset.core_sync.chain``,
       ``u_clock_reset.core_rst_local``
     - reset release
     - 11.1
     - one receiving period, so the release follows its source within
       four cycles
   * - ``pin_rst`` release
     - ctl
     - ``pin_source``, ``pin_seen``
     - pin
     - ``u_clock_reset.pin_sync.chain``,
       ``u_clock_reset.pin_rst_local``
     - reset release
     - 8.0
     - one receiving period
   * - ``sram_rst`` release
     - ctl
     - ``sram_source``, ``sram_seen``
     - sram
     - ``u_clock_reset.sram_sync.chain``, ``sram_rst``
     - reset release
     - 8.0
     - one receiving period
   * - ``rx_rst`` release
     - ctl
     - power-on and ``soft_reset[4]``
     - rx
     - ``u_clock_reset.rx_sync.chain``, ``rx_rst``
     - reset release
     - 8.0
     - one receiving period
   * - ``ctl_por_rst`` to ``ref_prescale``, ``ref_toggle``
     - ctl
     - ``ctl_por_rst``
     - ref
     - ``u_ref_monitor.ref_prescale``, ``u_ref_monitor.ref_toggle``
     - reset release
     - 20.0
     - half a reference period. No synchronizer, because only the
       toggle's changes carry information.

Inside the units
----------------

The units' notes describe these structures (Pattern memory, Pin path, Host
engine).

.. list-table:: Inside the units
   :header-rows: 1
   :widths: 20 5 18 5 22 9 6 15

   * - Crossing
     - From
     - Source
     - To
     - First stage
     - Kind
     - Bound (ns)
     - Reason
   * - ring ``req``, ``free_gray``, ``reach_gray``
     - core
     - ``u_pattern_memory.rings[*].ring.*``
     - sram
     - ``u_pattern_memory.rings[*].ring.core_to_sram.meta``
     - Gray pointer
     - 8.0
     - the shorter period. ``req`` is a level in the same synchronizer
       and needs no more.
   * - ring ``request_addr`` (redirect)
     - core
     - ``u_pattern_memory.rings[*].ring.request_addr``
     - sram
     - any
     - handshake
     - 8.0
     - held while ``req`` is up and sampled at least three cycles
       after ``req`` is seen
   * - ring ``ack``, ``write_gray``
     - sram
     - ``u_pattern_memory.rings[*].ring.*``
     - core
     - ``u_pattern_memory.rings[*].ring.sram_to_core.meta``
     - Gray pointer
     - 8.0
     - the shorter period
   * - ring RAM data
     - sram
     - ring write port
     - core
     - ``u_pattern_memory.rings[*].ring.store.ebr``
     - RAM
     - untimed
     - a word is read only after the write pointer that covers it has
       crossed
   * - ``core_alive``
     - core
     - ``u_pattern_memory.core_alive``
     - sram
     - ``u_pattern_memory.core_presence.meta``
     - level
     - 8.0
     - one receiving period
   * - ``sram_alive``
     - sram
     - ``u_pattern_memory.sram_alive``
     - core
     - ``u_pattern_memory.sram_presence.meta``
     - level
     - 11.1
     - one receiving period, ahead of a jumped write pointer (Pattern
       memory, Resets)
   * - pin FIFO ``write_gray``, per pin
     - core
     - ``groups[*].u_pin_group.lane[*].fifo.write_*``
     - pin
     - ``groups[*].u_pin_group.lane[*].fifo.write_ptr_sync.meta``
     - Gray pointer
     - 8.0
     - the shorter period
   * - pin FIFO ``read_gray``, per pin
     - pin
     - ``groups[*].u_pin_group.lane[*].fifo.read_*``
     - core
     - ``groups[*].u_pin_group.lane[*].fifo.read_ptr_sync.meta``
     - Gray pointer
     - 8.0
     - the shorter period
   * - pin FIFO RAM data
     - core
     - FIFO write port
     - pin
     - ``groups[*].u_pin_group.lane[*].fifo.storage.ebr``
     - RAM
     - untimed
     - a word is read only after the write pointer that covers it has
       crossed
   * - pin group ``core_empty``
     - core
     - ``groups[*].u_pin_group.core_empty``
     - pin
     - ``groups[*].u_pin_group.empty_cross.meta``
     - level
     - 8.0
     - one receiving period. It rises five core cycles after the last
       FIFO write, so the final write pointer is seen first.
   * - pin FIFO write side reset
     - pin
     - ``pin_rst``
     - core
     - ``groups[*].u_pin_group.write_side_reset.chain``,
       ``groups[*].u_pin_group.fifo_write_rst``
     - reset release
     - 11.1
     - one receiving period, so both pointers restart together
   * - pin FIFO read side reset
     - core
     - ``core_rst``, ``flush``
     - pin
     - ``groups[*].u_pin_group.read_side_reset.chain``,
       ``groups[*].u_pin_group.fifo_read_rst``
     - reset release
     - 8.0
     - one receiving period, so both pointers restart together
   * - pin time bits 47:16 (``pin_lower``)
     - pin
     - ``u_timebase_*.bound_gray``
     - core
     - ``u_timebase_*.bound_cross.meta``
     - Gray pointer
     - 11.1
     - one receiving period. It steps once in 65,536 ticks, and two
       agreeing samples keep a jump at arm out of the bound.
   * - fail logger request toggle
     - pin
     - ``u_fail_logger.request``
     - sram
     - ``u_fail_logger.to_sram.meta``
     - level
     - 8.0
     - one receiving period
   * - fail logger snapshot
     - pin
     - ``u_fail_logger.snap_*``
     - sram
     - any
     - handshake
     - 8.0
     - held until acknowledged and taken when the synchronized request
       changes
   * - fail logger ``acknowledge``, ``read_gray``
     - sram
     - ``u_fail_logger.*``
     - pin
     - ``u_fail_logger.to_pin.meta``
     - Gray pointer
     - 8.0
     - the shorter period. The acknowledge leaves after the read
       pointer.
   * - fail buffer RAM data
     - pin
     - buffer write port
     - sram
     - ``u_fail_logger.buffer[*].storage.ebr``
     - RAM
     - untimed
     - a record is read only after the snapshot that covers it has
       crossed
   * - MAC ``commit_request``
     - rx
     - ``u_mac_rx.commit_request``
     - sram
     - ``u_mac_rx.commit_request_to_sram.meta``
     - level
     - 8.0
     - one receiving period
   * - MAC ``commit_published``
     - rx
     - ``u_mac_rx.commit_published``
     - sram
     - any
     - handshake
     - 8.0
     - held through the four-phase handshake and taken after the
       synchronized request
   * - MAC ``commit_acknowledge``
     - sram
     - ``u_mac_rx.commit_acknowledge``
     - rx
     - ``u_mac_rx.commit_acknowledge_to_rx.meta``
     - level
     - 8.0
     - one receiving period
   * - MAC ``read_request``
     - sram
     - ``u_mac_rx.read_request``
     - rx
     - ``u_mac_rx.read_request_to_rx.meta``
     - level
     - 8.0
     - one receiving period
   * - MAC ``read_published``
     - sram
     - ``u_mac_rx.read_published``
     - rx
     - any
     - handshake
     - 8.0
     - held through the four-phase handshake and taken after the
       synchronized request
   * - MAC ``read_acknowledge``
     - rx
     - ``u_mac_rx.read_acknowledge``
     - sram
     - ``u_mac_rx.read_acknowledge_to_sram.meta``
     - level
     - 8.0
     - one receiving period
   * - MAC receive counts, 5 x 3 bits Gray
     - rx
     - ``u_mac_rx.count_low[*].gray``
     - sram
     - ``u_mac_rx.count_meta``
     - Gray pointer
     - 8.0
     - the shorter period. A count steps at most once in two
       ``rx_clk`` cycles.
   * - receive buffer RAM data
     - rx
     - buffer write port
     - sram
     - ``u_mac_rx.buffer.mem.*.*``
     - RAM
     - untimed
     - a byte is read only behind the published commit pointer

Run-state latencies
-------------------

Done is decided on ``pin_clk`` from three flags that cross separately. The
core side's ``core_finished`` needs 64 quiet core cycles, so a group that has
taken an event has lowered its ``core_empty`` at least 60 core cycles before
``core_finished`` can rise. A group raises ``core_empty`` again only five core
cycles after its last FIFO write, and ``drained`` also needs every FIFO empty
as the pin side sees it. With both arrivals below 8 ns, the pin side therefore
never sees ``core_finished`` and ``drained`` together while an entry is
still on its way.

A stopped reference is seen within 18 ``ctl_clk`` cycles of the last toggle
and reaches the drive enable clear one register later. In simulation with the
PLL models, every drive enable was released 80 ns after the last reference
edge when PLL A's lock drop came first. The bounds for a stopped, slow or fast
reference are derived in Clocks and resets, Reference loss.

The abort's copies after the second stage of ``sync_fanout`` are ordinary
same-clock paths. Both synchronizer stages have one load each, so the first
stage keeps nearly the whole period to settle. In run 2026-12-21-h, whose
``sync_fanout`` repeated the second stage itself, the copies were reached
from the first stage in 1.13 to 3.14 ns on ``core_clk`` and 0.71 to 4.45 ns
on ``pin_clk``, which that first stage lost from its settling time. In
run 2026-12-22-d (3ed2ba4), with the copies as a third stage, the settling
check found at least 4.25 ns left on every first stage of every seed, and in
run 2026-12-22-e (989f5ae) at least 4.83 ns (smallest MTBF 3.5e27 years with
the assumed figures).

Check
-----

``syn/check_crossings.py`` reads the tables of this note and the nextpnr
report of a routed seed (``--report`` with ``--detailed-timing-report``). The
report's ``detailed_net_timings`` give, for every register input, its arrival
from each launching clock. We add the setup time of the input, taken from
the setup steps of the report's own critical paths (0.29 ns on ``LSR``, 0 on
the data and enable inputs). The check has three parts:

* Each crossing of the tables gets its own figure, the worst arrival from the
  source domain at any register that its first stage names, and fails if it
  is above its bound or if its names match nothing in the report. An
  untimed crossing only needs its first stage to exist.
* Every other arrival from one clock into another, claimed by no crossing,
  must meet the tightest bound listed for its clock pair. A pair with no
  listed crossing fails.
* The worst path that nextpnr reports for each clock pair must meet the
  tightest bound of the pair, or end at a listed crossing whose own bound it
  meets. When it meets the tightest bound, it covers the crossings judged
  by ``pair`` and the arrivals whose launching clock the report does not
  name. When it only meets a looser crossing's bound, the check prints
  ``looser`` and those arrivals stay unjudged.

The report names one launching clock per net, that of the net's first entry.
An endpoint listed twice for one receiving clock has several launching
clocks, for instance a reset or enable formed in a LUT from two domains. Such
an arrival counts for a crossing whose first stage it reaches, with its
largest value, and is otherwise left to the pair's worst path. The check
prints how many there are. It also fails when a table row cannot be read
(a wrong cell count, an unknown domain or kind, a bound that is neither a
number nor ``untimed``).

``make test-crossings`` (``sh syn/crossings_selftest/run.sh``) places and
routes a small design with a Gray pointer, a level, a held field and a reset
release between two clocks, in about 10 seconds, and checks it against its own
table (``syn/crossings_selftest/crossings.rst``).

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - the design as listed
     - pass
   * - a bound lowered below its routed figure
     - fail, bound missed
   * - a first stage renamed so that it matches nothing
     - fail, not found
   * - a crossing left out of the table
     - fail, pair not listed
   * - a row with a cell missing, or a bound that is not a number
     - fail, table not read
   * - a report without ``detailed_net_timings``, or no report
     - fail

Results
-------

Out of context the largest routed delays were 1.96 ns (core to sram) and
1.20 ns (sram to core) in the pattern memory, and 2.55 ns (core to pin),
2.82 ns (pin to core), 5.07 ns (pin to sram) and 1.17 ns (sram to pin) in the
pin path. Those runs and run 2026-12-21-g were judged by the worst path of
each clock pair only.

On the four routed seeds of run 2026-12-22-e (989f5ae) the check passes 62
crossings with no failure, and the ``ctl`` to ``core`` level crossings
arrive in 0.91 to 1.61 ns against 11.1 ns (runs/2026-12-22-e); run
2026-12-22-d (3ed2ba4, release 1.0) gave the same count and 0.92 to 1.59 ns.
The figures below are those of an earlier run.

We ran the check on the four routed seeds of run 2026-12-21-h (b82e6cf).
Every one of the 55 timed crossings meets its bound on every seed, the seven
untimed ones are found, no clock pair is unlisted, and every pair's worst
path meets the tightest bound of its pair. The arrivals claimed by no
crossing are 5 endpoints from ``sram`` to ``ctl`` (4.21 to 5.79 ns, register
writes through logic), and on every seed 1,272 ``core``, 1,082 ``ctl`` and
666 ``sram`` endpoints have several launching clocks. The crossings
closest to their bounds are these (ns):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Bound
   * - ``pin_rst`` release
     - 5.96
     - 6.08
     - 7.28
     - 6.50
     - 8.0
   * - ``phy_mdio``
     - 7.12
     - 6.57
     - 6.72
     - 6.57
     - 8.0
   * - ``rx_rst`` release
     - 5.24
     - 5.06
     - 5.93
     - 5.80
     - 8.0
   * - ``sram_rst`` release
     - 5.09
     - 5.46
     - 5.46
     - 5.77
     - 8.0
   * - ``core_rst`` release
     - 6.99
     - 6.51
     - 6.59
     - 5.77
     - 11.1
   * - ``PREFETCH_PARITY``, ``FAIL_STATUS``, ``FAIL_DROPPED`` (pair)
     - 10.24
     - 9.46
     - 8.30
     - 9.90
     - 20.0
   * - ``start_addr``, ``pin_priority`` (pair)
     - 6.99
     - 6.83
     - 7.81
     - 6.49
     - 100.0

Every synchronizer's first stage is reached within 2.45 ns, and every Gray
pointer within 2.35 ns. The reference toggle reaches its first stage in 5.01
to 5.56 ns, against 0.76 to 0.97 ns in the pair's worst path, because the
arrival of an endpoint includes the fabric clock route of ``ref_in`` and the
critical path report does not.

With a copy of the tables in which the ring write pointer's bound was 1.0 ns
and the pin FIFO write pointer's first stage was renamed, the check failed
on seed 1 with three failures: the write pointer at 1.14 ns, the
``sram`` to ``core`` pair at 1.14 ns, and the renamed crossing not found.

The names of the tables were taken from the netlist of b82e6cf. The later
RTL adds same-clock registers only (the ``*_seen`` inputs of run control and
the engine, the pin group's entry stage, ``sync_fanout``'s own second stage
before its copies), and keeps the first stage ``meta`` of ``sync_fanout``.
