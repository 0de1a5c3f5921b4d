Interface
=========

This note gives what is seen at the sequencer's ports and registers. The
formats of commands, events and records are in Data formats, the ports and
register addresses in Units and their ports.

Run states
----------

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - idle (0)
     - power-up, or a ``ctl_clk`` reset outside a run
     - arm
   * - armed (1)
     - ``CONTROL`` arm is written with a good reference and every PLL locked
     - ready, or abort
   * - ready (2)
     - the event path is quiescent (Event order, Ready)
     - the accepted start trigger, or abort
   * - running (3)
     - the start trigger sample at reference phase 2 is taken while ready
     - every expander has finished and every per-pin FIFO and holding register
       is empty (done), or abort
   * - done (4)
     - see running
     - arm, or a ``core_clk`` reset that began before done and is seen two or
       three ``ctl_clk`` cycles after it (aborted)
   * - aborted (5)
     - any source of the abort net
     - arm

Arm clears the expanders' error flags, the conflict and fail counters, the
prefetch parity count, the fail buffer with its overflow flag and dropped
count, and the trigger flag. Arm is refused while a run is armed, ready or
running.

Done is judged exactly. The core side reports finished when every expander
is done and no tree, fan-out stage or resolver has moved for 64 core cycles.
Each pin group reports drained when its holding registers, fan-out stages,
per-pin FIFOs, formatter stages and strobe pipelines are all empty, and the
fail logger reports when every record it has stored is visible to the host
side. The run goes to done when all of these hold together on ``pin_clk``.
At that point every edge and strobe of the run has been applied, and the
counters, ``FAIL_STATUS`` and the fail buffer hold their final values.

The bound on done is taken from edge ``E``, at which the output I/O register
takes the run's last event (``E = k + 24 + t`` for an event at pattern time
``t``, Start latency). If the last event was written into its per-pin FIFO at
least 1 us before ``E``, which is the case whenever the run's events are
written ahead of the trigger or the FIFOs run ahead of pin time:

* ``STATUS`` reads done, and ``led[0]`` falls, no later than 300 ns after
  ``E``. The worst case is a failing strobe, whose record needs up to two
  snapshot round trips to reach the ``sram_clk`` side, about 270 ns in all.
  After a drive or a passing strobe it is 90 to 130 ns.
* Done is never reported before ``E``.

A last event that reaches its FIFO later than that moves done to at most
300 ns after the core side has seen its 64 quiet cycles (711 ns).

Arm to ready
~~~~~~~~~~~~

The run state is armed once the arm write has been answered, and it stays
armed until the event path is quiescent (Event order, Ready). That time is
set by the program, so the design puts no upper bound on it. It has two parts:

* A fixed part of about 2.3 us. It covers the arm crossing into the other
  domains (160 ns), the refill of every prefetch ring from its
  ``START_ADDR``, the 64 quiet core cycles of the ready rule (711 ns) and the
  return of the ready flag to ``ctl_clk``.
* The time each expander takes to finish, to fill its tree input FIFO or to
  reach the horizon. An expander takes one core cycle per word and writes at
  most one event per core cycle. A loop body of up to 256 words costs two
  more core cycles per pass, and a longer body is fetched again on every pass,
  at about 12 ns a word.

An expander that runs commands without writing events is not quiescent, so a
test can hold the run in armed. A ``LOOP`` of ``N`` passes around a single
``WAIT`` word, placed ahead of the first event of any expander, keeps the run
armed for about 2.3 us plus ``3N`` core cycles (2.19 ms for ``N`` = 65,535).
With ``N`` of 1,000 or more the run stays armed for over 33 us, so a request
sent after ``STATUS`` has read armed (1) meets the armed state.

