Units and their ports
=====================

The RTL is plain Verilog-2005 in rtl/. Buses of repeated units are flattened,
so expander ``e``'s field ``x`` of width ``w`` is ``x[w*e +: w]``. Every clock
domain has its own active-high reset, asserted asynchronously and released
synchronously. A port named ``*_rst`` is that domain's reset.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contains
   * - ``pms_top``
     - all
     - pads, I/O registers and every unit below
   * - ``clock_reset``
     - all
     - PLLs A, B and C, lock detection, one reset synchronizer per domain
   * - ``ref_monitor``
     - pin, ctl
     - reference phase counter, reference toggle watch
   * - ``run_control``
     - core, pin, ctl
     - arm, ready, start trigger, abort net
   * - ``regs``
     - ctl
     - register map
   * - ``host_port``
     - sram
     - register and SRAM access for the host engine
   * - ``rgmii_rx``, ``mac_rx``, ``host_engine``, ``mac_tx``, ``rgmii_tx``
     - rx, sram
     - gigabit MAC and host protocol engine (Host engine)
   * - ``flash_spi``, ``mdio_master``
     - sram
     - quad-SPI flash with the slot check and ``PROGRAMN``, PHY management
   * - ``pattern_memory``
     - sram, core
     - SRAM controller and arbiter, twelve ``prefetch_ring``
   * - ``expander``
     - core
     - one protocol expander (twelve instances)
   * - ``merge_tree``
     - core
     - twelve ``tree_fifo`` and eleven ``merge_node``
   * - ``pin_group``
     - core, pin
     - fan-out, eight resolvers, eight ``pin_fifo``, eight ``formatter``
   * - ``pin_timebase``
     - pin
     - 48-bit pin time for one side, lower bound to the core domain
   * - ``fail_logger``
     - pin, sram
     - fail record buffer (512 x 144)
   * - ``match_unit``
     - pin
     - match slots examined in turn through one compare, queue of
       match-timeout records

Library modules in rtl/lib: ``sdp_ram`` (simple dual-port RAM with a
registered read, one or two clocks), ``sdp_ram_outreg`` (512 x 36 EBR with
its output register, two clocks, for the prefetch rings), ``sync_bits``
(two-flop synchronizer), ``sync_fanout`` (two-flop synchronizer whose second
stage is repeated for far consumers), ``reg_copies`` (one register repeated
for far consumers), ``pair_select`` (one-hot select as an AND-OR over kept
pair terms), ``reset_sync``, and ``gray`` conversion functions in
``gray.vh``.

Prefetch ring, core side
------------------------

One per expander, in ``pattern_memory``. The ring is 512 x 36. The core side
shows the word at its fetch pointer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_valid``
     - out
     - 1
     - ``ring_word`` holds the word at the fetch pointer
   * - ``ring_word``
     - out
     - 36
     - pattern word with parity
   * - ``ring_pop``
     - in
     - 1
     - advance the fetch pointer (only while ``ring_valid``)
   * - ``ring_mark``
     - in
     - 1
     - pulse: remember the fetch pointer as the loop start and stop freeing
       words from there on
   * - ``ring_rewind``
     - in
     - 1
     - pulse: fetch pointer back to the loop start
   * - ``ring_unmark``
     - in
     - 1
     - pulse: free words again up to the fetch pointer
   * - ``ring_redirect``
     - in
     - 1
     - pulse with ``ring_redirect_addr``: drop the ring's content and refill
       from that address
   * - ``ring_redirect_addr``
     - in
     - 21
     - word address
   * - ``ring_busy``
     - out
     - 1
     - a redirect is in progress, ``ring_valid`` is low

The free pointer that the SRAM side sees walks one word per core cycle, so it
crosses in Gray code like any FIFO pointer. A redirect is a handshake: the
core side sends the address, the SRAM side lets its burst in flight land, both
pointers are set to zero and held until each side's synchronized copy of the
other's pointer reads zero, and only then does either side resume. Marks are
cleared by a redirect. At most 256 words may be held behind a mark.

Expander
--------

