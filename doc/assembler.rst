Pattern assembler
=================

A test case is written as one text file, ``case.pms``. The assembler turns it
into a pattern memory image with odd byte parity (Data formats, Pattern memory
word), the register writes that go with it, and the DUT levels and run
settings that the testbench needs. It is part of the reference model and is
run through ``python3 -m pms.case build`` (Reference model).

Source lines
------------

Every line holds at most one instruction or directive, optionally preceded by
a label. A comment starts with ``;`` or ``#`` and runs to the end of the line.
Mnemonics, flags and pin codes are not case sensitive, labels are.

* A label is a name followed by a colon (``loop_start:``). It takes the
  address of the next word placed.
* Numbers are decimal unless written with ``0x`` or ``0b``. An underscore may
  group digits (``20_000``).
* An address operand is a number, a label, or a label plus or minus a number
  (``after_end+9``).
* Every instruction takes one word at the current address, and the address
  then steps by one. ``ENDLOOP`` takes no word.

Instructions
------------

.. list-table::
   :header-rows: 1

   * - Form
     - Word
     - Notes
   * - ``VEC G CODES [hold]``
     - ``VEC``
     - ``G`` is ``g0`` to ``g3`` (or 0 to 3). ``CODES`` is eight pin codes,
       the first for pin ``8G``, the last for pin ``8G+7``. An underscore
       inside the codes is ignored.
   * - ``EDGE PIN ACTION [ADVANCE]``
     - ``EDGE``
     - ``ACTION`` is one pin code other than ``X``. ``ADVANCE`` defaults to 0.
   * - ``WAIT TICKS``
     - ``WAIT``
     - 0 to 2^28 - 1
   * - ``SET PERIOD N``, ``SET SOFF N``, ``SET BITP N``, ``SET MLIMIT N``
     - ``SET``
     - selects 0, 1, 2 and 4, value 0 to 2^24 - 1
   * - ``SET SPINS CLOCK OUT IN``
     - ``SET``
     - select 3, the clock, data-out and data-in pins
   * - ``SET SELECT VALUE``
     - ``SET``
     - raw select 0 to 15, so that selects above 4 can be tested
   * - ``LOOP COUNT`` ... ``ENDLOOP``
     - ``LOOP``
     - The words between the two lines are the body, and the assembler
       fills in their number ``L``. ``COUNT`` is the total number of passes.
   * - ``SER PROTOCOL DATA [expect BYTE] [check] [start] [stop]``
     - ``SER``
     - ``PROTOCOL`` is ``SPI``, ``I2C``, ``UART`` or a number 0 to 3.
       ``expect`` sets the expected byte and the check flag. ``check`` alone
       sets the flag with an expected byte of 0, which is what an I2C
       acknowledge strobe needs.
   * - ``MATCH G CODES [abort]``
     - ``MATCH``
     - ``G`` and ``CODES`` as for ``VEC``, with ``.``, ``L``, ``H`` and ``M``
       for a compare. ``abort`` sets bit 25, so that the run aborts when the
       last compare misses.
   * - ``END``
     - ``END``
     -

Pin codes, shared by ``VEC``, ``EDGE`` and ``MATCH``:

.. list-table::
   :header-rows: 1

   * - Code
     - ``VEC`` code
     - Action
   * - ``.``
     - 0
     - none (in ``EDGE``, value 0, a program error when executed)
   * - ``0``
     - 1
     - drive 0
   * - ``1``
     - 2
     - drive 1
   * - ``Z``
     - 3
     - release
   * - ``L``
     - 4
     - strobe, expect low
   * - ``H``
     - 5
     - strobe, expect high
   * - ``M``
     - 6
     - strobe, expect mid
   * - ``X``
     - 7
     - program error when executed

For example, ``VEC g1 01Z.HLM. hold`` drives pin 8 to 0 and pin 9 to 1,
releases pin 10 at the cursor, strobes pins 12 to 14 at the cursor plus
``SOFF``, and leaves the cursor where it is.

The assembler accepts some encodings that the expander rejects (``LOOP 0``, an
empty loop body, a ``LOOP`` inside a body, ``SER 3``, ``SET 7 1``, ``X``, a
``MATCH`` with a drive code, ``X`` or no compared pin), so that program errors
can be tested. Range errors in a field are always refused.

