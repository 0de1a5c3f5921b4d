Data formats
============

Pattern memory word
-------------------

Pattern memory is a 2M x 36 synchronous SRAM. A word holds 32 data bits and
four parity bits, one per byte, with odd parity.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31:0
     - data
   * - 32 + i
     - parity of data byte i (bits 8i+7:8i), set so that the nine bits hold an
       odd number of ones

An all-zero word therefore fails its check on every byte. The SRAM controller
counts parity errors on every word it prefetches. The expander checks the word
again when it executes it, and only that check aborts a run.

Command set
-----------

Each expander runs a program that starts at its start address register and
continues word by word. The opcode is data bits 31:28. Every command starts at
the expander's cursor ``T``, a 48-bit time in pin ticks that starts at 0 on
arm and only grows.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Effect
   * - 0x1
     - ``VEC``
     - 27:26 group ``g``, 25 hold, 24 zero, 23:0 eight 3-bit pin codes
     - Pin ``8g+k`` takes code bits ``3k+2:3k``. Drives are emitted at ``T``
       for k = 0 to 7, then strobes at ``T + SOFF`` for k = 0 to 7. Without
       hold, ``T += PERIOD`` afterwards.
   * - 0x2
     - ``EDGE``
     - 27:23 pin, 22 kind (0 drive, 1 strobe), 21:20 value, 19:0 advance
     - One event at ``T`` with the given value, then ``T += advance``.
   * - 0x3
     - ``WAIT``
     - 27:0 ticks
     - ``T += ticks``.
   * - 0x4
     - ``SET``
     - 27:24 select, 23:0 value
     - Writes an expander register (see below).
   * - 0x5
     - ``LOOP``
     - 27:16 body length ``L`` (1 to 4095), 15:0 count ``N`` (1 to 65535)
     - The ``L`` words after this one run ``N`` times in all.
   * - 0x6
     - ``SER``
     - 27:26 protocol (0 SPI, 1 I2C, 2 UART), 25 check, 24 start, 23 stop,
       22:16 zero, 15:8 expected byte, 7:0 data byte
     - One serial-bus byte, expanded as given under Serial transactions.
   * - 0x7
     - ``END``
     - 27:0 zero
     - The program is finished. Every guarantee goes to the maximum time.
   * - 0x8
     - ``MATCH``
     - 27:26 group ``g``, 25 abort on timeout, 24 zero, 23:0 eight 3-bit
       match codes
     - Compares pins of group ``g`` with expected levels and waits for a
       match, as given under Match loops.

Every other opcode (0x0 and 0x9 to 0xF) is a program error. The field marked
zero is not checked.

Pin codes of ``VEC``:

.. list-table::
   :header-rows: 1

   * - Code
     - Event
   * - 0
     - none
   * - 1
     - drive 0
   * - 2
     - drive 1
   * - 3
     - release (drive enable low)
   * - 4
     - strobe, expect low
   * - 5
     - strobe, expect high
   * - 6
     - strobe, expect mid
   * - 7
     - program error

Expander registers written by ``SET``. All are zero after arm.

.. list-table::
   :header-rows: 1

   * - Select
     - Register
     - Meaning
   * - 0
     - ``PERIOD``
     - vector period in ticks
   * - 1
     - ``SOFF``
     - strobe offset of ``VEC`` in ticks
   * - 2
     - ``BITP``
     - serial bit period ``P`` in ticks
   * - 3
     - ``SPINS``
     - 4:0 clock pin, 9:5 data-out pin, 14:10 data-in pin
   * - 4
     - ``MLIMIT``
     - retries of a ``MATCH`` after its first compare
   * - other
     -
     - program error

Program errors
--------------

An expander stops with a program error, and the run aborts, on an undefined
opcode, a ``VEC`` pin code of 7, an ``EDGE`` value of 0, a ``SET`` select
above 4, a ``MATCH`` code other than 0, 4, 5 and 6, a ``MATCH`` with every
code 0, a ``SER`` protocol of 3, a ``LOOP`` with ``L`` or ``N`` of zero, a
``LOOP`` inside a loop body, and an event whose time is earlier than the last
event that the expander wrote to the same group. The last rule is checked per
group because each group has its own tree input and only per-group order
matters to a tree. The error records the expander and the word address.

Loops
-----

A loop body of 256 words or fewer is replayed from the prefetch ring. The ring
keeps the body's words until the last pass begins. A longer body is fetched
again from pattern memory at the start of every pass after the first, through
the redirect handshake. Loops do not nest.

Match loops
-----------

``MATCH`` waits until pins of one group show expected levels. Its codes are
those of ``VEC`` for pin ``8g+k`` in bits ``3k+2:3k``, where 0 leaves the pin
out of the compare and 4, 5 and 6 expect low, high and mid. A pin matches
when a strobe with the same expectation would pass (Comparator result), and
the compare matches when every pin with a nonzero code matches.

