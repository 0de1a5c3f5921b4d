Protocol expander
=================

Each of the twelve expanders reads its program from its own prefetch ring,
expands every command into pin events and writes them, one per core cycle at
most, to the tree input FIFO of the event's group. With every event it
publishes one guarantee for all four groups. The commands, their encoding and
the serial micro-sequences are those of Data formats, Command set, and the
guarantee follows Event order and conflicts, Key and guarantee. The ports are
those of Units and their ports, Expander. The RTL is ``expander`` with two
submodules, ``expander_fetch`` and ``expander_generator``.

We aim at one event per cycle sustained, twice the group rate, so that a single
expander can keep a group full and still run ahead after a stall.

Pipeline
--------

The expander spreads between its ring in the top block RAM row and the tree
FIFOs of four groups, so it is built as three parts that meet only through
registers: the fetch unit beside the ring, the decoder, command register and
generator, and the check and output stages. Each part runs on its own enable.
The fetch unit and the generator send on credits from the queue that receives
their words or events, and the check and output stages advance together on
``flow``. Every enable comes from registers only, so no FIFO full flag and no
compare result reaches the wide clock enables in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Holds
     - Work
   * - Fetch
     - link register and the flags of the word popped last
     - pops the ring on a credit, checks parity, classifies the opcode and
       checks the fields for the decoder, counts loop bodies and passes, and
       in the next cycle drives mark, rewind, unmark and redirect
   * - Decode queue
     - up to eight words, the oldest in a head register
     - returns a credit one edge after a word leaves the head
   * - Decode
     - head word of the decode queue with its class and error flags
     - takes the word on its flags, executes ``SET``, ``LOOP`` and ``END``,
       forms the cursor step
   * - Command queue
     - two commands
     - holds decoded commands while the command register is full
   * - Command register
     - one command and its step, the oldest entry of the queue RAM
     - advances the cursor, hands the command and its start time to the
       generator
   * - Generator
     - one command
     - picks the next event, its pin, action and offset inside the command
   * - Pick stage
     - start time, slot offset and the offset inside the slot
     - holds the event that the generator picked
   * - First event stage
     - start time and 28-bit offset
     - slot offset plus the offset inside the slot
   * - Low sum
     - low 24 bits of the time and the carry
     - start time plus offset, low half
   * - Sum stage
     - 48-bit event time
     - high half with the carry
   * - Event queue
     - up to eight events, the oldest in a head register
     - returns a credit one edge after an event leaves the head
   * - Check stage
     - the event and two check results
     - per-group order check and horizon test
   * - Output
     - main register and skid register
     - the event that waits for room
   * - Write
     - write register
     - drives ``ev_valid``, ``ev_data`` and ``g_time``

The output is a two-entry buffer. The main register is written out when the
full flag of its group, registered on entry (``full_seen``), is low and the
expander is not aborted. When the main register is held, the event behind it
goes into the skid register, and the pipeline stops one cycle later on the
registered skid flag. A full flag therefore reaches only the write strobe and
the enables of the two output registers, through two LUT levels, and never the
pipeline enable.

The stall chain from the check stage back to the ring is cut in four places.

* The generator and the four event stages behind it run on credits of the
  event queue (``event_room``), not on ``flow``. The pick stage, the first
  event stage, the low sum and the sum stage load on every edge and carry a
  valid bit, so an event spends its credit when the generator emits it and
  reaches the queue four edges later.
* The decoder takes a word when the command queue has a free entry, so its
  take never waits on the command register. A command goes straight to a
  free command register when the queue is empty.
* The fetch unit pops the ring only on a credit of the decode queue, so the
  ring's read side never waits on the decoder.
* The run enable is one register (``live``) and the ``abort`` input. The
  register falls at the edge where an abort is taken or an error flag is set.

