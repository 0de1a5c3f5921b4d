Top-level testbench
===================

The top-level testbench (``tb_top`` in tb/top) drives the real ``pms_top`` on
its ports, runs one case folder built by the reference model, and writes the
observed files that ``python3 -m pms.case compare`` checks against the
expected ones (Data formats, Case files). Every host access is a frame on the
RGMII pins. Beside the ports the testbench reads internal names of the
design:

* ``sram_clk``, which paces its waits, and the five domain resets, which the
  reset cases read;
* the command port of ``host_port``, which must stay quiet while the domain
  behind it is in reset;
* the RAM level of every tree input FIFO, which is checked never to take a
  write at 512 entries;
* ``run_state``, ``pin_ready``, ``pin_running``, ``ctl_por_rst`` and each
  formatter's ``fire``, against which the LEDs, ``trig_out`` and the done
  bound are checked;
* the ring pops and the tree outputs, which only the rate figures count.

Every check but those on the clock and the resets is left out when
``TB_NETLIST`` is defined (Netlist smoke test).

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Drives or watches
     - Behaviour
   * - reference generator
     - ``ref_in``
     - 25 MHz, optionally drifting or with random jitter per edge, can be
       stopped or halved for a reference loss
   * - local clock
     - ``osc_50m``
     - 19.999 ns (+50 ppm), unrelated to the reference
   * - trigger
     - ``trig_in``
     - one pulse of 40 ns per run, launched ``trigger_ns`` from a reference
       rising edge
   * - ``zbt_sram_model``
     - SRAM pins
     - 2M x 36 pipelined ZBT part, written only through the host
   * - DUT model
     - ``ch_comp_high``, ``ch_comp_low``
     - pin level from the tester drive or from ``dut.txt``
   * - edge recorder
     - ``ch_enable``, ``ch_drive``
     - every change of a pin, with its tick
   * - ``host_model``
     - ``rgmii_*``, ``slot_id``
     - the host and its PHY, every register, SRAM, fail-buffer and status
       access
   * - checks
     - all outputs, domain resets
     - unknown values, grid alignment, release time, reset behaviour,
       resets without a disruption

The model is built once with Verilator 5.046 (``--binary --timing``) into
build/tb/obj and reused by every case, because the case folder and every option
are plusargs. The same sources compile with Icarus 13 for the four-state run.

The ports, ``pms_top`` with its pull-ups, the SRAM model, the host model and
the local clock are declared in tb/top/harness.vh, which ``tb_top`` and
``tb_host_link`` both include inside their module. The instances therefore
keep the names ``dut``, ``sram`` and ``host`` in both testbenches.

Pin grid and the tick of an edge
--------------------------------

PLL A locks ``pin_clk`` to the reference with compensated feedback, so every
reference rising edge is a pin-clock edge. The testbench builds the same grid
from its own reference generator: reference edge ``r`` is grid edge ``5r``, and
the four edges between two reference edges are spaced at a fifth of the period
that the generator used for that cycle. This keeps the grid exact while the
period drifts.

A trigger launched on reference edge ``R`` is taken by the input register at
reference phase 2, so the accepted sample edge is ``k = 5R + 2``. The output
edge of pattern time ``t`` is grid edge ``k + 24 + t``. Each change of
``ch_enable`` or ``ch_drive`` is assigned to the nearest grid edge ``g`` and
recorded at tick ``g - k - 24``. Several changes of one pin at one tick are
merged, and a pin that returns to its earlier state within a tick records
nothing. An output that changes more than 2 ns away from a grid edge is an
error, except a bare release, because the abort net clears drive enables
asynchronously.

The start latency of Interface, Start latency, is asserted exactly through
this numbering. The testbench counts ticks from its own trigger edge with
its own constant of 24, and every recorded edge must match the model's tick,
so an image one tick faster or slower fails every case with edges. With the
constant changed to 25 or 23, ``smoke`` fails on its edges and on the
``START_LATENCY`` register, and with one pipeline stage planted in the start
path 33 of the 35 runs fail. ``dr07_parity`` and ``program_error`` write no
edge and do not check the latency.

Edges are recorded from the moment the trigger is fired, and every pin must be
at enable 0 and data 0 at that point. Only ticks below the case's ``ticks`` go
into ``observed_edges.txt``.

DUT model
---------

The level of pin ``p`` is the drive data while ``ch_enable[p]`` is 1 and the
DUT's level from ``dut.txt`` otherwise. Level 1 sets comparator high, level 0
sets comparator low, and ``z`` leaves both at 0. The tester side reaches the
comparators 1 ns after the output changes. A ``dut.txt`` line for tick ``t`` is
applied 2 ns after grid edge ``k + 24 + t``, so the strobe at ``t + 1`` is the
first to see it.

SRAM model
----------

The model samples address, ``ce_n``, ``we_n`` and ``adv_n`` at a rising edge
``n`` of ``sram_clk_out`` while ``cke_n`` is low. Edges with ``cke_n`` high are
ignored, so ``n + 2`` counts enabled edges only.

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - load
     - ``adv_n`` low with ``ce_n`` low loads the address, and with ``ce_n``
       high it deselects
   * - burst
     - ``adv_n`` high continues the last load with a linear count that wraps
       inside the group of four
   * - write
     - data taken from ``sram_dq`` at edge ``n + 2``
   * - read
     - data driven 2.6 ns after edge ``n + 2`` until the next data
   * - output enable
     - ``oe_n`` gates the outputs without a clock
   * - unwritten word
     - X in Icarus, a fixed hash of the address in Verilator, so parity fails
       on about 15 of 16 such words
   * - preload
     - only with ``+sram_hex=FILE``, which the top-level runs do not use
   * - errors
     - unknown control at a sampling edge after reset, unknown write data,
       bus contention

The read timing is the one the pattern memory is built for. A pipelined ZBT
datasheet usually drives read data after edge ``n + 1``, so that they are taken
at ``n + 2`` together with write data. ``+sram_read_edge=1`` switches the model
to that timing.

Host model
----------

``host_model`` (tb/top/host_model.v) is the host computer with its PHY. It
talks to the board only through the RGMII pins, and it was written from Host
protocol and Host engine alone, so it shares no code with the MAC or the
engine.

The PHY side drives ``rgmii_rxc`` at 125 MHz. Bits 3:0 go with the rising edge
and bits 7:4 with the falling edge, ``rgmii_rx_ctl`` carries RX_DV on the
rising edge and RX_DV xor RX_ER on the falling edge, and every change falls
halfway between two clock edges, as from a PHY with its internal receive
delay. Each edge is placed from the start of the clock, so an offset below
the 1 ps time step still gives the exact mean frequency. The transmit pins are
sampled 2 ns after each ``rgmii_txc`` edge, like a PHY with its internal
transmit delay.

Every frame from the board must pass these checks, or it is an error:

* exactly 7 preamble bytes and the SFD, and no TX_ER within the frame;
* 64 to 1,518 bytes with a good FCS (CRC-32 as ``zlib.crc32``);
* ARP or IPv4, padded with zeros to exactly 60 bytes when shorter;
* at least 12 idle byte times before the next frame.