``expander #(INDEX)`` in the core domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``arm``
     - in
     - 1
     - pulse: cursor and registers to 0, error flags cleared, redirect to
       ``start_addr``, run from there
   * - ``start_addr``
     - in
     - 21
     - quasi-static
   * - ``abort``
     - in
     - 1
     - level: stop emitting and stop fetching until the next arm
   * - ring port
     - 
     - 
     - as above, expander is the client
   * - ``ev_valid``
     - out
     - 4
     - write one event to group ``g``'s tree input FIFO; at most one bit set
   * - ``ev_data``
     - out
     - 72
     - the event (format in Data formats, Event), shared by the four groups
   * - ``ev_full``
     - in
     - 4
     - group ``g``'s FIFO is nearly full; at most two events reach it after the edge at which the flag rises
   * - ``g_time``
     - out
     - 48
     - the guarantee for all four groups (see below)
   * - ``pin_lower``
     - in
     - 48
     - lower bound of pin time, for the horizon
   * - ``quiet``
     - out
     - 1
     - finished, blocked on a full FIFO, held by the horizon, or waiting for
       a match result with the request sent or held by the horizon and
       ``g_time`` at ``S_j + R``
   * - ``done``
     - out
     - 1
     - ``END`` reached and every event written, never during a match wait
   * - ``program_error``
     - out
     - 1
     - sticky until arm
   * - ``parity_error``
     - out
     - 1
     - sticky until arm
   * - ``match_timeout``
     - out
     - 1
     - the last compare of a ``MATCH`` with bit 25 at 1 missed, sticky until
       arm
   * - ``error_addr``
     - out
     - 21
     - address of the word that stopped the expander (the ``MATCH`` word on a
       match timeout)
   * - ``match_delay``
     - in
     - 16
     - ``R`` from ``MATCH_DELAY``, quasi-static
   * - ``match_request``
     - out
     - 1
     - toggles once per compare, not reset
   * - ``match_tick``
     - out
     - 32
     - bits 31:0 of ``S_j``, held from the toggle until the result
   * - ``match_group``
     - out
     - 2
     - group ``g``, held
   * - ``match_codes``
     - out
     - 16
     - expectation of pin ``8g+k`` in bits ``2k+1:2k`` (0 none, 1 low,
       2 high, 3 mid), held
   * - ``match_record``
     - out
     - 1
     - write a match-timeout record if this compare does not match, held
   * - ``match_answer``
     - in
     - 1
     - toggles once per result, synchronized in the expander, not reset
   * - ``match_hit``
     - in
     - 1
     - the result, held from the answer toggle until the next request

``ev_valid``, ``ev_data`` and ``g_time`` come from one output register, and
``ev_full`` is registered on entry, so every wire between an expander and the
four trees runs from flop to flop. At every clock edge where a tree FIFO
samples ``ev_valid`` and ``ev_data`` it also samples ``g_time``. ``g_time`` must
be a lower bound for the time of every event that the expander writes at a
later edge. Words are taken from the ring
only after arm, and parity is checked on each word that is executed.

Merge tree
----------

``merge_tree`` in the core domain, one per group, with its twelve tree input
FIFOs (512 x 72, two EBR each).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 12
     - write strobe of each input FIFO
   * - ``in_data``
     - in
     - 12 x 72
     - events
   * - ``in_guarantee``
     - in
     - 12 x 48
     - sampled with ``in_valid`` on every edge
   * - ``in_full``
     - out
     - 12
     - input FIFO holds 510 entries or more (registered)
   * - ``flush``
     - in
     - 1
     - level: empty every FIFO and node; while high nothing is accepted
   * - ``out_valid``
     - out
     - 1
     - the root sends ``out_event`` at this edge and spends a credit
   * - ``out_event``
     - out
     - 58
     - root event (bits 57:0 of the event format)
   * - ``out_credit``
     - in
     - 1
     - registered: one entry left the pin group's queue, the root regains a
       credit (four in all, refilled by ``flush``)
   * - ``out_watermark``
     - out
     - 48
     - ``W``: every root event sent at a later edge has at least this time
   * - ``active``
     - out
     - 1
     - a node moved an event or changed its guarantee in this cycle

A tree input FIFO shows a guarantee that belongs to its visible write pointer.
While the head is not valid, the guarantee it shows must not exceed the time of
any event that becomes the head later, even when the event is already written
into the RAM but not yet readable.