Both queues are LUT RAMs of eight entries behind a head register, with eight
credits at the sending side (``link_queue`` and ``link_credits``). The credits
bound the words on their way and in the queue to eight, so the RAM holds at
most seven while the head is full and cannot overflow. A credit returns one
edge after its entry leaves the head, which only delays the sender. A credit goes round
in five cycles on the word link (pop, link register, RAM, head, return) and
in eight on the event link (emit, four event stages, RAM, head, return), so
eight credits keep either link at one entry per cycle. Arm empties both
queues and restores the credits at the same edge.

The command register and the two queue entries behind it are one four-entry
LUT RAM of 85 bits (``command_store``). The decoder writes every command
once, at the write pointer, and the entry at the read pointer is the command
register, so a command written while the register is free is the command
register at the next edge, as it would be through a bypass. The read pointer
moves when a command leaves. The RAM holds no state that changes while a
command waits. A four-bit count of the cursor steps taken by the oldest
command replaces its repeat count and event flag.

The command's event flag and further cursor steps decide whether the command
register advances, takes the generator and leaves. They are kept in a second
four-entry store (``flag_store``) and, for the command register, in a
five-bit register (``command_flags``), so that this decision starts from
flip-flops and not from the read of the wide store. The register equals the
entry at the read pointer whenever the command register is valid:

* at a leave it loads the next entry's flags, read from ``flag_store`` one
  entry ahead, or the decoder's flags when that entry is written at the same
  edge;
* otherwise it loads the decoder's flags when the decoder writes the entry at
  the read pointer, which is how a command reaches an empty command register,
  the first after arm included.

Besides the command's fields, cursor step and address, each entry keeps four
values that the decoder works out from the head word: the number of further
cursor steps of a serial command, the number of events of a vector command,
whether a vector command drives any pin, and whether the command's first
event is its last (always for an edge, for a vector with one event, never
for a serial command). The generator loads them with the command, so the
store's read reaches the generator's registers and the leave compare without
the event count adder, which the decoder now carries ahead of the store's
write.

The command queue sits before the guarantee queue and the cursor, so a queued
command has not yet moved the cursor and the guarantee rule is unchanged.

The write register takes the strobe, the event and the guarantee together, so
the tree FIFO sees them one cycle later and still in step. Because the full
flag arrives one edge late and one event sits in the write register, up to two
events reach a FIFO after its flag rises. The tree FIFO raises ``in_full`` at
510 entries to leave room for them.

Fetch and loops
---------------

The fetch unit pops a word whenever the ring shows one and it holds a credit
of the decode queue, so a pop never waits for the decoder. It checks the byte parity
of each popped word and keeps one error bit with it. The decoder reports that
bit only when the word is executed, so words fetched past the end of a program
never stop a run (DR-07).

Loop control lives in the fetch unit, because it must act before the word
after the loop is popped. The ring word leaves the RAM's output register, and
the parity and opcode decode of the popped word ends at a set of registers
(``taken`` and its flags). The loop control acts on those flags in the next
cycle, so no path runs from the RAM through the decode into the loop
counters. A popped word that may need a ring operation or ends fetching
blocks the pop in that next cycle. These are ``LOOP``, ``END``, undefined
opcodes, words with bad parity and the last word of a pass that another pass
follows. The ring operation, where there is one, is driven in that cycle from
the registered flags.

* A ``LOOP`` is followed by one cycle without a pop. With ``L`` of 256 or
  fewer and ``N`` of two or more that cycle carries ``ring_mark``, and the
  fetch pointer stands on the first word of the body.
* At the end of every pass but the last, one cycle carries ``ring_rewind``
  and no pop. When the pass that follows is the last, the next cycle carries
  ``ring_unmark``, so the ring frees the body while it is read for the last
  time.
* A longer body with two or more passes is refetched. At the end of every
  pass but the last, the fetch unit sends ``ring_redirect`` with the address
  of the first body word and waits for the handshake.
* A loop with one pass needs no ring operation.

The body and pass counters move at every pop, before the word is decoded. A
word that turns out to stop fetching leaves them wrong, but nothing reads
them afterwards. After a ``LOOP`` with one pass or a refetched body the cycle
without a pop carries no ring operation. It costs one cycle per ``LOOP``, not
per pass.

