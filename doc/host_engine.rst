Host engine
===========

The gigabit MAC and the host protocol engine carry every host access of the
shipping image: register reads and writes, pattern loads, fail-record reads,
PHY management, flash access and the reboot into the second image. The
protocol itself is in Host protocol. This note gives the units, their
clocking, their buffers and the ports between them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Placed near
     - Job
   * - ``rgmii_rx``
     - ``rx_clk``
     - bank 0, top
     - DDR input cells on ``rgmii_rxd`` and ``rgmii_rx_ctl``, one byte with
       data valid and error per ``rx_clk`` cycle
   * - ``mac_rx``
     - ``rx_clk`` and ``sram_clk``
     - top
     - preamble and SFD, FCS check, length limits, the receive buffer and
       its crossing into ``sram_clk``, receive counters
   * - ``host_engine``
     - ``sram_clk``
     - top, beside ``host_port``
     - frame parsing, ARP, IPv4 and UDP, session and sequence, command
       execution, response building, engine registers
   * - ``mac_tx``
     - ``sram_clk``
     - top
     - transmit buffer, preamble, padding, FCS and the inter-frame gap
   * - ``rgmii_tx``
     - ``sram_clk``
     - bank 4, bottom
     - the pipeline across the die and the DDR output cells with the
       forwarded ``rgmii_txc``
   * - ``flash_spi``
     - ``sram_clk``
     - bank 8, bottom
     - quad-SPI through ``USRMCLK``, slot CRC check and the ``PROGRAMN``
       pulse
   * - ``mdio_master``
     - ``sram_clk``
     - bank 4, bottom
     - clause 22 management frames and the PHY reset

``host_port`` stays between the engine and the register block and the
pattern memory. The engine reads the fail buffer directly. The bring-up
command link and ``host_stub`` leave the shipping top level.

Every ``sram_clk`` port between the engine and the units it talks to is
registered at both ends, with no logic between the two registers, except for
the few listed in Links between units. No ``sram_clk`` path therefore
crosses the die between two LUTs, and the placer may put a link register
anywhere along its route without lengthening a logic path.

Receive
-------

``rgmii_rxc`` enters on PCLKT0_0 of bank 0 and drives ``rx_clk`` on a
primary clock net. Each of the five receive pins has an ``IDDRX1F`` clocked
by ``rx_clk``. The rising-edge sample carries bits 3:0 of a byte and the
falling-edge sample bits 7:4. ``rx_dv`` is ``rgmii_rx_ctl`` at the rising
edge, and ``rx_er`` is the exclusive-or of the two ``rgmii_rx_ctl`` samples.
``rgmii_rx`` registers the byte, ``rx_dv`` and ``rx_er`` once more in the
fabric, and none of its registers is reset. A byte reaches ``mac_rx`` two
``rx_clk`` edges after its first nibble is sampled.

The clock-to-data delay comes from the PHY's internal receive delay, and the
data inputs have no ``DELAYG`` in the shipping build. The reasons and the
margins are in RGMII budgets. ``rgmii_rx`` keeps a ``DELAY_STEPS``
parameter (0 here) that puts a fixed ``DELAYG`` on each of the five inputs,
for a board that shows more clock insertion delay than the budget allows.

``mac_rx`` starts a frame only where ``rx_dv`` rises. The frame may begin
with any number of preamble bytes (0x55), including none, followed by the
SFD (0xD5). Any other byte, or ``rx_er``, before the SFD makes it ignore the
bytes until ``rx_dv`` rises again, and nothing is counted. It writes the
bytes from the destination address up to, but not including, the FCS into
the receive buffer, and checks the FCS over the same bytes. The write lags the input by four bytes, so that the FCS
is never written. A frame is committed when ``rx_dv`` falls, if all of the
following hold:

- the FCS is good and ``rx_er`` was never asserted in the frame;
- it has at least 64 bytes including the FCS;
- it has at most 1,518 bytes including the FCS;
- the buffer had room for every byte.

Any other frame is dropped whole and counted by its first failing reason, in
the order of the list. The address filter is the engine's, not the MAC's, so
the MAC needs no configuration from ``sram_clk``.

Receive buffer
--------------

The receive buffer is 4,096 bytes in two DP16KD (2,048 x 9 each), written on
``rx_clk`` and read on ``sram_clk``. Each frame is stored as a 2-byte length
followed by its bytes, and the length is written into its slot after the last
byte, before the commit. The first length byte holds bits 10:8 and the
second bits 7:0. Two 1,518-byte frames fit with room to spare.

The write side keeps a write pointer and a commit pointer, the read side a
read pointer, each 13 bits (12 address bits and a wrap bit). A commit moves
the commit pointer by a whole frame, so it is not sent across in Gray code.
Instead the write side publishes it in a register that is held still through
a four-phase handshake with ``sram_clk``, and the read side takes the
register once it sees the request. Frames committed while a handshake is in
flight are published together by the next one. The read pointer returns to
``rx_clk`` through the same kind of handshake when a frame is freed.

Room for the next byte is decided one cycle ahead from the write pointer and
the last read pointer received, so one byte of the buffer always stays
unused. The read pointer seen on ``rx_clk`` is late by a handshake, which
only hides space that was already freed.

A frame is offered to the engine about 14 ``sram_clk`` cycles after
``rx_dv`` falls at the pins: four ``rx_clk`` cycles to the end check and
the two length writes, one to the commit, about five for the handshake, and
four to fetch the length through the read port. A new frame can start while
the previous one is still being finished, because its slot is placed behind
the frame being committed.

Both pointers, the commit pointer, the published registers with their
handshake state and the receive counters are kept through the ``rx_clk`` and
``sram_clk`` resets and are set only at configuration, like the fail buffer
pointers, so a reset on one side never breaks a transfer in flight. A
commit, a free and a count are each applied from a flop outside the reset,
so a reset applies them whole or not at all, and a frame whose end was seen
before an ``rx_clk`` reset is still committed. An ``rx_clk`` reset drops the
frame in progress, because the next frame starts again at the commit
pointer, and after the reset the write side publishes again whenever the
commit pointer differs from the published register. The DDR input cells and
the previous ``rx_dv`` sample are not reset, and a frame starts only on a
rising edge of ``rx_dv``, so the tail of a frame cut by the reset is ignored
and a frame that starts in the first cycle after the reset ends is received.
A frame cut after its SFD is counted as an error, and one cut in its
preamble is not counted. An ``sram_clk`` reset leaves every committed frame
in the buffer, and the frame that the engine was handling is offered again
after the reset, where the new session refuses it as stale.

A kept register is written only from logic of its own domain, and that logic
must not change in the setup window of the register when a reset arrives,
or a multi-bit pointer can take a value that it never held. The ``sram_clk``
and ``rx_clk`` resets of the host units are therefore asserted synchronously,
two cycles after the domain reset, and released synchronously as usual. The
fail logger's read side takes the same reset.

The engine sees the frame at the read pointer through these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_frame_valid``
     - out
     - 1
     - a committed frame is at the read pointer
   * - ``rx_frame_length``
     - out
     - 11
     - its length in bytes, without the FCS
   * - ``rx_read_addr``
     - in
     - 11
     - byte offset in the frame
   * - ``rx_read_data``
     - out
     - 8
     - the byte at ``rx_read_addr`` three ``sram_clk`` cycles earlier
   * - ``rx_frame_done``
     - in
     - 1
     - pulse while ``rx_frame_valid``: free the frame and move to the next
   * - ``rx_counts``
     - out
     - 5 x 32
     - committed, bad FCS or error (cut frames included), runt, oversize and
       no-room frames (bits 31:0 to 159:128), wrapping

``rx_frame_valid`` falls in the cycle after ``rx_frame_done`` and rises
again for the next frame after at least five cycles low.

Each count is kept whole on ``sram_clk``. The ``rx_clk`` side counts each
reason in 3 bits, and these cross in Gray code through two flops. The
``sram_clk`` side adds the change of the 3-bit value to the 32-bit count, which
moves at the fourth ``sram_clk`` edge after the Gray value changes, as it did
when the whole count crossed. A reason is counted at most once in two ``rx_clk`` cycles,
so the 3-bit value cannot pass a whole turn between two ``sram_clk`` samples.

Engine
------

The engine handles one frame at a time and starts a frame only when the
transmitter is idle, because a new response is built in the buffer that the
previous one is sent from. It reads the frame, drops it or executes it, builds
its response in the transmit buffer, starts the transmitter and frees the
receive frame. The drop rules and the sequence rules are those of Host
protocol.

The first 62 bytes of a frame (the headers and the 8 argument bytes of the
longest fixed request) are read at one byte per cycle. Each byte is checked
or captured as it arrives and the IPv4 header is summed on the way. The
destination MAC and IPv4 addresses are captured whole and compared with the
board's and the previous addresses after the last byte. A frame is dropped,
and counted in ``RX_COUNT[5]``, unless it is one of these:

- an ARP request (hardware type 1, protocol type 0x0800, sizes 6 and 4,
  operation 1) for the board's IPv4 address, sent to the board's MAC or to
  broadcast;
