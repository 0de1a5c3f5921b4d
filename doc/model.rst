Reference model
===============

The reference model in ``model/pms`` gives, for one test case, the edges that
every pin must show, the fail records and the status registers at the end of
the run. It follows the event path of the design with one function per unit
and no clock. Expanders turn the pattern image into event streams, each group
merges its twelve streams in the ideal order, the resolvers fold each pin's
actions per tick into FIFO entries, and the formatters turn entries into pin
waveforms and strobe results. The top-level testbench runs the same case on
the RTL and the two results are compared edge for edge.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``asm.py``
     - pattern assembler and parity (Pattern assembler)
   * - ``expander.py``
     - command execution, loops, serial transactions, match waits, program
       and parity errors, the guarantee published with each write
   * - ``tree.py``
     - merge in key order, and the merge-node rule on guarantees
   * - ``resolver.py``
     - holding register, same-expander replacement, conflicts and priority
   * - ``formatter.py``
     - pin waveforms, DUT levels, strobes, fail buffer and fail counters
   * - ``sim.py``
     - one case from image to result, the order of compares, abort and rate
       checks
   * - ``match_delay.py``
     - ``MATCH_ROUND_TRIP`` and the minimum of ``R`` (Later release, Match
       delay)
   * - ``case.py``
     - command line, case files and comparison

Running
-------

The package needs only the Python standard library. From the repository root::

    PYTHONPATH=model python3 -m pms.case build tests/cases/smoke -o build/model/smoke
    PYTHONPATH=model python3 -m pms.case compare build/model/smoke
    PYTHONPATH=model python3 -m pms.case dump tests/cases/smoke --group 0
    python3 model/selftest.py

``build`` writes the seven files of Data formats, Case files, and prints one
summary line. A rate warning goes to standard error, and ``--strict`` turns it
into a failure. ``compare`` reads the three observed files that the testbench
writes next to the expected ones. ``dump`` prints each group's events in merge
order with their encoded form and guarantee, or with ``--entries`` the per-pin
FIFO entries. Exit codes are 0 for a match, 1 for a difference, and 2 for an
assembly or model error, a missing file or a line that does not parse.

Model rules
-----------

* Each group's events are ordered by (time, expander index), and events with
  equal keys keep the order in which their expander emitted them. We take this
  ideal order as the reference instead of a cycle-accurate tree, because a
  correct tree must produce exactly it.
* The guarantee attached to each event is the start time of its command while
  the command has more events to write, and the cursor after the command with
  its last event. ``tree.py`` also implements the merge-node rule on these
  guarantees, and the self-test reveals writes in random order to check that
  the rule never passes an event early.
* A ``SER`` command follows Data formats, Serial transactions, with the start
  and stop flags ignored for UART as for SPI.
* Release clears drive enable and keeps drive data (Interface, Pins). An edge
  line is written only when enable or data actually changes.
* A strobe at ``t`` sees the drive data when drive enable is set after the
  events of the ticks before ``t``, and otherwise the DUT level set at a tick
  before ``t``. The tester drive always wins over the DUT, and a line that
  neither side drives reads as ``z`` (no pull-up).
* The fail record of a tick carries the comparator levels of all 32 pins, and
  pins without a strobe at that tick are included.
* Fail counters count every failing strobe, also after the fail buffer is full.
  The overflow flag is set by the first record that does not fit, so exactly
  512 failing ticks do not overflow.

Match loops
-----------

A ``MATCH`` follows Data formats, Match loops. Its outcome depends on pin
levels, and the levels depend on every expander's drives, so the model runs
the expanders together:

* Every expander runs until it waits on a compare, finishes or stops.
* The pending compare with the lowest tick (then the lowest expander) is
  answered next. Every event before its tick has been written by then,
  because an expander's later events lie at or after its cursor and a
  waiting expander writes nothing before its resume point.