After a redirect pulse the fetch unit waits until it has seen ``ring_busy``
high and then low again. The ring raises ``ring_busy`` on the edge after the
pulse. Words shown in the pulse cycle are never taken.

The fetch unit stops after ``END``, after a word with bad parity or an
undefined opcode, and after a bad ``LOOP`` (a nested one, or one with ``L`` or
``N`` of zero). The word address travels with every word so that errors can
name it.

Cursor and registers
--------------------

The decoder forms a 28-bit cursor step for the command register: ``PERIOD``
for ``VEC`` without hold, the advance of ``EDGE``, the ticks of ``WAIT``, and
``P`` for ``SER``. A serial command then steps the cursor by ``P`` once per
cycle, 8 times for SPI, 9 to 11 times for I2C and 10 times for UART, while the
generator expands it. The generator needs at least 10 cycles for the shortest
serial command, so the repeated steps cost no throughput and no multiple of
``P`` is ever formed.

The cursor add is 48 bits plus a 28-bit step read from the command RAM at
its read pointer. It is one carry chain of 24 cells and has not appeared on a
critical path.

``SET`` writes its register in the decoder. A ``SET`` of ``SOFF``, ``BITP``
or ``SPINS`` waits while the generator or the command register still holds a
command that reads the old value. ``3Q`` is computed when ``BITP`` is set,
while ``H``, ``Q`` and ``2Q`` are wiring. On arm the head word of the decode
queue is cleared to zero, and in the next cycle every register loads that
word, which clears them without a gate per register bit.

Event generation
----------------

``VEC`` keeps a 16-bit mask of pending drives and strobes and takes the lowest
pending bit each cycle, drives first, so empty pin codes cost no cycle. A
count of the remaining events marks the last one. ``EDGE`` is one event.

A serial command runs through slots of one bit period. A slot is a start
condition, a bit, the SPI closing clock edge or a stop condition, and each
slot emits two to four events in the order of Data formats, Serial
transactions. A 28-bit slot offset grows by ``P`` per slot, and each event adds
its offset inside the slot: zero, ``Q``, ``2Q``, ``3Q``, ``H`` or, for a
``VEC`` strobe, ``SOFF``. The largest offset is ``10P + 3Q``, below ``2^28``.

Time arithmetic
---------------

An event time is the command's start time plus its offset, a 48-bit plus
28-bit sum. It is split into two registered 24-bit halves, the low half with
its carry in one stage and the high half in the next. No stage has more than
one 24 or 28-bit carry chain, and nothing multiplies.

Order check and horizon
-----------------------

The check stage compares each event with the last event that passed the check
in its group, a 4 x 48 LUT RAM read at the event's group. An earlier time is a
program error, and that event is never written. The entry is updated when an
event enters the check stage, so the next event sees it without a bypass.

An event is held in the check stage while its time is ``2^30`` ticks or more
beyond ``pin_lower``. ``pin_lower`` arrives from the timebase across the die
and is registered on entry, and the limit ``pin_lower + 2^30`` is registered
again, so the limit lags ``pin_lower`` by two cycles and only holds events
longer. The exact
48-bit test on the check stage is registered too, and so lags a new event by
one cycle. To avoid a lost cycle per event, an 18-bit test of the high bits
made on entry admits every event that is clearly inside, and only events in
the last ``2^30`` step before the limit wait one cycle for the exact test.

Guarantee
---------

A 16-entry LUT RAM queue keeps the start time of every command that still has
an event to write, oldest first. A command enters when the generator takes it
and leaves when its last event is written. At most twelve commands are in
flight: one in the generator, eight on event credits (the four event stages
and the event queue), and the check stage, main and skid registers. The
testbench checks that bound, which leaves three of the fifteen usable entries
spare. The free entry at the write pointer takes the
cursor every cycle, so an empty queue reads the cursor.

``g_time`` is a register that follows the rule below one edge late.

* When the main output register holds a serial event, its time. Every later
  event of a serial command is at that time or later, and the next command
  starts at the end of the transaction, so a serial transaction advances the
  guarantee per event written.
