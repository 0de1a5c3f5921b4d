Host protocol
=============

The host controls the board over gigabit Ethernet with a request and response
protocol of our own, carried in UDP over IPv4. The host sends one request at a
time and waits for its response, resending the same frame when it times out.
Every request carries a session and a sequence number, and the board executes
a request only once, in order, even when frames are lost, duplicated, delayed
or reordered, or when the protocol engine is reset. A host may also keep
several requests in flight (Sequence rules, Requests in flight).

Addresses
---------

Each board takes its addresses from a fixed prefix and the 4-bit backplane
slot ID ``s``:

.. list-table::
   :header-rows: 1

   * - Address
     - Value
   * - MAC
     - ``02:50:53:00:00:0s`` (locally administered)
   * - IPv4
     - ``192.168.80.(16 + s)``
   * - UDP port
     - 20563 (0x5053)

The board answers ARP requests for its own IPv4 address with an ARP reply
from its MAC and ignores all other ARP traffic. It never sends an ARP request,
because every response goes to the source MAC, IPv4 address and UDP port of
the request it answers.

A received frame is dropped without any answer when its FCS is wrong, when it
is not addressed to the board's MAC (or is broadcast and not ARP), when it is
neither ARP nor IPv4, or when the IPv4 header has options, is fragmented, has
a wrong checksum, or does not carry UDP to the board's address and port.
Requests with a wrong magic number or version, or shorter than the header or
their length field, are dropped as well. Responses carry a UDP checksum of 0.

Frame layout
------------

The UDP payload starts with a 12-byte header, followed by up to 1,460 bytes of
payload. All fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Request
     - Response
   * - 0
     - 2
     - magic
     - 0x5053
     - 0x5053
   * - 2
     - 1
     - version
     - 1
     - 1
   * - 3
     - 1
     - command
     - command code
     - echoed
   * - 4
     - 2
     - session
     - host's session, 0 when not known
     - echoed
   * - 6
     - 2
     - sequence
     - request number
     - echoed
   * - 8
     - 2
     - status
     - 0
     - status code
   * - 10
     - 2
     - length
     - payload bytes
     - payload bytes
   * - 12
     - length
     - payload
     - per command
     - per command or status

Commands
--------

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Request payload
     - Response payload
   * - 0x01
     - register read
     - address (4)
     - value (4)
   * - 0x02
     - register write
     - address (4), value (4)
     - none
   * - 0x03
     - SRAM write burst
     - word address (4), count n (2), zero (2), n words
     - none
   * - 0x04
     - SRAM read burst
     - word address (4), count n (2), zero (2)
     - n words
   * - 0x05
     - fail-buffer read
     - most records m (2), zero (2)
     - first record index (4), count k (2), flags (2), dropped records (4),
       k records
   * - 0x06
     - flash command
     - operation (1), zero (1), byte count (2), flash address (4), data
     - data of a read, status register of a status read, otherwise none
   * - 0x07
     - status
     - none
     - status block

An SRAM word takes 5 bytes on the wire: parity bits 35:32 in the low four bits
of the first byte, with the upper four bits zero, then data bits 31:0. The host
computes the parity, so a test can write a word with a wrong parity bit. A
burst has 1 to 256 words.

A fail-buffer read returns at most 64 records and at most ``m``. Each record
takes 18 bytes, holding bits 143:0 of the record described in Data formats,
Fail record, with bits 143:136 first. The first record index counts the records read since arm, so the
host can tell that nothing is missing. Flag bit 0 is the fail-buffer overflow
flag, and the dropped count counts records lost to the overflow. A read that
finds no record left is answered OK with ``k`` = 0. Its first record index is
then the number of records confirmed since arm, which is the index of the
next record to be stored, and its flags and dropped count are those of any
other read.

.. list-table::
   :header-rows: 1

   * - Flash operation
     - Effect
   * - 0
     - read up to 1,024 bytes
   * - 1
     - program one page of up to 256 bytes
   * - 2
     - erase one sector
   * - 3
     - read the flash status register
   * - 4
     - check the second slot (Image slots), then pulse PROGRAMN after the
       response has been sent

Program and erase return as soon as the flash has accepted the command, and the
host polls operation 3 until the flash is no longer busy.
A full 4 MB slot check takes about 268 ms, so the host waits at least 0.3 s
before resending operation 4.

Image slots
~~~~~~~~~~~