Input ``k`` carries only the events of expander ``k``, so bits 51:48 of every
event on it equal ``k``. The tie rule depends on this, and the merge nodes do
not carry the index bits that are constant below each side: they form them
from parameters, so an event written to the wrong input would leave the root
with that input's number.

Pin group
---------

``pin_group #(GROUP)`` takes one root and drives eight pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``root_valid``, ``root_event``, ``root_credit``, ``root_watermark``
     - 
     - 
     - link to ``merge_tree``, ``root_credit`` back to its ``out_credit``
   * - ``pin_priority``
     - in
     - 8 x 5
     - per pin: bit 4 enable, 3:0 expander (quasi-static, core domain)
   * - ``conflicts``
     - out
     - 8 x 16
     - saturating conflict counters, core domain, cleared on arm
   * - ``arm``, ``flush``
     - in
     - 1
     - core domain
   * - ``active``
     - out
     - 1
     - fan-out or a holding register moved in this cycle
   * - ``pin_clk`` side: ``pin_time``, ``running``
     - in
     - 48, 1
     - from ``pin_timebase``
   * - ``drive_data``, ``drive_enable``
     - out
     - 8, 8
     - D inputs of the output I/O registers
   * - ``comp_high``, ``comp_low``
     - in
     - 8, 8
     - comparator samples, already through the input I/O register and one
       fabric register
   * - ``strobe_valid``, ``strobe_fail``
     - out
     - 8, 8
     - one strobe result per pin and tick, pin domain
   * - ``late``
     - out
     - 1
     - a head entry's time has passed (registered, sticky until arm)
   * - ``pin_arm``, ``pin_abort``
     - in
     - 1, 1
     - pin domain pulse and level
   * - ``strobe_high``, ``strobe_low``
     - out
     - 8, 8
     - comparator levels of the strobe tick, for the fail record
   * - ``late_pin``
     - out
     - 5
     - ``{GROUP, pin}`` of the first late pin (kept until arm)
   * - ``drained``
     - out
     - 1
     - pin domain, resolvers, FIFOs and formatters hold nothing (Pin path,
       Drained)

The port name ``priority`` is a SystemVerilog keyword, so the port is
``pin_priority``. The full port lists of ``pin_group``, ``pin_timebase`` and
``fail_logger`` are in Pin path, Ports.

The pin group relies on the root handing over events in key order. Its
same-tick test compares each event's time with that of the event before it,
not with the pin's held time.

Pin timebase and start
----------------------

``pin_timebase`` counts pin ticks. The run controller gives it a one-cycle
``start`` pulse a fixed number of ticks after the accepted trigger sample, and
the formatter pipelines are aligned so that an event at pattern time ``t``
leaves the output I/O register at the pin-clock edge ``k + START_LATENCY + t``
where ``k`` is the edge at which the trigger input register took the accepted
sample. ``START_LATENCY`` is 24 pin ticks. The strobe for time ``t`` uses the
comparator levels that the input I/O register took at that same edge, so it
sees the pin as it stood after every event of the ticks before ``t``.

Fail logger
-----------

``fail_logger`` takes the strobe results of all 32 pins and writes one record
for every tick with a failing strobe, and the match unit's match-timeout
records in ticks without one (Data formats, Fail record). The buffer,
its pointers, the overflow flag and the dropped-record count are outside both
the ``pin_clk`` and the ``sram_clk`` resets and are cleared only on arm.

Match unit
----------