* Otherwise, when the main register holds an event or the oldest command has
  not yet shown one, the start time of the oldest command in the queue.
* Otherwise it holds its value, because the oldest command has already
  written an event and its remaining events are no earlier.

The choice is made in the write register itself. It reads the head time of
the cycle before from a register and the main time of the cycle before from
its own time field, so the choice and the arm clear share one LUT per bit.
When the program is finished the cursor is set to all ones, so ``g_time``
reads the maximum time three cycles after ``done``. Arm clears the write
register at its own edge and at the next, where the choice still reads the
last run. No choice is made from the first cycle after arm, while the queue's
free entry still holds the last run's cursor. A stopped or aborted expander keeps
its guarantee. The guarantee is a registered function of the previous cycle's
state, so it is one cycle more conservative than the rule requires, and it
never decreases within a run.

Errors, abort and arm
---------------------

The first error found stops the expander at once. It takes no further word
and writes no further event, ``program_error`` or ``parity_error`` is set and
``error_addr`` holds the word address. For an order error that is the address
of the command whose event was out of order. The decoder runs ahead of the
event stages, so a program with two errors may report the later one, and the
events of commands before the reported word may not all be written. The run
aborts on either flag, so we keep the simpler rule.

``abort`` gates the write strobe and ``ring_pop`` in the same cycle and halts the
expander until the next arm. An event already in the write register still
reaches its FIFO at the edge where ``abort`` is first seen, and the tree flush
drops it. Arm empties every stage, the command queue and the guarantee
queue, clears the cursor, the registers, the flags and the guarantee, and
sends a redirect to ``start_addr``.

``quiet`` is registered. It is set when the program is finished, when the
main register waits on a full FIFO, or when the check stage is held by the
horizon with nothing ahead of it. Waiting for the ring never sets it.

Rates
-----

Measured in the unit testbench with a ring that never stalls and FIFOs that
never fill, with seed 1 as ``make test-expander`` runs it (commit 0db3389).
The serial program is drawn from the seed, so its event count changes with
it:

.. list-table::
   :header-rows: 1

   * - Program
     - Events
     - Events per cycle
   * - ``VEC`` with eight events per word
     - 1,600
     - 1.000
   * - ``EDGE`` only
     - 400
     - 1.000
   * - SPI, I2C and UART with check, start and stop
     - 1,168
     - 1.000

The same figures hold against the pattern memory's own ring RTL.

Size and timing
---------------

Out-of-context runs use ``synth_ecp5`` with its defaults and ``nextpnr-ecp5``
for the LFE5U-85F, speed grade 8, CABGA554, at 120 MHz on ``core_clk``.
``syn/ooc_expander.sh 1 2 3`` runs three seeds side by side, ``PLACER=static``
selects the static placer and ``DELAY_PS`` sets an abc9 delay target. Output
goes to ``build/expander/ooc``. ``RING=1`` places the expander together with
one ``prefetch_ring`` (``syn/ooc_expander_ring.v``) and writes to
``build/expander/ooc_ring``, because the ring's read port into the fetch unit
is timed in no other out-of-context run. The expander must meet 120 MHz out of
context to leave margin for 90 MHz in the full device.

In the first routed full-size run (31a1beb) ``core_clk`` reached only 70.7 to
72.5 MHz. The worst path on every seed ran from the ring's block RAM, which
had no output register and a clock-to-output delay of 4.1 to 4.3 ns, through
the fetch unit's decode, ten LUTs deep, into its loop and redirect registers,
13.8 to 14.1 ns in all. The ring now reads through the RAM's output register
(Pattern memory, Prefetch rings), and the fetch decode ends at registers.
The deepest path from the RAM's output register is six LUT levels, into the
error bits of the fetch buffer, and five into the loop flags, counted on the
synthesized ``RING=1`` netlist.