A response must also be sent to the host MAC from the board MAC, carry an
IPv4 header of 20 bytes with a good checksum, no fragmentation and UDP from
port 20563 to the host port, with a UDP checksum of 0, the magic 0x5053,
version 1, and a length field that fits the UDP length. Around a soft reset
of ``sram_clk`` a frame that fails the link checks is only noted, because the
reset may cut the transmitter short.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - host MAC, IPv4 address and UDP port
     - 02:48:4F:53:54:01, 192.168.80.1, 50000
   * - board MAC and IPv4 address
     - 02:50:53:00:00:0s and 192.168.80.(16 + s) from ``slot_id``, which is 3,
       or ``board_mac_set`` and ``board_ip_set`` once ``board_address_set``
       is 1
   * - requests
     - IPv4 with the don't-fragment flag, a new identification per request,
       and a UDP checksum
   * - time-out
     - 20 us after the request, plus the wire time of the request and of the
       largest response, 8 resends at most

The host keeps the host side of the sequence rules. It starts with session 0,
takes the session and the expected number from the STALE_SESSION answer, and
resends the identical frame on every time-out. It takes only a response that
echoes the session and number of its outstanding request and drops every
other one. After a STALE_SESSION answer to a request of an old session it
issues the operation again as a new request, unless running it twice is not
harmless. A write of ``CONTROL`` and a read of ``STATUS`` are never issued
again and return STALE_SESSION to the caller, and a register write is issued
again only if the caller allows it. A flash operation is issued again only
after a flash status read shows the flash idle, and a reboot is not issued
again. A reboot waits 0.3 s before its resend. BAD_SEQUENCE is an error, and
the host then starts again from session 0.

.. list-table::
   :header-rows: 1

   * - Task
     - Request
     - Results
   * - ``register_read``, ``register_write``
     - address, value, and for a write whether it may be reissued
     - value and status
   * - ``sram_write_burst``, ``sram_read_burst``
     - word address and 1 to 256 words in ``burst_word``
     - words in ``burst_word``
   * - ``fail_read``
     - most records
     - ``fail_first_index``, ``fail_record_count``, ``fail_flags``,
       ``fail_dropped``, ``fail_record``
   * - ``status_read``
     -
     - the status block in ``block_*``
   * - ``flash_command``
     - operation, flash address, byte count, program data in ``flash_data``
     - read data in ``flash_data``, ``flash_status_register``
   * - ``arp_probe``
     -
     - checks the ARP reply to a request for the board's address
   * - ``build_request``, ``send_frame``, ``receive_raw``, ``check_reply``
     - a frame in ``frame``, with ``pad_frames``, ``send_bad_fcs`` and
       ``send_error_at``
     - the next received frame in ``reply``, without checks beyond the link

Protocol tests can also throw away the next responses (``lose_responses``),
send the next requests twice (``duplicate_requests``) and accept BAD_SEQUENCE
(``bad_sequence_expected``). ``+rxc_ppm=N`` and ``+rxc_phase_ps=N`` set the
receive clock (0 ppm and 1.3 ns by default), ``+host_timeout_ns=N`` the
time-out and ``+host_verbose`` prints every resend and dropped response.

Every exchange runs in one process of the model, and the tasks only hand it
their request. Verilator inlines a task at each of its calls, and with the
whole exchange inlined at every register access of the testbench the model
took five minutes to build.

The model has its own bench (tb/unit/host/model, ``run.sh``). A behavioural
board keeps the sequence rules, executes register, SRAM, fail-buffer, status
and flash requests, and can lose an answer, reset its session or answer with
one of six planted faults. The bench runs with the receive clock at 0 and
+/-300 ppm in Icarus and once in Verilator, and ``check_wire.py`` checks every
logged frame in both directions against ``zlib.crc32`` and its own header
sums, including that each resend is the identical frame. ``run.sh plant``
plants six faults in copies of the model (IPv4 and UDP checksums, FCS,
preamble, a reissued write that resets the engine, a resend that differs from
the first send), and each must fail.

Run sequence
------------

1. Read ``ID``, which takes the session, check the ARP reply, read
   ``SLOT_ID`` and ``SESSION``, and poll ``STATUS`` until the reference is
   good and the three PLLs are locked. The check for unknown outputs starts
   here.
2. Write ``sram.hex`` in bursts of up to 256 consecutive words, and check
   that the SRAM model saw exactly as many writes. Write ``regs.txt`` in order
   and check that no write was refused.
3. Write ``CONTROL`` arm and poll ``STATUS`` until ready or aborted.
4. If ready, fire the trigger and wait until pattern time ``ticks + 160``,
   because a counter read during a run may be up to 1 us old.
5. Read ``STATUS``, ``ABORT_CAUSE``, ``ERROR_INFO``, ``LATE_PIN``,
   ``PREFETCH_PARITY``, ``START_LATENCY``, every ``CONFLICTS`` and
   ``FAIL_COUNT``. Drain the fail buffer by fail-buffer reads of 64 records
   until one returns none, with each first record index checked, then read
   ``FAIL_STATUS`` and ``FAIL_DROPPED`` and compare them and ``STATUS`` with
   the last fail-buffer read and the status block.
6. Write ``observed_edges.txt``, ``observed_fails.txt``,
   ``observed_status.txt`` and ``tb_result.txt``.

A case that aborts before ready is not triggered and has no edges.

Running a case
--------------

``tb/top/run_case.sh NAME`` builds the case with the reference model into
build/tb/NAME, builds the simulator if needed, runs it and compares. A NAME with
a slash is taken as a case folder outside tests/cases. The script fails when
the model build, the simulator build or the simulation fails, when the
testbench reports an error (unknown outputs, time-out, a missing or unreadable
file among them), or when the comparison finds a difference. A run with
options writes to build/tb/NAME followed by the options. ``TB_BUILD`` in the
environment moves build/tb elsewhere.

.. list-table::
   :header-rows: 1

   * - Option
     - Plusarg
     - Effect
   * - ``--drift``
     - ``+drift``
     - the reference period moves by 1 ps every 8 periods between -300 and
       +300 ppm
   * - ``--stall``
     - ``+stall``
     - SRAM read bursts of 1 to 16 words at random gaps, seeded by ``stall``
       in ``run.txt``. Every other burst starts inside the loaded pattern,
       and each word is checked against the SRAM model
   * - ``--early``
     - ``+early_trigger``
     - a trigger while armed, which must set ``STATUS`` bit 7 and be ignored
   * - ``--trigger NS``
     - ``+trigger_ns=NS``
     - replaces ``trigger_ns`` of ``run.txt``
   * - ``--sweep``
     -
     - runs at -23, -10, 0, 10 and 15 ns, and the observed edges must be
       identical
   * - ``--reset D[@TICK]``
     - ``+reset=D``, ``+reset_tick=TICK``
     - soft reset of domain ``D`` (core, pin, sram, ctl or rx), by default at
       half the run, or once the run is done with ``@after``
   * - ``--reset-removes K``
     - ``+reset_removes=K``
     - with a core reset in a run, fails unless the model's first pin change
       after the tick of the rise is a drive (``drive``) or a release
       (``release``)
   * - ``--refloss[@TICK]``
     - ``+refloss``, ``+refloss_tick=TICK``
     - stops the reference at the first tick from ``TICK`` with a drive
       enable set
   * - ``--refloss-mode M``
     - ``+refloss_mode=M``
     - how the reference stops: ``low`` (default) and ``high`` hold it after
       an edge, ``mid`` drops it 7 ns into a high phase, ``half`` leaves out
       every second rising edge
   * - ``--jitter PS``
     - ``+jitter_ps=PS``
     - moves every reference edge by a random amount of up to ``PS`` either
       way (uniform, fixed seed)
   * - ``--icarus``
     -
     - runs the Icarus build instead of Verilator
   * - ``--netlist``
     -
     - runs the synthesized netlist instead of the RTL (Netlist smoke test)