.. list-table:: Armed time in the host link testbench, from the run state
   armed to the run state ready
   :header-rows: 1

   * - Program
     - Armed for
   * - one ``EDGE`` and ``END``
     - 2.34 us
   * - ``fails_overflow``, 1,801 events in 300 loop passes
     - 28.9 us
   * - ``LOOP 10000`` around one ``WAIT``, then one event
     - 335.7 us
   * - ``LOOP 5000`` around four ``WAIT`` words, then one event
     - 335.7 us
   * - ``LOOP 20`` around 300 ``WAIT`` words, then one event
     - 75.6 us

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - High while
     - Timing
   * - ``trig_out[0]``
     - ``pin_clk``
     - the run is running as the pin domain sees it
     - rises at edge ``k + 3``. Falls at most 120 ns after ``led[0]`` at
       done, and within six ``pin_clk`` cycles after the abort net rises.
   * - ``trig_out[1]``
     - ``pin_clk``
     - the run is ready and the trigger has not been taken
     - falls at edge ``k + 3``, together with the rise of ``trig_out[0]``
   * - ``led[0]``
     - ``ctl_clk``
     - the run state is running (3)
     - one ``ctl_clk`` cycle after the run state, so it rises within 120 ns
       of edge ``k``
   * - ``led[1]``
     - ``ctl_clk``
     - the run state is aborted (5)
     - one ``ctl_clk`` cycle after the run state

Both ``trig_out`` bits are output registers on ``pin_clk`` and both ``led``
bits are registers on ``ctl_clk``, each one cycle behind its source, and all
four are 0 after power-up.

Slot ID and host addresses
--------------------------

``slot_id`` is the backplane slot strap ``s`` (0 to 15), read through a
synchronizer on ``sram_clk`` and shown in ``SLOT_ID`` (0x214). Until the host
writes its own, the board answers at MAC ``02:50:53:00:00:0s`` and IPv4
``192.168.80.(16 + s)`` on UDP port 20563 (Host protocol, Addresses). A
change of the strap is followed at once while the defaults are in use. The
address registers, the rule for an address change and the receive counters
are in Host engine, Engine registers.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - A frame to the board's MAC that fails any check of Host protocol
     - Dropped without an answer and counted in ``RX_COUNT``
   * - A request while the engine handles another or sends a response
     - Kept in the receive buffer and handled next, in arrival order
   * - A frame while the receive buffer lacks room for it
     - Dropped whole and counted as no room
   * - A request while its ``sram_clk`` domain is in reset
     - Kept in the receive buffer and refused as stale after the reset

Host exchanges
--------------

A request starts to execute at the ``sram_clk`` edge at which the engine
raises its fail-buffer confirm, which is the first step of every executed
request (Host engine, Engine). When the engine is idle, that edge comes 86 to
88 ``sram_clk`` cycles after ``rgmii_rx_ctl`` falls at the end of the request
frame. About 14 of them commit the frame and offer it to the engine, 62 read
its headers and fixed arguments, and the rest are the read pipeline and the
checks. A request that arrives while the engine is busy waits in the receive
buffer, and its headers are read only after the previous response has left
the transmit pins.

.. list-table:: Times at the RGMII pins in the host link testbench, engine idle
   :header-rows: 1

   * - Request
     - Request frame
     - End of request to start of execution
     - End of request to start of response
   * - register write
     - 592 ns
     - 690 to 698 ns
     - 1.43 to 1.46 us
   * - register read
     - 576 ns
     - 690 to 698 ns
     - 1.47 to 1.49 us
   * - read of ``CONFLICTS``, ``ERROR_INFO``, ``FAIL_COUNT`` or ``LATE_PIN``
     - 576 ns
     - 690 to 698 ns
     - 1.59 to 1.62 us
   * - status
     - 576 ns
     - 690 to 698 ns
     - 1.73 to 1.74 us
   * - SRAM write burst of 1 or 9 words
     - 632 or 952 ns
     - 690 to 698 ns
     - 1.45 or 2.09 us
   * - fail-buffer read returning 0, 1, 8 or 64 records
     - 576 ns
     - 690 to 698 ns
     - 1.52, 1.66, 2.95 or 13.26 us

A response frame of the minimum size takes 576 ns on the wire with its
preamble, and the response to a read of 64 fail records about 9.8 us. A
register exchange therefore takes about 2.6 us at the board's pins, from the
first preamble byte of the request to the end of the response, and the host
adds its own turnaround before the next request.

Pins
----