* The compare takes the levels that a strobe at its tick would see (drive
  state after the events of earlier ticks while enabled, else the DUT level,
  ``z`` giving both comparators 0). Its expander then runs on to its next
  compare.
* After a miss, the compares of the same ``MATCH`` up to the next DUT change
  or drive of a compared pin, and up to the first event another waiting
  expander could write, see the same levels and are taken as misses at
  once. A dead DUT under ``MLIMIT`` 2^24 - 1 costs one compare. A case of
  more than 100,000 compares is refused.

A compare makes no fail record and counts in no fail counter. A
match-timeout record is placed as in Data formats, Fail record. The model
takes the examination tick ``X`` of the last compare as the first tick at or
after ``S_M`` with ``X mod 16`` equal to the expander, makes the record
available at ``X + 3``, and gives it the first tick from there with no
strobe record and no earlier match-timeout record. Records enter the buffer
in slot order. A record that finds the buffer full is dropped and counted
like a strobe record. A record is lost when its expander's previous record
has had no slot up to ``X - 1``. It is counted as dropped and stops logging
at ``X + 3``, after the record of that tick, because that is when the fail
logger learns of it.

The minimum of ``R`` is checked by ``delay_violations``, which the assembler
calls before the case is written and ``simulate`` calls again. It needs the
other expanders' events, and takes them from the schedule above. We chose
this over enumerating match outcomes, which grow with the product of the
retry limits, and state what it covers:

* Each executed ``MATCH`` is checked for every compare from 0 to ``MLIMIT``,
  with its own events after the resume shifted to that resume point. Its
  start ``T`` and the other expanders' events are those of the case's DUT
  levels. A program in which another expander's events, or this ``MATCH``'s
  start, depend on how an earlier ``MATCH`` ended is checked only for the
  outcome that the case produces.
* Events that another expander writes after a resume of its own are taken
  as ready once the resuming expander's guarantee lets them pass. Their own
  window, which starts at their own resume point, counts them from their
  own first write.
* A ``MATCH`` that the run never executes is not checked, for example after
  a timeout abort or in a case that aborts before the trigger.
* The resuming expander writes one event per core cycle from its first
  write. Words without events cost nothing, and the holding register of an
  event is taken as written once the event has left the root. A resume
  that decodes many words before its events, or that keeps its cursor at a
  tick after its last event there for many words (a loop of ``WAIT 0``),
  holds its events or ``W`` longer than counted and is not refused.
* A window ends once the root is 1,024 core cycles ahead of every deadline
  (Later release, Match delay). A burst after that is left to the full-rate
  rule below, whose warning also covers match loops only approximately,
  because it assumes the paths fill from the trigger with no wait.

A timeout abort ends the run at a tick that the model does not know. The
abort is raised once the last compare's result is back, within the bound of
Interface, Run states, which lies well inside ``R`` of its tick ``S_M``. The
model gives the edges, strobes and records up
to ``S_M``. Other expanders' compares from ``S_M`` to ``S_M + R`` are
answered as well, and each must be the last compare of a ``MATCH`` with
abort that misses. Of these timeouts the one examined first aborts the run,
because ``ERROR_INFO`` keeps the first error (Interface, Registers). Its
tick is ``S_M`` and its expander ``error_expander``, whatever their order
by tick and number. The model refuses a case with any other outcome in
that band, with an event after ``S_M`` up to ``S_M + R``, with a
record placed after ``X_M + 2``, with a pin still driven at ``S_M`` (the
abort releases it at an unknown tick), or with conflicts after ``S_M``. A
record in the slot of ``X_M + 2``, where ``X_M`` is the examination tick of
the last compare, is stored in the cycle in which that compare answers, so
it is always ahead of the abort. The default run length is then ``S_M + R + 17``. An error of
an expander after a ``MATCH`` is refused for the same reason.

Case file conventions
---------------------

The case file table in Data formats leaves some details open. The model
writes them as follows, and ``compare`` expects the testbench to do the same.