The regression list is every case in tests/cases as it is, and these runs:

* ``smoke --sweep`` and ``full_rate --sweep``
* ``full_rate --drift --stall`` and ``dr02_prefill --drift --stall``
* ``smoke --jitter 200``, ``full_rate --drift --jitter 200`` and
  ``dr02_prefill --drift --stall --jitter 200``
* ``dr02_prefill --early``, a case whose ready comes late, so the trigger
  sent after the arm response always arrives before ready
* ``fails_overflow --reset D`` for each of the five domains
* ``fails_overflow --reset sram@after``
* ``full_rate --reset D`` for ``core``, ``pin`` and ``sram``, in which all 32
  drive enables are set when the reset rises
* ``core_reset_release --reset core@TICK --reset-removes K`` at ticks 120,
  250 and 500 with ``release``, and at tick 150 with ``drive``
* ``fails_overflow --refloss`` in each of the four modes, and
  ``full_rate --refloss``
* ``smoke --icarus``

Reset and reference-loss cases
------------------------------

A soft reset in mid-run is written to ``CONTROL`` bit ``8 + D``. The testbench
waits for the domain's reset to rise and fall, and then checks:

* While an ``sram_clk`` or ``ctl_clk`` reset is asserted, the command port of
  ``host_port`` takes no register request, and in an ``sram_clk`` reset no
  request at all and answers none.
* A register read sent as soon as the release is seen returns ``ID``.
* A reset of ``sram_clk`` is a reset of the protocol engine, which answers
  the write before it makes the reset. A request sent while the reset is
  asserted, and the read after the release, are refused with STALE_SESSION
  and issued again in the new session, which must differ from the old one.
  Should the answer to the write be lost, the host resends it 1 us after its
  wire time and takes STALE_SESSION as completion without issuing it again.
  Every other domain must answer the write and keep the session.
* For every domain but ``rx_clk``, every drive enable is low, the run state is
  aborted and ``ABORT_CAUSE`` shows a domain reset.
* The fail records that survive are a prefix of the expected list and include
  every record more than 64 ticks before the reset.

Each channel clears its drive enable from its own LUT, on the abort net, the
pin reset, or the core reset's flag while the run is open. The formatters also
drop their enables after an abort or a reset, one or more ticks later, so a
channel that lost a term of its clear would still pass the checks above. In
every run the testbench therefore reads the drive enables 100 ps after each
term rises, before a ``pin_clk`` edge could release them, and fails if any is
still set. A rise counts as a test of its term when enables were set at the
last falling edge of ``pin_clk`` and no other term was asserted. After a
mid-run reset the term of that domain must have been tested, the core reset's
flag for ``core_clk``, the pin reset for ``pin_clk`` and the abort net for the
others, or the run fails. In the reference-loss runs the core reset's flag
rises first, so they test only that term.

A ``core_clk`` reset in a run empties the pin FIFOs and formatter heads at
once, and releases every drive enable at the same moment (Clocks and resets,
Resets). A pin that still drives once its events are gone shows the DUT a
level that the pattern has already changed, so for this reset the testbench
also reads expect_edges.txt and follows the model's enable and data of every
pin from the ``CONTROL`` write. It samples the pins 2 ns after each grid
edge, when an output changed on the grid has settled, and from the first
sample after the rise of ``core_rst`` until every drive enable is low it
checks:

* Each of the 32 pins shows the model's drive enable for that tick, and each
  pin with its enable set shows the model's data. A removed release then
  shows as a pin still driven, and a removed drive as a pin left off while
  others still drive. The sample that finds every enable low ends the
  comparison, since that is the release and not a mismatch.
* Every drive enable is low at the first tick that begins after the rise,
  because that tick's event may already have been removed. This is the bound
  we take for "at once" of Interface, Resets and reboot.
* At least one drive enable was set when the reset rose and none fell before
  it, or the run fails, since the comparison would then prove nothing.

The testbench also logs the model's first pin change after the tick of the
rise, which is the first event that the reset can remove, as a drive, a
release or a change of data. ``--reset-removes`` turns this into a check.

``core_reset_release`` is written for this check. Expander 6 drives every
pin high at tick 0 and then changes one pin per tick, pin ``t mod 32`` at
tick ``t``, in passes of 32 ticks that alternate between drive and release.
The ``CONTROL`` write takes about 174 ticks to reach the reset, and it is
sent on the testbench's polling step of 16 ``sram_clk`` cycles. The runs
place the rise as follows:

.. list-table:: Core reset rises in core_reset_release
   :header-rows: 1

   * - Reset tick
     - Rise
     - Pass
     - First change after the rise
   * - 120
     - 295
     - release, ticks 288 to 319
     - pin 8 released at 296
   * - 150
     - 327
     - drive, ticks 320 to 351
     - pin 8 driven at 328
   * - 250
     - 422
     - release, ticks 416 to 447
     - pin 7 released at 423
   * - 500
     - 680
     - release, ticks 672 to 703
     - pin 9 released at 681

In a release pass a removed event leaves a pin driven that the model
releases, and in a drive pass it leaves a pin off that the model drives.
Each regression run names its kind with ``--reset-removes``, so a change of
host timing that moves a rise into the other kind of pass fails the run.

The table gives the runs on the RTL of release 1.0 (12d587a), in which the
enables fall through the abort net 60 ns after the rise, and on the RTL
with the core reset's enable clear (release 1.0.1).

.. list-table:: Core reset against the model
   :header-rows: 1

   * - Run
     - Rise
     - RTL of release 1.0
     - RTL of release 1.0.1
   * - ``core_reset_release --reset core@120``
     - 295
     - fail, released after 60.0 ns, pins 9 to 14 driven against a release
       at ticks 297 to 302
     - pass, released after 0.0 ns
   * - ``core_reset_release --reset core@150``
     - 327
     - fail, released after 60.0 ns, pins 9 to 15 off against a drive at
       ticks 329 to 335
     - pass, released after 0.0 ns
   * - ``core_reset_release --reset core@250``
     - 422
     - fail, released after 60.0 ns, pins 8 to 14 at ticks 424 to 430
     - pass, released after 0.0 ns
   * - ``core_reset_release --reset core@500``
     - 680
     - fail, released after 60.0 ns, pins 10 to 15 at ticks 682 to 687
     - pass, released after 0.0 ns
   * - ``fails_overflow --reset core``
     - 1,111
     - fail, released after 60.0 ns, pin 16 at data 1 against the model's 0
       at ticks 1,113 to 1,115
     - pass, released after 0.0 ns