All 32 channels start with drive enable 0 and drive data 0. An event at
pattern time ``t`` changes its pin's output registers at the ``pin_clk`` edge
``k + 24 + t`` (Start latency). Drive 0 and drive 1 set the drive data and
assert drive enable. Release deasserts drive enable and leaves drive data as
it was.

A strobe at ``t`` compares the comparator inputs taken by the input I/O
register at edge ``k + 24 + t`` (Data formats, Comparator result). A failing
strobe increments the pin's fail counter and marks the pin in the tick's fail
record.

Abort releases every drive enable asynchronously. Drive data keeps its last
value until the next arm clears it. A late event (a per-pin FIFO head whose
time has already passed) aborts the run and its pin is kept in ``LATE_PIN``.

Start trigger
-------------

``trig_in`` is used only at reference phase 2. A sample of 1 there, after a
sample of 0 at the phase-2 edge before it, starts the run if the run is ready.
A trigger that is already high when the run becomes ready therefore has to
fall and rise again. A rising sample while armed but not ready sets
``STATUS`` bit 7 and is ignored. A trigger in any other state, or once the
run has started, is ignored.

Ready as the trigger sees it is the core side's ready flag synchronized into
``pin_clk``. It is set before ``STATUS`` can show ready (2) and stays set
until the run ends, so a trigger sent after the host has read ready is never
ignored for being early.

Start latency
-------------

The start latency is fixed at 24 ``pin_clk`` ticks (192 ns) for this release,
and the later field upgrade keeps it. ``START_LATENCY`` (0x010) reads 24. The
edges are defined at the balls:

* Reference edge ``R`` is a rising edge of ``ref_in`` at ball C2. PLL A
  aligns ``pin_clk`` with it, so every reference edge is a ``pin_clk`` edge
  and the edges between two of them are phases 1 to 4.
* Edge ``k`` is the ``pin_clk`` edge two ticks (16 ns) after ``R``, at which
  the input I/O register of ``trig_in`` (ball C4) takes the sample that
  starts the run.
* At edge ``k + 24 + t`` the output I/O registers of ``ch_drive`` and
  ``ch_enable`` take the pin state after every event of pattern time ``t``,
  and the input I/O registers of ``ch_comp_high`` and ``ch_comp_low`` take the
  levels for the strobes at ``t``.

The first edge of a program is the output edge of its earliest event. An event
at ``t = 0`` changes its pin at edge ``k + 24``, which is 26 ticks (208 ns)
after ``R``, and a program whose earliest event is at ``t = T`` first changes a
pin at ``k + 24 + T``. At the ``ch_drive`` and ``ch_enable`` balls a change
follows its edge by the clock-to-pad delay of the output I/O register, which
lies inside the I/O cell and does not depend on placement.

.. list-table::
   :header-rows: 1

   * - ``pin_clk`` edge
     - At the ports and registers
   * - ``R``
     - rising edge of ``ref_in`` at its ball
   * - ``k = R + 2``
     - ``trig_in`` sampled, accepted if the rules of Start trigger hold
   * - ``k + 3``
     - ``trig_out[0]`` rises and ``trig_out[1]`` falls
   * - ``k + 20``
     - pin time starts at 0 in both timebases
   * - ``k + 24 + t``
     - output registers take pattern time ``t``, input registers take the
       comparator levels for the strobes at ``t``

A trigger that the backplane launches with reference edge ``R`` is accepted
at ``k`` when it reaches the ``trig_in`` ball between 24 ns before ``R`` and
16 ns after it, less the input register's hold and setup times (Sizes and
margins, Start trigger window). The board's LVDS receiver delays ``ref_in``
and ``trig_in`` alike, so it moves the whole edge grid against the backplane
but not the latency (Pin and bank plan, Backplane reference and start
trigger).

The top-level testbench numbers the grid from its own reference generator,
takes ``k = 5R + 2`` for the reference edge ``R`` that it launched the trigger
on, and records every change of ``ch_drive`` or ``ch_enable`` at grid edge
``g`` as pattern time ``g - k - 24``. Every edge is then compared with the
model's, so any other latency fails every case that has an edge (Top-level
testbench, Pin grid and the tick of an edge).

Registers
---------