The flash holds 16 MB in two image slots of 4 MB and unused space above
them. The device always configures from address 0 at power-up, so the first
slot holds the fallback image, which the factory writes by JTAG and which
is never rewritten in the field. The second slot takes a field upgrade
through flash operations 1 and 2.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Content
   * - 0x000000 to 0x3FFFFF
     - fallback image, packed with the boot address 0x400000. Program and
       erase are refused here with BAD_ADDRESS, reads are served
   * - 0x400000 to 0x7FFFEF
     - second image, packed with the boot address 0, at most 0x3FFFF0 bytes
   * - 0x7FFFF0 to 0x7FFFFF
     - second slot descriptor: magic 0x504D5349, image length in bytes, CRC-32
       of the image (the Ethernet polynomial and bit order, as zlib's
       ``crc32``), each big-endian, and four unused bytes
   * - 0x800000 to 0xFFFFFF
     - not used

An uncompressed bitstream of the LFE5U-85F takes 1,927,725 bytes with the
comment header that ecppack writes, and a compressed one less, so each image
fits its slot with more than 2 MB to spare, and both slots together take
half of the flash.

Operation 4 reads the descriptor and then the whole image, and passes only
if every one of these holds:

- the magic is 0x504D5349;
- the length is at least 1,024 and at most 0x3FFFF0 bytes;
- the CRC-32 of the image's bytes equals the descriptor's CRC;
- the device ID command of an ECP5 bitstream for this device, the bytes
  E2 00 00 00 41 11 30 43 (``VERIFY_ID`` and the IDCODE 0x41113043 of the
  LFE5U-85F), starts within the image's first 1,024 bytes;
- the image's last eight bytes are 5E 00 00 00 FF FF FF FF, the end of
  configuration command and its padding that close every ECP5 bitstream, so
  an image cut short, whose descriptor was written for the bytes that were
  programmed, is refused.

A check that fails is answered FLASH_FAILED and pulses nothing. The device
ID and the end bytes are read from the flash in the same pass as the CRC, so
the check takes no longer than before.

The status block:

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - run state
   * - 1
     - 1
     - abort cause
   * - 2
     - 2
     - fail records held, the unconfirmed ones included (Interface, Fail
       buffer)
   * - 4
     - 4
     - fail records dropped
   * - 8
     - 2
     - flags: bit 0 fail overflow, bit 1 reference present, bit 2 ready (run
       state 2)
   * - 10
     - 2
     - image: 0 for release 1.0 at flash address 0, 1 for an image of the
       second slot (this release, or the upgrade)

Status codes
------------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - executed
   * - 1
     - STALE_SESSION
     - session is not the current one
   * - 2
     - BAD_SEQUENCE
     - number is neither the last one nor the next
   * - 3
     - BAD_COMMAND
     - unknown command or flash operation
   * - 4
     - BAD_LENGTH
     - length does not fit the command
   * - 5
     - BAD_ADDRESS
     - address or count outside the register map, SRAM or flash
   * - 6
     - RUN_ACTIVE
     - a write of ``START_ADDR`` or ``PRIORITY``, an arm, an SRAM write burst
       or a reboot (flash operation 4), refused while a run is armed, ready
       or running (Interface, Registers and Where requests meet)
   * - 7
     - FLASH_FAILED
     - flash did not respond, or the second slot failed its check (Image
       slots)
   * - 8
     - FLASH_BUSY
     - the flash is still programming or erasing, nothing was sent to it
   * - 9
     - NO_REFERENCE
     - an arm refused outside a run because the reference is not good or a
       PLL is unlocked
   * - 10
     - BAD_VALUE
     - a write of ``START_ADDR`` or ``PRIORITY`` with a bit set above its
       field, refused and not truncated

The payload of STALE_SESSION and BAD_SEQUENCE is the current session (2 bytes)
and the number the board expects next (2 bytes).

Sequence rules
--------------

The board keeps a session number ``S``, the last executed number ``L`` and the
kept response ``K``, which is the whole response to request ``L``. A request
in session ``S`` is handled as follows:

- With number ``L + 1`` (modulo 2^16) the request is executed, its response is
  sent and kept as the new ``K``, and ``L`` becomes its number.
- With number ``L`` while ``K`` is valid, ``K`` is sent again and nothing is
  executed.
- With any other number the request is refused with BAD_SEQUENCE.