- an IPv4 frame to the board's MAC with version 4 and IHL 5, no more-fragments
  flag and a zero fragment offset (don't-fragment is allowed), a good header
  checksum, protocol 17 and the board's IPv4 address, carrying UDP to port
  20563 and a protocol header with the magic 0x5053 and version 1.

For an IPv4 frame the lengths must also agree. The IPv4 total length plus 14
must fit in the received frame (which may carry padding), the UDP length must
be the total length less 20 and at least 20, and the payload length field plus
20 must fit in the UDP length. The UDP checksum of a request is not checked.

A request in the current session with the next number first frees the fail
records sent in the kept response, then runs. Each command is carried out
through these paths:

.. list-table::
   :header-rows: 1

   * - Command
     - Path
   * - register read and write
     - ``host_port`` register space, one access, or the engine's own
       registers at 0x200 to 0x2FF
   * - SRAM write and read burst
     - ``host_port`` SRAM space, one word per command. A write burst
       response is built only after ``host_port`` has answered the last word.
   * - fail-buffer read
     - the fail logger's read side, records copied into the response without
       being freed
   * - flash command
     - ``flash_spi``, program data taken from the receive buffer, read data
       written into the response
   * - status
     - register reads of ``STATUS`` and ``ABORT_CAUSE`` and the fail
       logger's counts

Before a command runs, its length and arguments are checked in a fixed order,
and the first failing check gives the status. The argument bytes after the
payload length are never looked at.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks in order
   * - 0x01 register read
     - length 4, else BAD_LENGTH. Address below 0x1000 and, from 0x200 to
       0x2FF, a readable engine register, else BAD_ADDRESS.
   * - 0x02 register write
     - length 8, else BAD_LENGTH. Address below 0x1000 and, from 0x200 to
       0x2FF, a writable engine register, else BAD_ADDRESS.
   * - 0x03 SRAM write burst
     - length at least 8, else BAD_LENGTH. Count 1 to 256, else BAD_ADDRESS.
       Length 8 + 5n, else BAD_LENGTH. Address plus count at most 2^21, else
       BAD_ADDRESS. No run armed, ready or running, else RUN_ACTIVE.
   * - 0x04 SRAM read burst
     - length 8, else BAD_LENGTH. Count 1 to 256 and address plus count at
       most 2^21, else BAD_ADDRESS.
   * - 0x05 fail-buffer read
     - length 4, else BAD_LENGTH.
   * - 0x06 flash command
     - length at least 8, else BAD_LENGTH. Operation 0 to 4, else
       BAD_COMMAND. Length 8 + count for a program and 8 for the others, else
       BAD_LENGTH. An address below 16 MB, a read of 1 to 1,024 bytes that
       ends within the flash, and a program of 1 to 256 bytes within one page
       at or above 0x400000, or an erase there, else BAD_ADDRESS. For a reboot
       (operation 4), no run armed, ready or running, else RUN_ACTIVE.
   * - 0x07 status
     - length 0, else BAD_LENGTH.
   * - any other
     - BAD_COMMAND

A write of ``CONTROL`` with the ``sram_clk`` soft reset bit set would reset
the engine before its response leaves, and the host would repeat it forever.
The engine therefore writes ``CONTROL`` with that bit cleared, sends the
response, waits until ``mac_tx`` is idle and only then writes ``CONTROL`` with
the ``sram_clk`` reset bit alone. It takes no frame while that write is
pending.

The status returned by ``host_port`` for a register access is mapped to the
protocol codes: run active becomes RUN_ACTIVE, no reference NO_REFERENCE, bad
value BAD_VALUE and bad BAD_ADDRESS. The register block makes the value, run
state and reference checks of a register write (Interface, Registers), so the
engine passes a well-formed register request on without looking at its value.

An SRAM write burst or a reboot refused with RUN_ACTIVE reaches neither
``host_port`` nor ``flash_spi``. No word is written, ``STATUS`` bit 8 is left
as it was and the run is not touched. SRAM read bursts and the other flash
operations are served during a run.

A write's response leaves only after ``host_port`` has answered the write.
The pattern memory puts an accepted write on the SRAM bus within 100 ns, while
even a minimum response frame takes 512 ns on the wire, so a response whose
frame reaches the host always stands for a write that reached the SRAM.

The parity of an SRAM word is taken from the low four bits of its first byte,
and the upper four bits are ignored. A read burst returns that byte with the
upper bits zero.

The status block holds the run state (``STATUS`` bits 2:0) and the low byte
of ``ABORT_CAUSE``. The records waiting are ``records_held``, so records that
were sent but not yet confirmed still count. Flag bit 1 is ``STATUS`` bit 3
(reference good), flag bit 2 is set when the run state is ready (2), flag
bit 3 is ``STATUS`` bit 8 as the status command's read returned it, and
flag bits 7:4 are ``CANCELLED``. The image field is 1, so that a host
sees that the second slot's image runs. Release 1.0 returns 0 there, and
release 1.0.1 returns 1.

A flash command starts ``flash_spi`` with a single ``op_valid`` pulse once the
engine sees ``op_ready``. Each ``write_request`` is answered by one
``write_valid`` pulse with the next program byte from the receive buffer,
about eight cycles later. Read and status bytes go into the response as they
arrive. At ``op_done`` the response status is FLASH_BUSY if ``op_busy`` is
set, FLASH_FAILED if ``op_failed`` is set, and OK otherwise, and a failed or
busy operation returns no data.

Some actions must wait until the response has left, and the engine takes them
in its idle state once ``mac_tx`` is idle, before it starts the next frame:

- the reboot pulse after a good slot check;
- the start of a management frame after a write of ``MDIO``;
- the PHY reset after a write of 1 to ``PHY_CONTROL`` bit 0;
- the second ``CONTROL`` write of an ``sram_clk`` soft reset.

A write of ``CONTROL`` with the ``sram_clk`` soft reset bit set would reset
the engine before its response leaves, and the host would repeat it forever.
The engine therefore writes ``CONTROL`` with that bit cleared, sends the
response, waits until ``mac_tx`` is idle and only then writes ``CONTROL`` with
the ``sram_clk`` reset bit alone. An ``sram_clk`` reset before an action is
taken cancels it.

Cancelled actions
~~~~~~~~~~~~~~~~~

``CANCELLED`` sits with the session register outside the reset. The reset
clears the engine's pending flags before its first edge is seen, so a copy
of them (``cancel_watch``) is taken on every edge and ORed into ``CANCELLED``
in the reset's first cycle, as the session advances. Each bit stands for the
time in which a reset still loses its action:

.. list-table::
   :header-rows: 1

   * - Bit
     - Watched while
   * - 0, management frame
     - ``mdio_pending``, the ``mdio_start`` pulse, or ``mdio_running``, which
       follows the pulse and is cleared once ``mdio_busy`` has risen and
       fallen again
   * - 1, PHY reset
     - ``phy_pending`` or the ``phy_reset_request`` pulse, since the request
       register in ``mdio_master`` is reset and the count behind it is not
   * - 2, reboot
     - ``reboot_pending``, the ``flash_reboot`` pulse, or ``reboot_asked``,
       which follows the pulse until the engine parses its next frame
   * - 3, soft reset
     - ``control_pending`` until the second ``CONTROL`` write has stood on
       ``cmd_valid`` at one edge (``control_sent``)

A reset in the few cycles after ``control_sent`` while ``host_port`` passes
the write on to the register block can still cut it without the bit, because
the engine cannot see that part. Any such reset is itself an ``sram_clk``
reset, so the session advances and a run aborts as the soft reset would have
made them do.

``mdio_running`` and ``reboot_asked`` have an always block of their own and
follow the output pulses, not the IDLE branches that raise them. Set inside
those branches they took ``rx_read_addr``, ``header_table`` and
``local_byte_2`` to six LUT levels (19 endpoints at commit 26a6809), and in
their own block no endpoint of the engine is deeper than five at commit
3aeda12 (``syn/lut_depth.sh``).

The bits are returned by a register read of ``CANCELLED`` (0x21C) and by the
status command. ``cancel_report`` marks a request that returned them, and
at ``SEND`` ``cancelled_reported`` takes the bits that went into ``K``. The
next executed request clears those bits in ``EXECUTE``, together with the
fail confirm. ``cancelled_reported`` is reset with the engine and cleared
by TAKE_OVER, so a reset or a take over before the confirmation leaves the
bits set.

Owner and take over
~~~~~~~~~~~~~~~~~~~

PARSE captures the source IPv4 address (offsets 26 to 29) as ``source_ip``.
CHECK compares it with ``owner_ip`` and decodes the take over command, and
CHECK_LATE forms ``foreign`` (an owner is set and this is not it) and
``take_over`` (a take over in the current session from the owner, in a
session without owner or after the silence). DECIDE tests these ahead of the
sequence, in this order: ARP, drop, ``take_over``, ``foreign`` in the current
session, then the next and the last number as before. ``EXECUTE`` loads
``owner_valid`` and ``owner_ip`` on every executed request, which changes
them only in a session without owner, because a foreign request never gets
there. Both are reset with the engine.

A refusal of another host goes through REFUSE_OWNER, which loads the owner's
address as the payload, and a take over through TAKE_OVER, which loads the
new session and the number 1, sets ``L`` to 0, clears ``K``, sets the owner
and sends ``fail_read_rewind``. Both build their response in the upper half
of the transmit buffer, as a refusal does, and neither becomes ``K``. The session register
advances at the TAKE_OVER edge in the kept logic, by the same rule as at a
reset.

The silence is counted in steps of ``step``, a carry out of the
``STEP_BITS``-bit free-running counter ``step_count``. ``silence_count`` is
cleared by EXECUTE and TAKE_OVER and counts steps up to ``SILENCE_STEPS``,
where ``silent`` is set.

Watchdog
~~~~~~~~

The watchdog counts ``step`` in ``watchdog_count`` from configuration and
raises ``flash_fallback`` when it reaches ``WATCHDOG_STEPS``, unless
``watchdog_off`` is set by an EXECUTE first. The counters, ``watchdog_off``
and ``flash_fallback`` have initial values only, so an ``sram_clk`` reset
neither restarts nor stops them. ``flash_fallback`` is a level, and
``flash_spi`` pulses ``PROGRAMN`` once for it (Flash), so a reset of
``flash_spi`` at the moment it rises only delays the pulse.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``WATCHDOG``
     - 1
     - the watchdog is built, as in the upgrade. Release 1.0 has none.
   * - ``STEP_BITS``
     - 24
     - one step is 2^24 ``sram_clk`` cycles (134.2 ms)
   * - ``WATCHDOG_STEPS``
     - 447
     - 59.99 s from configuration to ``flash_fallback``
   * - ``SILENCE_STEPS``
     - 76
     - steps of silence before another host may take over

Run state
~~~~~~~~~

The engine learns whether a run is armed, ready or running from
``run_busy``, a register of the register block on ``ctl_clk``, through a
two-flop synchronizer (``run_sync``) on ``sram_clk``. The register is set at
the edge after the register block raises the arm pulse, which is also the
edge at which ``run_state`` shows armed, and otherwise follows ``run_state``:
it is low exactly at the edges where a ``STATUS`` read would return idle,
done or aborted. The synchronized level is used once per request, in the
cycle in which the command checks are combined.

Interface, Pattern memory, asks for two orderings. We derive them with these
figures: ``ctl_clk`` 20 ns, ``sram_clk`` 8 ns, and a synchronizer whose
output follows its input within three ``sram_clk`` edges (24 ns) when the
first stage settles one cycle late.

*An arm answered OK is seen by every request executed after it.* The register
block raises ``host_ack`` and the arm pulse at the same ``ctl_clk`` edge T,
and ``run_busy`` rises at T + 20 ns. The engine's own copy is therefore high
by T + 44 ns. The acknowledge needs the two stages of ``ctl_sync_sram`` in
``host_port``, a cycle in its wait state and one in its response state, and
the engine's input register, before the engine can so much as end the arm's
request. It then builds and sends the arm's response: the result state, four
header sum states and the 54 header bytes take more than 60 cycles, and the
next frame is taken only when the transmitter is idle again, at least 512 ns
later. The next request is read in 62 cycles plus the four-cycle read
latency, and its checks are combined five states after that. The earliest
check of any later request is thus more than 1.5 us after T, and
``run_sync`` has shown the run for more than 1.4 us by then. A request that
waits in the receive buffer behind the arm is covered too, since the count
starts only when the arm's answer has reached the engine.

*A request sent after the host has read the run ended sees it ended.* The
host reads idle, done or aborted in ``STATUS`` or in the status block, which
reads ``STATUS`` through the same handshake. The register block samples
``run_state`` into ``host_rdata`` at a ``ctl_clk`` edge T, and at that same
edge ``run_busy`` takes the same run state and falls, or is already low. A
run cannot become active again without another arm, which the host has not
sent. The engine's copy is low by T + 24 ns, while the response that carries
the reading leaves the engine more than 60 cycles after the acknowledge,
spends at least 512 ns on the wire and in the host, and the next request
takes more than 70 cycles to be read and checked, so the margin is again
more than 1 us.

A run that ends by itself while a write burst waits in the receive buffer
may see either state, which the interface allows, because the host has not
read the end yet. ``tb/unit/top/tb_top_control.v`` checks both edges of
``run_busy`` at the responses of the register block: it is already high when
an arm is answered OK, and already low when a ``STATUS`` read that shows the
run ended is answered. ``tb/unit/host/engine/tb_host_engine.v`` drives
``run_busy`` directly and checks the refusals and their check order.

Responses
~~~~~~~~~

An executed request's response is built in the lower half of the transmit
buffer and becomes ``K``. ARP replies and the refusals STALE_SESSION and
BAD_SEQUENCE are built in the upper half. A repeat of ``L`` in the current
session while ``K`` is valid restarts ``mac_tx`` on the lower half, so the
host receives the same bytes again. They leave from the address that the
original request was sent to, even when the repeat came to the other one of
the two addresses accepted during an address change.

The payload is written first, from byte 54 of the frame on. Fail records are
written from a copy of the fail logger's record output, and the status block
and the fail-buffer read header in 32-bit pieces. The header follows once the
payload length is known. A header byte that repeats a request byte (source
MAC, source IPv4 address and port, command, session, number) is read back
from the receive buffer, and the other bytes come from a table. Every frame
is sent from the address that its request was sent to, so the response to a
change of address still leaves from the old one.

The IPv4 header of a response has identification 0, the don't-fragment flag,
time to live 64 and its own checksum. The UDP checksum is 0. The response
carries the request's two IPv4 addresses swapped, so their four words are
summed while the request is parsed, starting from the sum of the fixed words
(0xC511). The total length is added once the payload length is known.

The engine relies on two timings of the MAC. ``tx_busy`` rises two cycles
after ``tx_start``, and ``rx_frame_valid`` falls in the cycle after
``rx_frame_done``. The engine registers both, and after freeing a frame it
waits four cycles before it looks at either again.

Resets
~~~~~~

The session register, the loaded flag of the session counter, the engine
registers and the count of dropped frames are kept through the ``sram_clk``
reset. The session advances by one, skipping 0, in the first cycle of each
reset, which the synchronously asserted reset of the host units makes safe.
Every other register of the engine is reset, so ``L`` becomes 0 and ``K``
invalid, and a frame that was being handled stays in the receive buffer and
is answered with STALE_SESSION once the reset ends.

Ports
~~~~~

The engine's ports follow the tables of this note. The fail logger ports
carry the prefix ``fail_`` (``fail_read_request``, ``fail_record`` and so on),
the ``flash_spi`` ports the prefix ``flash_``, and ``host_port`` is driven
through ``cmd_*`` and answered through ``rsp_*``, of which the engine uses
bits 35:0 of ``rsp_data``. These ports are the engine's own:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``slot_id``
     - in
     - 4
     - backplane slot ID from the pins, synchronized inside
   * - ``run_busy``
     - in
     - 1
     - ``ctl_clk`` level from the register block, a run is armed, ready or
       running, synchronized inside (Run state)
   * - ``rsp_status``
     - in
     - 3
     - ``host_port`` status: 0 done, 1 run active, 2 no reference, 3 bad,
       4 bad value
   * - ``rx_counts``
     - in
     - 5 x 32
     - the MAC's receive counters, read as ``RX_COUNT[0]`` to ``[4]``
   * - ``flash_op_busy``
     - in
     - 1
     - with ``op_done``, the flash was still busy and nothing was sent
   * - ``mdio_start``, ``mdio_read``, ``mdio_phy``, ``mdio_register``,
       ``mdio_write_data``
     - out
     - 1, 1, 5, 5, 16
     - management frame request, fields held until the next write of ``MDIO``
   * - ``phy_reset_request``
     - out
     - 1
     - pulse: hold the PHY in reset for 10 ms
   * - ``mdio_busy``, ``mdio_read_data``
     - in
     - 1, 16
     - read back through ``MDIO``
   * - ``flash_fallback``
     - out
     - 1
     - level from the watchdog: pulse ``PROGRAMN`` without a slot check

Every input from another unit is registered on entry (Links between units),
so the engine sees each of them one cycle after the other unit drives it.

Results
~~~~~~~

``syn/ooc_engine.sh`` synthesizes the engine alone with ``-nowidelut`` and
places and routes it out of context at 167 MHz on ``sram_clk`` on seeds 1 to
5. It uses no block RAM, because both buffers belong to the MAC. The figures
below are for the RTL of commit d1e9bc9, beside those of commit 0878b9b.

.. list-table::
   :header-rows: 1

   * - Seed
     - 0878b9b
     - d1e9bc9
     - Limiting path at d1e9bc9
   * - 1
     - 170.5 MHz
     - 184.5 MHz
     - 5.42 ns, ``phy_pending`` through the frame start decision to the
       enable of ``session``
   * - 2
     - 164.0 MHz
     - 190.2 MHz
     - 5.26 ns, ``command_sram_write`` through the start of the burst read
       in DISPATCH to ``fetch_left``
   * - 3
     - 164.9 MHz
     - 193.8 MHz
     - 5.16 ns, ``phy_pending`` through the frame start decision to the
       enable of a PARSE check flag
   * - 4
     - 175.8 MHz
     - 189.2 MHz
     - 5.29 ns, the load select of ``shift_data``
   * - 5
     - 181.3 MHz
     - 195.2 MHz
     - 5.12 ns, the DISPATCH state flop through the load select of
       ``shift_data``

Synthesis gives 2,041 LUT4, 296 CCU2C (2,826 LUT4 with the carry cells, as
nextpnr counts them) and 1,770 flip-flops, against 2,094 LUT4, 302 CCU2C
(2,884) and 1,749 flip-flops at 0878b9b. Every limiting path is now five LUTs
deep, and about three quarters of its delay is still routing. The worst seed
keeps 0.57 ns of slack at 167 MHz and 2.6 ns at the real 125 MHz.

At commit 3089024 the engine synthesizes to 2,008 LUT4, 263 CCU2C (2,534
with the carry cells) and 1,722 flip-flops. Limits against constants are
tested bit by bit rather than through carry chains, and the response header
sum is taken from the request's address words as they are parsed, which
removes ``peer_ip``, ``sum_board`` and ``sum_peer``. Out of context it reaches
200.4, 190.4, 177.5, 189.2 and 184.6 MHz on seeds 1 to 5. The worst seed (3)
is limited at 5.64 ns by ``offset_late`` through the PARSE capture decode to
the enable of ``local_ip``, which leaves 0.35 ns of slack at 167 MHz.

``syn/ooc_flash.sh`` runs the flash and management units the same way on
seeds 1 to 3. At commit 3089024 ``flash_spi`` (522 LUT4, 37 CCU2C) reaches
198.6, 193.7 and 185.1 MHz and ``mdio_master`` 281.5, 282.8 and 285.4 MHz.

With the fail record shifted instead of selected and the second input
registers of the flash and MDIO requests (commit a2f14f8), the engine
synthesizes to 2,179 LUT4, 267 CCU2C and 1,722 flip-flops and reaches
197.6, 192.2, 187.1, 179.3 and 197.2 MHz on seeds 1 to 5; ``flash_spi``
(524 LUT4, 37 CCU2C) reaches 196.7, 182.4 and 187.3 MHz and ``mdio_master``
264.7, 267.7 and 284.6 MHz. The shift costs about 170 LUT4 over the select.

With every input from another unit registered on entry (Links between
units), the engine synthesizes to 2,179 LUT4, 266 CCU2C and 2,210
flip-flops and reaches 203.4, 195.9 and 190.7 MHz on seeds 1 to 3. The 488
added flip-flops are the input registers and the two added stages of the
receive read pipelines. The limiting paths are four or five LUTs deep:
``tx_busy_seen`` through the frame start decision to the enables of the
header table and of ``session`` (seeds 1 and 2), and the header table
select into ``local_byte_2`` (seed 3).

At commit 31ffeab, with its checks registered and its pins in I/O cell
registers, ``flash_spi`` synthesizes to 528 LUT4, 37 CCU2C and 476
flip-flops and reaches 208.3, 206.7 and 200.8 MHz on seeds 1 to 3. Each seed is limited at 4.8 to 5.0 ns
by a five-LUT path into the I/O cell register of a data line. Before, the
request checks and the start decision formed one path of 11 or 12 levels,
which limited seeds 2 and 3 of run 2026-12-21-h. ``mdio_master`` (105 LUT4,
17 CCU2C, 200 flip-flops) reaches 256.8, 263.0 and 267.0 MHz, limited by
three-LUT paths into the I/O cell register of ``phy_mdio``.

At commit 7e5b3a5, with chip select and the data outputs back in fabric
registers, ``flash_spi`` synthesizes to 537 LUT4, 37 CCU2C and 467
flip-flops and places registers in five I/O cells (the four data inputs and
``PROGRAMN``). It reaches 227.0, 246.3 and 241.0 MHz on seeds 1 to 3, each
limited at 4.1 to 4.4 ns by a four-LUT path: inside the frame sequencer on
seeds 1 and 2 (the second into the enable of ``byte_in``), and from a
request check register to an enable of the operation logic on seed 3. No
path into the data line registers limits a seed. ``mdio_master`` is
unchanged at 256.8, 263.0 and 267.0 MHz.

At commit 3ed2ba4, with the MDIO pins loaded from the fabric registers and
the flash data input registers without reset, ``mdio_master`` synthesizes
to 103 LUT4 and 201 flip-flops and reaches 230.3, 242.8 and 230.3 MHz on
seeds 1 to 3, and ``flash_spi`` (537 LUT4, 467 flip-flops) reaches 239.6,
240.0 and 243.3 MHz (``syn/ooc_flash.sh`` at 167 MHz).

At commit a3353a7, with the fail logger's input and output registers and
the two added wait states (FAIL_FREED and FAIL_LATE), the engine synthesizes
to 2,163 LUT4, 263 CCU2C and 2,212 flip-flops and reaches 171.2, 179.9 and
180.9 MHz on seeds 1 to 3 (``syn/ooc_engine.sh 1 2 3``). Seeds 1 and 2 are
limited at 5.84 and 5.56 ns by ``offset_arriving`` through the PARSE capture
decode to ``local_ip``, and seed 3 at 5.53 ns by the state register into the
MDIO busy logic. No limiting path runs through the fail-buffer read. The
commit before it was not run out of context, so these figures have no
baseline of their own.

At commit 45d98d9, with the extended slot check and the run-state refusals,
``flash_spi`` synthesizes to 652 LUT4 and 546 flip-flops and reaches 247.0,
248.1 and 202.8 MHz on seeds 1 to 3, against 239.6, 240.0 and 243.3 MHz for
the same script at 00fd1ec. Seed 3 is limited at 4.93 ns by a five-LUT path
from ``sck_pin`` through the ``dq_out_next`` logic of the frame sequencer,
with 3.6 ns of routing, and no path of the slot check limits a seed. The engine
synthesizes to 2,213 LUT4, 266 CCU2C and 2,215 flip-flops and reaches
192.6, 194.3, 186.3, 191.7 and 201.1 MHz on seeds 1 to 5, against 203.4,
195.9, 190.7, 191.1 and 197.4 MHz at 00fd1ec. Its worst seed (3) is limited
at 5.37 ns by a five-LUT path and keeps 0.62 ns of slack at 167 MHz.
Synthesis renamed the cells of that path, so it was not traced to the RTL.

At commit da332cc, with the command pulse from ACCESS and ``cmd_ready_seen``,
the engine synthesizes to 2,187 LUT4, 267 CCU2C and 2,219 flip-flops and
reaches 206.2, 186.7 and 189.7 MHz on seeds 1 to 3 (``syn/ooc_engine.sh 1 2
3``), against 171.2, 179.9 and 180.9 MHz at a3353a7. Each seed is limited at
4.85 to 5.36 ns, 3.6 to 4.1 ns of it routing, by a path from a register of
the receive or transmit handshake (``tx_busy_seen``, ``rx_frame_done``,
``frame_valid_seen``) through the frame start decision to an enable of the
``tx_start`` logic. No limiting path runs through ACCESS or the command
registers.

With the session owner, the take over, ``CANCELLED``, the refused flag in
the status block and the watchdog, ``syn/ooc_engine.sh 1 2`` gives these
figures, against 76ea3c3, whose engine is that of da332cc. Seeds 3 to 5
were not run.

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4, CCU2C, flip-flops
     - Seed 1
     - Seed 2
   * - 76ea3c3
     - 2,187, 267, 2,219
     - 206.2 MHz
     - 186.7 MHz
   * - 26a6809
     - 2,335, 288, 2,354
     - 173.8 MHz
     - 188.9 MHz
   * - 3aeda12
     - 2,336, 285, 2,354
     - 203.6 MHz
     - 194.7 MHz
   * - d9e2f1d
     - 2,327, 285, 2,354
     - 168.8 MHz
     - 185.5 MHz

At 26a6809 seed 1 was limited at 5.75 ns by a six-LUT path into
``rx_read_addr``, and moving the two trackers out of the IDLE branches
(Cancelled actions) took that path back to five LUTs at 3aeda12. d9e2f1d
differs from 3aeda12 only by the clear of ``cancelled_reported`` in
TAKE_OVER, and its seed 1 is limited at 5.92 ns by a five-LUT path from
``tx_busy_seen`` through the frame start decision to an enable, with 4.63 ns
of routing in it, the kind of path that limited every seed at da332cc. The
fall from 203.6 to 168.8 MHz is therefore placement, not logic depth, but it
leaves seed 1 only 0.07 ns of slack at 167 MHz. The 135 added flip-flops are
mostly ``source_ip``, ``owner_ip`` and the step and watchdog counters.

``syn/ooc_flash.sh`` on seeds 1 and 2 at 0122553 gives ``flash_spi`` 636
LUT4 and 548 flip-flops at 224.9 and 221.2 MHz, against 652 LUT4, 546
flip-flops and 247.0 and 248.1 MHz for the same script at 45d98d9, whose
``flash_spi`` is that of 76ea3c3. ``mdio_master`` is unchanged at 269.3 and
276.8 MHz.

At 0878b9b every limiting path was six LUTs deep. We took a level out of each
at its cause:

* The host port command fields (``cmd_write``, ``cmd_space``, ``cmd_addr``
  and ``cmd_wdata``) matter only while ``cmd_valid`` is high, which happens
  only in ACCESS. They are now loaded from the state alone and held in
  ACCESS, so the idle and check decisions no longer reach their enables
  (seeds 2 and 3). Outside ACCESS they follow the state and carry no command.
* The fail record byte was selected by ``record_left`` with the values
  outside 1 to 18 left open, a five-level multiplexer (seed 1). The held
  record now shifts up one byte for each byte written and the top byte is
  written, so no select is left. In run 2026-12-21-g the select was the
  worst ``sram_clk`` path of every seed, because the fail logger's block
  RAMs and the MAC's sit 60 rows apart.
* The engine register is picked one-hot in EXECUTE and read as an AND-OR in
  VALIDATE, so the address decode and the read multiplexer fall in different
  cycles (seed 5).
* Every receive read starts from ``data_pointer``, which VALIDATE sets to the
  first argument byte and FREE clears, and the tests of ``words_left`` and
  ``write_requests`` are kept in flops (``words_last``,
  ``requests_waiting``), which shortens the load select of ``rx_read_addr``
  (seed 4).

Six-level paths that had not yet limited a seed were treated the same way.
They were found with a listing of the LUT levels in front of every register
input (``make lut-depth``, Equivalence of changes), which at d1e9bc9 still
shows 12 of the 185 six-level endpoints of 0878b9b, most of them in
``header_table`` and ``local_byte_2``. The changes were:

* The command checks are formed in CHECK_LATE, combined per command in
  EXECUTE (``register_read_bad``, ``flash_length_bad``,
  ``flash_address_bad`` and so on) and turned into the status in VALIDATE.
* The destination addresses are captured during PARSE and compared in CHECK,
  in place of the byte-by-byte compare.
* ``sequence_expected`` (``last_sequence`` + 1) and the UDP length test are
  formed during PARSE, with the frame, UDP and payload length sums.
* The header table is an indexed vector whose copied entries are left open.
* DECIDE, DISPATCH and REGISTER_DONE load ``shift_data`` whatever their
  branch, because no payload is being written in those states, so the
  sequence decision stays out of the shifter's enable.

These decisions remain from before:

* CHECK decodes the command into one flag per command and forms the argument
  sums (burst length, SRAM end, flash end, page end, program length), and
  VALIDATE registers whether the status is OK along with the status.
* ``fetch_left``, ``shift_left`` and ``record_left`` each have a flop that
  holds their zero test, and the idle tests of the read and payload paths
  are flops as well.
* The header map is looked up one index ahead, so the receive address and
  the table index are loaded from flops.

Two of the changes also remove logic. The engine register read is carried
by ``block_word``, which takes away ``engine_read`` and one source of
``shift_data``. The response leaves from the request's own destination IPv4
address (``local_ip``), which for every answered request equals the board or
previous address that ``reply_ip`` used to select, so ``reply_ip`` and its
multiplexer are gone. None of the changes moves the engine's cycle timing at
its ports. Because the destination address is now compared a few cycles after
its last byte, a board address that changes inside a frame is judged by its
later value, which can only happen with the default address while
``slot_id`` changes.

The logic is above the 1,300 to 1,500 LUTs estimated in Sizes. The first
version took about 3,000 LUT4, and three changes brought it down: the payload
shifter went from 144 to 40 bits, with fail records written from their
register byte by byte, the 54-way header multiplexer gave way to a table of
the bytes that the engine makes and a read-back of the bytes that it repeats
from the request, and the sequence was encoded one-hot. The timing work
above took it from 2,094 to 2,041 LUT4.

The unit testbench (``tb/unit/host/engine/run.sh``) feeds frames through a
model of the receive buffer port and models ``host_port``, the fail logger,
``flash_spi``, ``mdio_master`` and ``mac_tx`` behaviourally. It checks ARP,
every drop rule, every status code, the sequence rules, the confirm of fail
records, address changes, the deferred soft reset, resets in the middle of
a request, and the refusals of a write burst and a reboot during a run with
their check order. ``plant.py`` beside it plants the faults of
``faults.txt`` one at a time and expects each to be caught by its named
check. At commit da332cc all 26 were caught. Two of them belong to the
command link: ``cmd_ready_seen`` tied high, and ``cmd_pending`` cleared one
cycle late so that the pulse lasts two cycles. The fault that sends the last
word of a write burst straight to RESULT now leaves that word unsent, because
only ACCESS raises ``cmd_valid``, and it is caught by the word count.

The bench also covers the rules of the upgrade: ``STATUS`` bit 8 in the
status block, NOT_OWNER for another host's requests (the next number, a
repeat of ``L`` and a take over), STALE_SESSION for it, the owner's address
from another port, fail records confirmed only by the owner, a take over
refused after 75 silent steps and taken after 76, its new session, rewind
and unkept response, the old owner refused after it, a take over by the
owner and an owner cleared by a reset. It checks each bit of ``CANCELLED``
for an action cut by a reset and for one that was taken, and the clear on
the confirm. The engine runs with steps of 128 cycles, and two idle engines
with steps of 64 cycles check the watchdog: one fires at edge 322 (five steps
and two edges) through an ``sram_clk`` reset, and one built without the
watchdog never fires. The bench's own engine keeps its watchdog on through
ARP, dropped frames, a refusal and a take over, turns it off at its first
executed request and must not fire after it. At commit fc2e1f4 all 57
planted faults are caught, 31 of them in the new logic.