Configuration registers (``START_ADDR`` and ``PRIORITY``) can be written only
in idle, done and aborted. Counters (``CONFLICTS``, ``FAIL_COUNT``,
``PREFETCH_PARITY``, ``FAIL_DROPPED``) saturate at their maximum and can be
read at any time. A read during a run returns a value that the counter held
within the last microsecond. ``ERROR_INFO`` and ``LATE_PIN`` keep the first
error of a run. ``PREFETCH_PARITY``, ``FAIL_STATUS`` and ``FAIL_DROPPED`` are
taken on ``sram_clk`` when the host port decodes the read.

``START_ADDR`` and ``PRIORITY`` hold only their fields (bits 20:0 and 4:0).
A write with any bit set above the field is refused with BAD_VALUE and
changes nothing, and a read returns those bits as 0.

A register request is checked in this order, and the first check that fails
gives the status of Host protocol, Status codes:

#. The payload length, 4 for a read and 8 for a write, else BAD_LENGTH.
#. The address. It must be below 0x1000, a multiple of 4 and a register of
   Units and their ports, Register map, or of Host engine, Engine registers.
   A read of ``CONTROL`` and a write of a read-only register fail here too.
   Else BAD_ADDRESS.
#. The value. A write of ``START_ADDR`` or ``PRIORITY`` with a bit set
   above its field gives BAD_VALUE.
#. The run state. A write of ``START_ADDR`` or ``PRIORITY`` while a run is
   armed, ready or running is refused with RUN_ACTIVE, and so is an arm
   (``CONTROL`` bit 0 without bit 1) while a run is armed, ready or running.
#. The reference. An arm outside a run while the reference is not good or a
   PLL is unlocked is refused with NO_REFERENCE.

A request that fails the first three checks changes nothing and leaves
``STATUS`` bit 8 as it was. A malformed configuration write during a run is
therefore answered BAD_LENGTH, BAD_ADDRESS or BAD_VALUE, never RUN_ACTIVE.
This includes a misaligned address and the unused slots 0x070 to 0x07C after
``START_ADDR[11]``. A request refused by the run state or the reference sets
``STATUS`` bit 8.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one address or
resource. Where the order is free, the table says so and gives both outcomes.
A run here means the states armed, ready and running.

Events on one pin
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two drives, or two strobes, on one pin at one tick from different
       expanders
     - The pin's priority expander wins if priority is enabled and it took
       part, otherwise the lower index. The conflict counter increments once
       for every event that arrives for a slot already held by another
       expander.
   * - Two actions of one kind on one pin at one tick from the same expander
     - The last emitted wins. Not a conflict.
   * - A drive and a strobe on one pin at one tick
     - Both take effect. The strobe sees the pin as it stood before the tick.