Every run on the RTL of release 1.0 also failed the bound at the tick after
the rise.

The control unit testbench (``make test-top-control``) starts a core soft
reset at 81 offsets in 2 ns steps from 99.3 ns before to 60.7 ns after the
rise of run control's done condition (``pin_done_ctl``), and a PLL B unlock at
10 offsets 12 ns apart, one run each. Every run must either hold the drive
enable clear until the abort net rises and end aborted with ``ABORT_CAUSE``
bit 5, or never raise the clear and end done with the enable still driven,
and the sweep fails unless both outcomes occur. On the RTL of release 1.0.1,
60 soft-reset runs and 8 unlock runs end aborted and 21 and 2 end done. On
the RTL before the clear was held at the done edge (d19f275), the soft resets
from -19.3 to 18.7 ns and the unlocks at -9.3, 2.7 and 14.7 ns fail, because
the clear falls at the done edge with the abort net low and the run ends done.

The run is then armed again from ``regs.txt`` and compared in full. An
``rx_clk`` reset must leave the run untouched, so its first run is compared.
With ``@after`` the testbench waits up to 1,000 ticks for done, resets the
domain, and then reads and compares the results of that run.

At the end of every run the testbench waits for done and fails a run that
is neither done nor aborted when its results are read. It checks the bounds
of Interface, Run states and Status outputs: ``led[0]`` falls at most 300 ns
after the output edge of the last event that a formatter applied, and never
before it, ``trig_out[0]`` rises and ``trig_out[1]`` falls exactly three
edges after edge ``k``, and both ``led`` and ``trig_out`` register their
sources one cycle later on every cycle of the run. The last-event time and
the per-cycle checks read names inside ``pms_top`` and are left out when
``TB_NETLIST`` is defined.

For a reference loss the reference is stopped while at least one drive enable
is set, and the time from the loss to the last drive enable falling must be
within the specification's 1 us. The loss is timed from the last edge for a
held reference, from the forced fall for ``mid``, and from the first left-out
edge for ``half``. ``STATUS`` must then
show the reference lost and the run aborted with ``ABORT_CAUSE`` bit 1. The
reference is restored, the PLLs relock, the fail-record prefix is checked, and
the case runs again.

Rate run
--------

``make rate`` runs the full-length rate case outside CI. The case is
generated by tests/cases/rate_long/generate.py into build/rate/rate_long,
because its program has 360,000 words. The model builds it with ``--strict``
into build/rate/run, and the testbench runs it on the same Verilator build as
``run_case.sh`` and compares it in full. The target fails on a rate warning of
the model, a testbench error, a difference, or a run longer than 90 minutes
of wall time or 10 ms of simulated time. The case folder holds only the
generator, so the regression, which runs every ``case.pms`` in tests/cases,
leaves it out.

The case keeps every group at 0.36 events per tick for 1,000,000 ticks.

* Each group has three expanders, all twelve running straight-line programs.
  Every word is a ``VEC`` with three drives and one strobe on four of the
  eight pins, except 647 ``SET`` and ``WAIT`` words and the ``END`` words,
  so the rings read 0.09 words per tick per group, 45 M words/s for the
  board.
* The run is cut into 50 segments of 20,000 ticks. In each segment the three
  vector periods of a group come from a fixed list (25, 25 and 100, or 20, 25
  and a pause, and so on) whose rates add up to 0.09 vectors per tick. A
  paused expander waits the whole segment, or two of them, while the other
  two run faster. There are 68 such waits.
* Two entries of the list run at 0.10 vectors per tick for 10,000 ticks and
  at 0.08 for the next 10,000. The group is then 400 events ahead of full
  rate, which the event path must take from its slack and win back.
* Every period, wait and strobe offset is a multiple of 5, and each expander
  of a group keeps its own tick modulo 5, so the case has no conflicts.
* Strobes expect the level that the merged drives leave on their pin, except
  256 that are inverted on purpose. They give 219 fail records, because some
  of them share a tick.
* The model needs a slack of 401 events per group at the start.

Three plusargs serve this run.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+sram_backdoor``
     - after power-up, writes ``sram.hex`` straight into the SRAM model's
       array instead of loading it through the host
   * - ``+rate_run``
     - after every fourth host SRAM read during the run, reads ``STATUS``,
       ``FAIL_STATUS``, a ``FAIL_COUNT`` or a ``CONFLICTS`` register in turn,
       and prints the rate figures
   * - ``+stall``
     - host SRAM reads at random gaps, as for ``--stall``

The figures are counted at pattern times 0, 100,000, 900,000 and 1,000,000.
Rates are taken between 100,000 and 900,000 (6.4 ms), where the event path
neither fills before the trigger nor drains at the end. Tree events are the
root outputs of each group, ring words are valid pops, and host reads are
SRAM model reads for the host path. The edge table holds 2^20 changes.

.. list-table:: Rate run at commit 735dddf
   :header-rows: 1

   * - Figure
     - Value
   * - Tree output, each group
     - 287,997 to 288,000 events in 576,000 core cycles, 0.3600 events per
       tick, 45.00 M events/s
   * - SRAM reads
     - 46.93 M words/s, of them 0.22 M words/s for the host
   * - Ring pops
     - 45.08 M words/s
   * - Ring-empty cycles, over twelve rings
     - 0
   * - Full tree-input cycles, summed over inputs
     - 5,760,004, so ten of the twelve inputs in use are full on average
   * - Host accesses over the whole run
     - 1,747 SRAM reads and 436 register reads, all through Ethernet frames
   * - Compared
     - 601,319 edges, 219 fail records, 33 status lines, abort none
   * - Wall time
     - 717 s for the simulation, on a machine shared with four
       place-and-route runs

Every figure but the wall time is the same as at a37cd09, before the logic
cuts. The roots ran at the trees' full capacity of one event per two core cycles
through the window, while expanders paused and resumed and the event path
gave up 400 events of slack and won them back. The only stalls are full tree
inputs. The rings never ran empty, because the case asks for 45 M words/s
against the 125 M words/s of the SRAM. The 45.08 M words/s is therefore the
demand of the case and not the capacity of the controller, which the pattern
memory unit testbench measures against the specification's 87 M words/s
(Pattern memory, Verification). The fail buffer is read only after the run,
because the comparison needs the whole list of records.

The run was checked the other way with every segment at 0.40 events per
tick. ``make rate`` then stops at the model's slack warning. Without
``--strict`` the simulation aborts with a late event at tick 101,312, so the
comparison fails on edges, fail records and status, and the target fails.

Line coverage
-------------

