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
* ``run_state``, ``pin_ready``, ``pin_running``, ``ctl_por_rst``, each
  formatter's ``fire``, each pin FIFO's write enable and resets, run
  control's ``core_arm`` and ``core_finished``, and the match unit's
  ``match_answer``, against which the LEDs, ``trig_out`` and the bounds on
  done are checked;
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
   * - second host
     - 02:48:4F:53:54:02, 192.168.80.2, 50002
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
the host then starts again from session 0. NOT_OWNER goes to the caller with
the owner's address in ``owner_address``, and the number is kept for the next
request.

The second host shares the PHY and keeps its own session and number.
``use_host`` switches the source addresses and the session between the two,
and only the host in use sends and takes responses, so a test lets one host
finish its exchange before the other starts. The owner's address with another
port or MAC is had by writing ``host_port`` and ``host_mac``.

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
   * - ``take_over``
     - payload length
     - the new session and number, taken as the host's own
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
   * - ``--abort[@TICK]``
     - ``+host_abort``, ``+host_abort_tick=TICK``
     - writes ``CONTROL`` bit 1 at the first tick from ``TICK`` (by default
       half the run) with a drive enable set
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
* ``core_reset_release --reset core@TICK --reset-removes K`` at ticks 120,
  250 and 500 with ``release``, and at tick 150 with ``drive``
* ``fails_overflow --refloss`` in each of the four modes, and
  ``full_rate --refloss``
* ``match_full_rate --stall`` and ``match_full_rate --drift --stall``
* ``match_wait_disrupt --reset D`` for each of the five domains, and
  ``match_wait_disrupt`` with ``--abort`` and with ``--refloss``, all at
  tick 2,355 in the middle of its wait
* ``smoke --icarus``

``fu1_long_poll`` simulates 463 us of pattern time and starts with the sweeps,
so that it does not end the regression alone.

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
     - Write sent
     - Rise
     - Pass
     - First change after the rise
   * - 120
     - 122
     - 295
     - release, ticks 288 to 319
     - pin 8 released at 296
   * - 150
     - 154
     - 327
     - drive, ticks 320 to 351
     - pin 8 driven at 328
   * - 250
     - 250
     - 422
     - release, ticks 416 to 447
     - pin 7 released at 423
   * - 500
     - 506
     - 680
     - release, ticks 672 to 703
     - pin 9 released at 681

In a release pass a removed event leaves a pin driven that the model
releases, and in a drive pass it leaves a pin off that the model drives.
Each regression run names its kind with ``--reset-removes``, so a change of
host timing that moves a rise into the other kind of pass fails the run.

The table gives the runs on the RTL before the enables were cleared by the
core reset (0bc53c8) and with that clear (187658d). Before it the enables
fell through the abort net 60 ns after the rise, and events were lost from
the second tick after the rise.

.. list-table:: Core reset against the model
   :header-rows: 1

   * - Run
     - Rise
     - RTL of 0bc53c8
     - RTL of 187658d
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
     - fail, pin 16 at data 1 against the model's 0 at ticks 1,113 to 1,115
     - pass, released after 0.0 ns
   * - ``match_wait_disrupt --reset core``
     - 2,536
     - fail, pin 3 at data 0 against the model's 1 at ticks 2,540 to 2,543
     - pass, released after 0.0 ns

Every run on 0bc53c8 also failed the bound at the tick after the rise.
Without this check ``core_reset_release --reset core@250`` and the two older
runs pass on 0bc53c8, because the enables are low by the time the testbench
reads them after the reset. When the comparison looked only at pins with
their enable set, ``core_reset_release --reset core@150`` on 0bc53c8 failed
the bound alone and reported no tick that differs, because every pin still
driving matched the model. The core_reset_release runs in the table carry
the ``--reset-removes`` of the regression list, which passed on both.

The control unit testbench (``make test-top-control``) starts a core soft
reset at 81 offsets in 2 ns steps from 99.3 ns before to 60.7 ns after the
rise of run control's done condition (``pin_done_ctl``), and a PLL B unlock at
10 offsets 12 ns apart, one run each. Every run must either hold the drive
enable clear until the abort net rises and end aborted with ``ABORT_CAUSE``
bit 5, or never raise the clear and end done with the enable still driven,
and the sweep fails unless both outcomes occur. With the clear held at the
done edge (0a9841d), 60 soft-reset runs and 8 unlock runs end aborted and 21
and 2 end done. On the RTL before it (84e62eb), the soft resets from -19.3 to
18.7 ns and the unlocks at -9.3, 2.7 and 14.7 ns fail, because the clear falls
at the done edge with the abort net low and the run ends done.

A host abort (``--abort``) is a write of ``CONTROL`` bit 1 at a tick with a
drive enable set. Every drive enable must be low when the write is answered,
and within the specification's 1 us of the rise of the register request in
``host_port``. The frame itself takes about 700 ns to reach ``host_port``
(Interface, Host exchanges), so the bound is timed from there. The run must
then be aborted with ``ABORT_CAUSE`` bit 0. A drive enable must still be set
when the request reaches ``host_port``, because the program can release every
pin while the frame is on its way, and the release would then be timed before
the request. ``match_wait_disrupt --abort@4680``, whose pins are released at
4,692, passed before this check with the enables released 1,259.3 ns before
the request, and now fails. The release time and this check are left out
when ``TB_NETLIST`` is defined.

A disruption therefore needs a case that still drives a pin about 1 us after
the disruption tick. ``smoke`` cannot: its last drive enable falls at tick 24
and the run is done about 250 ns later, before any frame arrives. ``smoke
--abort`` stops on the missing drive enable, and ``smoke --reset core`` finds
the run done instead of aborted, so neither is in the regression list.

At commit 117c12a ``fails_overflow --abort`` passes on the RTL of release 1.0,
with the enables released 76 ns after the register request. A copy of run
control that ignores the abort command fails the run with four errors. A copy
without the asynchronous enable clear still passes, with the enables released
116 ns after the request by the pin domain's own abort, so this check cannot
tell the two paths apart. Only the reference-loss runs, in which ``pin_clk``
stops, need the asynchronous clear.

The run is then armed again from ``regs.txt`` and compared in full. An
``rx_clk`` reset must leave the run untouched, so its first run is compared.
With ``@after`` the testbench waits up to 1,000 ticks for done, resets the
domain, and then reads and compares the results of that run.

At the end of every run the testbench waits for done and fails a run that
is neither done nor aborted when its results are read. It checks the bounds
of Interface, Run states and Status outputs. ``led[0]`` must never fall
before the output edge ``E`` of the last event that a formatter applied,
``trig_out[0]`` rises and ``trig_out[1]`` falls exactly three edges after
edge ``k``, and both ``led`` and ``trig_out`` register their sources one
cycle later on every cycle of the run.

The upper bound depends on when the run's last pin FIFO write came, for the
last event or for an earlier event of another group. The testbench times
every pin FIFO write at the ``core_clk`` edge that takes it. ``led[0]`` must
then fall:

* no later than 300 ns after ``E`` when that write came at least 1 us
  before ``E``;