.. list-table:: Use
   :header-rows: 1

   * - Resource
     - ecba972
     - 44ee508
     - 44ee508 with ring
     - a6505bd
     - a6505bd with ring
   * - LUT4, total
     - 1,651
     - 1,916
     - 2,387
     - 1,693
     - 2,165
   * - of which logic
     - 1,131
     - 1,396
     - 1,777
     - 1,053
     - 1,435
   * - of which carry
     - 376
     - 376
     - 466
     - 376
     - 466
   * - of which LUT RAM and its write ports (6 per DPR16X4)
     - 144
     - 144
     - 144
     - 264
     - 264
   * - Flip-flops
     - 1,334
     - 1,536
     - 1,835
     - 1,294
     - 1,593
   * - EBR
     - 0
     - 0
     - 1
     - 0
     - 1

.. list-table:: Fmax of ``core_clk``, 120 MHz target
   :header-rows: 1

   * - RTL
     - Placer
     - Seed 1
     - Seed 2
     - Seed 3
   * - a6505bd
     - heap
     - 137.5 MHz
     - 131.8 MHz
     - 139.9 MHz
   * - a6505bd
     - static
     - 130.7 MHz
     - 143.0 MHz
     - 134.3 MHz
   * - a6505bd with ring
     - heap
     - 143.2 MHz
     - 135.5 MHz
     - 141.8 MHz
   * - 44ee508
     - heap
     - 128.4 MHz
     - 132.8 MHz
     - 125.4 MHz
   * - 44ee508
     - static
     - 139.7 MHz
     - 132.6 MHz
     - 127.5 MHz
   * - 44ee508 with ring
     - heap
     - 131.7 MHz
     - 129.1 MHz
     - 126.1 MHz
   * - ecba972
     - heap
     - 120.2 MHz
     - 125.5 MHz
     - 142.3 MHz
   * - ecba972
     - static
     - 137.6 MHz
     - 141.1 MHz
     - 136.8 MHz

Every run at 44ee508 passes, the slowest by 4.5%. The worst paths take 7.5
to 8.0 ns, of which 4.9 to 6.3 ns is routing, and are about seven LUTs deep:

* from the fetch buffer's head word through the decoder's program check and
  the word take into the fetch buffer's enable (heap seeds 1 and 2)
* from the skid, check stage or error flags through ``flow``, the generator's
  ready and the command register's free flag into the command register and
  the generator (heap seed 3, and seeds 2 and 3 with the ring)
* the generator's vector event select, through its lowest-bit carry chain,
  into the first event stage (seed 1 with the ring)

No path from the ring appears among them.

At a6505bd every run passes, the slowest by 8.9% (static seed 1). The worst
paths run from the generator's state through its event select into the first
event stage (heap seeds 1 and 3, static seeds 2 and 3, ring seeds 1 and 3),
from the command RAM's read pointer through the RAM and the generator's
last-event decode into its last-event flag (heap seed 2, ring seed 2), and
from the check stage through ``flow`` into the generator's enables (static
seed 1). The RAM read adds one level in front of the generator, where the
command register used to be a flop.

Three changes took 223 LUTs and 242 flip-flops out of the expander, with no
change at its ports.

* The two queue entries and the command register were 252 flip-flops behind
  two 84-bit selects, and synthesis copied the decode of the cursor step into
  both. They are now one LUT RAM, written once per command.
* The guarantee register and the write register each had a LUT per bit, one
  for the choice and one for the arm clear. The write register now makes the
  choice one edge late, as described under Guarantee.
* The fetch address loads through a two-way select, and the body word count
  runs up from one against the body length, so that neither needs a three-way
  select.

The hierarchical synthesis of ``make units`` counts logic cells as LUT4s plus
two per CCU2C and four per DPR16X4. By that count the expander went from
1,777 cells (own 1,026, ``expander_fetch`` 334, ``expander_generator`` 417)
at 90a7f06 to 1,541 (own 811, ``expander_fetch`` 313, ``expander_generator``
417) at a6505bd, so twelve expanders take 2,832 cells less. Note that nextpnr
counts six LUT4 places per DPR16X4, not four, so its totals above fall by
only 223 per expander.