``make coverage`` measures the line coverage of the RTL over the two
testbenches of the whole design, outside CI. The figure merges the Verilator
runs of the top-level regression on ``tb_top`` and the 20 host link runs on
``tb_host_link``. The Icarus run and the unit testbenches are left out.

Both scripts switch to a line-coverage model when ``COVERAGE_DIR`` is set.
``run_case.sh`` builds ``tb_top`` with ``--coverage-line`` into
build/tb/obj_cov, and ``run_host_link.sh`` builds ``tb_host_link`` the same
way into build/host_link/coverage/obj, apart from its usual model. Every
simulation writes its own coverage file into that folder, each trigger point
of a sweep included, and a run whose file is missing or empty fails. The 36
regression runs give 44 files in build/coverage/dat/tb_top, and the 20 host
link runs give 20 in build/coverage/dat/tb_host_link. The regression runs
through ``regress.sh`` with ``COVERAGE_DIR`` set, which leaves out its Icarus
run, and the host link cases follow it, both with ``JOBS=4``, so that no more
than four simulations run at a time. ``verilator_coverage`` merges all 64 files
into build/coverage/merged.dat. These counts are taken from the two run lists
as they stand, with ``overflow_tail`` in the regression and ``run_active``,
``overflow_confirm`` and ``in_flight`` among the host link runs. No coverage
run has been made with them yet, so the figures below are still those of 35
regression runs and 17 host link runs.

A line is one that carries a coverage point in the lcov export of the merged
file, and it is covered when any instance in either testbench executed it.
Only files under rtl/ are counted. sram_io.v and sdp_ram_outreg.v hold no
procedural code, so they have no such line and are listed apart. The
uncovered line numbers of each file are written to
build/coverage/uncovered.txt, and the annotated sources, with every uncovered
line marked ``%000000``, to build/coverage/annotated. ``make coverage-report``
merges the files of the last runs again without simulating.

The target fails when a run of either set fails, when the number of coverage
files of a set differs from its run count, when a file is not a coverage
file, when the merge or the export fails, and when the total is below the
specification's 90%. The run counts come from ``regress.sh --list`` and
``run_host_link.sh --list``.

At commit 0125cbc the total is 3,416 of 3,559 lines (96.0%), in 688 s beside
a CI run. At 13e2545, after the logic cuts, it was 3,381 of 3,524 (95.9%). At
5c75f6a it was 3,342 of 3,467 (96.4%), in two runs of the flow that gave the same figures, and
f71f5bd, with the regression run through ``regress.sh``, gave that total
again. The files below 100% are these, and the other 27 files are fully
covered.

.. list-table:: Line coverage at commit 0125cbc
   :header-rows: 1

   * - File
     - Covered lines
     - Coverage
     - Lines not covered
   * - rtl/tree/merge_tree.v
     - 8 of 42
     - 19.0%
     - the four functions of the tree wiring and the node parameters, which
       are evaluated only at elaboration
   * - rtl/host/mdio_master.v
     - 51 of 82
     - 62.2%
     - the MDIO frame, and the release of the PHY reset 10 ms after power-up
       or a request, since no run lasts that long
   * - rtl/top/regs.v
     - 90 of 103
     - 87.4%
     - the abort command, refused arm and configuration writes, unaligned
       and other bad accesses
   * - rtl/top/snapshot_read.v
     - 45 of 49
     - 91.8%
     - a counter read while its domain is in reset
   * - rtl/top/run_control.v
     - 143 of 154
     - 92.9%
     - the late-event abort, the host abort and two arming corners
   * - rtl/memory/prefetch_ring.v
     - 161 of 169
     - 95.3%
     - the case defaults, and a redirect or domain loss while a fill or
       fetch request is open
   * - rtl/pin/pin_group.v
     - 53 of 55
     - 96.4%
     - the late pin number
   * - rtl/host/mac_rx.v
     - 181 of 187
     - 96.8%
     - a frame that opens with the SFD, a broken preamble and the no-room
       ending
   * - rtl/host/host_engine.v
     - 873 of 898
     - 97.2%
     - MAC address writes, the MDIO command, the word count, burst length
       and range checks of an SRAM write, register accesses refused by the
       register block,
       a zero session at the first frame, the return from the delayed soft
       reset write and a case default
   * - rtl/host/flash_spi.v
     - 289 of 297
     - 97.3%
     - the unit's own refusal of a bad operation, which the engine's checks
       stop first, a write enable that does not take, and the case defaults
   * - rtl/top/host_port.v
     - 87 of 88
     - 98.9%
     - an empty case default

The host link cases raised the figure from 88.5% for the regression alone,
mainly in flash_spi.v (from 99 to 281 lines) and host_engine.v (from 790 to
869 lines), at 5c75f6a. The late-event abort is never reached, because the reference
model does not predict one. The return from the delayed soft reset write is
cut off by the ``sram_clk`` reset that the write itself starts.

Clock watch
-----------

Once ``STATUS`` first shows the reference good and the PLLs locked, the core,
pin and sram resets may rise only inside a soft reset or a reference loss. Each
of them follows a PLL lock, and the core and pin resets also follow the
reference monitor, so any other rise is an error. The jitter and drift runs
rely on this check, because a short loss of lock between runs would otherwise
go unseen. The log line ``reference: jitter ... ps per edge, N domain resets
without a disruption`` gives the count.

The PLL model keeps lock while the phase detector periods of the last 16
cycles spread by no more than 1000 ps at 20 MHz and above, or 0.02 of the
period below 20 MHz, and drops it after 1.5 periods without an edge. We took
that tolerance as the input clock period jitter of the ECP5 PLL (ECP5 and
ECP5-5G Family Data Sheet, sysCLOCK PLL Timing), but the figure could not be
confirmed from the data sheet text and is an assumption. The phase detectors
run at 25 MHz in PLL A (reference), 5 MHz in PLL B (reference divided by 5)
and 25 MHz in PLL C (oscillator divided by 2).

Jitter of 200 ps per edge gives periods within 400 ps of nominal, a spread of
at most 800 ps, which the model must accept. The drift moves the period by
1 ps every 8 periods. A spread above the tolerance, a frequency step such as
the half-rate loss, and a stopped reference all drop lock.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``smoke --jitter 200``, ``full_rate --drift --jitter 200``,
       ``dr02_prefill --drift --stall --jitter 200``
     - pass, no reset without a disruption
   * - ``smoke --jitter 300``
     - fail, 8 resets from PLL A losing lock
   * - ``smoke --jitter 400``
     - fail, 1,334 resets, arm refused
   * - reference monitor window cut from 12 to 8 cycles,
       ``full_rate --drift`` and ``full_rate --drift --jitter 200``
     - fail, 2 and 4 resets from the monitor

Before this rule the model dropped lock whenever two consecutive periods
differed by more than 1 %, which 200 ps of jitter per edge does about once a
microsecond at 25 MHz. Every jitter run then failed with a refused register
write at 17 us, and the reference monitor itself never reported a loss.

Netlist smoke test
------------------