A request with any other session is refused with STALE_SESSION. Refusals are
neither executed nor kept and change nothing on the board. A request in the
current session with the next number that fails its own checks (BAD_COMMAND,
BAD_LENGTH, BAD_ADDRESS, RUN_ACTIVE, FLASH_FAILED, FLASH_BUSY, NO_REFERENCE,
BAD_VALUE) counts as
executed. It consumes its number, and its error response is kept like any
other.

The host works like this:

- It starts with session 0, which is never current, so its first request is
  refused with the current session and the expected number, and it takes both.
- It sends one request and resends the identical frame on every timeout.
- It accepts a response only when the echoed session and number are those of
  its outstanding request, and drops every other response.
- After an OK it moves to its next operation with the next number.
- On STALE_SESSION for its outstanding request it takes the new session and
  number and issues the interrupted operation again as a new request, but only
  if running it twice is harmless. SRAM reads and writes, fail-buffer reads,
  status, and register reads and writes other than those below are harmless.
  A write of ``CONTROL`` (arm, abort, soft resets) and a read of ``STATUS``,
  whose bit 8 is cleared by reading, are not: the host reads ``STATUS`` and
  ``ABORT_CAUSE`` instead to learn what happened, and takes STALE_SESSION
  after a write of the ``sram_clk`` soft reset as its completion. Before a
  flash operation is issued again, the host reads the flash status, and after
  operation 4 it reads the status block to see which image runs.
- While the host keeps one request in flight, BAD_SEQUENCE never answers its
  outstanding request. A host that receives one has lost step with the board
  and starts again with session 0.

A delayed copy of a request must not arrive after 65,535 later exchanges,
because its number then matches ``L + 1`` again. Since the host waits for each
response, that is 65,535 round trips.

Requests in flight
~~~~~~~~~~~~~~~~~~

A host may send further requests before the earlier ones are answered,
numbered one after the other. The board still executes them one at a time in
the order of their numbers and answers each in turn. The engine frees a
received frame only once it has handled it, so the requests in flight, the
one being executed included, must fit in the receive buffer together with any
other frame that reaches the board's MAC. The buffer holds 4,095 bytes, and a
frame takes its length without the FCS plus 2 bytes:

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes in the buffer
     - Frames that fit
   * - register read, status or fail-buffer read (60 bytes)
     - 62
     - 66
   * - register write (62 bytes)
     - 64
     - 63
   * - SRAM write burst of 256 words (1,342 bytes)
     - 1,344
     - 3
   * - largest frame (1,514 bytes)
     - 1,516
     - 2

A frame that finds no room is dropped, and the host sends it again on its
timeout.

With several requests in flight, a loss or a reordering can bring a request
to the board ahead of its turn, and BAD_SEQUENCE then answers a request of a
single host. The host reads the expected number in the payload:

- If it is the number of an earlier request that is still outstanding, the
  refused request has not run. The host sends it again once the earlier
  request has been answered, and resends the earlier one on its timeout as
  usual.
- If it lies beyond the refused request, that request ran and a later one has
  run since, so its response is lost for good. The host treats the operation
  as one interrupted by STALE_SESSION and issues it again as a new request
  only if running it twice is harmless.

A request confirms the fail records of every response before it, whether the
host received that response or not (Fail records). The records of a lost
fail-buffer read response are then gone, and only the first record index of
the next read shows the gap. A host with requests in flight therefore sends
nothing behind a fail-buffer read or a read of ``STATUS`` until its response
has arrived, because what these responses carry cannot be had again.

Resets
------

A reset of the protocol engine is any reset of ``sram_clk``. It sets ``L`` to
0, clears ``K`` and advances ``S`` by one, skipping 0. The session register is
outside every domain reset. At configuration it is loaded from a 16-bit
counter that runs on ``sram_clk`` until the first frame reaches the engine,
and it is never 0, so a reconfigured board is unlikely to reuse the session
that a host still has in flight.

An operation whose response was lost before a reset may therefore run once in
the old session and once in the new one, never twice in one session.

Fail records
------------

Records sent in a fail-buffer read response stay in the fail buffer until the
host confirms that response. The confirmation is the execution of the next
number in the same session, and the records are freed just before that request
runs. A repeat of the last number is answered from ``K``, so it carries the
same records, and the host receives each record once within a session.

A reset of the protocol engine keeps the fail buffer, its pointers, the count
of records freed since arm, its overflow flag and its dropped count, because they sit outside the ``sram_clk``
reset and are cleared only on arm. Records that were sent but not yet
confirmed are therefore sent again in the first fail-buffer read of the new
session, and the host discards the ones whose record index it already holds.
The message model (Protocol models) covers this rule.