For example, ``SET MLIMIT 9`` followed by ``MATCH g2 .H...... abort`` polls
pin 17 for high up to ten times, ``R`` apart, and aborts the run if it never
sees it.

Directives
----------

.. list-table::
   :header-rows: 1

   * - Directive
     - Effect
   * - ``.org ADDR``
     - The next word goes to ``ADDR``.
   * - ``.expander E [ADDR]``
     - Expander ``E`` (0 to 11) starts at ``ADDR``, and the code that follows
       is placed there. Without ``ADDR`` the current address is used.
   * - ``.idle ADDR``
     - Address of the ``END`` word for expanders that the case does not
       name (see below).
   * - ``.priority PIN EXP [off]``
     - Writes ``PRIORITY[PIN]`` with expander ``EXP`` and the enable bit, or
       without the enable bit when ``off`` is given.
   * - ``.dut TICK PIN LEVEL``
     - The DUT drives ``PIN`` to ``0``, ``1`` or ``z`` from pattern time
       ``TICK`` on. Each pin starts at ``z``.
   * - ``.run ticks N``
     - Run length after start. The default is the last event time plus 17.
   * - ``.run trigger_ns X``
     - Trigger arrival relative to the reference edge, default 0.
   * - ``.run stall N``
     - Seed of the testbench's ring stall pattern, default 0.
   * - ``.match_delay R``
     - Writes ``MATCH_DELAY`` with ``R``, 64 to 65,535 ticks, at most once per
       case. The default is 112.
   * - ``.parity_error ADDR [BYTE]``
     - Inverts the parity bit of byte ``BYTE`` (default 0) of the word at
       ``ADDR``, which must hold a word.
   * - ``.word ADDR HEX``
     - Places a raw 36-bit word, parity bits included, as given. An all-zero
       word fails parity on every byte.

Labels in ``.parity_error`` and ``.word`` may be defined later in the file.
``.org``, ``.expander`` and ``.idle`` need labels defined above them, because
they set the address of what follows. A loop body must not cross ``.org`` or
``.expander``.

Register writes
---------------

The image carries one write to every ``START_ADDR`` and every ``PRIORITY``
register, in address order, so that a case never depends on what an earlier
case left behind. A case with a ``MATCH`` word or a ``.match_delay``
directive writes ``MATCH_DELAY`` first, 112 unless the directive gives
another value. Only a ``MATCH`` reads ``R``, so a case without one does not
depend on it, and it keeps the 44 writes that release 1.0 accepts. Release
1.0 has no register at 0x028 and would refuse the write. ``regs.txt`` holds
these writes, and the testbench arms after them.

A ``.match_delay`` below 64 is refused, because the register refuses it with
BAD_VALUE and keeps the value it had, so the case would depend on an earlier
one.

Every expander starts on arm, because the register map has no enable per
expander. An expander that the case does not name is therefore pointed at a
single ``END`` word. By default this word is placed 1,024 words above the
highest word of the case. The gap is wider than a prefetch ring, so a ring that
reads past the last program still sees unwritten memory. ``.idle`` moves the
word, for example when the case ends near the top of memory.

Errors
------

Every error names the file and line and stops the assembly, for example::

    tests/cases/smoke/case.pms:7: unknown pin code 'Q' (use . 0 1 Z L H M X)

An address written twice is an error that names both lines. A ``LOOP`` without
``ENDLOOP``, a body longer than 4,095 words, an undefined label and a DUT level
given twice for one pin and tick are refused the same way.

A case with a ``MATCH`` is then run through the reference model's schedule,
and a program whose ``R`` is below the minimum of Later release, Match delay
is refused at the line of the ``MATCH``, with the least ``R``, the compare
after which the resume falls and the late event::

    case.pms:6: MATCH of expander 5 at 0x3 needs a match delay of at least 201 ticks, not 200: resuming at 300 after compare 0, the event at 300 in group 3 merges late

The check covers every compare up to ``MLIMIT``, whichever one the case's DUT
levels match. A case that the model refuses for another reason is not
checked here and fails in the model.

Example
-------

::

    .expander 3 0x080
            SET SPINS 6 7 7         ; clock 6, data out and in on 7
            SET BITP 8
            WAIT 390
            EDGE 7 1 10
            SER I2C 0xA6 start check
            LOOP 4
            EDGE 12 H 2
            EDGE 12 L 2
            ENDLOOP
            END

    .priority 7 8
    .dut 470 7 0
    .run ticks 600