At 7a3c4a0 most of the excess over the estimate came from abc9 mapping for
least depth. With a delay target of 4 ns (``DELAY_PS=4000``) the expander
took 1,485 LUTs, but heap seed 3 then fell to 114.6 MHz, so we keep the
default mapping.

Run 2026-12-21-h placed these cuts on the full device and reached only 84.0
to 86.2 MHz. Its worst paths ran inside single expanders, from the fetch
head beside the ring to the decoder 20 to 35 columns away and back, and from
the check stage through ``flow`` into the generator, with 9.4 to 9.9 ns of
routing. The credit links of b841874 cut both loops (Pipeline). Out of
context at 120 MHz on three seeds, the expander alone reached 140.0, 142.3
and 141.3 MHz, and with its ring 136.7, 131.6 and 134.4 MHz, with 2,074 LUT4
places and 1,417 flip-flops alone (2,446 and 1,693 with the ring). The two
queues cost about 380 LUT4 places per expander against the earlier fetch
buffer, most of them the 34 distributed RAM blocks of their 55-bit and
79-bit entries.

2acaf15 moved the opcode class and field checks into the fetch unit, so the
decoder's take reads only flags from its queue's head register, and gave the
generator's event select and offset add a stage each. At 3ed2ba4, whose
expander RTL is that of 2acaf15, ``syn/ooc_expander.sh 1 2 3`` gives 138.0,
145.2 and 138.5 MHz alone (1,995 LUT4 places, 1,557 flip-flops) and
``RING=1`` gives 138.1, 134.8 and 139.3 MHz with the ring (2,356 and 1,833),
heap placer, 120 MHz target. In run 2026-12-22-d the worst ``core_clk``
path of seeds 3 and 4 still runs inside one expander, from ``store_read``
through the command store into the generator, with 8.0 to 9.3 ns of
routing (runs/2026-12-22-d).

Two changes followed. 989f5ae works out the take-time values at decode and
keeps them in the command store (Command queue, above); at that commit
``syn/ooc_expander.sh 1 2 3`` gives 143.6, 136.5 and 141.3 MHz alone (2,022
LUT4 places, 1,557 flip-flops) and ``RING=1`` 128.1, 124.0 and 132.5 MHz with
the ring, and the worst path of every run is the generator's vector event
select: the lowest-bit carry chain over the pending pins, the pin index, the
code select and the value into the pick stage. In run 2026-12-22-e
(989f5ae) ``core_clk`` meets on every seed (91.3 to 95.6 MHz), and the worst
path of seeds 2 to 4 still runs inside one expander, from ``store_read`` or
from the abort copy through the command store into the generator, with 8.4
to 9.1 ns of routing (runs/2026-12-22-e).

c48fc15 registered the lowest pending pin, the codes and the pin group in
the pick stage and formed the vector event's pin number and value in the
first event stage; alone it gave 155.8, 167.7 and 166.0 MHz (2,087 LUT4
places, 1,591 flip-flops), with worst paths of 6.0 to 6.4 ns through the
command store or the generator's serial select into the pick stage. Both
runs are heap placer at 120 MHz. It was taken out for run 2026-12-22-e and
put back at d95d5c6, so release 1.0 holds it. The generator's outputs at
c48fc15 were compared cycle for cycle with those of the earlier generator in
the unit testbench (seeds 1 to 4 and 7, and seed 3 with the real ring) and
on random stimulus with clears and resets, with no difference; the random
bench is not in the repository.

In runs 2026-12-23-b and 2026-12-25-a the worst ``core_clk`` path of most
seeds still ran inside one expander, from ``store_read`` through the
command store's read of the event flag and step count into the command
register's advance, take and leave and on into the generator's load
enables, with 8.4 to 9.9 ns of routing over up to 40 rows. 1a80ac1 keeps
those flags in registers (Command queue, above). Alone at that commit,
``syn/ooc_expander.sh 1 2 3`` gives 176.5, 168.4 and 162.3 MHz (2,083 LUT4
places, 1,596 flip-flops), with the generator's lowest pending pin as the
worst path of seed 1, and ``RING=1`` gives 172.0, 169.9 and 170.6 MHz with
the ring (2,679 and 1,872).