Eleven more faults in the owner, take over, status block, ``CANCELLED``,
watchdog and fallback region logic were added at commit c576621, before any
run. ``plant.py 4`` on that commit, whose RTL is that of ea2dac9, caught 67
of the 68 rows in 2.2 minutes. The 57 earlier rows were caught again, and ten
of the eleven new faults failed on their named check:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Named check
     - Result
   * - owner taken from the destination address (offsets 30 to 33)
     - request of another host executed
     - not on its check (138 failures, see below)
   * - another host's next number executed ahead of the owner check
     - request of another host executed
     - caught
   * - NOT_OWNER never sent, the frame freed without a response
     - no response
     - caught
   * - take over taken with any session
     - resent take over not refused as stale
     - caught
   * - NOT_OWNER confirms the records of ``K``
     - another host's request confirmed the owner's records
     - caught
   * - take over confirms the records of ``K`` instead of rewinding
     - take over confirmed the records of K
     - caught
   * - status block flag bits 3 (refused) and 2 (ready) swapped
     - status block refused flag
     - caught
   * - status block flag bits 7:4 in reverse order
     - status block cancelled flags
     - caught
   * - a reset replaces the cancelled flags instead of adding to them
     - cancelled flag lost before its report was confirmed
     - caught
   * - watchdog count cleared by an ``sram_clk`` reset
     - watchdog time of an idle engine
     - caught
   * - fallback region ending one page early (0x3FFF00 programmable)
     - response status
     - caught