With the cursor at ``T`` when ``MATCH`` starts, the match delay ``R`` from
``MATCH_DELAY`` and the retry limit ``M`` from ``MLIMIT``, compare ``j``
takes the comparator levels of tick ``S_j = T + jR`` for ``j`` = 0 to ``M``.

* When compare ``j`` matches, the cursor becomes ``T + (j + 1)R`` and the
  program goes on with the next word.
* When compare ``M`` does not match and bit 25 is 0, a match-timeout record
  is written to the fail buffer (Fail record), the cursor becomes
  ``T + (M + 1)R`` and the program goes on.
* When compare ``M`` does not match and bit 25 is 1, the expander stops with
  a match timeout and the run aborts (Interface, Match waits).

A compare is not a strobe. It makes no fail record of its own, counts in no
fail counter and takes nothing from the per-pin FIFOs, so an ordinary strobe
on the same pin at the same tick is compared and logged as usual. While
compare ``j`` is pending the expander's guarantee is at least
``T + (j + 1)R``, and it writes no event before the result has returned.

The assembler refuses a program whose ``R`` is below the minimum of Later
release, Match delay, for any ``MATCH`` and any number of retries up to its
limit.

Serial transactions
-------------------

``SER`` uses ``BITP`` as ``P``, with ``H = floor(P/2)`` and
``Q = floor(P/4)``. The clock pin is ``C``, data out ``D`` and data in ``I``
(from ``SPINS``). Events are emitted in the order listed, which is time order.
``e`` is the expected byte and ``d`` the data byte.

SPI, mode 0, most significant bit first. For bit ``i`` from 0 to 7, with
``t = T + iP``, ``b = d[7-i]``:

1. ``t``: drive ``D`` to ``b``
2. ``t``: drive ``C`` to 0
3. ``t + H``: drive ``C`` to 1
4. ``t + H``: strobe ``I``, expect high if ``e[7-i]`` else low (only with check)

then ``T + 8P``: drive ``C`` to 0, and ``T += 8P``. Start and stop are ignored.

I2C, byte write, open drain. Drive 0 pulls low and release lets the line
float high. With start set, a start condition takes one period first:
``T``: release ``D``, ``T``: release ``C``, ``T + Q``: drive ``D`` to 0, and
``T += P``. Then nine slots ``j`` = 0 to 8 at ``t = T + jP``; slots 0 to 7 send
``d[7-j]`` and slot 8 is the acknowledge, which sends 1:

1. ``t``: drive ``C`` to 0
2. ``t + Q``: drive ``D`` to 0 for a 0 bit, release it for a 1 bit
3. ``t + 2Q``: release ``C``
4. slot 8 with check only, ``t + 3Q``: strobe ``I``, expect low

then ``T += 9P``. With stop set, a stop condition takes one more period:
``T``: drive ``C`` to 0, ``T + Q``: drive ``D`` to 0, ``T + 2Q``: release
``C``, ``T + 3Q``: release ``D``, and ``T += P``. The expected byte is unused.

UART, 8N1, least significant bit first. The frame is a 0 start bit, ``d[0]``
to ``d[7]``, and a 1 stop bit. For slot ``j`` from 0 to 9, ``t = T + jP``:

1. ``t``: drive ``D`` to frame bit ``j``
2. ``t + H``: strobe ``I`` for the same slot of the expected frame (start 0,
   ``e[0]`` to ``e[7]``, stop 1), expect high or low (only with check)

then ``T += 10P``. Start and stop are ignored.

Event
-----

An event is what an expander emits and a merge tree orders. In a tree input
FIFO (72 bits wide) it has this layout, and bits 71:58 are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - time in pin ticks
   * - 51:48
     - expander index (0 to 11)
   * - 54:52
     - pin within the group (pin number modulo 8)
   * - 55
     - kind, 0 drive and 1 strobe
   * - 57:56
     - value, drive: 1 drive 0, 2 drive 1, 3 release; strobe: 1 expect low,
       2 expect high, 3 expect mid; 0 never occurs

The group is the pin number divided by 8 and selects the tree.

Per-pin FIFO entry
------------------

One entry holds every action of one pin at one tick, 36 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - time, low 32 bits
   * - 33:32
     - drive code, 0 none, 1 drive 0, 2 drive 1, 3 release
   * - 35:34
     - strobe code, 0 none, 1 expect low, 2 expect high, 3 expect mid

Comparator result
-----------------

The comparator high input is 1 when the pin is above the high threshold, and
comparator low is 1 when it is below the low threshold. A strobe passes when:

.. list-table::
   :header-rows: 1

   * - Expect
     - Passes when
   * - low
     - comparator low is 1
   * - high
     - comparator high is 1
   * - mid
     - both comparator inputs are 0

Fail record
-----------

One strobe record per tick at which any strobe fails, and one match-timeout
record per ``MATCH`` that runs out of retries with bit 25 at 0, 144 bits
each. Bit 47 tells them apart.

.. list-table:: Strobe record
   :header-rows: 1

   * - Bits
     - Field
   * - 46:0
     - pattern time of the strobe tick, modulo 2^47
   * - 47
     - 0
   * - 79:48
     - fail mask, bit ``p`` for pin ``p``
   * - 111:80
     - comparator high of all 32 pins as sampled for that tick
   * - 143:112
     - comparator low of all 32 pins as sampled for that tick

.. list-table:: Match-timeout record
   :header-rows: 1

   * - Bits
     - Field
   * - 46:0
     - tick ``S_M`` of the last compare, modulo 2^47
   * - 47
     - 1
   * - 51:48
     - expander
   * - 53:52
     - group ``g``
   * - 61:54
     - pins that did not match, bit ``k`` for pin ``8g+k``
   * - 79:62
     - 0
   * - 111:80
     - comparator high of all 32 pins as sampled for tick ``S_M``
   * - 143:112
     - comparator low of all 32 pins as sampled for tick ``S_M``

The buffer takes at most one record per tick. The last compare of expander
``e`` at tick ``S`` is made at its examination tick ``X``, the first tick at
or after ``S`` with ``X mod 16 = e`` (Later release, Match request and
result), so ``0 <= X - S <= 15``. Its match-timeout record becomes
available at tick ``X + 3`` and is written in the slot of the first tick at
or after ``X + 3`` that has no strobe record and no earlier match-timeout
record. Every tick examines at most one expander, so no two match-timeout
records become available at the same tick, and they are written in the
order of ``X``. They can therefore follow strobe records of later ticks,
and one of an earlier ``S`` can follow one of a later ``S``.

A record that finds the buffer full is dropped like a strobe record, counted
in ``FAIL_DROPPED``, and stops logging. So is a match-timeout record whose
expander's previous match-timeout record has not yet had its slot, stored
or dropped, at a tick up to ``X - 1``, because the pin side keeps one
waiting record per expander.

Case files
----------

A test case is a folder in tests/cases/ with one source file, ``case.pms``,
in the assembler's text form (Pattern assembler). The reference model turns it
into the files below, all plain text with one record per line, hexadecimal
without prefix unless noted. The top-level testbench reads the inputs and
writes the observed files, and the comparison script checks them against the
expected files.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Meaning
   * - ``sram.hex``
     - ``ADDR WORD``
     - 21-bit word address and 36-bit word to preload into pattern memory
   * - ``regs.txt``
     - ``ADDR DATA``
     - register writes, in order, before arm
   * - ``dut.txt``
     - ``TICK PIN LEVEL`` (decimal, level ``0``, ``1`` or ``z``)
     - the DUT drives pin ``PIN`` to ``LEVEL`` from pattern time ``TICK`` on,
       seen by strobes from ``TICK + 1``; every pin starts at ``z``
   * - ``run.txt``
     - ``KEY VALUE`` (decimal)
     - ``ticks`` run length after start, ``trigger_ns`` trigger arrival
       relative to the reference edge, ``stall`` ring stall pattern seed
   * - ``expect_edges.txt``
     - ``TICK PIN ENABLE DATA`` (decimal)
     - every change of drive enable or drive data on a pin, at pattern time
       ``TICK``; every pin starts with both at 0
   * - ``expect_fails.txt``
     - ``TIME MASK HIGH LOW``
     - fail records in order
   * - ``expect_status.txt``
     - ``KEY VALUE``
     - ``abort`` (``none``, ``late``, ``parity``, ``program``,
       ``match_timeout``), ``conflicts
       PIN COUNT`` for each pin with a nonzero count, ``error_addr``,
       ``error_expander``, ``fail_count PIN COUNT``, ``fail_overflow``,
       ``fail_dropped``, and ``last_compare`` for a case with a ``MATCH``

The testbench writes ``observed_edges.txt``, ``observed_fails.txt`` and
``observed_status.txt`` in the formats of the matching expected files.
``last_compare`` is the tick of the run's last match compare, the highest
``S_j`` of any expander. The testbench reads it for the bound on done
(Interface, Run states) and checks it against the compares that it sees,
so ``observed_status.txt`` has no such line and the comparison leaves the
key out.

The pin level seen by a strobe at ``t`` is the drive data while drive enable
was set after the events of ticks before ``t``, and otherwise the DUT's level
(``z`` gives both comparators 0).