``make test-netlist`` runs the ``smoke`` case on the synthesized netlist in
place of the RTL, outside CI. Yosys reads the netlist of ``make synth``
(build/synth/pms_top.json, rebuilt only when its inputs change) and writes it
as Verilog without attributes into build/netlist/pms_top.v. ``run_case.sh
smoke --netlist`` then builds ``tb_top`` on it in Verilator with
``TB_NETLIST`` defined, into build/tb/obj_netlist, runs it into
build/tb/smoke.netlist and compares the observed files with the model, as the
RTL run does. The netlist is flat, and every name the testbench still reads
(``sram_clk`` and the five domain resets) keeps its RTL name in it, so the
``TB_HOST_CLK`` and ``TB_RST_*`` defaults stand.

Each cell type of the netlist takes the model below. The Yosys files are read
from ``yosys-config --datdir`` at build time. The build writes
build/tb/netlist_cells/ecp5_cells.v from common_sim.vh, without its
``TRELLIS_IO`` and with ``NO_INCLUDES`` defined so that the Diamond wrappers
(``OB``, ``BB``, ``OFS1P3DX`` and the rest) stay out, followed by
ccu2c_sim.vh.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Model
     - Reason
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - 42,194, 6,845, 57,274, 528
     - Yosys, ecp5/common_sim.vh and ecp5/ccu2c_sim.vh
     - the models that synth_ecp5 maps to
   * - ``DP16KD``
     - 148
     - tb/netlist/ecp5_ebr_sim.v
     - Yosys has only a black box. The model covers every mode in the
       netlist: 96 inferred 36-bit blocks without output register (tree input
       FIFOs), 4 inferred 4-bit true dual-port blocks in read-before-write
       mode (MAC buffers) and the 48 ``sdp_ram_outreg`` blocks with
       ``OUTREG``. The model of tb/prims takes only the last mode.
   * - ``TRELLIS_IO``
     - 72
     - tb/netlist/ecp5_trellis_io_sim.v
     - the Yosys model compares ``T`` with ``z``, which Verilator does not
       build on a port. Synthesis has turned every ``OB``, ``OBZ`` and
       ``BB`` of the RTL into this cell.
   * - ``EHXPLLL``, ``DCCA``, ``USRMCLK``
     - 3, 2, 1
     - tb/prims/ecp5_clock_sim.v
     - the Yosys PLL is a black box, and the RTL run's model keeps the pin
       grid on the reference
   * - ``IDDRX1F``, ``ODDRX1F``
     - 41, 7
     - tb/prims/ecp5_io_sim.v
     - Yosys has only black boxes, and the RTL run uses the same models

tb/netlist/ebr/run.sh checks the block RAM model on its own. It synthesizes
the three memory shapes of the design (58 x 512 and 8 x 4096 ``sdp_ram``, and
``sdp_ram_outreg``) with ``synth_ecp5`` and runs the netlist beside the RTL in
Icarus for 200 us, with unrelated write and read clocks and random enables,
addresses and data. It fails unless every read of a written word matches,
over at least 1,000 compares. The run gives 11,662 compares and no error. A
copy of the model given as the script's first argument gives 10,948 errors
with the bit order of the 4-bit mode swapped, and 11,662 with the halves of
the 36-bit output swapped.

The RTL ``sdp_ram_outreg`` instantiates the same ``DP16KD`` model as its
netlist, so the simulation cannot see its data pin order. Before the
simulation, tb/netlist/ebr/pin_order.py reads the synthesized netlist and the
netlist that ``nextpnr-ecp5 --pack-only`` writes, and fails unless the
inferred 36-bit blocks and ``sdp_ram_outreg`` both carry word bits 0 to 17 on
``DOA`` and 18 to 35 on ``DOB`` (Pattern memory, Block RAM data pins). A copy
of ``sdp_ram_outreg`` with its output halves exchanged, given as the second
argument, fails it on all 36 output pins while its simulation still passes.
``make test-ebr`` runs the script, in CI too.

The ECP5 flip-flop starts at its set or reset value, as after configuration,
which need not be the value that Verilator gives an RTL register without a
reset or an initial value. Such registers can start differently in the two
runs, and the domain resets bring only the others to the same state.

The run leaves out what ``TB_NETLIST`` removes, because the names are lost in
the flat netlist (``run_state`` and the formatter's ``fire`` do not survive
synthesis):

* the check that no tree input FIFO takes a write at 512 entries, and the
  highest FIFO level in the log
* the check that the host command port stays quiet while its domain is in
  reset, which only the reset cases need
* the ``led[0]`` bound of 300 ns after the last applied event, and the check
  that ``led`` and ``trig_out`` follow their sources by one cycle
* the rate figures, which only ``make rate`` prints

The netlist carries no delays. Setup and hold are left to the timing
analysis of place and route, and this is the netlist before packing and
placement. Verilator is two-state, so unknown values after reset are not
checked here either.

At commit 0125cbc the smoke case passes on the netlist again, and its three
observed files are byte for byte those of the RTL run of the same commit.
The whole target took 34 minutes from an empty build/netlist, beside a CI
run for part of it, 112 s of it simulation. The figures below are those of
the first run.

At commit 71bff60, with the RTL of ecb6d89, the smoke case passes on the
netlist. It compares 10 edges, 2 fail records and 3 status lines with the
model, and its three observed files are byte for byte those of the RTL run.
The log differs from the RTL run's only by the two lines that ``TB_NETLIST``
removes. Nothing was cut from the case.

.. list-table:: Smoke case, RTL and netlist, on a machine shared with four place-and-route runs
   :header-rows: 1

   * - Step
     - RTL
     - Netlist
   * - Verilator build
     - 60 s
     - 1,263 s (801 s to convert, 362 s to compile 267 MB of C++)
   * - Simulation of 381 us
     - 25.1 s (15.2 us/s)
     - 98.4 s (3.87 us/s)

The whole target took 22 minutes 45 seconds from an empty build/tb. A second
run on a model built before took 85.3 s, and the build for the planted fault
below 1,036 s.

The check was seen to fail on a planted fault. In a copy of the netlist the
``INIT`` of the ``LUT4`` that feeds the drive register of group 0 pin 0 was
inverted, from ``16'h0030`` to ``16'hffcf``:

.. code-block:: sh

   mkdir -p build/fault
   perl -0pe 's/\Q16'"'"'h0030)\E(\n  \) \Q\groups[0].u_pin_group.lane[0].format.drive_data_TRELLIS_FF_Q_DI_LUT4_Z \E)/16'"'"'hffcf)$1/' \
       build/netlist/pms_top.v > build/fault/pms_top.v
   make test-netlist NETLIST=$PWD/build/fault/pms_top.v TB_BUILD=$PWD/build/fault/tb

The substitution matches the instance name and the old value, so on a later
netlist it must be seen to change exactly one line. The target failed. The
testbench reported ``pin outputs not at 0 when ready``
(``data 00000001``), and the comparison stopped at the first edge, where
``0 0 1 0`` was expected and ``0 0 1 1`` observed.

What is not checked
-------------------