The owner taken from the destination address is seen by the bench but not
on its named check, so the script counts it as missed. With that fault the
owner is the board's own address, and after the bench's ``IP_ADDR`` write
every request to the new address is taken for another host's and refused.
The first failure is at the address change ("resend to the new address was
not answered from K"). The soft reset write that should start the owner
phase is refused too, and every host, the second one included, then gets
NOT_OWNER, so no request of another host executes. The row keeps its named
check, and ``plant.py`` reports it as OTHER.

Mapping in the full netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LUT depths in Results are those of the engine synthesized alone. The
full design was flattened before mapping, and ABC9 maps a module for its least
depth and then recovers area on every path that is shorter, up to that depth;
the engine's deeper paths in the flat netlist fit that reading. The depth is
set by the expanders' ``core_clk`` logic, eleven LUT levels at 44a6036, where
the engine, the MAC receiver and the flash controller each had endpoints
eight levels deep. Release 1.0.1, whose full-size run 2026-12-25-b missed
``sram_clk`` on three of four seeds on such paths (seeds 1 and 4 from the
engine's reset copy through the MAC receive flag and the engine state, seed
2 inside the engine through nine levels), has the same engine logic on those
paths.

``syn/synth.ys`` therefore keeps the engine, the MAC receiver and the flash
controller as modules of their own (``keep_hierarchy``) through
``synth_ecp5`` and flattens the netlist afterwards, so each is mapped against
its own depth and the netlist keeps the names of a flat run. At 1e526ef
their deepest endpoints in the full netlist are six, five and four levels,
the engine's six counting a level in front of its inputs, and the design
packs 34 fewer TRELLIS_COMB and 12 more flip-flops than at 44a6036.
``make pack`` fails if the depths grow (Equivalence of changes, LUT depth of
the host engine). The rest of the design is mapped again too; at 1e526ef its
deepest endpoints stay at eleven levels (3 of them against 17 at 44a6036). No full-size run of this netlist has
been made.

The release 1.0.1 line also takes the reset term out of the engine's
``frame_start`` (04ac281 there), which is redundant because the registers
it reads hold IDLE and 0 during the reset. That change was tried here and
taken back: with it, this engine synthesized alone maps to six LUT levels
(56 endpoints, in ``header_table``, ``local_byte_2`` and the main block),
where it maps to five without it, so ``make lut-depth`` would fail.

Fail buffer read
----------------

The fail logger's read side gets a second pointer. The free pointer is the one
that crosses to ``pin_clk`` and frees space, and the peek pointer walks ahead
of it over records that were sent but not yet confirmed. Both are kept through
the ``sram_clk`` reset, and an ``sram_clk`` reset sets the peek pointer back
to the free pointer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``read_request``
     - in
     - 1
     - pulse: read the record at the peek pointer and advance it
   * - ``record_valid``, ``record``
     - out
     - 1, 144
     - the record, three cycles after the request, or no pulse when none
       is readable
   * - ``read_rewind``
     - in
     - 1
     - pulse: peek pointer back to the free pointer
   * - ``read_confirm``
     - in
     - 1
     - pulse: free pointer to the peek pointer
   * - ``records_freed``
     - out
     - 32
     - records freed since arm, the first record index of a response,
       three cycles after the confirm
   * - ``records_held``, ``overflow``, ``dropped``
     - out
     - 10, 1, 32
     - as before, with ``records_held`` counted from the confirmed pointer

A fail-buffer read starts with a rewind, so after a confirm or a reset it
begins at the oldest record that the host has not confirmed.

The three pulses enter input registers in the fail logger, and the rules
below apply to them there, a cycle after they leave the engine. The input
registers are not reset, so a confirm that left the engine in the cycle
before an ``sram_clk`` reset is still applied, and the reset then rewinds to
the new free pointer. A request is not taken while the fail logger's reset is
asserted.

A confirm can move the free pointer by up to 64 records at once, which a Gray
code crossing cannot carry. The confirm therefore sets a confirmed pointer,
which rewinds and ``records_held`` use at once, and the pointer that crosses
to ``pin_clk`` follows it one record per cycle. The write side sees the freed
space up to 64 cycles late, never early. The rules for pulses that meet are:

- a confirm in the same cycle as a rewind wins, and the rewind has no effect;
- a read in the same cycle as a confirm is not confirmed by it;
- a read in the same cycle as a rewind or during a reset is not taken;
- an arm clears both pointers and ``records_freed`` whatever else happens.

The engine sends the confirm in the first cycle of every executed request.
Between two executed requests the peek pointer moves only in a fail-buffer
read, so the records that a confirm frees are exactly those of ``K``.

Engine registers
----------------

These registers live in the engine on ``sram_clk`` and are reached through
the register commands. A write of ``PHY_CONTROL`` or ``MDIO`` takes effect
after the response to the write has been sent, and an address takes effect
as described below the table.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x200
     - ``MAC_HIGH``
     - RW
     - 15:0 first two bytes of the MAC address (0x0250)
   * - 0x204
     - ``MAC_LOW``
     - RW
     - last four bytes of the MAC address (0x5300000s), a write stores both
       halves
   * - 0x208
     - ``IP_ADDR``
     - RW
     - IPv4 address (0xC0A850 and 16 + s)
   * - 0x20C
     - ``PHY_CONTROL``
     - RW
     - bit 0 write 1 to reset the PHY for 10 ms, reads 0
   * - 0x210
     - ``MDIO``
     - RW
     - write: bit 31 read (1) or write (0), 25:21 PHY address, 20:16 register,
       15:0 data, which starts a management frame; read: bit 31 busy, 15:0
       data of the last read
   * - 0x214
     - ``SLOT_ID``
     - R
     - 3:0 backplane slot ID
   * - 0x218
     - ``SESSION``
     - R
     - 15:0 current session
   * - 0x21C
     - ``CANCELLED``
     - R
     - actions cancelled by an ``sram_clk`` reset after their OK: 0 management
       frame, 1 PHY reset, 2 reboot, 3 ``sram_clk`` soft reset. Kept through
       every domain reset, and a bit is cleared when the response that
       returned it is confirmed (Host protocol, Resets)
   * - 0x220 + 4i
     - ``RX_COUNT[i]``
     - R
     - received frames: 0 committed, 1 bad FCS or error, 2 runt, 3 oversize,
       4 no room, 5 dropped by the engine, 32 bits, wrapping

The addresses hold the slot defaults until they are first written, and the
written values are kept through every domain reset. A new address is stored
when its write executes, and the engine keeps accepting the previous address
as well until a request with the next number in the same session executes, so
that a host whose response to the change was lost can still resend it to the
old address and receive ``K``. The previous address is the one that the
changing request was sent to, and every response and refusal leaves from the
address that its request was sent to. ``MAC_HIGH`` and ``MAC_LOW`` are stored
together by the write of ``MAC_LOW``. A write of ``MAC_HIGH`` alone is held
aside, and ``MAC_HIGH`` reads the address in use until ``MAC_LOW`` is
written. A write to a read-only engine register, or to an address at 0x200 or
above that is not in this table, is refused with BAD_ADDRESS.

The previous address is accepted in whole, MAC and IPv4 together, and an ARP
request for it is answered from it. It is kept through every domain reset, so
a host whose change was cut by a reset can still reach the board at the old
address and learn the new session.

The session counter runs on ``sram_clk`` from configuration and stops when
the first frame reaches the engine, which loads ``S`` from it (0 becomes 1).
Until then no request can be handled, so the PHY's link state needs no
register of its own. ``slot_id`` enters ``sram_clk`` through ``sync_bits``.

Transmit
--------

The transmit buffer is 4,096 bytes in two DP16KD on ``sram_clk``. The kept
response ``K`` is built in the lower 2,048 bytes, and ARP replies and refusals
in the upper half, so sending them never destroys ``K``. The engine writes the
frame from the destination address to the end of the payload and starts
``mac_tx`` with its start address and length.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tx_write``, ``tx_write_addr``, ``tx_write_data``
     - in
     - 1, 12, 8
     - buffer write
   * - ``tx_start``, ``tx_start_addr``, ``tx_length``
     - in
     - 1, 12, 11
     - pulse: send ``tx_length`` bytes from ``tx_start_addr``, ignored
       while ``tx_busy``
   * - ``tx_busy``
     - out
     - 1
     - a frame or its inter-frame gap is in progress, from the second cycle
       after ``tx_start``

``mac_tx`` sends 7 preamble bytes and the SFD, the frame, zero padding up to
60 bytes, the FCS and at least 12 idle byte times. A ``tx_length`` of 0 sends
60 zero bytes. The buffer address wraps at 4,096. ``tx_busy`` falls 12
cycles after the last FCS byte leaves the sequencer, so with a source that
starts the next frame in the first cycle it sees ``tx_busy`` low the gap on
the wire is 15 byte times, and 16 behind the engine, which registers
``tx_busy``. ``tx_start``, ``tx_start_addr`` and ``tx_length`` are registered
on entry, and the first preamble nibble reaches the pins about ten cycles
after ``tx_start``.

The buffer's read data are registered once in the fabric before the byte
choice and the CRC, because the DP16KD clock-to-output delay takes most of a
cycle. The FCS is the inverted CRC register sent from bit 0. An
``sram_clk`` reset ends a frame at once, and the PHY then sends a short
frame that the host drops for its FCS.

Its byte stream, with ``tx_en``, passes through four registers on its way to
bank 4, where ``rgmii_tx`` splits it over the rising and falling edges of
``ODDRX1F`` cells clocked by ``sram_clk``. Bits 3:0 leave while
``rgmii_txc`` is high and bits 7:4 while it is low, and ``rgmii_tx_ctl``
carries ``tx_en`` in both halves, since no transmit error is ever sent.
``rgmii_txc`` comes from an ``ODDRX1F`` with constant data 1 and 0, so the
clock leaves edge-aligned with the data and the PHY's internal transmit delay
makes the 2 ns skew. A PLL phase was not used, because it would need one more
global clock at the bottom of the die.

The CRC-32 of the FCS is a byte-wise function in ``crc32.vh``, which the
engine and ``flash_spi`` can include too. Its register starts at all ones,
takes each byte from bit 0, and ends at 0xDEBB20E3 after a frame and its own
FCS.

Flash
-----

``flash_spi`` runs the flash at ``sram_clk`` divided by four (31.25 MHz)
through ``USRMCLK``, with commands and addresses on one line and data on
four. The quad-enable bit of the flash is assumed set, as quad boot needs it
too. The unit owns the ``USRMCLK`` cell, the ``BB`` pads of ``flash_dq``, the
``OB`` pad of ``flash_cs_n`` and the open-drain ``OBZ`` of ``programn_out``.

.. list-table::
   :header-rows: 1

   * - Operation
     - Flash commands
   * - 0 read
     - 0x05 busy check, 0x6B quad output fast read, 24-bit address, 8 dummy
       clocks
   * - 1 page program
     - 0x05 busy check, 0x06 write enable, 0x05 check of the write-enable
       latch, 0x32 quad page program
   * - 2 sector erase
     - 0x05 busy check, 0x06, 0x05 check, 0x20 4 KB sector erase
   * - 3 status
     - 0x05 read status register 1
   * - 4 reboot
     - 0x05 busy check, 0x6B reads of the slot descriptor and of the second
       slot for its check

The flash has 16 MB. The first image at address 0 is the fallback, so
program and erase below 0x400000 are refused with BAD_ADDRESS, as is a page
program that crosses a 256-byte page. The second slot starts at 0x400000,
which is the boot address packed into the first image. Its descriptor is the
last 16 bytes of the slot, at 0x7FFFF0: the magic 0x504D5349, the image
length in bytes and the CRC-32 of the image (the Ethernet polynomial and bit
order), each big-endian. The last four bytes are not used. The reboot command
refuses with FLASH_FAILED when the second slot fails its check (Host
protocol, Image slots). The magic and the length are checked on the
descriptor, and an image that fails them is not read. The CRC, the device ID
and the end bytes are gathered in the one read of the image, so the check
takes no longer than a CRC check alone. A program or erase whose
write-enable latch check fails (write in progress 1 or write-enable latch 0
after 0x06) is refused with FLASH_FAILED.

Every operation except the status read first reads the status register and
is refused with FLASH_BUSY while the write-in-progress bit is set, without
any other flash command. Without this check a program cut by a reset and
issued again would find the write-enable latch still set by the cut program,
pass its check, and be ignored by the busy flash while the engine answers OK.
A 0x32 cut by a reset on a byte boundary starts a partial program of the
bytes sent so far, and the same page data programmed over it afterwards
gives the right page, because programming only clears bits.

After a good check the engine sends the OK response and, once ``mac_tx`` is
idle, asks ``flash_spi`` for the reboot. ``PROGRAMN`` is then driven low for
1 us through the open-drain output, and the device reconfigures from the
boot address.

.. list-table::
   :header-rows: 1

   * - Port of ``flash_spi``
     - Dir
     - Width
     - Meaning
   * - ``op_valid``, ``op``, ``op_address``, ``op_count``
     - in
     - 1, 3, 24, 11
     - start an operation, accepted when ``op_ready``, the operation taken
       with ``op_valid``
   * - ``op_ready``
     - out
     - 1
     - idle
   * - ``write_request``
     - out
     - 1
     - pulse: send the next program byte
   * - ``write_valid``, ``write_data``
     - in
     - 1, 8
     - exactly one byte for each request, at most 16 cycles later
   * - ``read_valid``, ``read_data``
     - out
     - 1, 8
     - read or status data, at most one byte per four cycles
   * - ``op_done``, ``op_failed``
     - out
     - 1, 1
     - pulse at the end of an operation, with its result
   * - ``op_busy``
     - out
     - 1
     - with ``op_done``: refused by the busy check, nothing else sent
   * - ``reboot``
     - in
     - 1
     - pulse: drive ``PROGRAMN`` low for 1 us
   * - ``fallback``
     - in
     - 1
     - level: drive ``PROGRAMN`` low for 1 us once, without a slot check

Program data is pulled by request rather than pushed with a ready signal,
because both ends of the port are registered and a ready would be seen four
cycles late. ``flash_spi`` asks for byte ``n + 1`` only after byte ``n`` has
arrived, and a byte takes 8 ``sram_clk`` cycles on four lines, so the round
trip of about 10 cycles through the engine's receive buffer read is hidden
only in part, and SCK is held between bytes when it is not.

Every port is registered inside the unit, and the engine registers its side
too, so each direction has two registers across the die. The operation
request (``op_valid``, ``op``, ``op_address``, ``op_count``) passes a second
input register in the unit, so that the start decode and the 34 enables it
drives sit by the flash logic and not by the engine (8 to 9 ns in run
2026-12-21-g). The handshakes are built for that:

- ``op_valid`` is a pulse while ``op_ready`` is high. The unit starts an
  operation on the rising edge of ``op_valid`` only, so a valid held for a
  few cycles, as an engine that sees ``op_ready`` late would hold it, starts
  one operation. ``op_ready`` is low from the third clock edge after the
  edge that raises ``op_valid`` and rises with ``op_done``.
- ``op_count`` is the byte count of a read (1 to 2,047, the protocol uses up
  to 1,024) or a page program (1 to 256). It is ignored by the other
  operations.
- ``write_request`` pulses once for each program byte. The unit asks for the
  first byte when the 0x32 frame starts, 128 cycles before it is sent, and
  keeps one byte in hand. Each later byte is asked for when the one in hand
  moves to the pins, eight cycles before it is needed. SCK keeps its full
  rate when ``write_valid`` is registered by the engine at most four cycles
  after the edge that raised ``write_request``, and every cycle beyond that
  holds SCK high one cycle longer at the start of the byte. The unit waits
  for a late byte as long as it takes. No byte is asked for when the busy
  check or the write-enable check fails.
- ``read_valid`` pulses once per byte, eight cycles apart in a read. A
  status operation gives one byte.
- ``op_failed`` and ``op_busy`` are only asserted together with ``op_done``,
  and never both.

With that round trip each program byte takes about 14 cycles instead of 8,
which adds about 12 us to a 256-byte page. The two cycles over the former 12
come from the registers of the receive buffer read port (Links between
units). This figure is worked out from the register counts and was not
measured.

``op_done`` of a program or erase comes as soon as chip select rises after
the command, so the flash is still busy. The host polls operation 3 until
bit 0 clears.

The busy check is a single 0x05 frame. When bit 0 reads 1, the operation
ends after that frame with ``op_done`` and ``op_busy``, and ``op_failed``
stays low. A slot check refused in this way does not allow a reboot.

The write-enable check after 0x06 passes when status bits 1:0 read 10, that
is, the latch is set and the flash is not busy. Otherwise the operation ends
with ``op_failed`` after the 0x05 frame, before any program or erase command
is sent. A missing flash returns the level at which DQ1 floats in every
status bit. All ones gives ``op_busy`` (FLASH_BUSY) for every operation but
the status read, and all zeros fails the latch check of a program or erase
and the magic of a slot check (FLASH_FAILED).

The unit checks the address limits again, so that no request can reach the
first image whatever the engine does. A read or program of 0 bytes, a
program of more than 256 bytes or across a page, a program or erase below
0x400000, and operations 5 to 7 end with ``op_failed`` and no flash access.
The engine checks the same limits first and answers BAD_LENGTH,
BAD_ADDRESS or BAD_COMMAND, so these never reach the host as FLASH_FAILED.

The fallback level of the upgrade's watchdog is taken while the unit is
idle, with no check, and pulses ``PROGRAMN`` once (``fallback_done``, reset
with the unit). It needs no check because the upgrade is packed with the
boot address 0, the fallback image, and it cannot meet an operation, since
no request has executed when it rises.

The reboot pulse is taken only while the unit is idle and only if the last
operation was a slot check that passed. Any other operation, a failed or
refused check or an ``sram_clk`` reset clears that, and a ``reboot`` pulse
without it is ignored, so a fault in the engine cannot start an image that
was not checked.

An ``sram_clk`` reset ends an operation at once with chip select high. An
erase or program already started in the flash runs on there, and the host
sees it as busy in the status register. A reset also cancels a reboot that
has not yet pulsed and releases ``PROGRAMN`` at once if the pulse has
started, which is harmless because the device has already latched the
falling edge.

The unit's own checks of a request are registered from its second input
registers on every edge and read in the cycle after the start, and the slot
descriptor and CRC checks are registered on every edge as well, because the
descriptor and the CRC settle several cycles before their frames end. The
slot count of a frame's data is likewise formed on every edge from the
operation state, since it is first used at the end of the header. None of
these registers moves the port timing.

SCK leaves through ``USRMCLK``, which has no I/O cell register, so it is a
fabric register. Chip select and the data outputs with their enables leave
fabric registers as well (``cs_n_pin``, ``dq_out``, ``dq_released``), so
that they stay in step with SCK and can be placed by the logic that loads
them. The placer's ``sram_clk`` estimate for the full design fell by about
25 MHz when I/O cell output registers tied that logic to the bank 8 pads
(run 2026-12-22-b). That was the likeliest cause, not a proven one. The data
inputs are sampled by I/O cell input registers (``IFS1P3DX``). The
open-drain ``PROGRAMN`` enable is an I/O cell register (``OFS1P3BX``) loaded
from its fabric register, so the 1 us pulse starts and ends one cycle later,
and a reset still releases it at once through the register's preset.

The CRC of the slot check is computed one byte per cycle by the reflected
byte-wise step of the Ethernet FCS (register preset to all ones, result
inverted), which is the value zlib's ``crc32`` gives.

The device ID and the end bytes are found with these registers, all loaded
in the image read:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``image_tail``
     - 64
     - the last eight image bytes, shifted in with each byte, cleared at the
       start of every operation
   * - ``image_count``
     - 11
     - image bytes so far, held at 1,032
   * - ``id_seen``, ``id_early``
     - 1, 1
     - ``image_tail`` equals the device ID, and ``image_count`` is below
       1,032, both registered on every edge
   * - ``id_found``
     - 1
     - set when both are high, cleared when the image read starts
   * - ``end_good``
     - 1
     - ``image_tail`` equals the end bytes, registered on every edge

The ID bytes match with their last byte as byte ``k`` of the image (counted
from 1), so they start at byte ``k - 8`` (counted from 0), which lies within
the first 1,024 when ``k`` is at most 1,031. Since ``image_tail`` is cleared
at the start of the operation, fewer than eight bytes leave zeros at its top,
and neither pattern begins with 0. ``id_found`` follows a byte by three
edges and ``end_good`` by two, while the last byte arrives at least three SCK
periods (12 cycles) before the end of the image frame, where the result is
taken, as for the CRC. The two 64-bit compares are therefore a register
apart from their inputs and from their use.

The unit testbench (``tb/unit/host/flash/tb_flash_spi.v``) runs the slot
check on images that each fail one rule with a good CRC: a length of 1,023,
an ID with the IDCODE of another device, an ID that starts at byte 1,024, no
ID, a descriptor written for the first 1,300 bytes of a 1,600-byte image,
and a last byte of 0xFE. Images of exactly 1,024 bytes and with the ID
starting at byte 1,023 pass. ``tb/unit/host/flash/plant.py`` plants the
faults of ``faults.txt``, and at commit c257359 all 35 were caught, seven of
them in the slot check. The bench also raises ``fallback`` and checks one
PROGRAMN pulse of 1 us without a check, and at commit 0122553 all 37 faults
are caught, two of them in the fallback.

.. list-table::
   :header-rows: 1

   * - Operation
     - Duration
   * - read of n bytes
     - 2n + 62 SCK periods, 67.5 us for 1,024 bytes
   * - page program of n bytes
     - 2n + 84 SCK periods, 19.1 us for 256 bytes at full rate
   * - sector erase
     - 84 SCK periods, 2.7 us
   * - status
     - 19 SCK periods, 0.6 us
   * - refused by the busy check
     - 19 SCK periods, 0.6 us
   * - slot check of an image of n bytes
     - 2n + 137 SCK periods, 268 ms for the largest image of 0x3FFFF0 bytes

Each figure counts the busy check, the tail and the chip-select gap of every
frame, and a few ``sram_clk`` cycles are added for the handshakes.

A full 4 MB slot check takes about 268 ms, so the host waits at least 0.3 s
before resending operation 4.

Flash budget
------------

SCK is the ``sram_clk`` divider register, which drives ``USRMCLKI`` and
reaches the CCLK ball through the configuration block. The bus runs in mode
0. In each SCK period of four ``sram_clk`` cycles, SCK falls and the output
data changes at the first edge, SCK rises at the third, and read data is
sampled at the fourth edge, 24 ns after the falling edge was launched. Chip
select falls with the first bit and rises at the end of one further SCK
period after the last rising edge. Between two frames it stays high for at
least two SCK periods.

Chip select and the data outputs with their enables leave fabric registers,
as SCK does, so each has a fabric route to its pad buffer. The read data are
sampled by the I/O cell input registers. The routes below are those of the
four seeds of run 2026-12-22-e (989f5ae), whose flash logic is that of the
present RTL (Interface timing budgets, Flash and MDIO in the full design).
Placement moves them in every run. The I/O cell figures are the speed grade 8
delays of the Trellis database for LVCMOS33. The Trellis database has no
timing for ``USRMCLK``, and we found no published figure for its path to
CCLK, so that delay is assumed and is written U below. The global clock
network is taken as 0 ns at every register, as nextpnr models it.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - clock to output of a fabric flip-flop
     - 0.33 to 0.40 ns
     - nextpnr
   * - routing to ``USRMCLKI``
     - 3.15 to 4.97 ns
     - routed, run 2026-12-22-e
   * - routing to the ``flash_dq`` and ``flash_cs_n`` buffers
     - 2.94 to 5.28 ns
     - routed, run 2026-12-22-e
   * - output buffer, data (PADDO to PAD)
     - 1.82 to 2.19 ns
     - Trellis
   * - output buffer, enable (PADDT to PAD)
     - 2.11 to 2.54 ns
     - Trellis
   * - input buffer (PAD to PADDI)
     - 0.92 to 0.97 ns
     - Trellis
   * - input buffer to the I/O cell register
     - 0.05 ns
     - routed
   * - I/O cell input register, setup and hold
     - 0.32 and 0.26 ns
     - Trellis
   * - ``USRMCLKI`` to the CCLK ball (U)
     - 2 to 8 ns
     - assumed
   * - board trace, each trace and direction
     - 0 to 0.5 ns
     - assumed
   * - flash clock to output valid (tV)
     - 8 ns at most
     - assumed
   * - flash output hold after clock low (tHO)
     - 0 ns at least
     - assumed
   * - flash data setup and hold (tSU, tH)
     - 3 ns each
     - assumed
   * - chip select setup and hold to SCK (tSLCH, tCHSH)
     - 5 ns each
     - assumed
   * - chip select high between commands (tSHSL)
     - 50 ns
     - assumed

With these figures the launch of data, data enable or chip select reaches
its ball 0.33 + 2.94 + 1.82 = 5.1 to 0.40 + 5.28 + 2.54 = 8.2 ns after the
``sram_clk`` edge, and SCK reaches CCLK 3.48 + U to 5.37 + U after its edge.
Each check takes the CCLK and data traces at opposite ends of their range,
which costs 0.5 ns. The margins at the flash are:

.. list-table::
   :header-rows: 1

   * - Check
     - Window
     - Need
     - Margin
   * - data setup to SCK rising
     - 16 + 3.48 + U - 8.2 - 0.5 = 10.8 + U
     - 3 ns
     - 7.8 ns + U
   * - data hold after SCK rising
     - 16 + 5.1 - 5.37 - U - 0.5 = 15.2 - U
     - 3 ns
     - 12.2 ns - U
   * - chip select setup to the first SCK rising
     - 16 + 3.48 + U - 8.2 - 0.5 = 10.8 + U
     - 5 ns
     - 5.8 ns + U
   * - chip select hold after the last SCK rising
     - 48 + 5.1 - 5.37 - U - 0.5 = 47.2 - U
     - 5 ns
     - 42.2 ns - U
   * - chip select high
     - 64 ns
     - 50 ns
     - 14 ns

Read data leaves the flash after the falling edge at CCLK and is sampled by
the input register at 24 ns. It arrives there at most 5.37 + U + 0.5 + 8 +
0.5 + 0.97 + 0.05 = 15.4 + U after the falling edge was launched (SCK, trace
out, tV, trace back, input buffer, route), which leaves 24 - 0.32 - 15.4 - U
= 8.3 ns - U of setup margin. The next nibble arrives no earlier than 32 +
3.48 + U + 0.92 + 0.05 = 36.5 ns + U, which leaves 12.2 ns + U over the
hold.

With these figures the flash interface works for a ``USRMCLK`` delay of 0 to
8.3 ns:

- The read sample is met up to 8.3 ns, so the whole assumed range of 2 to
  8 ns is covered, with 0.3 ns of margin at 8 ns. With the routes of run
  2026-12-21-h (SCK 4.30 to 5.92 ns, buffers 3.59 to 6.86 ns) the limit was
  7.3 ns, which missed the top 0.7 ns of that range.
- The write data hold is met up to 12.2 ns, and the chip select hold up to
  42.2 ns.
- The data and chip select setups are met for any delay.

Every limit moves one for one with the route to ``USRMCLKI``, and the write
hold also with the shortest route to a flash buffer. The read limit rests
on the longest SCK route of the four seeds (4.97 ns, seed 2), and the other
seeds leave 0.4 to 1.3 ns more. Out of context these routes stay under
1.5 ns (Interface timing budgets, Flash and MDIO in the full design), so the
limits depend on where the full design places the registers, and a routed
run whose SCK route exceeds 5.26 ns misses the read sample again at a
``USRMCLK`` delay of 8 ns. If the ``USRMCLK`` delay or the
routes put the read past 24 ns, the sample can move to the next edge at
32 ns by reading the input register one cycle after the slot boundary. The
read is then met up to 16.3 ns with 4.2 ns + U over the hold, and the write
data hold sets the limit at 12.2 ns.

PHY management
--------------

``mdio_master`` makes ``phy_mdc`` at ``sram_clk`` divided by 64 (1.95 MHz)
and runs one clause 22 frame per write of ``MDIO``. ``phy_mdio`` enters
``sram_clk`` through ``sync_bits``. ``phy_reset_n`` is held low for 10 ms
after configuration and after a write of 1 to ``PHY_CONTROL`` bit 0. Neither
is touched by a domain reset, because a reset of the engine must not drop
the link that the host uses to see it.

The board must strap the PHY for RGMII with its internal transmit delay on,
its receive delay as the receive budget chooses, and 1000BASE-T only. The
engine cannot set these by MDIO before the host can reach it, and a link at
100 Mb/s (25 MHz ``rgmii_rxc``, each nibble on both edges) is not supported.

.. list-table::
   :header-rows: 1

   * - Port of ``mdio_master``
     - Dir
     - Width
     - Meaning
   * - ``mdio_start``
     - in
     - 1
     - pulse: start a frame, ignored while busy
   * - ``mdio_read``, ``mdio_phy``, ``mdio_register``, ``mdio_write_data``
     - in
     - 1, 5, 5, 16
     - the frame, taken with ``mdio_start``
   * - ``phy_reset_request``
     - in
     - 1
     - pulse: hold the PHY in reset for 10 ms
   * - ``mdio_busy``
     - out
     - 1
     - a frame is running, from three cycles after ``mdio_start``: the
       request passes two input registers, the first by the engine. It
       falls one cycle after the last bit of the frame.
   * - ``mdio_read_data``
     - out
     - 16
     - data of the last read, updated at the edge at which ``mdio_busy``
       falls
   * - ``phy_in_reset``
     - out
     - 1
     - ``phy_reset_n`` is low, not read by the engine (``PHY_CONTROL``
       reads 0)

A frame has 64 bits: 32 ones of preamble, ST 01, OP 10 for a read or 01 for
a write, the PHY and register addresses, the turnaround and 16 data bits,
most significant bit first. MDC runs only during a frame and is low in the
first half of each bit. MDIO changes as MDC falls, so the PHY sees 256 ns of
setup and hold. A read releases MDIO from the first turnaround bit to the end
of the frame. Each read bit is taken from ``sync_bits`` at the edge at
which MDC rises on the pin, so the pad was sampled two ``sram_clk`` cycles
earlier, 496 ns after the previous rising edge. That leaves 196 ns after the 300 ns that clause 22
allows the PHY.
MDIO is released between frames, so the board needs its pull-up, and a read
of a missing PHY gives 0xFFFF.

MDC, the MDIO output, its enable and ``phy_reset_n`` leave I/O cell
registers loaded from their fabric registers, so each pin changes one
``sram_clk`` cycle after its fabric register and nothing but the route lies
between the frame logic and the pads. From 31ffeab to 7e5b3a5 the I/O cell
registers took the fabric registers' next values, and the placement of 7e5b3a5 put
the next-state LUTs 160 tiles from the MDIO pads (runs/2026-12-22-c). The
read sample is taken from a register that follows the fabric MDC rise by
one cycle, so it keeps its place against the pin's MDC. ``phy_in_reset``
follows the fabric register of ``phy_reset_n`` by one cycle, as the pin
does. ``mdio_busy`` and
``mdio_read_data`` are output registers loaded from the frame registers
through one gate at most (``mdio_busy`` is the frame flag or a start in the
input register), because a register with logic ahead of it could be placed
by the engine at the far end of the die (run 2026-12-21-h).

The MDC rise and fall strobes are registers set one cycle ahead from the
divider (at divider values 30 and 62 of a running frame), and the frame
shift register, the bit count, the divider and the read flag take the
request in every cycle in which no frame runs, not only on the start. The
frame register is therefore loaded through one gate from registers: the
strobes, the frame flag and the request's input registers. In run
2026-12-22-d the placer put a frame register bit by the engine in row 2 and
the divider by the MDIO pads in row 93, and the path from the divider
through the MDC logic across the die to that bit limited ``sram_clk`` on
seeds 3 and 4. The unit testbench compares both strobes with the divider in
every cycle. Out of context at 989f5ae (``syn/ooc_flash.sh``, seeds 1 to 3
at 167 MHz) the MDIO master reaches 269.3, 276.8 and 257.5 MHz, against
230.3 to 242.8 MHz at 3ed2ba4, and in run 2026-12-22-e no seed's worst
``sram_clk`` path, the one path per clock that nextpnr reports, runs through
the MDIO master (runs/2026-12-22-e).

The PHY reset count is a parameter (``RESET_CYCLES``, 1,250,000 for 10 ms)
so that testbenches can shorten it. A request during a reset starts the
10 ms again. The count and ``phy_reset_n`` have initial values only (the
I/O cell register of ``phy_reset_n`` is cleared at configuration, and the
count starts one short so that the pin, a cycle behind, is also low for
exactly ``RESET_CYCLES`` after configuration), while
the frame logic and the input registers are reset with ``sram_clk``. A reset
in the middle of a frame stops MDC low and releases MDIO at once, through
the clear and preset of their I/O cell registers. The flash data input
registers have no reset: a sample is used only while a read shifts in.

Links between units
-------------------

Apart from the two links listed at the end of this section, each
``sram_clk`` signal between the engine and another unit leaves a register in
the sending unit and enters a register in the receiving one, with nothing
between them but the route. The receiving register sits by the
logic that uses the signal, so the long wire between the top and the bottom
of the die is always register to register. A sender's port register can
still be placed anywhere on the route, so the logic ahead of it is kept
short: the port registers of ``flash_spi`` and ``mdio_master`` and the
engine's registers toward them are loaded through at most three LUTs, and
``mdio_busy`` and ``mdio_read_data`` through one at most. The table gives
the register at each end, by instance and signal name.

.. list-table::
   :header-rows: 1

   * - Link
     - Signals
     - Register in the sender
     - Register in the receiver
   * - engine to ``flash_spi``
     - ``flash_op_valid``, ``flash_op``, ``flash_op_address``,
       ``flash_op_count``
     - ``u_host_engine`` ``flash_op_valid``, ``flash_op``,
       ``flash_op_address``, ``flash_op_count``
     - ``u_flash_spi`` ``op_valid_near``, ``op_near``, ``address_near``,
       ``count_near`` (then ``op_valid_in``, ``op_in``, ``address_in``,
       ``count_in``)
   * - 
     - ``flash_write_valid``, ``flash_write_data``, ``flash_reboot``,
       ``flash_fallback``
     - ``u_host_engine``, same names
     - ``u_flash_spi`` ``write_valid_in``, ``write_data_in``, ``reboot_in``,
       ``fallback_in``
   * - ``flash_spi`` to engine
     - ``op_ready``, ``write_request``, ``read_valid``, ``read_data``,
       ``op_done``, ``op_failed``, ``op_busy``
     - ``u_flash_spi``, same names
     - ``u_host_engine`` ``op_ready_seen``, ``write_request_seen``,
       ``read_valid_seen``, ``read_data_seen``, ``op_done_seen``,
       ``op_failed_seen``, ``op_busy_seen``
   * - engine to ``mdio_master``
     - ``mdio_start``, ``mdio_read``, ``mdio_phy``, ``mdio_register``,
       ``mdio_write_data``
     - ``u_host_engine``, same names
     - ``u_mdio_master`` ``start_near``, ``read_near``, ``phy_near``,
       ``register_near``, ``write_data_near`` (then ``start_in`` and so on)
   * - 
     - ``phy_reset_request``
     - ``u_host_engine`` ``phy_reset_request``
     - ``u_mdio_master`` ``reset_request_in``
   * - ``mdio_master`` to engine
     - ``mdio_busy``, ``mdio_read_data``
     - ``u_mdio_master``, same names
     - ``u_host_engine`` ``mdio_busy_seen``, ``mdio_data_seen``
   * - engine to ``mac_rx``
     - ``rx_read_addr``
     - ``u_host_engine`` ``rx_read_addr``
     - ``u_mac_rx`` ``read_offset``
   * - ``mac_rx`` to engine
     - ``rx_frame_valid``, ``rx_frame_length``, ``rx_read_data``,
       ``rx_counts``
     - ``u_mac_rx`` ``rx_frame_valid``, ``rx_frame_length``, ``read_data``,
       the five receive counts
     - ``u_host_engine`` ``frame_valid_seen``, ``frame_length_seen``,
       ``byte_seen``, ``counts_seen``
   * - engine to ``mac_tx``
     - ``tx_write``, ``tx_write_addr``, ``tx_write_data``
     - ``u_host_engine``, same names
     - the write port registers of the transmit buffer's block RAM
   * - 
     - ``tx_start``, ``tx_start_addr``, ``tx_length``
     - ``u_host_engine``, same names
     - ``u_mac_tx`` ``start_in``, ``start_addr_in``, ``length_in``
   * - ``mac_tx`` to engine
     - ``tx_busy``
     - ``u_mac_tx`` ``tx_busy``
     - ``u_host_engine`` ``tx_busy_seen``
   * - engine to ``host_port``
     - ``cmd_valid``, ``cmd_write``, ``cmd_space``, ``cmd_addr``,
       ``cmd_wdata``
     - ``u_host_engine``, same names
     - ``u_host_port`` ``in_valid``, ``in_write``, ``in_space``, ``in_addr``,
       ``in_wdata``
   * - ``host_port`` to engine
     - ``cmd_ready``, ``rsp_valid``, ``rsp_data``, ``rsp_status``
     - ``u_host_port``, same names
     - ``u_host_engine`` ``cmd_ready_seen``, ``rsp_valid_seen``,
       ``rsp_data_seen``, ``rsp_status_seen``
   * - engine to fail logger
     - ``fail_read_request``, ``fail_read_rewind``, ``fail_read_confirm``
     - ``u_host_engine``, same names
     - ``u_fail_logger`` ``request_in``, ``rewind_in``, ``confirm_in``
   * - fail logger to engine
     - ``record_valid``, ``record``, ``records_freed``, ``records_held``,
       ``overflow``, ``dropped``
     - ``u_fail_logger``, same names (``record`` from the block RAM output
       registers, the others copies of ``freed_count``, ``held_count``,
       ``overflow_seen`` and ``dropped_seen``)
     - ``u_host_engine`` ``record_valid_seen``, ``record_seen``,
       ``freed_seen``, ``held_seen``, ``overflow_seen``, ``dropped_seen``

The registers lengthen these loops, and the contracts at the ports moved
with them:

- ``rx_read_data`` is the byte at ``rx_read_addr`` three cycles earlier,
  and the engine uses it four cycles after it sets the address. Its fetch
  and header read-back pipelines have two more stages for that.
- ``tx_busy`` rises two cycles after ``tx_start``.
- The engine waits four cycles, not three, after freeing a frame before it
  looks at ``rx_frame_valid`` and ``tx_busy`` again.
- A fail record leaves the fail logger three cycles after
  ``fail_read_request`` (input register, block RAM read, output register)
  and enters the engine's register at the fourth edge. The engine therefore
  spends four cycles in FAIL_WAIT, FAIL_SETTLE, FAIL_ARRIVE and FAIL_LATE
  before FAIL_CHECK looks at ``record_valid_seen``.
- ``records_freed`` moves three cycles after ``fail_read_confirm`` (input
  register, ``freed_count``, output register) and reaches ``freed_seen`` at
  the fourth edge. The confirm leaves EXECUTE, and FAIL_INDEX takes the first
  index five states later, after VALIDATE, DISPATCH, FAIL_REWIND and
  FAIL_FREED, which is the first cycle in which ``freed_seen`` holds it.
- ``mdio_busy`` falls one cycle after the frame ends, with
  ``mdio_read_data`` updated at the same edge.
- A ``host_port`` command is a one-cycle pulse of ``cmd_valid`` (Units and
  their ports, Host port). The engine enters ACCESS with ``cmd_pending`` set
  and raises ``cmd_valid`` at the next edge if ``cmd_ready_seen`` is high, or
  two edges after ``cmd_ready`` rises if it is not. Before, ``cmd_valid``
  rose at the edge that entered ACCESS and was taken at the next one.
  ``host_port`` now takes the pulse into its input registers at the edge
  after it rises and decodes it one edge later, which is where it used to
  take and decode a command, so the port adds no cycle. Every register
  access and every word of an SRAM burst thus takes one ``sram_clk`` cycle
  (8 ns) more in the engine, 2.05 us for a burst of 256 words.
  ``cmd_ready`` rises at the edge that raises ``rsp_valid``, so the engine
  never waits for it after an answer, and it stays high for up to two cycles
  after a pulse, which is harmless because the next command waits for the
  answer.

Two links still have logic at the receiving end. Neither limited a seed of
runs 2026-12-21-h or 2026-12-22-e, and each joins units that sit side by
side at the top of the die. Floorplan, Links between units, gives why each
is left as it is.

- ``rx_frame_done`` enters the free logic of ``mac_rx`` through one gate. A
  free must be applied whole at an ``sram_clk`` reset, and a register
  between the engine and ``mac_rx`` would let the reset fall between the two,
  so that a frame the engine had freed would be offered again.
- ``mem_valid``, ``mem_write``, ``mem_addr`` and ``mem_wdata`` from
  ``host_port`` enter the issue logic of the pattern memory, and its
  ``host_ready`` is one gate from a register, so the SRAM write handshake
  between ``host_port`` and the pattern memory is not registered at either
  end.

The register handshake between ``host_port`` and the register block is a
crossing to ``ctl_clk`` (Crossings, and Units and their ports, Host port).
Its request, address and data leave ``host_port`` registers and are taken
after the synchronized request, and the read value is held until the
synchronized acknowledge.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronizer
   * - receive commit pointer
     - rx
     - sram
     - held register and four-phase handshake
   * - receive read pointer
     - sram
     - rx
     - held register and four-phase handshake
   * - receive counters
     - rx
     - sram
     - Gray-coded counters, ``sync_bits``, returned to binary in two stages
   * - receive buffer data
     - rx
     - sram
     - block RAM, read only behind the published commit pointer
   * - ``slot_id``, ``phy_mdio``
     - pins
     - sram
     - ``sync_bits``
   * - ``sram_clk`` and ``rx_clk`` resets of the host units
     - sram, rx
     - sram, rx
     - synchronous assertion two cycles after the domain reset

The request and acknowledge of each handshake pass through ``sync_bits``.
A held register is taken two receiving cycles after its request rises and
is not changed again until the acknowledge has fallen, so every path from it
is bounded only by a receiving period. In the out-of-context runs the
longest of them is 1.20 ns.

RGMII budgets
-------------

We take the receive clock-to-data delay from the PHY's internal receive
delay, with no ``DELAYG``, and leave the transmit clock edge-aligned for the
PHY's internal transmit delay. Both delays must be enabled in the PHY by
its strapping (PHY management). Figures marked
assumed are PHY or board values to be confirmed against the chosen parts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clock period, 125 MHz
     - 8.0 ns
     - RGMII
   * - clock duty cycle
     - 45 to 55 %, shortest half 3.6 ns
     - RGMII v2.0, assumed
   * - data to clock skew leaving the PHY, TskewT
     - -0.5 to +0.5 ns
     - RGMII v2.0, assumed
   * - PHY internal receive delay, D
     - 1.2 to 2.0 ns
     - assumed
   * - board skew of each data trace to its clock
     - -0.1 to +0.1 ns
     - assumed
   * - LVCMOS25 input buffer, pad to fabric
     - 0.826 to 0.876 ns
     - Trellis database, speed 8
   * - LVCMOS25 output buffer, fabric to pad
     - 1.736 to 1.766 ns
     - Trellis database, speed 8
   * - ``IDDRX1F`` setup and hold
     - 0.305 and 0.197 ns
     - Trellis database, speed 8
   * - ``ODDRX1F`` clock to output
     - 0.739 to 0.743 ns
     - Trellis database, speed 8
   * - ``rgmii_rxc`` buffer to its ``DCCA``
     - 0.25 ns
     - nextpnr, routed
   * - ``DCCA`` and global network to the ``IDDRX1F`` and ``ODDRX1F`` clocks
     - 0 ns
     - nextpnr, routed (not modelled)
   * - data buffer to ``IDDRX1F``
     - 0.05 ns
     - nextpnr, routed

The routed figures are the same on all three seeds of the out-of-context
run, which places every RGMII pad on its pin.

Receive
~~~~~~~

At the ``IDDRX1F`` the clock is later than the data by X, the clock path
less the data path. With both pads' input buffers at their extremes, X is
0.15 to 0.25 ns. Counted from the edge that launches a nibble in the PHY,
the sampling edge falls at D + X plus the board skew, between 1.25 and
2.35 ns. The nibble is valid from 0.5 ns after its launch to 0.5 ns before
the next launch, which comes 3.6 ns later at the shortest half period.

.. list-table::
   :header-rows: 1

   * - Case
     - Setup margin
     - Hold margin
   * - PHY internal delay, no ``DELAYG``
     - 1.25 - 0.5 - 0.305 = 0.445 ns
     - 3.1 - 2.35 - 0.197 = 0.553 ns
   * - PHY delay off, no ``DELAYG``
     - 0.05 - 0.5 - 0.305 = -0.755 ns
     - 3.1 - 0.35 - 0.197 = 2.553 ns

With the PHY delay off the clock is far too early, and a ``DELAYG`` on the
data only moves the data later still, so it cannot help. The internal delay
is therefore used.

The open models carry no delay for the global clock network, so the real
clock reaches the cells later than routed, by some E. The budget holds for E
up to the hold margin, 0.553 ns. If a board shows more, ``DELAY_STEPS`` of
``rgmii_rx`` delays the five data inputs by a fixed number of steps, each
assumed to be 25 ps, and about E / 25 ps steps bring the margins back to
those above. The 127 steps of ``DELAYG`` cover E up to about 3.7 ns. The
cell's own delay at 0 steps is not in the models either. Turning the PHY's
receive delay off instead would suit an E from 0.755 to 2.553 ns with no
``DELAYG``.

Transmit
~~~~~~~~

``rgmii_txc`` and the data leave six ``ODDRX1F`` cells on the same global
clock at one bank edge, so their spread at the pads is that of the cell and
of the output buffer, 0.034 ns. With the assumed board skew the PHY sees
the clock within 0.134 ns of its data edges, against the 0.5 ns that RGMII
allows its transmitter, which leaves 0.366 ns on each side. The PHY's
internal transmit delay then places its sampling edge inside the data. The
clock's duty cycle is that of ``sram_clk`` from PLL C.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - logic
     - 3,000 LUTs in the unit table, about 2,500 to 2,850 estimated: receive
       MAC and counters 500, receive read side 60, transmit MAC 260, engine
       1,300 to 1,500, flash 350, MDIO 100
   * - block RAM
     - 4 DP16KD (receive 2, transmit 2) of the 8 in the unit table
   * - out of context
     - 167 MHz on ``rx_clk`` and ``sram_clk`` on three seeds
   * - MAC units as synthesized
     - 520 LUT4, 169 CCU2C, 967 flip-flops, 4 DP16KD, 5 ``IDDRX1F``,
       6 ``ODDRX1F``
   * - MAC out of context, seeds 1 to 3
     - ``rx_clk`` 179.5 to 202.3 MHz, ``sram_clk`` 181.8 to 185.9 MHz,
       worst hold slack 0.083 ns (3089024); with the link registers of
       31ffeab, at 3ed2ba4: ``rx_clk`` 175.0 to 191.9 MHz, ``sram_clk``
       174.0 to 194.8 MHz