Verification
------------

The unit testbench (``tb/unit/expander``) drives one expander from a
behavioural ring and checks every written event against streams that a small
Python model computes from Data formats. The model expands programs word by
word and shares no code with the RTL. ``run.sh SEED COUNT`` builds the directed
cases and ``COUNT`` random programs plus ``COUNT / 4`` random programs with
one planted error, and runs them all in one Icarus simulation. A case ends at
its 64th error, so that a fault that keeps the expander emitting does not run
every case to its cycle limit.

The behavioural ring fills at random rates with pauses, shows random bubbles,
and holds ``ring_busy`` for random periods after a redirect. The tree FIFO
full flags are off, random or held in long blocks. Each case checks:

* every event, per group, in order and field by field, with the expander
  index and the zero bits
* no more than two writes to a group after the edge at which its ``ev_full``
  rose, and at most one ``ev_valid`` bit
* every event at or after every ``g_time`` sampled at an earlier edge, and a
  guarantee that never decreases within a run (DR-01), the sample at the first
  edge after arm included
* no event at or beyond ``pin_lower + 2^30``
* the ring protocol, with no pop together with a pointer operation, no mark
  while marked, no rewind or unmark without a mark and at most 256 words held
* the counts of marks, rewinds, unmarks and redirects that the model predicts
* at most twelve commands in the guarantee queue, and never more than the
  generator's command and the events in flight
* no write into the decode or event queue while its RAM holds seven entries
  behind a full head, no word or event sent without a credit, and credits
  plus entries on their way equal to eight on each link, arm included
* ``done``, an all-ones guarantee and ``quiet`` at the end, and ``quiet`` only
  while finished or blocked (the horizon case steps ``pin_lower`` on
  ``quiet``)
* the error flag and address for every error case, and nothing written after
  a stop, an abort or a reset
* on every cycle with ``command_valid`` set, ``command_flags`` equal to the
  flags that the decoder wrote into the entry at ``store_read``, taken from
  the testbench's own copy of the store's writes. A mismatch between cases
  fails the run, and so does a run in which a leave never took its flags from
  the decoder or from ``flag_store``, or a free command register never took
  them from a direct write

The directed cases cover the DR-01 program, loops of 1, 7 and 256 words with
one to three passes, refetched loops of 257 and 300 words, ``END`` inside a
loop, SPI, I2C and UART at bit periods from 0 to ``2^24 - 1`` with every
combination of check, start and stop, every program error, parity errors in
and after a loop, a program past which memory is unwritten, an address wrap
at the top of memory, the horizon, the three rate cases, an abort followed by
arm both with and without a core reset, and a core reset in mid-traffic
followed by arm.

.. list-table:: Results at b841874
   :header-rows: 1

   * - Run
     - Result
   * - ``run.sh 1 60``, behavioural ring
     - 142 passed, 0 failed, the three rate cases at 1.000 events per cycle
   * - ``run.sh 2 60``, behavioural ring
     - 142 passed, 0 failed
   * - ``REAL_RING=1 run.sh 3 60``, ring RTL of the pattern memory
     - 142 passed, 0 failed, the three rate cases at 1.000 events per cycle
   * - ``verilator --lint-only -Wall``
     - clean

The cuts of a6505bd were also checked in a copy of the unit testbench that
runs the 90a7f06 RTL beside the new RTL on the same inputs and compares every
output at every cycle. Seeds 1, 4 and 7 with the behavioural ring and seed 3
with the ring RTL showed no difference, and a planted one-step change in the
serial cursor steps was found at once.

The registered fetch decode, the command queue and the ring's output register
change no event's time or order and no guarantee, and the checks above are the
same. They move the cycle at which work is done:

* A ``LOOP`` with one pass or a refetched body is followed by a cycle without
  a pop.
* The real ring shows the first word one cycle later after a rewind or a
  redirect.