``match_unit`` sits beside the fail logger on ``pin_clk`` and answers the
expanders' match compares from the levels in the logger's capture stage (Pin
path, Match unit). Its expander side is one set of the ports of Later
release, Match request and result per expander, in flattened buses.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``match_request``
     - in
     - 12
     - request toggles, core domain, synchronized in the unit
   * - ``match_tick``, ``match_group``, ``match_codes``, ``match_record``
     - in
     - 12 x 32, 12 x 2, 12 x 16, 12
     - held request fields, core domain
   * - ``match_answer``, ``match_hit``
     - out
     - 12, 12
     - answer toggles and held results, pin domain registers
   * - ``late``, ``late_pin``
     - out
     - 1, 5
     - a request came after its tick, to run control
   * - ``tick_levels``, ``record_waiting``, ``record_fields``,
       ``record_stored``, ``record_take``, ``records_lost``
     - 
     - 111, 1, 14, 111, 1, 1
     - match-timeout records to the fail logger (Pin path, Ports)

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Bank side
   * - ``ch_drive``, ``ch_enable``
     - out
     - 32, 32
     - channels 0 to 15 left, 16 to 31 right
   * - ``ch_comp_high``, ``ch_comp_low``
     - in
     - 32, 32
     - as above
   * - ``ref_in``
     - in
     - 1
     - left, LVCMOS33 from the board's LVDS receiver, on a GPLL input of bank 7
   * - ``trig_in``
     - in
     - 1
     - left, LVCMOS33 from the board's LVDS receiver
   * - ``osc_50m``
     - in
     - 1
     - left
   * - ``slot_id``
     - in
     - 4
     - left
   * - ``trig_out``, ``led``
     - out
     - 2, 2
     - right
   * - ``sram_clk_out``, ``sram_addr``, ``sram_ce_n``, ``sram_we_n``,
       ``sram_oe_n``, ``sram_adv_n``, ``sram_cke_n``
     - out
     - 1, 21, 1, 1, 1, 1, 1
     - top
   * - ``sram_dq``
     - inout
     - 36
     - top
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - top, ``rgmii_rxc`` on PCLKT0_0
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``, ``phy_mdc``,
       ``phy_reset_n``
     - out
     - 1, 1, 4, 1, 1
     - bottom, bank 4
   * - ``phy_mdio``
     - inout
     - 1
     - bottom, bank 4
   * - ``flash_cs_n``
     - out
     - 1
     - bottom, bank 8 (clock through ``USRMCLK``)
   * - ``flash_dq``
     - inout
     - 4
     - bottom, bank 8
   * - ``programn_out``
     - out
     - 1
     - bottom, bank 8, open drain

Register map
------------

Registers are 32 bits wide in the ``ctl_clk`` domain, at byte addresses.
Configuration registers (marked C) refuse writes while a run is armed, ready
or running, and a refused write leaves them unchanged and sets the refused
flag in ``STATUS``. A write with a bit set above the field, or a
``MATCH_DELAY`` below 64, is refused as a bad value whatever the run state,
and leaves both the register and the flag as they were. ``match_delay``
goes from the register to every expander as ``start_addr`` does, as a
quasi-static value that the expanders take at arm.

The register block also drives ``run_busy`` to the host engine, high while
the run state is armed, ready or running. It is a register on ``ctl_clk``,
set by the arm pulse and otherwise following the run state, and the host
engine takes it through a synchronizer (Host engine, Run state).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - R
     - 0x504D5301
   * - 0x004
     - ``CONTROL``
     - W
     - bit 0 arm, bit 1 abort, bits 8 to 12 soft reset of core, pin, sram,
       ctl and rx domains (pulses)
   * - 0x008
     - ``STATUS``
     - R
     - 2:0 run state (0 idle, 1 armed, 2 ready, 3 running, 4 done,
       5 aborted), 3 reference good, 6:4 PLL A, B, C locked, 7 trigger before
       ready seen, 8 write refused (cleared by reading)
   * - 0x00C
     - ``ABORT_CAUSE``
     - R
     - bit 0 host, 1 reference lost, 2 late event, 3 parity, 4 program error,
       5 domain reset, 6 PLL unlock, 7 match timeout
   * - 0x010
     - ``START_LATENCY``
     - R
     - 24
   * - 0x014
     - ``ERROR_INFO``
     - R
     - 20:0 word address, 27:24 expander
   * - 0x018
     - ``LATE_PIN``
     - R
     - 4:0 first pin with a late event
   * - 0x01C
     - ``PREFETCH_PARITY``
     - R
     - parity errors counted on prefetched words
   * - 0x020
     - ``FAIL_STATUS``
     - R
     - 9:0 records held, 16 overflow
   * - 0x024
     - ``FAIL_DROPPED``
     - R
     - records dropped
   * - 0x028
     - ``MATCH_DELAY``
     - RW, C
     - 15:0 match delay ``R`` in ticks, 64 to 65,535, 112 after a ``ctl_clk``
       reset
   * - 0x040 + 4e
     - ``START_ADDR[e]``
     - RW, C
     - 20:0 start address of expander ``e`` (0 to 11)
   * - 0x080 + 4p
     - ``PRIORITY[p]``
     - RW, C
     - 3:0 expander, 4 enable, for pin ``p`` (0 to 31)
   * - 0x100 + 4p
     - ``CONFLICTS[p]``
     - R
     - 15:0 conflict count of pin ``p``
   * - 0x180 + 4p
     - ``FAIL_COUNT[p]``
     - R
     - 15:0 failing strobes of pin ``p``, saturating