* SRAM setup, hold and turnaround times. The pattern memory unit testbench
  does this with its own timing model.
* MDIO and flash traffic, and ``phy_reset_n``. The PHY passes frames from
  the start, although the board holds it in reset for 10 ms.
* RGMII timing at the pins. Data are ideal and centred, and only the 2 ns
  sampling delay of the transmit side is modelled.
* Whether the board checks the UDP checksum of a request.
* PLL phase error and output jitter. The PLL model follows every input edge
  without filtering, so reference jitter reaches ``pin_clk`` unchanged, and
  grid alignment is checked to 2 ns only.
* The exact counters after a disruption. Conflict and fail counts are only
  compared in a full run.
* Unknown values in Verilator, which is two-state. Only the Icarus run checks
  them.

Planned cases
-------------

These cases need units that are not built yet. Their rules are in the
specification, and each becomes a test when its unit lands.

.. list-table::
   :header-rows: 1

   * - Case
     - Needs
     - Checks
   * - A match wait with a clock from another expander running through it
       (DR-05)
     - match loops (later release)
     - the run neither stalls nor aborts, and edges match the model
   * - A match strobe before the trigger (SR-3)
     - match loops
     - ready is reported and the run starts
   * - Eight drives and eight strobes of one group at ``S + R`` with ``R`` at
       its minimum (SR-4)
     - match loops
     - no late event, and ``R`` one below the minimum is refused by the
       assembler

Host link cases
---------------

A second testbench, ``tb_host_link`` in tb/top, runs the protocol cases. It
drives ``pms_top`` with the same reference, oscillator, SRAM model and DUT
loopback as ``tb_top``, the RGMII host model of ``tb_top`` and the quad-SPI
flash model ``qspi_flash_model``. ``tb/top/run_host_link.sh`` builds it once in
Verilator and runs every case side by side, and ``make test-host-link`` runs
that script after the flash model's own testbench. A case passes when the
testbench, the host model, the SRAM model and the flash model report no error.
The script first builds ``fails_overflow`` and ``overflow_tail`` with the
reference model. The cases ``dr09``, ``sr1``, ``fail_reset_resend`` and
``in_flight`` run ``fails_overflow`` to its end, which leaves 512 records and
88 dropped in the buffer. ``run_active``, ``reboot_run``, ``bad_value`` and
``overflow_confirm`` make requests while their own run is armed, ready or
running, against ``fails_overflow`` and ``overflow_tail``, and so does
``pattern_load_run`` against ``overflow_tail``, which runs long enough for
three requests while running. Every case with fail records compares each record that
reaches the host with the reference model's list by its index.

Beside the ports the testbench uses these internal names, each behind a macro
at the top of the file: the five domain resets, the command port of
``host_port``, the soft reset bits of the register block, and the ``MCLK`` net
of the ``USRMCLK`` model, which carries the flash clock. A reset "from
outside" forces the ``sram_clk`` soft reset bit for four ``ctl_clk`` cycles
without any host request, as a reset that does not come from the link would.
The host model's board address is forced where a case moves the board to a
new IPv4 address. Frames that the testbench puts on the line itself, beside
the host model's exchange, are padded to 60 bytes like the host's, because a
shorter request is a runt and never reaches the engine.

``reboot_run`` and ``image_checks`` write their second slot images into the
flash model through its back door, each from the testbench's own builder. The
filler never holds two zero bytes in a row, so the device ID bytes
(E2 00 00 00 41 11 30 43) and the end bytes (5E 00 00 00 FF FF FF FF) appear
only where the builder puts them, and the descriptor takes its CRC from the
bytes that the model holds. ``no_reference`` forces ``ref_in`` low while the
grid goes on. ``STATUS`` then shows the reference lost and PLL A and B
unlocked, and the force is released before the next arm.