Registers and run control
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A configuration write while armed, ready or running
     - Refused with RUN_ACTIVE. The register keeps its value and ``STATUS``
       bit 8 is set. A write with a bad length, address or value is answered
       BAD_LENGTH, BAD_ADDRESS or BAD_VALUE instead and does not set bit 8
       (Registers).
   * - A configuration write in idle, done or aborted
     - Taken. The next arm uses it.
   * - Arm while armed, ready or running
     - Refused like a configuration write. The run goes on.
   * - One ``CONTROL`` write with arm and a soft reset while armed, ready or
       running
     - The arm is refused with RUN_ACTIVE and ``STATUS`` bit 8, but the soft
       reset still takes effect. A core, pin, ``sram_clk`` or ``ctl_clk``
       reset aborts the run with ``ABORT_CAUSE`` bit 5, so a write answered
       RUN_ACTIVE has ended the run.
   * - Arm without a good reference or with a PLL unlocked, outside a run
     - Refused with NO_REFERENCE and ``STATUS`` bit 8. The run state stays as
       it was.
   * - Abort in any state
     - The run state goes to aborted and ``ABORT_CAUSE`` bit 0 is set. In
       aborted it is added to the causes already held, and in idle or done it
       replaces them.
   * - One ``CONTROL`` write with arm and abort
     - Abort only. The write is answered OK.
   * - One ``CONTROL`` write with arm and the core, pin or ``sram_clk`` soft
       reset in idle, done or aborted
     - The run is armed and then aborted by the reset, with ``ABORT_CAUSE``
       bit 5.
   * - One ``CONTROL`` write with arm and the ``ctl_clk`` soft reset in idle,
       done or aborted
     - The reset wins. The run state goes to idle and arm has no effect,
       although the write is answered OK.
   * - A refused write and a read of ``STATUS``
     - The refusal sets bit 8, and the next read of ``STATUS`` returns it and
       clears it. A repeat of that read answered from the kept response
       (Host protocol, Sequence rules) is not executed. It returns the bytes
       of the first answer, bit 8 included, and neither clears the bit nor
       counts as the next read. The status command of Host protocol reads
       ``STATUS`` too, so it also clears bit 8, but its status block does not
       carry the bit. A host that polls with the status command therefore
       never sees a refusal in ``STATUS``, and it learns of one only from the
       RUN_ACTIVE or NO_REFERENCE answer.
   * - A counter read during a run
     - A value that the counter held within the last microsecond.
   * - A read of ``CONFLICTS``, ``ERROR_INFO``, ``FAIL_COUNT`` or
       ``LATE_PIN`` while the core or pin domain is in reset or has no clock
     - The value is sampled directly. A core reset clears ``CONFLICTS`` and
       ``ERROR_INFO``, a pin reset clears ``LATE_PIN``, and ``FAIL_COUNT`` is
       kept.
   * - A write of an engine register (Host engine, Engine registers) during
       a run
     - Taken as outside a run, and the run is not affected. A write of 1 to
       ``PHY_CONTROL`` stops the link for 10 ms while the run goes on.
   * - A start trigger and an abort
     - Abort wins when it reaches the pin domain first. A trigger sample is
       ignored while the abort is seen there, and the start of pin time at
       ``k + 20`` is blocked the same way, so no pin changes if the abort has
       passed its ``pin_clk`` synchronizer by edge ``k + 20``. The run state
       is aborted in both cases.
   * - Two abort causes at once
     - Both bits are set in ``ABORT_CAUSE``. A cause that comes after the run
       has aborted is not added, except a host abort.

Pattern memory
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A host SRAM write and a ring prefetch of the same address
     - Free order. Each SRAM cycle serves one request, and the host port wins
       the next free cycle when it asks. A prefetch before the write gets the
       old word, one after it the new word, never a mix.
   * - A host SRAM access during a run
     - Served between ring bursts, after at most the seven remaining words of
       a burst and the bus turnaround. It takes bandwidth from the rings
       (Pattern memory, Bandwidth).
   * - A pattern load (SRAM write burst) while armed, ready or running
     - Refused with RUN_ACTIVE after the length and address checks. No word
       is written, ``STATUS`` bit 8 is not set and the run goes on unchanged.
       SRAM read bursts are served during a run.
   * - A pattern load and the end of a run
     - The engine sees the run state through a synchronizer. Every request
       that executes after an arm has been answered OK sees the run until
       the run ends, and a request sent after the host has read idle, done
       or aborted in ``STATUS`` or in the status block sees the run ended. A
       run that ends by itself may be seen either way until the host has
       read its end (Host engine, Run state).
   * - A pattern load in idle, done or aborted
     - Seen in full by the next run, because arm refills every ring from its
       ``START_ADDR``.
   * - A host SRAM read of a word with a bad parity bit
     - Returned as stored. Host reads are not counted in
       ``PREFETCH_PARITY``.

Fail buffer
~~~~~~~~~~~

The record of a failing tick ``t`` is written into the buffer at the
``pin_clk`` edge ``k + 24 + t + 5``. The ``sram_clk`` side learns of new
records, the overflow flag and the dropped count from snapshots of the write
side. A snapshot is taken at most seven ``pin_clk`` cycles after the one
before, and it reaches the ``sram_clk`` side at most three ``sram_clk`` cycles
after it was taken, so a record is readable at most 80 ns after it was
written. Freed room goes the other way. A confirm moves the free pointer one
record per ``sram_clk`` cycle, and each step crosses to ``pin_clk`` as a Gray
code. These bounds take each synchronizer to catch a change at the first
receiving edge after it, as Clock crossings bounds it.