Addresses 0x200 to 0x2FF belong to the host engine on ``sram_clk`` and never
reach this block (Host engine, Engine registers).

Host port
---------

``host_port`` on ``sram_clk`` takes one command at a time from the host
engine and carries it to the register block or the pattern memory.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - one-cycle pulse that carries a command
   * - ``cmd_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cmd_space``
     - in
     - 2
     - 0 register, 1 SRAM
   * - ``cmd_addr``
     - in
     - 21
     - register byte address or SRAM word address
   * - ``cmd_wdata``
     - in
     - 36
     - write data
   * - ``cmd_ready``
     - out
     - 1
     - a command can be sent, from a register
   * - ``rsp_valid``
     - out
     - 1
     - high for exactly one cycle with the response, never held off
   * - ``rsp_data``
     - out
     - 36
     - register value in bits 31:0 or SRAM word with its parity bits, zero
       for writes
   * - ``rsp_status``
     - out
     - 3
     - 0 done, 1 run active (a configuration write or an arm while a run is
       armed, ready or running, with ``STATUS`` bit 8 set), 2 no reference
       (an arm outside a run without a good reference and locked PLLs, with
       ``STATUS`` bit 8 set), 3 bad (an unmapped or misaligned register, a
       read of ``CONTROL``, a write to a read-only register, or space 2 or
       3), 4 bad value (a write of ``START_ADDR``, ``PRIORITY`` or
       ``MATCH_DELAY`` with a bit set above its field, or of ``MATCH_DELAY``
       below 64)

The source sends a command as a one-cycle pulse of ``cmd_valid``, and the
other fields are read only in that cycle. It sends one only while its own
registered copy of ``cmd_ready`` is high and never sends a second one before
the first is answered on ``rsp_valid``. ``host_port`` takes the pulse and the
fields straight into input registers, so the link is register to register in
both directions. ``cmd_ready`` is low while the ``sram_clk`` domain is in
reset, falls two edges after ``cmd_valid`` rises and rises again at the edge
that raises ``rsp_valid``. It can therefore still be high for two cycles
after a pulse, which the rule of one command at a time makes harmless. A
register command waits in ``host_port`` until the ``ctl_clk`` domain is out
of reset and the last register handshake has closed, and only then starts
its handshake with the register block.

The port has a register at every stage. It decodes a command at the edge
after the command enters its input registers, issues or refuses it there and
answers from a response register one edge after the result is in. Counted
from the edge at which ``cmd_valid`` rises, ``rsp_valid`` rises after three
edges for a bad command and one edge after the pattern memory takes an SRAM
write (four edges for a write that is taken at once). A register command
crosses to ``ctl_clk`` by a four-phase handshake and takes 80 to 160 ns from
the pulse to the response in simulation. A read of ``CONFLICTS``,
``ERROR_INFO``, ``FAIL_COUNT`` or ``LATE_PIN`` adds a second handshake with the core or pin
domain and takes up to 300 ns. While that domain is in reset, or has no clock
because the reference is missing, the value is sampled directly, since
nothing in the domain changes then.