Each case runs in its own ``initial`` process. Verilator builds a process as
one C++ function, and with every case in one process the build took 248 s
against 82 s now.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Checks
   * - ``basic``
     - first request after configuration, identity and engine registers,
       unknown command and length, SRAM burst, status block, ARP
     - one STALE_SESSION naming a session other than 0, then OK. ``SESSION``,
       ``SLOT_ID`` and the address defaults. BAD_ADDRESS for writes of a
       read-only or unused engine register, ``PHY_CONTROL`` reads 0.
       BAD_COMMAND, BAD_LENGTH, BAD_ADDRESS for a burst past the end.
       Burst read-back equals the SRAM
   * - ``drops``
     - seventeen frames that must be dropped: bad FCS, RX_ER, runt, 1,519
       bytes, another MAC, IPv4 to broadcast, another EtherType, fragment,
       bad header checksum, another IPv4 address, TCP, another port, wrong
       magic and version, length beyond the payload, shorter than the header,
       IPv4 options
     - no answer to any, each ``RX_COUNT`` moves by exactly its frames, and
       the next request runs
   * - ``gap``
     - six copies of one request at the 12-byte gap, then four ARP requests,
       with the host's receive clock 100 ppm fast and 100 ppm slow
     - six identical OK answers, sixteen committed frames, no error or
       no-room count
   * - ``dr09``
     - fail-buffer read with its response lost, a duplicated read, the stale
       copy of the first read, more reads (DR-09)
     - the stale copy gets BAD_SEQUENCE with the current session and next
       number, indexes 0, 8, 16, 24 and 88, records equal to the model, the
       status block counts the records still waiting
   * - ``stale_duplicate``
     - the session's first request, a reset from outside, then a copy of that
       request
     - STALE_SESSION naming the new session and number 1
   * - ``sr1``
     - two reads, a ``CONTROL`` write of the ``sram_clk`` soft reset, and a
       read sent as soon as its OK arrives (SR-1, HE-4, HE-10)
     - the reset write is answered OK and the reset follows the end of that
       response, the next request is refused once as stale, the domain is
       reset once, the read in the new session starts at index 16
   * - ``fail_reset_resend``
     - a read whose answers are lost until a reset from outside, then a read,
       a second reset and the read again
     - the records come again from index 0 after the first reset, and the
       eight records of the second read are sent again with their indexes
       after the second
   * - ``soft_reset_lost``
     - the soft reset write with its OK lost
     - the resend is refused as stale and not issued again, one reset,
       ``SESSION`` one higher
   * - ``address_change``
     - write of ``IP_ADDR`` with its OK lost, the next request at the new
       address, a request to the old one, ARP (HE-5)
     - the resend to the old address gets the kept response, the old address
       is dropped once the next number ran, ARP answers for the new one
   * - ``address_change_reset``
     - write of ``IP_ADDR`` with its OK lost, a reset from outside, the write
       issued again and its OK lost again
     - the resends reach the board at the old address and are answered from
       it, and the change completes
   * - ``rx_reset``
     - ``CONTROL`` write of the ``rx_clk`` reset followed at the minimum gap
       by a 1,342-byte write burst full of 0x55 and 0xD5, then a second reset
       with a request that starts in the first ``rx_clk`` cycle after it
     - the reset falls inside the long frame, which gets no answer and writes
       nothing, the error count moves by one, the next request is answered
   * - ``domain_resets``
     - ``CONTROL`` writes of the core, pin and ``ctl_clk`` resets, each with
       a request sent as soon as the reset asserts, and an SRAM read-back
     - both answered correctly, no register command taken by ``host_port``
       during a ``ctl_clk`` reset, session unchanged
   * - ``flash``
     - refused operations, erase, program, read of 1,024 bytes, erase again
     - BAD_ADDRESS below 0x400000 and across a page, BAD_COMMAND for
       operation 5, FLASH_BUSY for a program, a read and a reboot during the
       erase (HE-2, HE-13) with no command but 0x05 reaching the busy flash,
       read-back equal to the data
   * - ``flash_reset``
     - a page program cut by a reset from outside after 200 or 301 data
       nibbles
     - the host reads the flash status, waits and issues the program again,
       and the page reads back right
   * - ``reboot``
     - reboot with an erased slot, with a wrong CRC and with a good one
     - FLASH_FAILED twice and no pulse, then OK and ``programn_out`` low for
       1 us (990 to 1,100 ns) starting after the response has left
   * - ``run_active``
     - ``fails_overflow`` armed until ready, then a ``PRIORITY`` write, an
       arm, a ``START_ADDR`` write and a status command while ready, a
       ``START_ADDR`` write and an arm while running, and both writes again
       once done
     - RUN_ACTIVE for every write and arm during the run, the registers keep
       their values, ``STATUS`` bit 8 set by each refusal and cleared by the
       next read of ``STATUS`` or by the status command, the status block
       shows ready. After the run ``FAIL_STATUS`` shows the overflow and 512
       records, ``FAIL_DROPPED`` 88 and ``FAIL_COUNT[0]`` 600, and both writes
       are taken
   * - ``overflow_confirm``
     - ``overflow_tail``, one record read at tick 1,000, and a read of
       ``FAIL_STATUS`` sent at tick 1,600, after the overflow at tick 1,536,
       that confirms it while failing ticks go on to 2,997, then the buffer
       drained once done
     - the overflow is set before the confirm, and the confirm is answered
       early enough for the freed slot to reach the write side before the
       last failing tick, yet no later tick is stored.
       ``FAIL_STATUS`` shows the overflow and 511 records, ``FAIL_DROPPED``
       488 and ``FAIL_COUNT[0]`` 1,000, and exactly 512 records reach the
       host in order, the last read with the flag and the dropped count
   * - ``in_flight``
     - after ``fails_overflow``, two fail-buffer reads of eight records sent
       back to back as ``L + 1`` and ``L + 2``, then two more with the later
       number sent first, and that one sent again once the earlier is
       answered
     - the first two answered in order from indexes 0 and 8, and the status
       block holds 496 records. The read sent ahead is refused with
       BAD_SEQUENCE naming the current session and the earlier number, the
       earlier one returns index 16 and the one sent again index 24, and the
       status block then holds 480
   * - ``pattern_load_run``
     - 16 words loaded at 0x1000, then ``overflow_tail`` armed and the same
       words loaded with other values while armed, ready and running, an SRAM
       read burst while running, and the load again once done and once
       aborted
     - RUN_ACTIVE for each load during the run, with the words unchanged at
       the host and in the SRAM model and ``STATUS`` bit 8 clear, the read
       answered OK while ``STATUS`` still reads running. After the run
       ``ABORT_CAUSE`` 0, the overflow, 512 records, ``FAIL_DROPPED`` 488,
       ``FAIL_COUNT[0]`` 1,000 and every record equal to the model. Both
       later loads answered OK and read back
   * - ``reboot_run``
     - a second slot that passes its check, then ``fails_overflow`` with
       operation 4 while armed, ready and running, and once done
     - RUN_ACTIVE for each reboot during the run, with no command reaching
       the flash, no ``PROGRAMN`` pulse and the run state unchanged. The run
       ends with the results of ``run_active`` and every record equal to the
       model, and the reboot after it is answered OK with one pulse
   * - ``no_reference``
     - ``ref_in`` held low until ``STATUS`` shows the reference lost, an arm
       in idle, and again after ``fails_overflow`` has run to done, then an
       arm with the reference back
     - NO_REFERENCE for both arms, ``STATUS`` bit 8 set by each and cleared
       by the next read, the run state left idle or done and ``FAIL_STATUS``
       unchanged by the refused arm. The arm with the reference back is
       answered OK
   * - ``bad_value``
     - ``START_ADDR[1]`` writes with bit 21 or bit 31 and ``PRIORITY[2]``
       writes with bit 5, in idle, while ``fails_overflow`` is ready (before
       and after a RUN_ACTIVE refusal), while it runs and once done, and
       writes of the full fields
     - BAD_VALUE for each, in a run as well, with the register unchanged and
       ``STATUS`` bit 8 left as it was, clear or set. Writes of 0x1FFFFF and
       0x1F answered OK and read back
   * - ``fallback_region``
     - programs of the last page and the last 8 bytes below 0x400000, of a
       page inside the region and at address 0, erases of the last sector,
       of an address inside a sector and of address 0, a read of the last
       page, then a program at 0x400000
     - BAD_ADDRESS with no flash command sent, the flash status reads 0
       after each, the marked bytes of the region unchanged 250 us later and
       read back through operation 0, no program or erase at the flash. The
       program at 0x400000 is answered OK and written
   * - ``image_checks``
     - operation 4 against second slot images of the testbench's own
       builder: 1,024 bytes, the device ID starting at byte 1,023, a wrong
       CRC, the IDCODE of the LFE5U-45F, the device ID starting at byte
       1,024, a 1,536-byte image cut to 1,280 bytes with its descriptor and
       CRC written for the cut bytes, 1,016 bytes, and 1,536 bytes
     - OK with one ``PROGRAMN`` pulse for the first two and the last,
       FLASH_FAILED and no pulse for each of the others

The cases that come from the host link model are listed with its
counterexamples in Protocol models.

``tb/top/plant_host_link.py`` (``make test-host-link-faults``, outside CI)
plants each of these faults in a copy of the RTL, runs every case and
requires a failure in at least one of the listed cases:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Unit
     - Cases that fail
   * - an older number than ``L`` is executed
     - engine
     - ``dr09``
   * - the session is not compared
     - engine
     - every case
   * - the session does not advance on a reset
     - engine
     - ``stale_duplicate``, ``sr1``, ``soft_reset_lost``,
       ``fail_reset_resend``, ``flash_reset``
   * - records are freed when their response is built
     - engine
     - ``fail_reset_resend``
   * - records are freed by a reset
     - fail logger
     - ``fail_reset_resend``
   * - the freed count is cleared by a reset
     - fail logger
     - ``sr1``, ``fail_reset_resend``
   * - the ``sram_clk`` soft reset is written with its response still
       unsent
     - engine
     - ``sr1``
   * - the previous address is never accepted
     - engine
     - ``address_change``

A case that hangs on a fault stops at the simulation limit of 2.5 ms, so a
run of the script takes several minutes.