``FAIL_STATUS`` bits 9:0 and the records held of the status block count
every record in the buffer that the host has not confirmed, records that
were sent but not yet confirmed included. A confirm of ``n`` records lowers
the count by ``n`` two ``sram_clk`` cycles after the request starts to
execute, before the request takes any value. The request that confirms, a
read of ``FAIL_STATUS`` or a status command for example, therefore already
shows the lower count.

In the table, ``X`` is the ``sram_clk`` edge at which a request starts to
execute (Host exchanges).

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
     - Measured
   * - record of failing tick ``t`` readable by a fail-buffer read
     - at most 120 ns after edge ``k + 24 + t``
     - 78 to 118 ns
   * - ticks counted in ``FAIL_STATUS``, ``FAIL_DROPPED``, the status block
       and the header of a fail-buffer read
     - every failing tick whose edge ``k + 24 + t`` lies 136 ns or more
       before ``X``, and possibly later ones
     -
   * - slot ``j`` of the ``n`` freed by a confirm (``j`` = 1 to ``n``) seen
       by the write side
     - from ``(j + 1)`` ``sram_clk`` cycles plus four ``pin_clk`` cycles
       after ``X`` at the latest, and never earlier than two ``sram_clk``
       cycles plus three ``pin_clk`` cycles after ``X``
     - 43 ns for ``j`` = 1

All 64 slots of a full read are seen 552 ns after ``X``, which is at most
1.26 us after ``rgmii_rx_ctl`` falls at the end of the confirming request.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A fail-buffer read while logging
     - The read returns the oldest records that the host has not confirmed,
       each once it is readable.
   * - A fail-buffer read against an overflow
     - The buffer holds 512 records. The first failing tick that finds no
       room sets the overflow flag, is counted in ``FAIL_DROPPED`` and stops
       logging until the next arm, so every later failing tick is counted as
       dropped even after the host has freed room. Reads return the records
       stored before the overflow, in order. ``FAIL_COUNT`` keeps counting
       every failing strobe.
   * - Room freed by a confirm and a failing tick, with the buffer full
     - The tick is stored if the write side has seen a freed slot by the
       edge ``k + 24 + t + 5`` at which its record is written. Otherwise it
       sets the overflow flag and logging stops. Both outcomes are possible
       between the two bounds of the table above.
   * - The overflow flag and dropped count of a fail-buffer read,
       ``FAIL_STATUS``, ``FAIL_DROPPED`` and the status block during a run
     - Taken from the last snapshot of the pin side, with the bound of the
       table above. They are final once the run is done, and 80 ns after an
       abort has reached the pin domain.
   * - A fail-buffer read and an arm
     - Arm clears the buffer and the record index. A read that the engine
       starts before the clear reaches the read side returns records of the
       previous run or none, never records of the new run.
   * - A fail-buffer read and an ``sram_clk`` reset
     - Records sent but not confirmed are sent again in the next session
       (Host protocol, Fail records).
   * - Stored records and a ``pin_clk`` reset
     - Kept. At most the two failing ticks in the capture stages are lost,
       and they are not counted.

Flash and PHY management
~~~~~~~~~~~~~~~~~~~~~~~~

The engine executes one request at a time and answers a flash command only
when ``flash_spi`` has finished it, so two flash operations never run in the
unit together. They can still meet in the flash itself, because a program or
an erase returns while the flash is busy.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A flash command while the flash is still programming or erasing
     - FLASH_BUSY, with only the busy check (0x05) sent to the flash. A
       status read (operation 3) is served.
   * - A program or erase that touches 0x000000 to 0x3FFFFF, the fallback
       image's region
     - BAD_ADDRESS, with nothing sent to the flash (Host protocol, Image
       slots).
   * - A reboot (operation 4) while the flash is busy, or with a second slot
       that fails its check (Host protocol, Image slots)
     - FLASH_BUSY or FLASH_FAILED, and no ``PROGRAMN`` pulse. During a run
       the reboot is answered RUN_ACTIVE before either.
   * - Requests after a reboot that passed its check
     - The OK response leaves first. The engine takes no frame until the
       ``PROGRAMN`` pulse has started, and the device reconfigures on that
       pulse, so frames still waiting get no response.
   * - A flash command during a run
     - Served, except a reboot (operation 4), which is refused with
       RUN_ACTIVE before any flash access. The run is not affected.
   * - A write of ``MDIO`` while a management frame is running
     - Answered OK, but the new frame is not started. The host reads
       ``MDIO`` until bit 31 is 0 before it writes.
   * - A write of 1 to ``PHY_CONTROL`` during the 10 ms PHY reset
     - The 10 ms start again.