* no later than 300 ns after the rise of ``core_finished`` when it came
  later. Run control raises this flag on the core side one cycle after the
  64th quiet cycle, and its pin side synchronizes it into ``pin_done``. The
  flag must have risen after the write, or the run fails.

In a case with a ``MATCH`` the testbench reads ``last_compare`` (``S``) from
``expect_status.txt`` and takes the time of edge ``k + 24 + S``, ``E_S``.
Expander ``e`` compares at the examination of ``X``, the first tick at or
after ``S`` with ``X mod 16 = e``, and its answer toggle changes at edge
``k + 30 + X`` (Pin path, Match unit). The testbench keeps the edge of each
expander's last answer toggle, and one expander's must be at ``k + 30 + X``
for ``S``, so that the model's tick belongs to a compare that the RTL made.
``led[0]`` must fall no earlier than 759 ns after ``E_S``. The testbench
also counts the pin FIFO writes from the run's last answer toggle to done.
With at most eight of them, and at most four in one group, the last compare
decides, and ``led[0]`` must fall no later than the later of 300 ns after
``E`` and 1.57 us after ``E_S``. This bound is applied whatever the time of
the last write. The other conditions of Run states are not checked, so a
case that fails them but meets the count is still held to the compare bound
and is looked at. A case with more writes after the answer takes the bound
of its last write as above.

A case that aborts on a match timeout gives ``timeout_compare`` (``S``) and
``error_expander`` (``e``) in ``expect_status.txt``, and the testbench takes
``E_S`` for that tick in the same way. The run must end aborted. The rise of
the abort net must lie within the bounds of Interface, Run states after
``E_S``, and so must the rise of ``led[1]``, which must not come before the
abort net. ``trig_out[0]`` must fall within six ``pin_clk`` cycles (48 ns)
after the abort net (Status outputs). Expander ``e``'s last answer toggle
must come at ``k + 30 + X`` for ``S``, so a compare beyond ``MLIMIT`` is
seen twice, as a late abort and as an answer for another tick. We time the
drive enable release through the abort net, which clears the enables
asynchronously, because the model refuses a timeout case with a pin still
driven at ``S`` and no case can show the release at its pins. An
``expect_status.txt`` with ``timeout_compare`` but without
``error_expander``, or with either value unreadable, fails the run before
the trigger.

The write, finished, last-event and compare times and the per-cycle checks
read names inside ``pms_top`` and are left out when ``TB_NETLIST`` is
defined.

The table gives the figures of the match cases and the regression's match
variants on the RTL of d73a264 with the testbench that checks the answer
edge by expander, all with the trigger at 0 ns. ``E`` is the output edge of
the last event. Every run passed.

.. list-table:: ``led[0]`` fall at done, RTL of d73a264
   :header-rows: 1

   * - Case
     - ``S``
     - Expander, ``X``
     - Last event
     - After ``E``
     - After ``E_S``
     - Last write before ``E``
     - Writes after the answer, most in one group
     - Bound
     - Result
   * - ``match_retries``
     - 760
     - 4, 772
     - 882
     - 437.7 ns
     - 1,413.7 ns
     - 390.7 ns
     - 2, 2
     - compare
     - pass
   * - ``fu2_timeout_record``
     - 436
     - 4, 436
     - 558
     - 349.6 ns
     - 1,325.6 ns
     - 478.7 ns
     - 4, 2
     - compare
     - pass
   * - ``fu1_failing_compares``
     - 1,224
     - 4, 1,236
     - 1,346
     - 445.4 ns
     - 1,421.4 ns
     - 389.3 ns
     - 2, 2
     - compare
     - pass
   * - ``sr3_match_ready``
     - 112
     - 3, 115
     - 234
     - 381.7 ns
     - 1,357.7 ns
     - 460.0 ns
     - 2, 2
     - compare
     - pass
   * - ``match_wait_disrupt``
     - 4,580
     - 4, 4,580
     - 4,692
     - 435.3 ns
     - 1,331.3 ns
     - 397.3 ns
     - 4, 1
     - compare
     - pass
   * - ``match_wait_disrupt --abort``
     - 4,580
     - 4, 4,580
     - 4,692
     - 446.5 ns
     - 1,342.5 ns
     - 395.1 ns
     - 4, 1
     - compare
     - pass
   * - ``match_wait_disrupt --refloss``
     - 4,580
     - 4, 4,580
     - 4,692
     - 426.3 ns
     - 1,322.3 ns
     - 401.8 ns
     - 4, 1
     - compare
     - pass
   * - ``match_wait_disrupt --reset core``
     - 4,580
     - 4, 4,580
     - 4,692
     - 426.4 ns
     - 1,322.4 ns
     - 401.8 ns
     - 4, 1
     - compare
     - pass
   * - ``match_wait_disrupt --reset pin``
     - 4,580
     - 4, 4,580
     - 4,692
     - 426.4 ns
     - 1,322.4 ns
     - 401.8 ns
     - 4, 1
     - compare
     - pass
   * - ``match_wait_disrupt --reset sram``
     - 4,580
     - 4, 4,580
     - 4,692
     - 446.1 ns
     - 1,342.1 ns
     - 395.1 ns
     - 4, 1
     - compare
     - pass
   * - ``match_wait_disrupt --reset ctl``
     - 4,580
     - 4, 4,580
     - 4,692
     - 426.4 ns
     - 1,322.4 ns
     - 401.8 ns
     - 4, 1
     - compare
     - pass
   * - ``match_wait_disrupt --reset rx``
     - 4,580
     - 4, 4,580
     - 4,692
     - 435.3 ns
     - 1,331.3 ns
     - 397.3 ns
     - 4, 1
     - compare
     - pass
   * - ``match_all_waiting``
     - 424
     - 1, 433
     - 556
     - 384.3 ns
     - 1,440.3 ns
     - 453.8 ns
     - 4, 2
     - compare
     - pass
   * - ``fu1_long_poll``
     - 57,668
     - 4, 57,668
     - 57,800
     - 291.0 ns
     - 1,347.0 ns
     - 548.0 ns
     - 3, 3
     - compare
     - pass
   * - ``dr05_match_clock``
     - 1,000
     - 4, 1,012
     - 1,400
     - 352.9 ns
     - 3,552.9 ns
     - 488.0 ns
     - 189, 99
     - ``core_finished``
     - pass
   * - ``fu3_burst``
     - 200
     - 6, 214
     - 523
     - 109.9 ns
     - 2,693.9 ns
     - 785.3 ns
     - 24, 24
     - ``core_finished``
     - pass
   * - ``fu3_vector32``
     - 200
     - 5, 213
     - 545
     - 93.9 ns
     - 2,853.9 ns
     - 1,408.0 ns
     - 64, 16
     - ``E``
     - pass
   * - ``fu3_later_compare``
     - 558
     - 5, 565
     - 837
     - 97.4 ns
     - 2,329.4 ns
     - 888.4 ns
     - 18, 18
     - ``core_finished``
     - pass
   * - ``match_full_rate``
     - 6,679
     - 11, 6,683
     - 7,859
     - 396.0 ns
     - 9,836.0 ns
     - 431.1 ns
     - 1544, 408
     - ``core_finished``
     - pass
   * - ``match_full_rate --stall``
     - 6,679
     - 11, 6,683
     - 7,859
     - 396.0 ns
     - 9,836.0 ns
     - 431.1 ns
     - 1544, 408
     - ``core_finished``
     - pass
   * - ``match_full_rate --drift --stall``
     - 6,679
     - 11, 6,683
     - 7,859
     - 416.0 ns
     - 9,854.9 ns
     - 431.1 ns
     - 1544, 408
     - ``core_finished``
     - pass