* ``expect_status.txt`` is hexadecimal without prefix, pin numbers included
  (``conflicts a 2`` is pin 10), since only the other files are marked decimal.
* ``conflicts`` and ``fail_count`` lines appear only for nonzero counts.
  ``error_addr`` and ``error_expander`` appear only for a parity, program or
  match_timeout abort, with the address of the ``MATCH`` word for the last.
* After a fail buffer overflow, two more lines give ``fail_overflow 1`` and
  ``fail_dropped`` with the dropped count. Without an overflow they are
  absent.
* ``last_compare`` appears only in a case that executes a ``MATCH``. It is
  the highest compare tick of the schedule (Match loops), the tick of the
  matching compare or of compare ``MLIMIT``, also when the misses before it
  were skipped.
* ``timeout_compare`` appears only with ``abort match_timeout``. It is the
  tick ``S_M`` of the compare whose miss aborts the run, and
  ``error_expander`` names its expander. The testbench times the abort from
  it (Interface, Run states), so ``compare`` ignores it, like
  ``last_compare``, when the observed file has no such line.
* ``regs.txt`` writes every ``START_ADDR`` and ``PRIORITY`` register and does
  not contain the arm. A case with match loops writes ``MATCH_DELAY`` first
  (Pattern assembler, Register writes).
* A match-timeout record is written in the ``TIME MASK HIGH LOW`` form of a
  strobe record, with record bits 47:0, 79:48, 111:80 and 143:112 as they
  are. ``TIME`` therefore has bit 47 set, and ``MASK`` holds the expander in
  bits 3:0, the group in bits 5:4 and the missed pins in bits 13:6
  (``800000000064 000000a2 00000000 00020000`` is expander 2 missing pin 17
  at tick 100).
* ``sram.hex`` lists only the words that the case writes. Every other word is
  unwritten, and its content is left to the testbench's SRAM. A case in which
  an expander executes an unwritten word is refused, because a random word
  passes parity once in 16 and then decodes as some command. Prefetching
  such words is expected and harmless.
* ``compare`` sorts both edge lists by tick and pin, because the order of
  edges at one tick on different pins is free. Fail records are compared in
  file order, and status lines as a set of keys.

Assumptions
-----------

The model has no notion of time in the core domain, so some outcomes depend on
how far the event path has filled. We keep cases inside the range where the
outcome is fixed, and ``build`` refuses a case outside it.

* Full rate is met. The model never expects a late abort. It computes, per
  group, how many events must already be in the path at start if the tree
  delivers exactly 0.36 events per tick from ``START_LATENCY`` ticks before
  time 0, and warns when this exceeds one pin FIFO (512). Such a case may end
  in a late abort that the model cannot place.
* A program or parity error aborts the run before the trigger. This holds
  when the stopping expander writes at most 256 events to each group before
  it stops, since its own tree input cannot fill and it cannot become
  quiescent. The expected edges and fail records are then empty. A case with
  two stopping expanders, or with conflicts, is refused, because the first
  error and the conflict count would depend on timing.
* Every event lies before the end of the run. Conflicts are counted in the
  core domain ahead of pin time, so events after the end would make the
  count depend on how far the path ran ahead.
* The host reads the fail buffer only after the run. A read during the run
  frees space and more records are logged.
* A parity error is checked before the opcode, and an order error writes
  the events of its command that come before the offending one.

Not covered
-----------

* Cycle timing of expanders, trees, fan-out and FIFOs, stalls of the rings,
  the redirect handshake and the prefetch parity count.
* The horizon of ``2^30`` ticks, which holds events but changes no outcome in
  a case of a few thousand ticks.
* ``START_LATENCY``, the trigger window and the ``stall`` seed, which are
  passed through to the testbench in ``run.txt``.
* Resets, reference loss, host aborts, the host link and the run states.
* The cycle timing of a match wait, the late compare of Interface, Match
  waits (it cannot occur at or above the minimum of ``R``) and a ``MATCH``
  whose compare tick lies beyond the horizon.