Resets and reboot
~~~~~~~~~~~~~~~~~

Clocks and resets gives what each domain reset does inside the design. At
the ports and registers a soft reset shows as follows.

.. list-table::
   :header-rows: 1

   * - Soft reset
     - During a run
     - Registers
   * - ``core_clk``
     - aborted, ``ABORT_CAUSE`` bit 5, drive enables released at once
     - ``CONFLICTS`` and ``ERROR_INFO`` cleared
   * - ``pin_clk``
     - aborted, bit 5, drive enables released at once
     - ``LATE_PIN`` cleared, ``FAIL_COUNT`` and the fail buffer kept
   * - ``sram_clk``
     - aborted, bit 5, new session
     - ``PREFETCH_PARITY`` cleared, the fail buffer kept
   * - ``ctl_clk``
     - aborted, bit 5
     - ``START_ADDR``, ``PRIORITY`` and ``STATUS`` bit 8 cleared
   * - ``rx_clk``
     - the run is not affected
     - the frame being received is dropped (Host engine, Receive buffer)

Outside a run the core, pin and ``sram_clk`` resets leave the run state and
``ABORT_CAUSE`` as they were, and a ``ctl_clk`` reset sets them to idle and 0.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An ``sram_clk`` reset during a host request
     - The request is not answered, and its resend is refused as stale.
       Effects already made stay: SRAM words already taken are written, and a
       register command that reached the register block completes there. The
       host issues the operation again only if that is harmless (Host
       protocol, Sequence rules).
   * - A ``ctl_clk`` reset and a register request
     - The request waits until the reset ends. SRAM requests are served
       meanwhile. The ``CONTROL`` write that makes the reset completes and is
       answered.
   * - A soft reset of one domain and a register access in the first cycle
       after it ends
     - The access is served normally. During the reset the host port does
       not accept a request to that domain.
   * - A reboot during a run
     - Refused with RUN_ACTIVE while a run is armed, ready or running, with
       no flash access and no ``PROGRAMN`` pulse. The run goes on.
   * - A reboot and a host request in progress
     - Cannot meet, because the reboot pulse is taken only between requests.
       An ``sram_clk`` reset before the pulse cancels it.

Host sessions
~~~~~~~~~~~~~

The board keeps one session, one last number ``L`` and one kept response for
all hosts, and does not look at a request's source address in the sequence
rules (Host protocol, Sequence rules).

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two requests in flight from one host, numbered ``L + 1`` and
       ``L + 2``
     - Executed in arrival order, each when its number is the next. If
       ``L + 2`` arrives first it is refused with BAD_SEQUENCE naming
       ``L + 1`` as the next number, and the host sends it again once
       ``L + 1`` has been answered (Host protocol, Requests in flight).
       Executing ``L + 2`` confirms the fail records of the response to
       ``L + 1``, whether or not the host has received it.
   * - More requests in flight than the receive buffer holds
     - A frame that finds no room is dropped (Slot ID and host addresses),
       and the host sends it again on its timeout. Host protocol, Requests
       in flight gives the room.
   * - Two requests with one number and different content
     - The first is executed and the second is answered with the kept
       response of the first.
   * - Two hosts in one session
     - Free order, and unsafe. A request of either host with number
       ``L + 1`` is executed in the shared sequence. The other host's request
       with the same number is then a repeat of ``L``. It is answered with
       the kept response, which goes to the first host, so its operation
       never runs. Any other number is refused with BAD_SEQUENCE, and that
       host starts again with session 0. A request of one host also confirms
       the fail records sent to the other. One host must own a board at a
       time.