The core side finished 744.4 ns after the last write of the run in every
case that ended in done. Where the
compare decides, ``led[0]`` fell 1,322.3 to 1,440.3 ns after ``E_S``; the
highest is ``match_all_waiting``, whose last compare is examined nine ticks
after ``S``.

Two copies of the testbench showed that the compare checks fail. With the
answer delay at 5 edges instead of 6, ``fu1_failing_compares`` reported that
no expander's last answer was for the model's last compare. With the compare
bound at 1.43 us, the bound of the per-slot compare that came before the
shared one, ``match_all_waiting`` reported done later than its bounds. Both
copies were thrown away after the run.

The two cases that abort on a match timeout ran on the tree of 7bd4291,
whose RTL is that of 66bbdb6, with the trigger at 0 ns. Every check passed.

.. list-table:: Match timeout abort, tree of 7bd4291
   :header-rows: 1

   * - Case
     - ``S``
     - Expander, ``X``
     - Abort net after ``E_S``
     - ``led[1]`` after ``E_S``
     - ``trig_out[0]`` fall after ``E_S``
   * - ``fu2_timeout_abort``
     - 324
     - 4, 324
     - 161.7 ns
     - 181.7 ns
     - 200.0 ns
   * - ``fu2_abort_late_slot``
     - 220
     - 11, 235
     - 273.9 ns
     - 293.9 ns
     - 312.0 ns

Both cases gave the same figures under Icarus (``--icarus``), and the
whole regression (``regress.sh`` with ``JOBS=5``) passed 60 of 60 runs on
the tree of 7119dbb in 31 minutes. With
``--sweep`` (five trigger times), ``--drift --stall`` and
``--jitter 200`` the abort net rose 161.0 to 161.7 ns and 272.8 to 273.9 ns
after ``E_S``. The testbench's clocks keep nearly the same phases from run
to run. For their ``X - S`` of 0 and 15, the figures lie 10 to 18 ns above
the least time of Interface, Run states, and 44 to 52 ns below the sum of
its late catches, so neither end of the bound is reached. Copies of the tree
of da9fcef, each changed in one place, showed the checks failing on
``fu2_timeout_abort``:

* M8 of the planted faults (one retry more than ``MLIMIT``): the abort net
  rose 1,041.6 ns after ``E_S``, and expander 4's last answer was for 436,
  the extra compare, instead of 324. The run failed with both errors, and
  so did ``fu2_abort_late_slot`` (1,173.8 ns, the answer for 347 instead of
  235);
* the late bound at 160 ns: abort later than its bound;
* the earliest time at 170 ns: abort before the result could have
  returned;
* ``led[1]``'s bound at 180 ns and the ``trig_out[0]`` window at 30 ns:
  both errors.

The built case with ``timeout_compare`` and ``error_expander`` lines added
to ``fu2_timeout_record``, which ends in done, failed with no abort on the
match timeout. With ``error_expander`` removed from ``fu2_timeout_abort``, or
``timeout_compare`` at ``qq``, the run failed before the trigger, and the
comparison refused the file as well. A copy of the model that compares
``timeout_compare`` like any other key failed the model test that compares
a status file without it. Every copy was thrown away after the run.

``fu2_abort_together`` has three expanders out of retries within two ticks.
Expander 5's compare at 325 is examined first, so the run aborts on it and
``ERROR_INFO`` names it as the first error of the run (Interface,
Registers), although expander 4 has the same tick and a lower number. On
the tree of e0e32ba, whose RTL is that of f2ee2e0, the abort net rose 153.3
to 153.5 ns after ``E_S`` in the plain run and with ``--sweep``,
``--drift --stall`` and ``--jitter 200``, and every run passed. A later
timeout of another expander cannot move the abort, because the first one
sets it. A copy of the model that names the lowest-numbered expander made
the run fail on ``ERROR_INFO`` alone. The timed abort check passed in that
run, because expander 4 has the same ``S`` and its answer still came at
``k + 30 + X`` before the abort reached the pin side. Only the comparison
of the status tells the two expanders apart.

To find how close the aborts come to the ends of the bound we ran single
aborts at every tick from 300 to 349 whose expander is examined at
``X = S`` or at ``X = S + 15``. These ticks take the core clock through all
25 of its phases to the pin grid, and the control clock through its own.
The cases are written by tests/cases/abort_sweep/generate.py:

.. code-block:: sh

   python3 tests/cases/abort_sweep/generate.py build/abort_sweep
   for case in build/abort_sweep/*/; do bash tb/top/run_case.sh $case; done

.. list-table:: Match timeout abort sweep, tree of e0e32ba, 73 of 73 runs passed
   :header-rows: 1

   * - ``X - S``
     - Runs
     - Abort net after ``E_S``
     - ``led[1]`` after ``E_S``
     - ``trig_out[0]`` fall after ``E_S``
   * - 0
     - 36
     - 145.8 to 173.9 ns
     - 165.8 to 193.9 ns
     - 184.0 to 208.0 ns
   * - 15
     - 37
     - 265.8 to 293.9 ns
     - 285.8 to 313.8 ns
     - 304.0 to 328.0 ns

The early end lies 2.2 ns above the least time of 143.6 ns, so a shorter
path would be seen. The late end stays 32.1 ns below the sum of 326 ns. That
is the one-cycle late catch of the answer synchronizer (11.1 ns) and of the
``ctl_clk`` synchronizer (20 ns), which a simulation without metastability
never makes, so the late-catch rows of the bound are still not exercised.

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

Rate run with match loops
~~~~~~~~~~~~~~~~~~~~~~~~~

``make rate-match`` runs the same target on tests/cases/rate_match/generate.py,
in build/rate_match. Each group has three expanders with the vector shapes
and residues of rate_long, on pins 0 to 6 of the group. Pin 7 of each group
belongs to the DUT, and the third expander polls it with ``MATCH`` in every
second segment of 20,000 ticks, back to back, while the other two run.

* ``R`` is 125, a multiple of 5, so every expander keeps its residue.
* Each poll expects the level opposite to the DUT's and has a limit of 4 to
  30 retries. The DUT changes the level for one compare of 1 to the limit,
  and one poll in eight runs out of retries and writes a match-timeout
  record. With the fixed seed the case has 1,309 polls, 1,114 of them
  matched, and 195 match-timeout records, against 23,020 compares that the
  assembler must check.
* Every running segment carries 0.36 events per tick. The polling segment
  before it carries 0.36 less the third expander's share of the running
  segment, because the assembler also checks each earlier match, which
  moves that share onto the end of the polling segment.
* No segment runs above full rate. After every compare the event path is
  only ``R`` minus the round trip ahead of pin time, and at exactly full
  rate it never gains on it, so the two segments of rate_long at 0.40 and
  0.32 events per tick are left out.

The generator was run and its polls were walked against its own DUT lines.
A first version with the polls in the pauses of rate_long was refused by the
reference model of commit 2d0d041, which asked for an ``R`` of 1,673 ticks
after an early match moved the third expander's vectors onto full-rate
segments. The model of c911c5b, with a round trip of 92 ticks, still
accepts ``R`` = 125 and builds the case under ``--strict`` in 140 s, with
1,186,400 events, 495,590 edges and 446 fail records.

``make rate-match`` with the testbench of 5fd8163, the RTL of d73a264, passed in 310 s
of simulation beside a full-size run: 495,590 edges, 446 fail records and
the status as the model, no late event and no write into a full tree FIFO.
The target passes ``+rate_segment=20000``, so the testbench prints every
group's tree output for each segment.

.. list-table:: Tree output per segment, events per tick, ``make rate-match``, RTL of d73a264
   :header-rows: 1

   * - Segments
     - Least
     - Most
     - Mean over the window of ticks 100,000 to 900,000
   * - running, all three expanders of every group issuing (even)
     - 0.3383
     - 0.3620
     -
   * - polling, the third expander of a group in its match waits (odd)
     - 0.1588
     - 0.3236
     -
   * - all
     -
     -
     - 0.2960 to 0.3000 (37.00 to 37.50 M events/s)

The running segments ask for 0.36 events per tick (45 M events/s), less the
share of the third expander that an early match moves onto the end of the
polling segment before it. The tree output is counted at the root, so a
segment also gains or loses the events that the root runs ahead
of pin time at its edges. The path never fell behind, because a late event
aborts the run and this one ended in done. We did not count the
program's own events per segment, so the run does not separate the moved
share from a shortfall of the path.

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
of a sweep included, and a run whose file is missing or empty fails. The 58
regression runs give 66 files in build/coverage/dat/tb_top, and the 20 host
link runs give 20 in build/coverage/dat/tb_host_link. The regression runs
through ``regress.sh`` with ``COVERAGE_DIR`` set, which leaves out its Icarus
run, and the host link cases follow it, both with ``JOBS=4``, so that no more
than four simulations run at a time. ``verilator_coverage`` merges all 86 files
into build/coverage/merged.dat. These counts are taken from the two run lists
as they stand, with ``overflow_tail`` and the 22 match loop runs in the
regression and ``run_active``, ``overflow_confirm`` and ``in_flight`` among
the host link runs. No coverage run has been made with them yet, so the
figures below are still those of 35 regression runs and 17 host link runs.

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
* the bounds on ``led[0]`` after the last applied event and the last
  compare, and the check that ``led`` and ``trig_out`` follow their sources
  by one cycle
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

Match loop cases
----------------

The match loop cases were written from Data formats, Match loops and Fail
record, and from Interface, Match waits, before any match RTL existed. The
DUT answers a compare only through ``dut.txt``, and a compare sees a level
from the tick after it is set, like a strobe. Each case drives a pin of its
own at the tick where the waiting expander goes on, so the edges show which
compare matched. ``tests/model/test_match_cases.py`` states the outcome of
each case, so that the reference model is checked against the same reading
of the specification.

``observed_status.txt`` gives ``abort match_timeout`` for ``ABORT_CAUSE``
bit 7 alone, and then ``error_addr`` and ``error_expander`` from
``ERROR_INFO``, as for a parity or program abort. A match-timeout record is
written to ``observed_fails.txt`` like any record, with bit 47 set in its
first field. The fail records kept over a disruption are checked against the
tick in bits 46:0.

``R`` is 112 unless the case sets it. The three ``fu3`` cases set ``R`` to
the assembler's minimum for their program, and the model tests build each
of them again with one tick less, which must be refused. Their values follow
the window rule of Later release, Match delay, with a round trip of 92 ticks,
and each case must follow a change of that constant. ``match_full_rate``
sets 121, the least ``R`` for which its program is accepted with expander 11
going on at the next tick of 59 modulo 200 after each poll.

.. list-table::
   :header-rows: 1

   * - Case
     - Program
     - Expected
     - Ticks
   * - ``dr05_match_clock``
     - a compare at 1,000 that matches at once, with clocks on pin 22 of the
       same group and on pin 3 running through the wait (DR-05)
     - no stall or abort, pin 16 changes at 1,112
     - 1,420
   * - ``dr05_retry_guarantee``
     - a poll that matches on compare 2 at 624, with a clock on pin 22 of
       the same group from 514 and drives on pin 3 at 512 and 624, the
       ticks of the two retries (DR-05)
     - no late event, pin 16 changes at 736
     - 780
   * - ``match_retries``
     - a poll with six retries whose pin changes at 424, exactly the tick of
       compare 2, then a second poll for low
     - compare 3 matches and the program goes on at 648, the second poll
       matches on its second compare and goes on at 872
     - 900
   * - ``fu1_failing_compares``
     - a poll from 1,000 that matches on its third compare, and another
       expander's strobes on the match pin at the same three ticks (FU-1)
     - exactly the two failing strobe records and a fail count of 2 on
       pin 20
     - 1,360
   * - ``fu1_long_poll``
     - 514 missed compares before a match, more than the fail buffer holds
     - one strobe record after the poll, no overflow, fail count 1
     - 57,820
   * - ``fu2_timeout_record``
     - two expanders out of retries at 436, with failing strobes at 436,
       437 and 440 (FU-2)
     - records for 436 and 437, expander 4's match-timeout record for 436
       in the slot of 439, the record for 440, then expander 9's for 436 in
       the slot of 444, and the program goes on at 548
     - 580
   * - ``fu2_timeout_abort``
     - a poll with abort on timeout that never matches, and one that matches
       on its second compare
     - abort ``match_timeout`` with ``ERROR_INFO`` naming expander 4 and
       address 0x002, no record, no edge after the MATCH
     - 460
   * - ``fu2_abort_late_slot``
     - expander 11 polls with abort on timeout at ticks with low bits 12,
       so each compare is examined 15 ticks after its tick
     - abort ``match_timeout`` with ``ERROR_INFO`` naming expander 11 and
       address 0x002, near the late end of the abort bound
     - 349
   * - ``fu2_abort_together``
     - expanders 4, 5 and 11 out of retries with abort at 325, 325 and
       326, examined at 340, 325 and 331
     - abort ``match_timeout`` with ``ERROR_INFO`` naming expander 5, the
       first examined, and address 0x102
     - 460
   * - ``fu3_vector32``
     - a 32-pin vector at ``S + R`` (FU-3), ``R`` = 145
     - 32 edges at 345, ``R`` = 144 refused
     - 560
   * - ``fu3_burst``
     - 16 events of one group at ``S + R`` and 32 more 46 ticks later, all
       from the resuming expander, ``R`` = 177 (SR-4)
     - edges at 377, 423 and 523, no fail, ``R`` = 176 refused
     - 540
   * - ``fu3_later_compare``
     - a match on compare 2 that goes on at ``S + 3R``, where another
       expander has 32 events, ``R`` = 179
     - pin 21 changes at 734, 737, 777 and 787, ``R`` = 178 refused
     - 860
   * - ``sr3_match_ready``
     - two expanders that start with a compare at tick 0, pending before the
       trigger (SR-3)
     - ready and the start, the two expanders go on at 112 and 224
     - 250
   * - ``match_all_waiting``
     - all twelve expanders compare at 200 on overlapping pins
     - each goes on at its own tick, match-timeout records for 200, 312 and
       424
     - 580
   * - ``match_full_rate``
     - groups 0 to 2 at 0.36 events per tick and group 3 at 0.315 around two
       polls of expander 11, ``R`` = 121
     - no late event, a match at 2,543 and a match-timeout record for 6,679
     - 7,900
   * - ``match_wait_disrupt``
     - a wait from 100 to 4,692 with four drive enables set and a clock
       through it, for the disruption runs
     - a match-timeout record for 4,580, and the full run again after each
       disruption
     - 4,710

With the reference model and assembler of commit 2d0d041, which add
``MATCH``, every case builds without a rate warning and the 33 tests of
``test_match_cases.py`` pass, the refusals of ``R`` one below included. On
the RTL of release 1.0 at e1bfcad, ``dr05_match_clock`` built by that model
fails as it must: the ``MATCH_DELAY`` write is refused with BAD_ADDRESS,
expander 4 stops with a program error at its ``MATCH`` word, and the
comparison finds no edge. The model self-test limits a case to 8,000 ticks,
apart from ``full_rate`` and ``fu1_long_poll``, which needs 57,820 because a
poll longer than the fail buffer takes more than 512 times ``R``.

We ran every match case and the nine match runs of the regression list
(``match_full_rate`` with ``--stall`` and with ``--drift --stall``, and
``match_wait_disrupt`` with each domain reset, ``--abort`` and
``--refloss``) with ``run_case.sh`` on the RTL of d73a264, which has the
shared compare, with the testbench of ea2dac9. Edges, fail records and
status match the model in every run, and every testbench check passes. The
done figures are in the table of ``led[0]`` fall at done above. At 55598b4,
with the testbench that still took the per-slot compare's fixed answer
delay, the same runs matched the model and failed only the done bound.

Two programs outside tests/cases, those of the lost-record tests in
``test_match.py`` with a release of pin 9 added, ran the same way. With strobes up to 262 the RTL gives
the model's 145 records, the second match-timeout record lost and 3
dropped. With strobes up to 256 it gives both match-timeout records and no
drop.

``fu3_vector32`` was also run below its minimum, built by the model of
077115c, whose round trip of 72 ticks still accepts it. At 125, the old
minimum, and at 130 and 131 the run aborts late with ``LATE_PIN`` 24, and
the comparison stops at group 3's first resumed edge. At 132 to 135 and
at 144 it passes. Its compare is examined 13 ticks after its tick,
so the RTL needs 13 ticks less than the model's 145 here, against the
margin of 10.6 ticks and the two ticks to the worst examination in Later
release, Round trip.

A compare whose request arrives after pin time has passed its tick cannot be
written as a case, because the assembler refuses every program that could
make one. The refusal of ``MATCH_DELAY`` writes during a run and below 64 is
a host link matter and has no case here yet.

Host link cases
---------------

A second testbench, ``tb_host_link`` in tb/top, runs the protocol cases. It
drives ``pms_top`` with the same reference, oscillator, SRAM model and DUT
loopback as ``tb_top``, the RGMII host model of ``tb_top`` and the quad-SPI
flash model ``qspi_flash_model``. ``tb/top/run_host_link.sh`` builds it once in
Verilator and runs every case side by side, and ``make test-host-link`` runs
that script after the flash model's own testbench. A case passes when the
testbench, the host model, the SRAM model and the flash model report no error.
``JOBS`` sets how many cases run at once (6) and ``BUILD_JOBS`` the threads
of the Verilator build (0, all). The script first builds ``fails_overflow`` and ``overflow_tail`` with the
reference model. The cases ``dr09``, ``sr1``, ``fail_reset_resend`` and
``in_flight`` run ``fails_overflow`` to its end, which leaves 512 records and
88 dropped in the buffer. ``run_active``, ``reboot_run``, ``bad_value`` and
``overflow_confirm`` make requests while their own run is armed, ready or
running, against ``fails_overflow`` and ``overflow_tail``, and so does
``pattern_load_run`` against ``overflow_tail``, which runs long enough for
three requests while running. ``not_owner`` runs ``fails_overflow`` to its
end as well, and ``take_over`` and ``status_refused`` make requests while it
is ready and running. Every case with fail records compares each record that
reaches the host with the reference model's list by its index.

The engine counts the silence before a take over and the upgrade's watchdog
in steps of 2^24 ``sram_clk`` cycles (``STEP_BITS``), which no simulation
reaches. Verilator 5.046 takes no ``defparam`` below the first level of the
hierarchy, and ``pms_top`` passes no step size down, so the script builds the
engine from a copy in build/host_link whose ``STEP_BITS`` is 9. A step is
then 4.1 us, a take over from another host is allowed after 307 to 311 us of
silence, and the watchdog pulses 1.83 ms after configuration. The copy keeps
the file name and line numbers of rtl/host/host_engine.v, the build fails if
the copy has no ``STEP_BITS`` of 24 to change, and every case runs on this
build. ``take_over_silence`` times the silence from the end of the last
executed request's response, which lies at most 4 us after its execution
began. A take over that must be refused is sent 70 steps after that end and
one that must be taken 78 steps after it, clear of the 75 to 76 steps in which
either outcome is allowed. The watchdog is timed in ``sram_clk`` cycles,
because the oscillator runs 50 ppm fast.

Beside the ports the testbench uses these internal names, each behind a macro
at the top of the file: the five domain resets, the command port of
``host_port``, the soft reset bits of the register block, the ``MCLK`` net
of the ``USRMCLK`` model, which carries the flash clock, and the engine's
``phy_reset_request`` output. A reset "from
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

``field_upgrade`` runs two simulations that share the flash. The write half
runs on release 1.0, whose RTL the script extracts with ``git archive`` from
the commit in syn/fallback_image.txt into build/host_link/release_1.0 and
builds there without coverage. The run fails if that commit is not in the
repository, which the planted-fault script, whose copies lie outside it,
names in ``HOST_LINK_REPOSITORY``. Before the first request the testbench puts its own bytes into
the fallback region (6,144 bytes at address 0 and the last page below
0x400000), and an earlier upgrade of 5,000 bytes with its descriptor into the
second slot. The host then follows Later release, Upgrading a board, with a
3,000-byte image from the builder of ``image_checks``. It erases only the
three sectors that hold bytes, not the 1,024 of the slot, because an erase
takes 200 us in the model. At the end the flash model writes every byte that
is not 0xFF to build/host_link/field_upgrade.flash, one address and value a
line, and the testbench writes the host's session and next number to
field_upgrade.link. A missing or unreadable file fails the case.

The boot half runs on the upgrade, loads both files and stands for the
upgrade once loaded, since the reconfiguration is not modelled. Both halves
compare every byte of the 16 MB in the flash model with the fallback bytes,
the image and its descriptor, so a byte changed in the dump fails the boot
half. The host sends its first request one host time-out (20 us) later than
in the write half. Both images count ``sram_clk`` cycles from configuration
up to their first frame into the session, so with the same timing the
upgrade takes the session of release 1.0 and the old request is refused with
BAD_SEQUENCE instead of STALE_SESSION. In every case a program or an erase
that reaches the flash below 0x400000 is an error.

At commit d6c98a8 the write half passes. It makes 349 exchanges in 2.36 ms
of simulated time, most of them flash status polls. That is close to the
simulation limit of 2.5 ms, so the script runs it with a limit of 5 ms. The
flash sees 13 programs and 3 erases, and ``PROGRAMN`` is low for 999.9 ns
from 70.0 ns after the reboot's response. The dump holds 9,372 bytes, and the host is left in
session 333 with number 350 next. The boot half then failed one check. The
upgrade's status block named image 0, where Host protocol, Image slots, and
Later release, Upgrading a board, give 1, because the engine still returned
the image field of release 1.0. Its other checks passed: the request of
session 333 is refused once as stale and the upgrade answers in session
2833. With the same timing in both halves, the boot half found the upgrade
in session 333 and failed on BAD_SEQUENCE. The two halves took 62 to 85 s
and 51 to 53 s of wall time.

The engine now returns image 1 (Host engine, Engine). With that change the
whole script passed 34 of 34 runs in 3 minutes 32 seconds, ``field_upgrade``
included, with the same write half figures and the upgrade answering in
session 2833 with image 1.

Five runs at commit d6c98a8 showed that the case fails on bad input. The
copies were made outside the tree and thrown away afterwards.

- One byte of the image in the dump (0x400100) changed to 0x00: the boot
  half reported that byte, and with an unreadable line added to the dump the
  flash model reported the line as well.
- The descriptor's CRC with bit 16 inverted: release 1.0 answered operation
  4 with FLASH_FAILED and gave no pulse.
- Every page programmed 256 bytes lower: release 1.0 refused the page at
  0x3FFF00 with BAD_ADDRESS, and the read-back, the slot check and the
  flash compare failed.
- The same host on a copy of release 1.0 whose engine and flash controller
  let a program below 0x400000 pass: the testbench reported the program at
  0x3FFF00 at the flash, and the fallback read-back found 0x00 there.

``cancelled`` starts a reset from outside as the last byte of a response
leaves the transmit pins. The engine takes the action of that request only
once its transmitter is idle, a few cycles later, so the reset falls between
the OK and the action. The case fails as untested if the PHY reset request,
the ``PROGRAMN`` pulse or the engine's second ``CONTROL`` write comes first.
A management frame runs for 32.8 us, and its reset comes after eight MDC
cycles.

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
   * - ``not_owner``
     - after ``fails_overflow``, a read of eight records by host 0, then
       requests of host 1: a fail-buffer read that first meets
       STALE_SESSION, a status command, writes of ``START_ADDR[1]``,
       ``PHY_CONTROL`` and ``IP_ADDR``, a read with the owner's last number,
       one with a number seven ahead, and a take over. Host 0 then repeats
       its read and reads on, host 1 reads once more, a reset from outside
       follows, and host 0 reads from another port and MAC and repeats that
       read from its first port
     - STALE_SESSION names the owner's session and next number, then every
       request of host 1 gets NOT_OWNER with 192.168.80.1. The repeat gets
       the kept response byte for byte, the next read runs from index 8, the
       three registers keep their values and no PHY reset is requested.
       Records 16 to 23 come again after the reset, so host 1 confirmed
       nothing. The other port and MAC are served as the owner, the repeat's
       kept response goes to them, and the status block holds 416 records
   * - ``take_over``
     - ``fails_overflow`` ready: a refused ``PRIORITY`` write and a take over
       by the owner with number ``L + 5`` and 3 payload bytes, another take
       over while running, the run to its end, a take over after the last
       fail-buffer read, a request with number 0 and a resend of the take
       over, a reset from outside, a take over by host 1 in the session
       without owner, then host 0 again, a second reset, and a request of
       host 0 ahead of host 1
     - each take over answered OK with the next session and number 1.
       ``STATUS`` bit 8 and ``PRIORITY`` unchanged, and the run ends with the
       results of ``run_active`` and every record equal to the model.
       BAD_SEQUENCE naming number 1 for number 0, STALE_SESSION with the
       same session and number for the resend. Records 448 to 511 of the
       kept response come again after the take over and after the reset.
       Host 0 meets STALE_SESSION, then NOT_OWNER with 192.168.80.2, also
       for its take over. After the second reset host 0 owns the session and
       host 1 gets NOT_OWNER
   * - ``take_over_silence``
     - host 0 reads, host 1 sends a request at once and after 30 steps and a
       take over after 70 and 78 steps. Host 0 sends a request and a take
       over, host 1 reads, host 0 sends a request after 20 steps and a take
       over after 30, host 1 repeats its read after 50 steps, host 0 sends
       ARP after 60 steps and a take over after 78
     - NOT_OWNER up to 70 steps, and the take over after 78 steps taken.
       Host 0 is then refused, its take over too, because the take over just
       taken ends the silence. Refusals, refused take overs, a repeat
       answered from the kept response and ARP do not, so host 0 takes the
       board after 78 steps and host 1 is refused
   * - ``status_refused``
     - ``fails_overflow`` ready: a status command, a refused ``PRIORITY``
       write, a status command, its resend, another status command and a
       ``STATUS`` read. A refused arm, a ``STATUS`` read and a status
       command. A refused ``START_ADDR`` write, a status command and a
       ``STATUS`` read. A BAD_VALUE write and a status command. A refused
       arm and a status command while running, and one once done
     - flag bit 3 only in the first status command or ``STATUS`` read after
       a refusal, and in the resend answered from the kept response, which
       clears nothing. Bit 2 follows ready, bits 7:4 stay 0, and bit 0 shows
       the overflow once done
   * - ``cancelled``
     - an ``MDIO`` read frame cut by a reset from outside, then a
       ``PHY_CONTROL`` write, a reboot with a good second slot and an
       ``sram_clk`` soft reset write, each with a reset from outside as its
       OK leaves the pins. A refused request of host 1 and a second reset,
       a take over, or a ``ctl_clk`` reset come before a flag is read again
     - ``CANCELLED`` bits 0 to 3 and the status block's flag bits 4 to 7 set
       for the cancelled action alone. MDC stopped and ``MDIO`` not busy, no
       PHY reset request, no ``PROGRAMN`` pulse, no reset but the one from
       outside. A flag is returned again by a resend answered from the kept
       response, after the second reset, the take over and the ``ctl_clk``
       reset, and reads 0 once a later request of the owner has confirmed
       the response that returned it
   * - ``watchdog``
     - no request executes: ARP, a take over in the session without owner, a
       request of host 1, a number three ahead, a request with a bad FCS,
       and a reset from outside after 200 steps
     - one ``PROGRAMN`` pulse of 990 to 1,100 ns, falling no earlier than 447
       steps after the first ``sram_clk`` edge and no later than 16 cycles
       past 447 steps after the first release of the ``sram_clk`` reset, and
       no flash command
   * - ``watchdog_off``
     - the first request answered BAD_LENGTH, a reset from outside after 200
       steps, then nothing up to 467 steps
     - no ``PROGRAMN`` pulse
   * - ``field_upgrade``
     - on release 1.0, a status command, erases of the three sectors that
       hold bytes, the image programmed by pages and read back, the
       descriptor programmed and read back, the fallback region read back,
       operation 4 and the flash dumped. On the upgrade, from that flash and
       the host's old session, a status command, an ``ID`` read and a
       ``STATUS`` read, then nothing up to 467 steps
     - image 0 in the status block of release 1.0, every operation OK, each
       read equal to the image or the fallback bytes, one ``PROGRAMN`` pulse
       of 990 to 1,100 ns after the response, and the whole flash as
       written. On the upgrade the whole flash as dumped, one STALE_SESSION,
       image 1 and the run state idle in the status block, ``STATUS`` idle,
       and no ``PROGRAMN`` pulse

The cases that come from the host link model are listed with its
counterexamples in Protocol models.

``tb/top/plant_host_link.py`` (``make test-host-link-faults``, outside CI)
plants each of these faults in a copy of the RTL, runs every case and
requires a failure in at least one of the cases that its row in the script
names. The last column gives the cases that failed in the runs on commit
c576621 (RTL of ea2dac9):

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Unit
     - Cases that fail
   * - an older number than ``L`` is executed
     - engine
     - ``dr09``, ``in_flight``, ``watchdog``
   * - the session is not compared
     - engine
     - every case but ``watchdog``
   * - the session does not advance on a reset
     - engine
     - ``stale_duplicate``, ``sr1``, ``soft_reset_lost``,
       ``fail_reset_resend``, ``address_change_reset``, ``flash_reset``,
       ``not_owner``, ``take_over``, ``cancelled``, ``watchdog``,
       ``watchdog_off``
   * - records are freed when their response is built
     - engine
     - ``fail_reset_resend``, ``overflow_confirm``, ``not_owner``,
       ``take_over``
   * - records are freed by a reset
     - fail logger
     - ``fail_reset_resend``, ``not_owner``, ``take_over``
   * - the freed count is cleared by a reset
     - fail logger
     - ``sr1``, ``fail_reset_resend``, ``not_owner``, ``take_over``
   * - the ``sram_clk`` soft reset is written with its response still
       unsent
     - engine
     - ``sr1``, ``cancelled``
   * - the previous address is never accepted
     - engine
     - ``address_change``, ``address_change_reset``
   * - the watchdog left out (``WATCHDOG`` 0)
     - engine
     - ``watchdog``
   * - the watchdog counts 448 steps
     - engine
     - ``watchdog``
   * - a take over allowed after 20 steps of silence
     - engine
     - ``take_over_silence``
   * - a take over allowed only after 80 steps
     - engine
     - ``take_over_silence``
   * - the watchdog level to ``flash_spi`` tied high
     - top level
     - ``reboot``, ``flash``, ``reboot_run``, ``cancelled``,
       ``watchdog``, ``watchdog_off``
   * - the owner taken from the destination address
     - engine
     - ``address_change``, ``address_change_reset``, ``not_owner``,
       ``take_over``, ``take_over_silence``, ``cancelled``, ``watchdog``
   * - another host's next number executed, the owner checked after the
       sequence
     - engine
     - ``not_owner``, ``take_over``, ``take_over_silence``,
       ``cancelled``, ``watchdog``
   * - NOT_OWNER never sent, the frame freed without a response
     - engine
     - ``not_owner``, ``take_over``, ``take_over_silence``,
       ``cancelled``, ``watchdog``
   * - a take over taken with any session
     - engine
     - ``take_over``
   * - a NOT_OWNER refusal confirms the records of ``K``
     - engine
     - ``not_owner``
   * - a take over confirms the records of ``K`` instead of rewinding
     - engine
     - ``take_over``
   * - status block flag bits 3 (refused) and 2 (ready) swapped
     - engine
     - ``status_refused``
   * - status block flag bits 7:4 in reverse order
     - engine
     - ``cancelled``
   * - a reset replaces the cancelled flags instead of adding to them
     - engine
     - ``cancelled``
   * - the watchdog count cleared by an ``sram_clk`` reset
     - engine
     - ``watchdog``
   * - the fallback region ends one page early (0x3FFF00 programmable)
     - engine
     - ``flash``, ``fallback_region``
   * - the slot CRC ignored
     - flash controller
     - ``reboot``, ``image_checks``

A case that hangs on a fault stops at the simulation limit of 2.5 ms, so a
run of the script takes several minutes.

The last twelve rows were added at commit c576621. On that commit,
``JOBS=3 BUILD_JOBS=3 python3 tb/top/plant_host_link.py 2`` caught the first
thirteen faults (indexes 0 to 12) in 26.9 minutes and the last twelve (13 to
24) in 21.9 minutes, 25 of 25 in all, with the fault indexes given after
the number of copies. The new rows give ``not_owner``, ``take_over``,
``status_refused``, ``cancelled``, ``fallback_region`` and ``image_checks``
their first planted faults. Two results need a note:

- With the fallback region a page short, the engine passes the program of
  0x3FFF00 to ``flash_spi``, which checks the region again and answers
  FLASH_FAILED without a flash command. ``fallback_region`` fails on the
  status (7, expected 5), and the marked bytes stay unchanged, so the second
  check in ``flash_spi`` hides a fault in the engine's bound from every check
  but the status.
- The owner taken from the destination address is first seen by
  ``address_change``, because the owner is then the board's own address and
  every request to a new address is refused with NOT_OWNER.

Planted faults in CI
--------------------

``make mutation`` runs tests/mutation/run.py. It applies each row of
tests/mutation/mutants.tsv to its own copy of the committed tree, builds the
copy with ``make lint`` and runs the checks of that part of the tree in turn.
The first check that fails catches the fault, and a fault that passes every
check fails the target. A row whose line is gone or whose copy does not build
fails as well, and so does a check that make has no rule for, because it
would otherwise fail on every copy and catch every fault.

A fault in rtl/expander/ or rtl/pin/ meets its unit testbench first, then
``make test-top-match``, then ``make test-top-long``. The cases of
``test-top-long`` hold no ``MATCH``, so ``test-top-match`` runs seven match
loop cases: ``fu2_timeout_record``, ``match_all_waiting``,
``dr05_match_clock``, ``dr05_retry_guarantee``, ``fu1_failing_compares``,
``fu2_timeout_abort`` and ``sr3_match_ready``. The
two with match-timeout records come first, because make stops at the first
failing case. ``run.py --check TARGET`` judges every row by one target
alone.

Rows M1 to M5 were drawn by ``draw.py``. None of them lies in the match
logic, so we added M6 to M14 by hand from Later release, Match wait,
Protocol expander, Match wait and Pin path, Match unit, one line each. The
operator column names the kind of change. ``replace_operand``, ``add_term``
and ``swap_reduction`` are not among the operators that ``draw.py`` draws
from. The copy must pass ``make lint``, so a fault that would leave a
signal unread is written to keep it read (M10 ANDs two flags that are never
high together instead of dropping the wait from ``quiet``).

.. list-table:: Planted faults of the match logic, run.py at 4daee60
   :header-rows: 1

   * - Row
     - Line
     - Fault
     - Caught by
     - ``test-top-match`` alone
   * - M6
     - expander.v 662
     - the guarantee queue's free entry reads ``S_j`` instead of
       ``S_j + R`` during a wait (DR-05)
     - ``test-expander``, 78 cases fail
     - abort ``late``, no edge after the poll
   * - M7
     - expander.v 359
     - the flagged wait does not move the cursor, so the expander publishes
       ``S_j``, retries at ``S_j`` and resumes there
     - ``test-expander``, 76 cases fail
     - abort ``late``, no edge after the poll
   * - M8
     - expander.v 746
     - one retry more than ``MLIMIT``
     - ``test-expander``, 64 cases fail
     - no edge at 548, records differ, done bound
   * - M9
     - expander.v 760
     - record flag set on the last compare of an aborting ``MATCH`` and
       clear on that of a recording one
     - ``test-expander``, 66 cases fail
     - expander 4's match-timeout record missing
   * - M10
     - expander.v 837
     - a wait never counts as quiet for ready (SR-3)
     - ``test-expander``, 46 cases fail
     - simulation time-out at 2 ms
   * - M11
     - match_unit.v 251
     - a pin with code 0 is compared as low
     - ``test-pin``, ``tb_match_unit``: ``match_hit`` differs from the levels
       of the tick
     - expander 4's record names code-0 pins as missed
   * - M12
     - match_unit.v 161
     - every slot read with the record flag set, so every missed compare
       writes a record (FU-1)
     - ``test-pin``, ``tb_match_unit``: record read that was never expected
     - 8 records instead of 5
   * - M13
     - match_unit.v 259
     - the answer goes to the slot in the read stage, the next expander
     - ``test-pin``, ``tb_match_unit``: answer toggle without a compare due
     - simulation time-out at 2 ms
   * - M14
     - match_unit.v 184
     - the record flag never read, so no match-timeout record is written
     - ``test-pin``, ``tb_match_unit``: record differs from the model
     - expander 4's match-timeout record missing

The logic cuts of cbd29a0 moved the lines of M6 to M10 down by two, so
``run.py`` refused those five rows as gone until the table was given
their new lines (664, 361, 748, 762 and 839).

The match unit's part selects (be7b5cb) moved M11 and M13 to lines 251 and
259. M12 and M14 now plant their faults in the part select's record flag
(an OR for the AND with ``ahead_hot``) and in the field register's OR of
the three parts (an AND), with the same effect as before: every slot read
with its record flag set, and the flag never read. ``run.py M11 M12 M13
M14`` caught all four by ``test-pin`` at be7b5cb.

Every copy failed the first case of ``test-top-match``,
``fu2_timeout_record`` (``run.py --check test-top-match`` on M6 to M14, 9 of
9 in 4 minutes 29 seconds). ``make test-top-match`` passes on the tree of
4daee60 in 72 s.

We also ran all thirteen match cases on each copy. ``fu2_timeout_record``,
``match_all_waiting``, ``match_full_rate`` and ``match_wait_disrupt`` fail
on all nine. The cases that pass on a copy are:

* M6: ``fu2_timeout_abort``, ``fu3_vector32``, ``fu3_burst`` and
  ``fu1_long_poll``, and also ``fu2_abort_late_slot``, which came later
  (see below);
* M8: nine cases, ``fu2_timeout_abort`` among them, whose abort tick the
  comparison does not check. The testbench has timed the abort since
  f5eeaf7, and ``fu2_timeout_abort`` now fails on M8 (see the match timeout
  abort above);
* M9: eight cases, which have no timeout;
* M12: ``dr05_match_clock``, ``fu3_vector32`` and ``fu3_burst``, which
  miss no compare;
* M14: nine cases, which write no match-timeout record.

A guarantee of ``S_j`` during a wait (M6) holds back only the events of
other expanders at ``S_j`` and later, and only until the answer is in. The
next compare or the resume then raises the guarantee, and an event that
still reaches its pin FIFO before its tick is not late. We ran a single
compare at ``S`` = 400 (``X = S + 4``) and at 405 (``X = S + 15``) with one
drive of expander 7 at ``S + d`` on a copy of f2ee2e0 with M6 planted. The
run aborted late for ``d`` up to 52 and 64 and passed from 56 and 68, so
an event is lost only within about ``X - S + 50`` ticks of ``S_j``.

* ``fu3_vector32``, ``fu3_burst`` and ``fu1_long_poll`` have no expander
  but the waiting one, whose own events come after the result anyway.
* In ``fu2_timeout_abort`` the nearest event after a compare is pin 9 at
  274, 62 ticks after compare 1 at 212 with ``X = S``.
* In ``fu2_abort_late_slot`` pin 2 is released at 200, 92 ticks after
  compare 0 at 108 with ``X = S + 15``.

``dr05_retry_guarantee`` puts events of two other expanders at ``S_j`` and
from ``S_j + 2`` on in both retries. On the same copy it aborts late on
pin 3 at 512 with no edge seen, and it passes on the RTL of f2ee2e0.

The DR-05 fault of the order model (``MATCH_PUBLISH_STROBE_TIME``, G = S
during a match wait) is M6's, and ``make model`` at ea2dac9 with
``MODEL_THREADS=2`` reported it as a deadlock. M7 corresponds to
``RETRY_SAME_TICK``, reported as a compare request after pin time has passed
its tick. That run failed as a whole on ``owner_take_over_same_session``,
whose planted fault first broke the assertion that the owner is refused in
the session it took over instead of the expected one (Protocol models,
Planted faults).

.. list-table:: ``make mutation``, ``--jobs 4`` on six cores of a 15-thread
   machine that was running other jobs (load average 10 to 18)
   :header-rows: 1

   * - Commit
     - Rows
     - Result
     - Wall time
   * - ea2dac9
     - M1 to M5
     - 5 of 5 caught
     - 2 min 31 s
   * - 4daee60
     - M1 to M14
     - 14 of 14 caught
     - 3 min 40 s

The nine new rows add about 70 s. Each is caught by its unit testbench
(``test-expander`` 17 to 25 s, ``test-pin`` 65 to 74 s), so none of them
reaches ``test-top-match`` in CI, and that target's own catches rest on the
``--check`` run above. M10 and M13 hang the top-level run, which then ends
only at the 2 ms limit, about a minute per case.