Cases
-----

Every case lives in ``tests/cases/NAME/case.pms``. The figures below are the
model's output, with events counted over all expanders.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
     - Ticks
     - Events
     - Edges
     - Fail records
     - Status
   * - ``smoke``
     - vectors, edges and strobes on two groups
     - 40
     - 16
     - 10
     - 2
     - none
   * - ``dr01_guarantee``
     - strobe at cursor + 3 before a 400-tick wait, against a drive at 1,200
       on the same pin, plus same-tick conflicts with priority
     - 1,600
     - 10
     - 5
     - 2
     - none, conflicts on pins 4 and 6
   * - ``dr02_busy_group``
     - pin 2 every 5 ticks, pin 9 once, groups 2 and 3 idle
     - 6,100
     - 1,203
     - 1,203
     - 0
     - none
   * - ``dr02_prefill``
     - 1,200 events in group 0 before the first in groups 1 to 3
     - 3,800
     - 1,209
     - 1,209
     - 0
     - none
   * - ``dr07_unwritten``
     - short program followed by unwritten memory and a raw bad word
     - 60
     - 12
     - 8
     - 0
     - none
   * - ``dr07_parity``
     - parity error in an executed word
     - 100
     - 4
     - 0
     - 0
     - parity at 0x302, expander 4
   * - ``program_error``
     - drive earlier than a strobe already written to the group
     - 100
     - 2
     - 0
     - 0
     - program at 0x43, expander 6
   * - ``dr10_loop256``
     - loop body of 256 distinct words, 3 passes
     - 2,718
     - 800
     - 800
     - 0
     - none
   * - ``dr10_loop300``
     - loop body of 300 distinct words, 3 passes
     - 3,510
     - 932
     - 892
     - 0
     - none
   * - ``conflicts_priority``
     - cross-expander conflicts with and without priority, same-expander
       release and drive at one tick
     - 600
     - 85
     - 36
     - 0
     - none, conflicts on pins 7 and 10 to 15
   * - ``serial_spi``
     - three SPI bytes, one failing bit
     - 300
     - 98
     - 71
     - 1
     - none
   * - ``serial_i2c``
     - three I2C bytes with start and stop, one missing acknowledge
     - 620
     - 91
     - 76
     - 1
     - none
   * - ``serial_uart``
     - three UART frames, one bad stop bit
     - 520
     - 52
     - 22
     - 1
     - none
   * - ``fails_overflow``
     - 600 failing ticks
     - 1,850
     - 1,801
     - 601
     - 512
     - none, 88 dropped
   * - ``long_program``
     - one straight-line program longer than two prefetch rings
     - 6,040
     - 1,800
     - 1,800
     - 0
     - none
   * - ``overflow_tail``
     - a failing strobe on pin 0 every 3 ticks, 1,000 times
     - 3,050
     - 2,001
     - 1,001
     - 512
     - none, 488 dropped
   * - ``full_rate``
     - 0.36 events per tick in every group for 20,000 ticks, twelve
       expanders
     - 20,100
     - 28,896
     - 25,664
     - 0
     - none

The same-expander case in ``conflicts_priority`` needs a release and a drive
of one pin at one tick from one expander, with the release coming from a
serial transaction. A serial transaction releases a pin only before its end
cursor unless its bit period is 0, so the case sends its last I2C byte with
``BITP`` 0. The whole byte and its stop then fall on tick 480, and the RTL
must accept a bit period of 0.

Self-test
---------

``model/selftest.py`` checks the assembler encodings against the command
table, the serial bit order, each program error, the resolver rules and the
counter limit, the strobe timing rule and the fail buffer limit. It builds
every case and requires no rate warning. It also shows that its checks can
fail: a guarantee taken from a decode stage one command ahead lets the node
rule pass an event early in ``dr01_guarantee``, and planted differences in the
observed files make ``compare`` fail.