``make test-top-control`` sends every command the way the engine does, with
the fields changed right after the pulse, and checks the latencies above
(an SRAM read there is answered after five edges, because its stand-in
returns data one cycle after the request), that ``cmd_ready`` is low while
a command is in progress and high with ``rsp_valid``, and that a register
read sent while ``host_port`` sees the ``ctl_clk`` reset starts its
handshake only after the reset. ``tb/unit/top/plant.py`` plants the faults
of ``faults.txt`` beside it. At commit ffb7678 all three are caught: a
``cmd_ready`` that rises one edge after the response, fields taken one
cycle after the pulse, and a register request that does not wait for
``ctl_clk``. The testbench also checks ``MATCH_DELAY`` (112 after a
``ctl_clk`` reset, BAD_VALUE below 64 and above bit 15, RUN_ACTIVE while
armed and BAD_VALUE ahead of it), abort cause 7 with ``ERROR_INFO``, and a
late match request in ``LATE_PIN``. The five rows added for them at b4bfa82
(reset value, the limit of 64, the configuration check, cause 7 and the
match unit's late pin) are all caught. The host link case ``domain_resets`` cannot show that wait,
because its request reaches ``host_port`` about 1.8 us after resets of 80 to
113 ns have ended.

Logic cells and routing
-----------------------

The field upgrade packs into 70,319 TRELLIS_COMB of 83,640 (84.1%), against
66,929 (80.0%) for release 1.0 (Later release, Budget by unit). At 85%,
router1 did not finish on any seed of runs 2026-12-21-d to -f in up to 3.8
hours (Floorplan). We looked for about 3,500 logic cells, which would bring
the upgrade back to the packed size of release 1.0, while every function, port
behaviour and figure of the specification stays as it is. Logic cells are
counted as in Later release, Budget by unit (LUT4, two per CCU2C, four per
TRELLIS_DPR16X4).

``make units`` at 66bbdb6 gives 67,054 logic cells and 68,039 FF. To see
where the cells of a unit go, we synthesized the unit alone with the flow of
``make units`` (``synth_ecp5 -noflatten -nowidelut``) and followed every LUT
and carry cell forward to the registers it feeds. A cell that feeds several
register groups is shared out evenly between them, so the figures below are
close but not exact. For each change we then synthesized a copy of the
changed modules the same way. The copies were made under the build folder and
are not part of the repository.

Where the cells go
~~~~~~~~~~~~~~~~~~

.. list-table:: Largest structures at 66bbdb6, logic cells per instance
   :header-rows: 1

   * - Unit (instances), logic cells in all
     - Largest structures
   * - ``expander`` (12), 23,811
     - LUT RAM 188 (command store 92, guarantee queue 48, last time per
       group 48); check stage 120 (48-bit order compare, exact 48-bit
       horizon compare, 18-bit high compare); decode into the command store
       118 (28-bit cursor step select, event count); cursor 96 (48-bit adder
       and 48 LUTs of arm clear and done set); match request and result
       about 110 (32-bit horizon compare, 24-bit compare count, codes);
       guarantee and output time selects 97; event time adders 51;
       ``expander_generator`` 398 (slot offset adder and select 56, offset
       adder 28, event select and last flag about 200);
       ``expander_fetch`` 302 (opcode and field checks about 70, fetch and
       loop addresses 64, link register 47); the decode and event queues 305
       (LUT RAM 140, arm clear of the 60-bit and 79-bit head registers 139).
       Carry chains come to 454 cells of each expander.
   * - ``merge_tree`` (4), 17,380
     - twelve ``tree_fifo`` of 138 (head load, refresh and flush 49,
       guarantee change compare 34, level and pointers about 40); eleven
       ``merge_node`` of 240 to 249 (input and second buffers 121, 48-bit
       compare 48, output select 80)
   * - ``pin_group`` (4), 10,816
     - eight ``pin_resolver`` of 122 (49-bit watermark subtract 50,
       saturating conflict counter 39); eight ``formatter`` of 116 (two
       32-bit due equalities with the head pipeline 60, 32-bit late
       subtract 33); eight ``pin_fifo`` of 75; fan-out 200
   * - ``pattern_memory`` (1), 5,010
     - twelve ``prefetch_ring`` of 367 (fill and room arithmetic 65, fetch
       address increment and load 54, core-side pointers in Gray code about
       100); winner address select 196 (21 bits from twelve rings); issue
       address 62; ``ring_arbiter`` 213
   * - ``host_engine`` (1), 2,915
     - main sequence 2,143 (the 40-bit response shifter loaded from eight
       sources, the 144-bit fail record shifter, the engine register read
       as an AND-OR of thirteen 32-bit registers); byte select of the
       57-entry response header table 150
   * - ``regs`` (1), 2,312
     - two ``snapshot_read`` of 805, each with two 33-way selects of its 32
       counters, one on either side of the crossing; register read select
       289; ``START_ADDR`` select 210
   * - ``match_unit`` (1), 969
     - tick select 274 and codes select 140 (twelve slots); LUT RAM 192
       (record queue 128, level history 64); decide subtract and record time
       93

Changes
~~~~~~~

The changes are ordered by cells saved per risk. The figures are the
difference between the changed copy and 66bbdb6, synthesized alone as above,
times the instance count. Release 1.0's worst ``core_clk`` path, inside one
expander from ``store_read`` through the command store into the generator,
has 0.3% of margin, so a change that adds logic on that path is ruled out.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic cells saved
     - Run on the changed copy
     - Timing risk
   * - 1. Queue head registers of the expander. The arm clear stays on bits
       23:0 of the decode queue's head word, which the expander registers
       load as their clear value, and is dropped from its other 36 bits and
       from the whole 79-bit head of the event queue. Those bits are read
       only with their valid flag or at a later load.
     - 1,380 (115 per expander)
     - ``make test-expander`` 165 of 165; top-level cases below
     - low. One gate less between the LUT RAM read and the head register,
       also on the decode queue's way into the command store
   * - 2. One counter select in ``snapshot_read``, driven by ``select_q``,
       for both the handshake and the direct read while the source domain
       is down. ``select_source`` goes.
     - 662 (331 per instance)
     - ``make test-top-control`` PASS; top-level cases below
     - low to medium. ``select_q`` then reaches ``hold`` through the select
       instead of through a source-clock register. Its two rows in Clock
       crossings, Top level keep their bounds of 11.1 and 8.0 ns and hold
       while the request is up, but the routed check must be run again
   * - 3. One saturating incrementer per group for the eight conflict
       counters, through a one-hot select of the counter whose
       ``conflict_seen`` is set. The fan-out hands at most one event per
       core cycle to the eight resolvers, so at most one pin of a group sees
       a conflict in a cycle. The counters stay registers, so the
       ``CONFLICTS`` read is unchanged.
     - 668 (167 per group)
     - ``make test-pin`` 4 of 4 (``tb_pin_group`` checks the conflict
       counts); top-level cases below
     - medium. One core cycle from ``conflict_seen`` through an 8-way
       select and a 16-bit carry chain to 128 flops of one group
   * - 4. Prefetch ring address. The arbiter forms the granted ring's next
       burst address once, from the candidate address, and the ring loads it
       instead of advancing its own 18-bit counter.
     - 186 for the unit, with 18 more FF
     - ``make test-memory`` (typical corner) PASS; top-level cases below
     - medium. The next address goes to twelve rings on ``sram_clk``. The
       candidate address must equal the granted ring's address at the
       grant. We expect that, because a burst takes eight cycles and a ring
       in a redirect is not a candidate, but only the testbench has
       checked it
   * - 5. Change flag of the guarantee. Each expander registers whether its
       guarantee changed, and the tree FIFO uses that flag instead of its
       own 48-bit compare of the guarantee with the head, which is made four
       times for every expander now.
     - 816 (28 per FIFO, less 44 per expander)
     - not simulated
     - medium to high. The flag must pass a LUT in the FIFO after the
       expander-to-tree wire, against the rule under Expander above that
       those wires run from flop to flop. Taken flop to flop, from the
       value ahead of the expander's register, the expander grows by 113
       and the design by 12 cells. The flag also misses the first refresh
       after a flush, which the FIFO must mark as a change by itself

Changes 1 to 4 save 2,896 logic cells, measured, and change 5 brings the sum
to 3,712 if its wire can leave the flop-to-flop rule.

Changes 1 to 3 are in the RTL from f2ee2e0. ``make units`` there gives 64,354
logic cells and 67,973 FF, against 67,061 at d73a264: the expanders give back
1,380, the pin groups 659 and the register block 660. The placed design has
67,436 TRELLIS_COMB (80.6%), 2,883 fewer than the 70,319 of run 2026-12-23-c
(run 2026-12-23-d). We left change 4 out. It saves 186 cells but sends one
18-bit address to twelve rings spread over the memory row on ``sram_clk``,
which release 1.0 met with 1.3% of margin, and change 5 breaks the
flop-to-flop rule. We also tried two
smaller changes to the expander and dropped them, because both grew it: a
compare count that counts down to zero (12 cells more) and the exact horizon
test split at bit 30 (9 more).

The combined copy with changes 1 to 3 passes these top-level runs in
Verilator: ``smoke``, ``conflicts_priority``, ``program_error``,
``match_wait_disrupt``, ``match_retries``, ``fu2_timeout_abort``,
``serial_i2c``, ``dr10_loop300``, ``dr02_busy_group``, ``fails_overflow`` with
a core, pin and ``ctl_clk`` reset, and ``match_wait_disrupt`` with a core
reset and with a host abort. With change 4 added it passes ``smoke``,
``dr10_loop256``, ``dr10_loop300``, ``dr07_unwritten``, ``long_program`` and
``fails_overflow`` with an ``sram_clk`` reset. With no arm clear at all on the
decode queue's head, the expander testbench fails 17 cases
(``registers_after_stop`` among them), mostly on the request fields and the
quiet checks, which shows that the low 24 bits must keep theirs.

Match unit
~~~~~~~~~~

The unit is at 969 logic cells, and 1,121 with the record path into the
fail logger, against its line of 700. The tick select is its largest part,
so we checked whether the specification's bounds let it take fewer bits.

The decide cycle forms ``D = S - P`` from the slot's tick ``S`` and pin time
``P``. It needs the sign of ``D`` to tell a late request from a waiting one,
and ``D <= -8`` for a due one. With ``w`` bits of tick, ``D`` is right when
``-2^(w-1) <= D < 2^(w-1)``.

* A request leaves the expander once bits 47:16 of ``S`` are below those of
  its registered limit ``pin_lower + 2^30`` (Event order, Horizon). The
  limit has zero low bits and ``pin_lower`` is at most ``P``, so ``D`` is
  below ``2^30`` when the request leaves and smaller at its take. That
  needs ``w - 1 >= 30``.
* How late a request can be is bounded only by how far its expander falls
  behind pin time. A ``LOOP`` of ``WAIT 1`` words costs three core cycles
  or more per pass and advances the cursor by one tick, and a body of more
  than 256 words is fetched again at about 12 ns a word against 8 ns of
  cursor. An expander can so fall behind by seconds without writing an
  event. Interface, Match waits asks for the late abort whatever the
  amount.

With 32 bits the unit judges a request right when it is less than ``2^31``
ticks (17 s) late, and with 31 bits less than ``2^30`` ticks (8.6 s). Neither
bound is in the specification, so the present select already rests on one, and
dropping bit 31 saves about 10 cells for a halved bound. A tighter horizon for
requests alone, ``S`` within ``2^17`` ticks of ``pin_lower``, would allow a
20-bit select and save about 120 cells in the unit (12 bits of select at about
9 cells and 12 bits of subtract). Each expander would need its own 31-bit
limit or compare for it, about 32 cells or 384 for twelve, and the judged
lateness would shrink to about ``2^19`` ticks.

Without the tick, the select of codes and group, the two LUT RAMs and the
record select in the fail logger come to 140 + 26 + 192 + 152 = 510 cells,
and the tick select and the decide subtract add about 310. We found no change
that brings the unit to 700 with its ports and the record format as they
are.

Not run
~~~~~~~

* Changes 4 and 5 were not packed, placed or routed, so their saving in
  TRELLIS_COMB is estimated from ``make units`` only.
* The equivalence checks were not run on changes 1 to 3. The full CI list,
  with the planted faults, passes on dea0671, whose RTL is that of f2ee2e0. Change
  5 was not simulated.
* Our first copy of change 4 failed ``make test-memory`` with SRAM model
  and client errors, because the next address was used in the ring
  instances ahead of its declaration and so became a 1-bit net in
  simulation. With the declaration moved it passes. The synthesized count
  was the same for both.
* Change 2 needs the routed crossing check, changes 1 and 3 need the
  routed ``core_clk`` result on the committed seed, and change 4 the routed
  ``sram_clk`` result.