* The decoder runs up to two commands ahead of the command register. A
  program or parity error is therefore often found before the events of the
  commands in front of it are written, as Errors, abort and arm allows. With
  seed 1, ``err_parity_in_loop`` now writes none of its 4 events and
  ``err_loop_nested`` none of its 2.

The cycle counts that the testbench prints differ from earlier runs for these
reasons, and because the behavioural ring draws its stalls per cycle. No case
asserts a cycle count other than the rates.

``plant.sh`` puts one fault at a time into a copy of the RTL and requires the
testbench to fail on it, with seed 1 and 20 random programs. All 21 are
caught at b841874. A copy that does not build counts as a failure of the
script, not as a caught fault. The ten faults of the table below were caught
at a6505bd as well, and the eleven of the credit links follow it.

.. list-table:: Planted faults at a6505bd
   :header-rows: 1

   * - Fault
     - Failing cases
   * - guarantee taken from the decode cursor
     - 77, first ``dr01_guarantee``
   * - I2C edges at ``H`` instead of ``2Q``
     - 20, first ``i2c_p2``
   * - no order check
     - 4, first ``err_order``
   * - no pop hold after a ``LOOP``, so the mark comes with a pop
     - 28, first ``loop1_x2``
   * - generator's last-event flag one event late for ``VEC``
     - 41, first ``loop7_x1``
   * - command queue write pointer held while the queue holds a command, so
       the next command overwrites it
     - 61, first ``loop256_x1``
   * - high-bit horizon test one step too generous
     - 1, ``horizon_hold``
   * - ``ev_full`` registered twice, so three writes follow its rise
     - 56, first ``loop256_x1``
   * - arm leaves the guarantee of the last run
     - 68, first ``loop1_x1``
   * - arm leaves the last run's guarantee in the write register
     - 74, first ``loop1_x1``

.. list-table:: Planted faults of the credit links at b841874
   :header-rows: 1

   * - Fault
     - Failing cases
   * - nine credits instead of eight
     - 93, first ``dr01_guarantee``
   * - credit returned on the take edge
     - 92, first ``dr01_guarantee``
   * - credit returned when the head loads
     - 92, first ``dr01_guarantee``
   * - generator emits without a credit
     - 65, first ``loop7_x1``
   * - fetch pops without a credit
     - 40, first ``loop256_x1``
   * - arm keeps the event queue
     - 19, first ``err_vec_code7``
   * - arm keeps the decode queue
     - 46, first ``err_opcode_f``
   * - arm keeps the event credits
     - 23, first ``err_vec_code7``
   * - arm keeps the word credits
     - 46, first ``err_opcode_f``
   * - arm keeps the decode queue's head word
     - 1, ``registers_after_stop``
   * - a command without events enters the guarantee queue
     - 48, first ``dr01_guarantee``

The head word kept over arm is caught only by ``registers_after_stop``, which
follows a program stopped on an undefined opcode and sets no register.

The unit testbench does not cover loops with thousands of passes (random
loops have at most four), ``pin_lower`` moving backwards between runs, or the
expander in the full device at 90 MHz. The ring RTL run depends on the
current pattern memory sources and is not part of the default run.

Readings of the specification
-----------------------------

Where Data formats and Units and their ports leave a choice, we read them as
follows.

* A ``LOOP`` with one pass still opens a loop body, so a ``LOOP`` inside it is
  nested and a program error.
* ``END`` inside a loop body ends the program at once, whatever passes remain.
* A ``SET`` select of 4 to 15 is a program error. Fields marked zero, and the
  zero bit of ``VEC``, are not checked.
* The order check compares with the last event written to the group. As
  every written event already passed it, that is also the latest time in the
  group, and equal times pass.
* ``ring_mark`` names the fetch pointer of its own cycle. We never pop in a
  cycle with a pointer operation, so the order of the two does not matter.
* After ``ring_redirect`` the ring must show ``ring_busy`` for at least one
  cycle. The ring RTL raises it on the next edge.
* ``quiet`` lags by one cycle, which the 64-cycle ready window absorbs.
