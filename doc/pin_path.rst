Pin path
========

The pin path takes each group's merge-tree root and drives the group's eight
channels. A ``pin_group`` holds a two-stage fan-out, eight resolvers with
holding registers, eight per-pin FIFOs (512 x 36, written on ``core_clk`` and
read on ``pin_clk``) and eight formatters. One ``pin_timebase`` per side
counts pin time, and one ``fail_logger`` turns the strobe results of all 32
pins into fail records for the host.

Fan-out
-------

The fan-out has an entry queue, an entry stage and two register stages. Only
the queue can hold an event back:

* The entry queue holds four events in LUT RAM. It is written whenever
  ``root_valid`` is high, because the root sends only on a credit (Merge
  tree, Root credits). An event leaves the queue when ``take_ready`` is high,
  and ``root_credit`` gives its credit back one edge later. The root sits in
  the middle block RAM rows and the group at the die edge, so the event and
  the credit both cross from a register to a register, and
  ``root_watermark`` is registered on every edge (``link_watermark``).
* The entry stage takes the event leaving the queue and a watermark.
* Stage 1 sits at the group. It takes the entry stage's event and watermark,
  together with a copy of the watermark that is one edge older, and makes the
  same-tick compare.
* Stage 2 sits at each pin. It decodes the pin field and keeps the event and
  the older watermark next to the pin's resolver.

The root's ``W`` bounds only events sent after the edge at which it is
sampled, and an event still in the queue was sent earlier and may lie below
it. The entry stage therefore takes the queue head's time as its watermark
while the queue holds an event, since every event in the queue or still on
the link follows the head in key order. With the queue empty it takes
``link_watermark``, the root's ``W`` one edge old, which bounds every event
sent from that edge on, and every event sent before it is already out of the
queue. The watermark at the entry stage thus bounds every event that
leaves the queue at the same or a later edge, as the root's ``W`` did for
the root's own handovers.

We pair the event taken at edge ``x`` with the watermark sampled at edge
``x - 1``. That watermark bounds every event taken from ``x - 1`` on, so
``W <= time`` holds for the event in the same stage. An entry can then be
written either because a later tick arrived or because ``W`` passed it,
never both in one cycle, and a pin's FIFO takes at most one write per cycle.

``take_ready`` is a register, the inverse of the OR of the eight almost-full
flags, and it is low during arm and flush. ``active`` is high when the root
sends an event, when the queue hands one over, when stage 1 or stage 2 holds
one, or when a holding register writes its FIFO. An event that waits in the
queue while the FIFOs are almost full is not movement, just as it was not
while it waited in the root's output register, so ready can still be
reported with the FIFOs full. A change of ``W`` alone is not reported,
because the tree's own ``active`` already covers a change of the root
guarantee. The queue and the root's
credits restart together on the flush, which the group takes from a register
that follows the trees' flush registers exactly (Flush timing). A holding register
that a new root ``W`` passes writes its entry at the sixth core edge after
the edge that shows the new ``W``, one edge later than without the queue.

Resolver
--------

Each resolver implements Event order, Resolver and holding register. The
holding register keeps a 48-bit time and a drive slot and a strobe slot, each
with its code and the expander that set it. A slot is empty when its code is
0, since an event value is never 0. The ``W > T`` test is the borrow of
``T - W``, which maps onto the carry chain. The conflict counter increments
one cycle after the conflict and saturates at 65535.

The same-tick test uses the root's key order (Event order, Merge node). An
event has the time of its pin's last event exactly when every event the
root handed over since then had the time of the one before it. Stage 1
therefore makes one 48-bit equality per group, between the event it takes
and the last event taken before it (``far_same``). Each resolver keeps one
flag (``tick_unchanged``), set by an event for its pin and cleared by any
event with a new time, and registers ``tick_unchanged & far_same`` in stage 2
as ``near_repeat``. The holding register then takes ``held_valid &
near_repeat`` as its same-tick flag, and no compare sits in the path to its
enables. An arm or flush also flushes the tree, so the events after a clear
are in key order among themselves, and a pin's flag is set again by its
first event after the clear.

A written entry goes through a write-stage register before the FIFO, so the
RAM write enable starts at a flop.

Per-pin FIFO
------------

The FIFO is one block RAM of 512 x 36, instantiated through
``sdp_ram_outreg`` so that the read port uses the RAM's own output register.
Its 10-bit Gray pointers each cross through a two-flop ``sync_bits``. A read
moves the read pointer and loads the RAM's array output, and a separate
enable moves the word on into the output register. A word has therefore left
its RAM location once it is read, and the read pipeline does not count
against the write side.

The write side raises ``almost_full`` when its count, taken against the
synchronized read pointer, reaches ``ALMOST_FULL = 505``. We set the margin of 7 entries from everything that
can still reach the RAM after the count first reaches the threshold at edge
``a``:

.. list-table::
   :header-rows: 1

   * - Entry still on its way
     - Count
   * - write stage, written at ``a + 1``
     - 1
   * - holding register
     - 1
   * - event in fan-out stage 2
     - 1
   * - event in fan-out stage 1
     - 1
   * - event in the entry stage
     - 1
   * - queue hand-overs at ``a + 1`` and ``a + 2``, before ``almost_full``
       (set at ``a + 1``) has turned ``take_ready`` low at ``a + 2``
     - 2

Each event makes at most one entry, and the count rises by at most one per
edge, so the write side never holds more than 505 + 7 = 512 entries. The
synchronized read pointer only lags, which hides freed space and cannot cause
an overflow. The backpressure test drives one pin with an event on every
tick while the formatters are stopped, and the FIFO peaks at exactly 512.

Both sides of every FIFO in the group are held in reset while ``core_rst``,
``pin_rst`` or ``flush`` is high, through one ``reset_sync`` per side. The
four groups take the same three resets, so ``reset_sync`` is kept, and each
group keeps its own release registers instead of sharing one across the die. The two
pointers therefore restart together, and a flush of any length empties the
path. ``almost_full`` is high during reset, so the queue hands nothing over
until both sides are out of reset, a few core cycles after the last of them.

Flush timing
------------

The group's ``flush`` is a register of run control (``core_flush_copies``),
one per group, loaded with ``core_abort | core_arm`` and the three arm trail
bits. It is high one core edge after the top level's ``tree_flush``, on the
same edges as the trees' registered flush, and the group ORs it with its own
``arm`` copy into ``clear``. Against the former unregistered flush the group
clears one core cycle (11.1 ns) later:

* After an arm at edge ``a``, ``clear`` is high from ``a`` to ``a + 4`` and
  ``take_ready`` is low from ``a + 1`` to ``a + 5``. The tree's ``out_valid``
  is held low up to ``a + 4`` by its own flush, and the first event of a new
  run reaches the root no sooner than eleven edges after its FIFO write
  (Merge tree, Cycle behaviour), so prefill loses nothing.
* After an abort, the group clears at the second core edge after
  ``core_abort`` instead of the first. An event taken from the queue at the
  first edge is dropped one stage later, at stage 1, and a holding register
  can still write its FIFO once. That write is lost in the FIFO reset, which
  lasts until the next arm, so it never reaches a formatter.
* No drive enable waits on the group flush. The abort net clears the enable
  registers asynchronously, and ``pin_abort`` stops the formatters on
  ``pin_clk``. A late event reaches the abort net from the pin domain through
  run control, also without the core side. The run states and abort causes
  of the interface are unchanged, and ``make test-top-control`` measures the
  drive enable release at 80 ns after the last reference edge, and 150 ns with
  the PLLs held locked so that only the toggle watch sees the loss, against
  the 1 us of the specification.

Formatter
---------

An entry moves from the RAM's array output through the RAM's output register
and ``next_entry`` into ``head_entry``. Each stage moves when the one after it
is free or moving, so the formatter takes one entry per tick. The output
register keeps the RAM's array clock-to-out (4.1 to 4.3 ns) off the route to
``next_entry``.

Every formatter keeps its own two-stage copy of pin time (``upcoming``, then
``now``), registered straight from the timebase. A ``keep`` attribute stops
synthesis from merging the copies of a group into one shared register, which
would put a long route in front of the time compare. The due flag of the head
is computed one cycle ahead against ``upcoming``, so the fire decision is an
AND of registers.

When the head fires, the drive code is applied (1 drive 0, 2 drive 1, 3
release), where release clears ``drive_enable`` and leaves ``drive_data`` as
it was. The strobe code waits three cycles so that it meets the comparator
sample of its own tick, and the pass rule is Data formats, Comparator result.
``strobe_high`` and ``strobe_low`` carry the comparator levels of that tick
for every pin, with or without a strobe, for the fail record.

Latency from start
~~~~~~~~~~~~~~~~~~

Edge ``e`` is the ``pin_clk`` edge at which ``pin_timebase`` samples
``start`` high.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - ``e``
     - ``running`` rises and ``pin_time`` is 0
   * - ``e + 1``
     - each formatter's ``upcoming`` is 0
   * - ``e + 2``
     - ``now`` is 0 and the entry for pattern time 0 fires in this cycle
   * - ``e + 3 + t``
     - ``drive_data`` and ``drive_enable`` change for pattern time ``t``
   * - ``e + 4 + t``
     - the output I/O register launches pattern time ``t``, and the input I/O
       register samples the comparators for ``t``
   * - ``e + 5 + t``
     - the fabric register in front of the group presents that sample as
       ``comp_high`` and ``comp_low``
   * - ``e + 6 + t``
     - ``strobe_valid``, ``strobe_fail``, ``strobe_high`` and ``strobe_low``
       hold the result for ``t``

The pin path latency is therefore ``F = 4``. To meet ``k + 24 + t`` from Units
and their ports, Pin timebase and start, the timebase must sample ``start`` at
``e = k + 20``, so the run controller's one-cycle ``start`` pulse is high in
the cycle after edge ``k + 19``. From the comparator sample to the strobe
outputs takes two edges. In the cycle that presents the result for ``t``, pin
time is ``t + 6``, and this is the fail logger's ``RESULT_LAG``.

An entry is in time when it reaches the head before its tick. After it is
written, the read side sees it two or three ``pin_clk`` edges later through
the pointer synchronizer, and four more edges bring it from a read to the
head with the due flag set. The output register added the fourth. Entries
are written far ahead of their ticks (Event order, Horizon), and the FIFOs
are filled before start, so the extra edge changes nothing at the pins.

Late events and abort
~~~~~~~~~~~~~~~~~~~~~

A head entry whose time, taken as pin time plus the signed 32-bit difference
(Event order, Horizon), is already behind pin time while the formatter runs
is late. The formatter's ``late`` flag is sticky until ``pin_arm``. The late
entry never fires and holds its pin until the path is flushed. The group
registers the OR of the eight flags as ``late`` and keeps ``{GROUP, pin}`` of
the first pin to go late in ``late_pin``, the lowest pin when several go late
in the same cycle. Both are flops, one cycle after the formatter's flag,
because run control sits in the middle of the die and the groups at its
edges. Run control registers them once more before any logic.

While ``pin_abort`` is high, ``drive_enable`` is cleared at the next edge
and no drive code is applied, while ``drive_data`` keeps its value. The
formatters stop firing a cycle later, and strobes already in the pipeline
complete. The asynchronous clear of the
drive enable I/O registers stays in the top level, and its timing from a
reference loss is in Interface timing budgets, Reference loss.

Drained
~~~~~~~

``drained`` tells run control that the group holds nothing of the run. It is
a ``pin_clk`` register, high when all of the following hold:

* ``core_empty`` from the core side, through a two-flop synchronizer. It is
  high when the root offers no event, both fan-out stages and every holding
  register and write stage are empty, and this has lasted five core cycles
  (``EMPTY_SETTLE = 4`` plus its register). The delay makes sure that the
  pin side sees the last write pointer before it sees ``core_empty``.
* every per-pin FIFO is empty as the read side sees it.
* no formatter holds an entry in the RAM array output, the RAM output
  register, ``next_entry`` or ``head_entry``, and no strobe is in its
  three-stage pipeline or in ``strobe_valid``.

The last two are registered per lane (``lane_quiet``) before the group
combines them, because the eight FIFOs' empty compares are too far apart to
meet ``drained`` in one cycle. ``core_empty`` passes one more register to
stay aligned with them. After a drive, ``drained`` can rise at ``E + 2``,
where ``E`` is the edge at which the output I/O register takes the event.
After a strobe it can rise at ``E + 6``, once the result has left the
formatter. The lane registers add one edge to both, which is well inside
the bound on done (Interface, Run states). ``drained`` can be high in the
middle of a run, when the group has applied everything it has been
given, so run control uses it only together with the core side's finished
flag (Interface, Run states).

Resets and arm
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the group
   * - ``core_rst``
     - fan-out, resolvers and conflict counters to idle, both FIFO sides held
       in reset
   * - ``pin_rst``
     - formatters to idle with ``drive_enable`` low at once, ``late`` cleared,
       both FIFO sides held in reset
   * - ``flush`` (core)
     - fan-out and holding registers cleared, both FIFO sides held in reset
   * - ``arm`` (core)
     - fan-out and holding registers cleared, conflict counters to 0
   * - ``pin_arm``
     - drive outputs, strobe pipeline, ``late`` and ``late_pin`` to 0

Pin timebase
------------

``pin_timebase`` counts ``pin_time`` while ``running`` is high. ``start``
sets ``running`` unless ``pin_abort`` is high, ``pin_abort`` clears it and
holds the count, and ``pin_arm`` or ``pin_rst`` return both to 0. A
``start`` during a run changes nothing.

The core domain gets ``pin_lower``, a lower bound of pin time for the
expanders' horizon. Bits 47:16 of pin time are registered in Gray code and
cross through a two-flop synchronizer with no reset, so every value it shows
was really sampled. The core side takes a value only when two successive
samples agree, which keeps a half-caught multi-bit jump at arm or reset out
of the bound. After ``core_arm`` or a ``core_rst`` the bound is held at 0
until the synchronizer shows 0, so the order of the two arms does not matter.
``pin_lower`` is the decoded value followed by 16 zero bits.

The bound lags pin time by less than 65,536 ticks plus a few cycles, which is
nothing against the horizon of ``2^30`` ticks. Two cases need care:

* Between a pin-side arm and the core-side arm, ``pin_lower`` can still show
  the last run's time, because the core side has not yet been told. The
  expanders are idle between the two arms.
* After a core reset alone, the bound stays 0 until the next arm, which is
  safe and only matters to a run that the reset has already aborted.

Fail logger
-----------

The logger registers the 32 strobe results with pin time and forms the
record (Data formats, Fail record) one cycle later, with the time taken as
``pin_time - RESULT_LAG``. A record is written for every tick with a failing
strobe, and its bit 47 is 0, so the time is kept modulo 2^47. The 32 fail
counters count every failing strobe and saturate at 65535.

A tick without a failing strobe gives its slot to the oldest match-timeout
record that the match unit has queued (Match unit). The record enters the
same record stage as a strobe record, so it is stored, or dropped and
counted when there is no room or logging has stopped, exactly like one. It
never reaches the fail counters, which take only the strobe results.

The 512 x 144 buffer takes four block RAMs. The write side decides one cycle
ahead whether there is room, exactly for its own writes and one cycle late
for reads, which only hides freed space. A failing tick is stored while
there is room and no overflow has occurred. Otherwise the overflow flag is
set and the 32-bit dropped count, which saturates, counts the tick. After
the first drop logging stays stopped until the next arm, even when the host
has read records since.

The buffer, both pointers, the overflow flag, the dropped count and the fail
counters are outside both resets. They start at 0 at configuration and are
cleared only by ``pin_arm``. The pin side hands its state to the ``sram_clk``
side by a snapshot handshake:

* When the previous handshake has closed, the pin side copies its write
  pointer, overflow flag, dropped count, a frozen flag and a clear flag into
  snapshot registers and toggles a request.
* The read side takes the snapshot when the synchronized request changes,
  and it answers with an acknowledge toggle one cycle later. A snapshot that
  carries the clear flag also zeroes the read pointer. The acknowledge leaves
  after the new read pointer, so the pin side never sees one without the
  other.
* The read pointer crosses back in Gray code for the room decision.

``pin_arm`` clears the write side and starts a clear. Logging resumes once a
snapshot with the clear flag has been acknowledged, after at most two round
trips, and no run can start that early. ``pin_abort`` freezes the write
side, and the next snapshot raises ``counts_final`` on the read side. A round
trip takes about eight cycles (five ``sram_clk`` and three ``pin_clk``), so
a stored record becomes readable within about 135 ns.

``read_request``, ``read_rewind`` and ``read_confirm`` enter input
registers beside the read logic, and the synchronized request toggle passes
one more register before it is compared. A ``read_request`` taken where a
record is held reads the oldest one, and ``record_valid`` is high three
cycles after the request with ``record``. The buffer is four
``sdp_ram_outreg`` blocks, and ``record`` is their output registers, loaded
in the third cycle. The host port therefore sees a register and
never the RAM's 4.1 to 4.3 ns of array clock-to-out. Whether a record is
held is decided a cycle ahead for both outcomes of a read, so a request
meets a single gate before the RAM. Both values of the write pointer, as it
is and as an arriving snapshot sets it, are compared with the peek pointers
before the snapshot toggle selects one.

Every output toward the engine is a copy register of a count or flag kept
beside the read logic, so it can be placed anywhere on the route to the
engine. ``records_freed`` follows a confirm by three cycles and
``records_held`` lags the pointers by two. No read is taken while
``sram_rst`` is high. Neither read stage is reset, so a read taken just
before an ``sram_clk`` reset still delivers its record.

``published`` tells run control that every record stored so far has been
handed to the read side. It is set when a snapshot is acknowledged that was
taken after the last record was stored or dropped, and it is low while a
failing strobe is in the two capture stages, a match-timeout record is
queued or a clear is pending. After
the last failing strobe of a run it rises within two snapshot round trips,
about 165 ns.

The two capture stages are reset by ``pin_rst``, so a pin reset drops at most
the two ticks in flight. Those ticks are not committed records and are not
counted.

The first capture stage keeps ``capture_any``, the OR of the failing strobes,
in a register beside ``capture_mask``. ``match_take``, the record flag and
``published`` read it instead of a 32-input OR of the mask, so the match
unit's take starts from a register (Match unit size and timing). The unit
testbench checks on every cycle that it equals the OR of ``capture_mask``;
the check fails on a copy whose ``capture_any`` stays low.

Match unit
----------

``match_unit`` answers the match compares of the twelve expanders (Later
release, Match request and result). One datapath examines the expanders'
slots in turn, one slot per cycle, and a single compare serves all of them.
The comparator levels come from the fail logger's capture stage
(``tick_levels``), which holds the same ``strobe_high`` and ``strobe_low``
that the logger records, so a compare and a strobe at one tick always see
the same levels.

The unit keeps no copy of the request fields. An expander holds its tick,
group, codes and record flag from its request toggle until the answer, so
the unit reads them from the expander's ports whenever the slot is
examined, in two steps. Expanders 0 to 3, 4 to 7 and 8 to 11 each have a
part select and 51 part registers (``part_tick``, ``part_group``,
``part_codes``, ``part_record``), which take the fields of the slot named
by ``turn_ahead``, one cycle ahead of ``turn``, and are zero when the slot
is not one of their four. In the next cycle the field registers take the OR
of the three parts. The part registers are the first stage of the request
fields' crossing (doc/crossings.rst), and their select is a register, so
the placer can put each part near its four expanders and only 153 field
bits, not 612, reach the rest of the unit. Per expander it keeps three flags: ``arrived`` (a
toggle seen and not yet taken), ``waiting`` (taken, not yet compared) and
``pending`` (a match-timeout record of this expander is queued). The toggle
passes a two-flop ``sync_bits`` without reset, ``request_seen`` follows the
synchronized toggle on every edge, and a difference sets ``arrived``.

The levels of the last sixteen ticks are kept in LUT RAM (``history``, 64
bits per tick), written on every edge with the tick in the logger's capture
stage.

Examination
~~~~~~~~~~~

While pin time runs, slot ``e`` is examined for the ticks ``X`` with
``X mod 16 = e``, and ticks with low bits 12 to 15 examine nothing. The
examination of ``X`` takes three cycles:

* read, at pin time ``X + 7``, when the logger's capture stage holds ``X``.
  ``turn`` is ``X mod 16``, and the slot's flags and the OR of the part
  registers, which took its held fields in the cycle before, are
  registered (``field_tick``, ``field_group``, ``field_codes``,
  ``field_record``);
* decide, at pin time ``X + 8``. One 32-bit subtract gives ``D = S - P``
  from the slot's tick ``S`` and pin time ``P``. The history is read at
  ``S mod 16`` and the slot's group of eight pins is selected;
* compare, at pin time ``X + 9``. The eight pins are compared, and the
  answer, the flags and the record queue are written at the edge after
  which pin time is ``X + 10``.

In the decide cycle:

* an arrived request is taken. It is late when ``D < 0``, that is when pin
  time in the decide cycle has passed ``S``, and otherwise it waits;
* a waiting request is due when ``D <= -8``, that is when ``S <= X``.

A request that was not late has ``S >= X + 8`` at its take, so it is
compared at exactly one examination: the first ``X`` at or after ``S`` with
``X mod 16 = e``, where ``0 <= X - S <= 15``. In the decide cycle of ``X``
the history holds the ticks ``X - 15`` to ``X``. The entry of ``X - 15`` is
overwritten by ``X + 1`` only at the end of that cycle, so sixteen entries
are enough. The subtract, and the history read with the group select, each run
between registers, so the compare starts from registers.

A pin matches when a strobe with its code would pass (Data formats,
Comparator result), and a pin with code 0 always matches. A due compare
toggles ``match_answer`` and sets ``match_hit``, which holds the result
until the next compare of that expander, and empties the slot.

While pin time stands, before start and after an abort, ``turn`` counts on
by itself, so requests are still taken and judged against the standing pin
time. No slot can be due then, because every taken request has
``S >= P``. ``turn_ahead`` follows pin time again from the cycle in which
pin time reaches 2, and ``turn`` one cycle later, when pin time reaches 3.
In that cycle ``turn`` still counts on by itself, and no slot can be due
either, because pin time has moved only two ticks past the standing time
and a due slot needs ``S <= P - 8``. A slot that is still in its decide or compare stage is not
read again and waits for its next turn, which can only happen in the cycle
where ``turn`` jumps back to pin time.

.. list-table:: Edges of a compare at tick ``S``, examined at ``X``, from the timebase's start edge ``e``
   :header-rows: 1

   * - Edge
     - What happens
   * - ``e + 4 + S``
     - the input I/O register samples the comparators for ``S``
   * - ``e + 7 + S``
     - the logger's capture stage holds ``S`` and writes it into the
       history at the next edge
   * - ``e + 7 + X``
     - the part registers take the slot's fields, and its flags and the OR
       of the parts are read in the cycle after this edge
   * - ``e + 8 + X``
     - decide, with pin time ``X + 8``
   * - ``e + 9 + X``
     - compare
   * - ``e + 10 + X``
     - ``match_answer`` toggles and ``match_hit`` holds the result

The pin side's share of the round trip is therefore ``6 + (X - S)``
``pin_clk`` edges from the comparator sample of ``S`` to the answer toggle,
6 at best and 21 at worst. The expander's synchronizer and the request's
way from the expander come on top of it.

A request toggle is first sampled at some edge ``t``. The synchronizer shows
it after ``t + 1`` and ``arrived`` is set at ``t + 2``. The slot is read in
its next turn, at most fifteen cycles later, and decided in the cycle after
that, so the decide cycle starts at edge ``t + 18`` at the latest. A request
is late when pin time in its decide cycle is greater than ``S``. The
testbench checks both sides of this boundary.

The first late request raises ``late`` at the end of its compare cycle, the
edge after which pin time is ``X + 10``, and ``late_pin`` keeps its lowest
compared pin ``8g + k``. Both are kept
until ``pin_arm``. A late request is taken without an answer.

Match-timeout records
~~~~~~~~~~~~~~~~~~~~~

A due compare that misses with the record flag set makes a record for its
tick ``S`` with the history entry of ``S``, the time of ``S`` and the missed
pins. The queue (sixteen entries of 125 bits in LUT RAM) is written on every
edge at the write pointer, which counts the entry only for such a record, so
no result of the compare reaches a write enable. The record is in the queue
from the edge after which pin time is ``X + 10``, when the logger's capture
stage holds ``X + 3``. The logger takes the oldest record in every tick
without a failing strobe (Data formats, Fail record). Records enter the
queue in examination order, one per cycle at most, so no two become
available at the same tick.

The record's time is bits 31:0 of ``S`` below bits 46:32 of pin time in the
decide cycle, less one when the subtract's carry shows that ``S`` lies
before the last wrap of pin time's bits 31:0.

Each expander has at most one record queued, so at most twelve entries are
in use and the entry at the write pointer is always free. A record whose
expander's earlier record was still queued in the read cycle is lost. That
means the earlier record had not had its slot at a tick up to ``X - 1``,
which needs failing strobes on every tick for a whole match delay. The lost record sets the overflow flag and counts in
``FAIL_DROPPED`` like a record that finds the buffer full.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the match unit
   * - ``pin_rst``
     - flags, queue and the read and decide stages empty, ``late`` and
       ``late_pin`` cleared. The toggles, ``request_seen``, ``match_answer``
       and ``match_hit`` have no reset.
   * - ``pin_arm``
     - flags and queue empty, ``late`` and ``late_pin`` cleared
   * - ``pin_abort``
     - flags and queue empty while it is high, no request is taken and no
       compare answers

A request toggle that changes during any of these sets no ``arrived`` and
makes no compare, and the toggle after it is taken normally, also in the
first cycle after a reset ends. A reset or an abort drops the queued records
without counting them, as the logger's capture stages drop their ticks,
because the logger's write side is frozen by the abort that comes with it.

Ports
-----

``pin_group #(GROUP, ALMOST_FULL = 505, EMPTY_SETTLE = 4)``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - 1, 1
     - core domain
   * - ``arm``, ``flush``
     - in
     - 1, 1
     - core domain pulse and level
   * - ``root_valid``, ``root_event``, ``root_credit``, ``root_watermark``
     - in, in, out, in
     - 1, 58, 1, 48
     - from ``merge_tree``
   * - ``pin_priority``
     - in
     - 8 x 5
     - per pin, bit 4 enable, 3:0 expander, quasi-static
   * - ``conflicts``
     - out
     - 8 x 16
     - saturating conflict counters, cleared on arm
   * - ``active``
     - out
     - 1
     - fan-out or a holding register moved in this cycle
   * - ``pin_clk``, ``pin_rst``
     - in
     - 1, 1
     - pin domain
   * - ``pin_arm``, ``pin_abort``
     - in
     - 1, 1
     - pin domain pulse and level
   * - ``pin_time``, ``running``
     - in
     - 48, 1
     - from this side's ``pin_timebase``, bits 31:0 used
   * - ``drive_data``, ``drive_enable``
     - out
     - 8, 8
     - D inputs of the output I/O registers
   * - ``comp_high``, ``comp_low``
     - in
     - 8, 8
     - comparator samples after the input I/O register and one fabric
       register
   * - ``strobe_valid``, ``strobe_fail``
     - out
     - 8, 8
     - one strobe result per pin and tick
   * - ``strobe_high``, ``strobe_low``
     - out
     - 8, 8
     - comparator levels of the same tick, for the fail record
   * - ``late``, ``late_pin``
     - out
     - 1, 5
     - a head entry was late, and the first such pin as ``{GROUP, pin}``,
       both registered and kept until ``pin_arm``
   * - ``drained``
     - out
     - 1
     - nothing of the run is left in the group (Drained), pin domain

``pin_timebase``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pin_clk``, ``pin_rst``
     - in
     - 1, 1
     - pin domain
   * - ``pin_arm``, ``start``, ``pin_abort``
     - in
     - 1, 1, 1
     - pulse, one-cycle pulse, level
   * - ``pin_time``, ``running``
     - out
     - 48, 1
     - pin time, 0 until the first running cycle
   * - ``core_clk``, ``core_rst``, ``core_arm``
     - in
     - 1, 1, 1
     - core domain
   * - ``pin_lower``
     - out
     - 48
     - lower bound of pin time in the core domain, a multiple of 65,536

``fail_logger #(RESULT_LAG = 6)``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pin_clk``, ``pin_rst``, ``pin_arm``, ``pin_abort``
     - in
     - 1 each
     - pin domain
   * - ``pin_time``
     - in
     - 48
     - from a timebase, aligned so that the strobe result for ``t`` arrives
       when it reads ``t + RESULT_LAG``
   * - ``strobe_fail``, ``strobe_high``, ``strobe_low``
     - in
     - 32 each
     - from the four groups
   * - ``tick_levels``
     - out
     - 111
     - levels and time of the tick in the capture stage, to the match unit
   * - ``match_waiting``, ``match_fields``, ``match_stored``
     - in
     - 1, 14, 111
     - the match unit's oldest queued match-timeout record
   * - ``match_take``
     - out
     - 1
     - the record goes into the slot of the tick in the capture stage, which
       has no failing strobe
   * - ``match_lost``
     - in
     - 1
     - a match-timeout record was lost, counted like a dropped record
   * - ``fail_count``
     - out
     - 32 x 16
     - saturating fail counters, pin domain
   * - ``published``
     - out
     - 1
     - every stored record is visible to the read side, pin domain
   * - ``sram_clk``, ``sram_rst``
     - in
     - 1, 1
     - sram domain
   * - ``read_request``
     - in
     - 1
     - read the oldest record
   * - ``record_valid``, ``record``
     - out
     - 1, 144
     - the record, three cycles after an accepted request
   * - ``records_held``
     - out
     - 10
     - records in the buffer as seen by the read side
   * - ``overflow``, ``dropped``, ``counts_final``
     - out
     - 1, 32, 1
     - overflow flag, dropped records, and the write side has frozen after
       an abort

``match_unit #(RESULT_LAG = 6)``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pin_clk``, ``pin_rst``, ``pin_arm``, ``pin_abort``
     - in
     - 1 each
     - pin domain
   * - ``pin_time``
     - in
     - 48
     - the fail logger's pin time, bits 46:0 used
   * - ``match_request``
     - in
     - 12
     - request toggles of the expanders, core domain
   * - ``match_tick``, ``match_group``, ``match_codes``, ``match_record``
     - in
     - 12 x 32, 12 x 2, 12 x 16, 12
     - held fields of each expander's request, core domain
   * - ``match_answer``, ``match_hit``
     - out
     - 12, 12
     - answer toggles and held results, from registers without reset
   * - ``late``, ``late_pin``
     - out
     - 1, 5
     - a request came after its tick, and its lowest compared pin, kept until
       ``pin_arm``
   * - ``tick_levels``
     - in
     - 111
     - levels low and high of the tick in the logger's capture stage, bits
       110:47 used
   * - ``record_waiting``
     - out
     - 1
     - a match-timeout record is queued
   * - ``record_fields``, ``record_stored``
     - out
     - 14, 111
     - the oldest record's missed pins, group and expander, and the levels
       and time of its tick
   * - ``record_take``
     - in
     - 1
     - the fail logger takes the record at this edge
   * - ``records_lost``
     - out
     - 1
     - a record was lost because its expander had one queued, one cycle
       after its compare

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronizer
     - Bound
   * - FIFO write pointer, 10 bits Gray, per pin
     - core
     - pin
     - ``sync_bits``
     - skew below 8 ns
   * - FIFO read pointer, 10 bits Gray, per pin
     - pin
     - core
     - ``sync_bits``
     - skew below 8 ns
   * - FIFO side resets (``core_rst``, ``pin_rst``, ``flush``)
     - core, pin
     - core, pin
     - ``reset_sync`` per side
     - release only
   * - pin time bits 47:16, Gray
     - pin
     - core
     - ``sync_bits`` without reset, two agreeing samples
     - skew below 8 ns
   * - logger request toggle and snapshot (56 bits)
     - pin
     - sram
     - ``sync_bits`` on the toggle, snapshot held until acknowledged
     - 8 ns
   * - logger acknowledge toggle and read pointer, 10 bits Gray
     - sram
     - pin
     - ``sync_bits`` without reset
     - skew below 8 ns
   * - ``core_empty``
     - core
     - pin
     - ``sync_bits``, raised five core cycles after the last FIFO write
     - skew below 8 ns
   * - match request toggles, 12
     - core
     - pin
     - ``sync_bits`` without reset
     - 8 ns
   * - match request fields (tick, group, codes, record flag)
     - core
     - pin
     - held by the expander from its toggle until the answer, loaded after
       the synchronized toggle changes
     - 8 ns
   * - ``match_answer`` toggles and ``match_hit``
     - pin
     - core
     - the expander's synchronizer on the toggle, the hit held until its
       next request
     - 11.1 ns

The largest routed delays between the domains, over the three seeds of the
out-of-context run at commit 8601fcb, are 2.57 ns from core to pin, 2.84 ns
from pin to core, 4.67 ns from pin to sram and 1.24 ns from sram to pin, all
below the bounds.

Resources and timing
--------------------

We synthesize with ``synth_ecp5 -nowidelut``, as the top-level flow does. A
CCU2C takes two LUT sites, and the LUT column counts sites (LUT4 plus twice
CCU2C).

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - LUT sites
     - FF
     - EBR
   * - ``pin_group``
     - 1,526
     - 520
     - 2,566
     - 3,968
     - 8
   * - ``pin_timebase``
     - 177
     - 24
     - 225
     - 210
     - 0
   * - ``fail_logger``
     - 226
     - 379
     - 984
     - 1,091
     - 4
   * - four groups, two timebases, one logger
     - 6,684
     - 2,507
     - 11,698
     - 17,383
     - 36

The four groups take about 10,300 LUT sites against 8,000 in the unit table,
and the logger 980 against 1,500. A pin takes about 310 sites, of which the
resolver has 122, the formatter 117 and the FIFO 72 in a hierarchical run.
The largest single items are the resolver's ``W > T`` borrow (50), the
formatter's due compare and late check (about 75) and the sixteen LUTs that
clear the conflict counter on arm, which cannot use the flops' reset input
because ``core_rst`` holds it. The block RAM count is the planned 32 + 4, and
every one of them uses its output register.

Four changes brought the path down from 14,462 sites at commit 90a7f06, and
none of them changes a port in any cycle. The savings below are from the
hierarchical run:

.. list-table::
   :header-rows: 1

   * - Change
     - Sites saved
   * - same-tick test from one stream compare per group instead of a 48-bit
       equality per pin (Resolver)
     - 2,324
   * - saturation of the conflict and fail counters from the incrementer's
       carry out instead of a 16-input AND
     - 161
   * - FIFO almost-full compare against its constant written bit by bit,
       which maps onto LUTs instead of a carry chain
     - 256
   * - Gray decode of the pin-time bound from shared block and half parities
     - 62

The last three are proven equal to the 90a7f06 RTL of their units by a
sequential equivalence check in Yosys (``equiv_make``, ``equiv_induct``,
run by ``make equiv`` as Equivalence of changes describes). The
first relies on the root's key order, and the unit testbenches check it.

Synthesis merges registers with the same input, which would fold each pin's
fan-out stage 2 back into stage 1 and the formatters' pin-time copies into one
register. Both are written in always blocks with a ``keep`` attribute, and
the flattened netlist keeps all 3,968 flops of a group.

``syn/ooc_pin.sh`` places and routes one group, a timebase and the logger in
a harness (``syn/ooc_pin_wrap.v``) that drives every input from a flop and
folds every output into registers. The targets are 120 MHz on ``core_clk``
and 167 MHz on ``pin_clk`` and ``sram_clk``, the real clocks plus a third.
At commit 6e1069c, after the logic cuts, every seed meets every target:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``core_clk``
     - ``pin_clk``
     - ``sram_clk``
   * - 1
     - 174.5 MHz
     - 192.9 MHz
     - 217.2 MHz
   * - 2
     - 166.1 MHz
     - 198.5 MHz
     - 209.3 MHz
   * - 3
     - 168.1 MHz
     - 182.4 MHz
     - 214.8 MHz

The limiting paths that are left are all logic between fabric flops:

* ``core_clk``, 5.73 to 6.02 ns against 8.33 ns. With the same-tick
  compare gone from the resolver, the limit moves between the pin-time
  bound's 32-bit agreement compare into the ``pin_lower`` enables and the
  resolver's slot logic into the holding register's enables.
* ``pin_clk``, 5.04 to 5.48 ns against 5.99 ns. The formatter's look-ahead
  compares ``next_entry`` or ``head_entry`` with ``upcoming`` into
  ``head_due``.
* ``sram_clk``, 4.61 to 4.78 ns against 5.99 ns, the logger's ``readable``
  decision.

Before the changes below, at commit 1bc758e, no seed met all three targets.
Each change answers a path read in the reports of that run:

.. list-table::
   :header-rows: 1

   * - Clock
     - Limiting path at 1bc758e
     - Change
   * - ``pin_clk``
     - block RAM array output into ``next_entry``, 6.06 and 6.07 ns with
       4.26 ns of clock-to-out (seeds 1 and 2)
     - FIFO read through the RAM's output register
   * - ``pin_clk``
     - read pointer through the eight FIFO empty compares into ``drained``,
       6.27 ns (seed 3), and again 5.60 to 6.06 ns on every seed once the
       RAM path was gone
     - ``lane_quiet`` register per lane
   * - ``sram_clk``
     - snapshot toggle through the write pointer select and a 10-bit compare
       into ``readable``, 6.01 to 6.10 ns (every seed)
     - both write pointers compared before the select
   * - ``core_clk``
     - ``held_time`` through the 48-bit same-tick compare into the holding
       register's enables, 6.99 and 7.50 ns (seeds 1 and 3)
     - same-tick compare made in fan-out stage 2
   * - ``core_clk``
     - Gray decode of the pin-time bound into ``pin_lower``, eleven LUT
       levels, 7.79 ns (seed 2)
     - parity tree of three levels

The fail buffer's read path was not the limit on any seed at 1bc758e. It
moved to the output register with the FIFOs all the same, because in the
whole design the host port can sit far from the buffer, and ``record`` now
leaves a register inside the block RAM with no fabric stage to place.

.. list-table:: ``syn/ooc_pin.sh`` in MHz, seeds 1, 2 and 3
   :header-rows: 1

   * - Version
     - ``core_clk``
     - ``pin_clk``
     - ``sram_clk``
   * - 1bc758e
     - 143.1, 128.4, 133.4
     - 165.1, 164.7, 159.5
     - 164.0, 166.3, 164.6
   * - output registers only
     - 133.0, 123.3, 129.6
     - 177.8, 178.4, 164.9
     - 162.3, 172.5, 173.7
   * - 8601fcb, all five changes
     - 164.3, 161.3, 167.1
     - 191.0, 181.9, 187.0
     - 203.9, 221.7, 220.2
   * - 6e1069c, logic cuts
     - 174.5, 166.1, 168.1
     - 192.9, 198.5, 182.4
     - 217.2, 209.3, 214.8
   * - 3ed2ba4, entry stage and kept reset registers
     - 169.4, 169.4, 175.3
     - 175.3, 170.2, 180.7
     - 227.2, 220.6, 205.7
   * - a3353a7, fail logger read port registers (seeds 1 and 2 only)
     - 163.2, 161.0
     - 190.8, 190.4
     - 218.2, 222.5
   * - 8d69477, entry queue and root credits
     - 175.3, 160.3, 161.3
     - 195.5, 182.2, 204.1
     - 216.9, 227.3, 220.2

The core side moved by up to 10 MHz between the first two rows with no
change to its logic, which is the placement spread of a changed netlist.

At 8d69477 the ``core_clk`` limit of every seed lies inside one pin lane,
from a resolver's ``held_time`` through the watermark compare into the
holding register's enables or into ``active`` (6.2 to 6.3 ns on seeds 2 and
3). The entry queue and ``root_credit`` are on none of them.

At 3ed2ba4 the group has its entry stage for the root event and watermark
(c29f399) and its own kept FIFO reset registers (f02efd6); every seed still
meets every target, ``pin_clk`` by 3.2 MHz on seed 2.

At a3353a7 the logger's read side has its input and copy registers, and the
``sram_clk`` limit on both seeds is the logger's own ``confirm_ptr`` into
``readable`` (4.58 and 4.49 ns). Seed 3 was not run.

Earlier versions tried fabric copy stages after the RAM instead of its
output register. They cost 31 LUT4 and 72 FF per pin and gained nothing,
because the placer kept the route from the RAM as long as before.

Match unit size and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``syn/ooc_match.sh`` synthesizes the match unit alone and the fail logger as
it is and at 12d587a (release 1.0), then places and routes both in a harness
(``syn/ooc_match_wrap.v``) with twelve expander stand-ins on ``core_clk``,
against the targets of the pin path. Logic cells are counted as in Later
release, Budget by unit (LUT4, two per CCU2C, four per TRELLIS_DPR16X4). The
first unit, with a slot and a compare per expander, is at 83ebf6d, and the
shared compare at a4f8dd3.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - Logic cells
     - FF
   * - ``match_unit`` at 83ebf6d
     - 1,307
     - 220
     - 31
     - 1,871
     - 952
   * - ``fail_logger`` at 83ebf6d, added to 12d587a
     - 161
     - 0
     - 0
     - 161
     - 0
   * - together at 83ebf6d
     - 1,468
     - 220
     - 31
     - 2,032
     - 952
   * - ``match_unit`` at a4f8dd3
     - 730
     - 25
     - 48
     - 972
     - 373
   * - ``fail_logger`` at a4f8dd3, added to 12d587a
     - 161
     - 0
     - 0
     - 161
     - 0
   * - together at a4f8dd3, against the budget of 700 logic cells and 800 FF
     - 891
     - 25
     - 48
     - 1,133
     - 373
   * - ``match_unit`` at be7b5cb, with the part selects
     - 804
     - 25
     - 48
     - 1,046
     - 542
   * - together at be7b5cb
     - 965
     - 25
     - 48
     - 1,207
     - 542

The shared compare meets the FF budget and misses the logic budget by 433
cells. Three parts that any unit with these ports and this record format
needs already come to more than the budget:

* the select of the held fields, 51 bits from each of twelve expanders. A
  twelve-way select of 51 bits synthesized alone takes 408 LUT4;
* the history (16 DPR16X4, 64 cells) and the record queue (32 DPR16X4, 128
  cells), because a record must keep the 64 levels and 47-bit time of its
  tick until it finds a free slot;
* the select between a strobe record and a match-timeout record in front of
  the logger's record register (161 LUT4).

That is 761 cells before the subtract, the compare and the flags. We also
tried a copy of a4f8dd3, not committed, that registers bits 31:4 of each
expander's tick in twelve registers cleared outside the expander's turn and
joins them with an OR. It takes 620 LUT4 and 681 FF (1,023 logic cells with
the logger), but reached only 146.2 and 136.4 MHz on ``pin_clk`` on seeds 1
and 2. Its worst path ran from the logger's capture mask through
``match_take`` into the queued flags (6.84 ns on seed 1). It would still
miss the logic budget, so we kept the select.

.. list-table:: ``syn/ooc_match.sh``, MHz
   :header-rows: 1

   * - Commit, seed
     - ``core_clk`` (120)
     - ``pin_clk`` (167)
     - ``sram_clk`` (167)
   * - 83ebf6d, 1
     - 316.9
     - 129.9
     - 170.5
   * - 83ebf6d, 2
     - 364.0
     - 134.5
     - 153.2
   * - a4f8dd3, 1
     - 332.6
     - 181.1
     - 184.7
   * - a4f8dd3, 2
     - 339.3
     - 178.7
     - 199.9
   * - be7b5cb, 1
     - 350.8
     - 168.7
     - 168.6
   * - be7b5cb, 2
     - 363.6
     - **158.4**
     - 177.2
   * - 66b7333, 1
     - 335.9
     - 182.0
     - 183.9
   * - 66b7333, 2
     - 355.2
     - 169.4
     - 173.1

``pin_clk`` now meets the 167 MHz target on both seeds. At 83ebf6d the limit
was the compare, from the strobe outputs through the group select to the
record flags (7.7 ns on seed 1). The compare now starts from registers, and
the worst path at a4f8dd3 is the rotation's decode of pin time into the
one-hot turn (5.52 ns on seed 1). The script also checks the match unit's
and the logger's rows of Clock crossings on each seed's report, and fails
copies of them with the request fields' bound at 1.0 ns, the request
synchronizer renamed and the answer rows left out. On both seeds the rows
pass and each of the three copies fails. The request fields now pass the
select before their first register, and arrive in 4.50 and 4.46 ns on seeds
1 and 2 (2.04 ns at 83ebf6d), against their bound of 8.0 ns.

The part selects of be7b5cb add 153 part registers and 16 rotation
registers, 74 LUT4 and 169 FF. ``pin_clk`` falls to 168.7 and 158.4 MHz, so
seed 2 misses the 167 MHz target by 0.3 ns. Neither seed's worst path
passes through the part selects: on seed 1 it runs from ``decide_codes``
through the compare into the record queue's write pointer (5.93 ns), on
seed 2 from the logger's capture stage through ``match_take`` and the
queue's head into ``decide_record`` (6.31 ns), the path that limited the
uncommitted copy above. In the whole device that clock is 125 MHz, 8 ns. The
request fields' first stage is now the part registers, 153 of them named on
both seeds, and they arrive in 3.91 and 4.11 ns on seeds 1 and 2 against 8.0 ns.

At 66b7333 the logger keeps the OR of its capture mask in a register
(``capture_any``, Fail logger), which takes the 32-input OR off the take
path. ``pin_clk`` reaches 182.0 and 169.4 MHz. The worst paths are now the
record queue's write pointer through ``match_waiting`` and ``match_take``
into the record flags (5.50 ns, seed 1) and the decide stage's 33-bit
subtract from ``field_tick`` (seed 2). The crossing rows pass on both seeds
(request fields 4.01 and 4.11 ns) and the three changed copies fail.

Verification
------------

``tb/unit/pin/run.sh`` runs the four unit testbenches in Icarus, with the
block RAM model of ``tb/prims`` standing in for the DP16KD, and
``tb/unit/pin/faults.py`` plants each fault of ``tb/unit/pin/faults.txt`` in
a copy of the RTL and counts it as caught when its testbench fails. It names
the failing check, and says so when that is another check than the row's
(row 21, the read request gated by the ``sram_clk`` reset, fails the record
check, because the reset also blocks reads through the rewind). At 00fd1ec
it catches 30 of 30. At e7e41f8 the list has 52 rows and a full run
catches 51, every one by its named check except the match unit's clear
row, which the answer check catches. The miss is the match unit's
equivalent reset row described below. At e4bcabb the list has 58 rows.
Eleven match unit rows left it with the lines of the per-slot unit (the
equivalent reset row among them), one still matches the shared unit, and
seventeen were added for it. A full run catches 58 of 58, every one by its
named check except the new clear row, which the answer check catches.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``tb_pin_group``
     - every FIFO write against a reference resolver (directed cases of Event
       order plus 6,000 random events with random priorities, watermark lag
       and root gaps), conflict counts with saturation, holding until a later
       tick or ``W`` passes, no FIFO write beyond 512 with one pin on every
       tick, drive outputs on every cycle at ``e + 3 + t``, strobe results at
       ``e + 6 + t``, a run across the 32-bit wrap of pin time, late entries
       with their pin, abort, core and pin reset in mid-traffic with a
       transfer in the first cycle after, fail records of a real logger
       against the failing ticks, ``drained`` low while entries wait in
       the formatters and high once every entry is applied, a root that
       sends only on its four credits and never gets more back than it spent,
       and a flush with the entry queue full and the root out of credits,
       after which both ends hold nothing and the next run matches the model
   * - ``tb_pin_timebase``
     - ``pin_time`` and ``running`` after the start sample, counting, abort,
       ``pin_lower`` never above pin time and lagging by less than one step,
       both arm orders, each reset alone
   * - ``tb_fail_logger``
     - records read back in order while logging, exactly 512 stored and the
       rest dropped with no reader, logging stopped after an overflow,
       freeze on abort with ``counts_final``, arm, pin and sram reset alone
       with no record lost and an access in the first cycle after,
       saturation of a fail counter, ``published`` only while the read side
       holds the write pointer, and high after the last failing tick, and
       bit 47 of strobe records at 0 across the wrap of the time's bit 47
   * - ``tb_match_unit``
     - the match unit with a real fail logger and twelve expander stand-ins
       on ``core_clk``: five compares at one tick over three groups, 4 to 15
       ticks from their examinations, a compare examined at its own tick, a
       compare and a failing strobe on one pin at one tick, a request
       decided at pin time equal to its tick and one a tick later, with its
       lowest compared pin and the first late pin kept, three timeouts at
       one tick pushed past strobe records into the slots derived by hand,
       400 rounds of random compares with 40% failing ticks, arm and abort
       emptying slots and queue, a pin reset in mid-wait with a toggle
       during it and one reaching the unit in the first cycle after it,
       twelve timeouts held in the queue by failing strobes on ticks from 12
       below to 10 above the 32-bit wrap, and a record lost while its
       expander has one queued, after which exactly one record is taken.
       Every answer toggle is checked for its hit and for the edge of its
       examination, ``match_hit`` for staying put between toggles, every
       record against a placement model, the fail counters against the
       failing strobes alone, and ``published`` against queued records

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - unit testbenches, seeds 1, 2 and 3
     - all pass, with about 45,600 FIFO entries, 3,800 strobes (2,200
       failing) and 1,900 fail records checked per seed
   * - unit testbenches with the entry queue, seed 1
     - all pass, with 46,663 FIFO entries, 4,113 strobes (2,386 failing) and
       2,036 fail records checked, and pin 3's FIFO peaking at 512
   * - planted faults of the entry queue (a credit returned while the
       entry waits, the queue kept across a flush, ``link_watermark`` taken
       while the queue holds an event), run alone after they were added
     - 3 of 3 caught by their named check
   * - planted faults
     - 29 of 30 caught by their named check. The ``reset`` fault that
       drops ``~sram_rst`` from the read issue fails the ``record`` check
       instead, because ``rewind`` already blocks a read in reset unless
       ``read_confirm`` is high in the same cycle.
   * - ``tb_match_unit`` at 888b5c3, seeds 1, 2 and 3
     - pass, with 1,608 to 1,648 answers and 797 to 835 match-timeout
       records among 11,683 to 11,926 records read back, the queue at
       twelve records, and the answer three edges after the comparator
       sample
   * - planted faults of the match unit and the logger's record path at
       83ebf6d, run alone, and the row added at 888b5c3
     - 15 of 16 caught. The row that masks ``arrive`` during ``pin_rst`` is
       equivalent, because ``valid`` is held in reset and the fields it
       loads are never used. The 16 rows of the fail logger, rerun on the
       new logger, are all caught.
   * - ``tb_match_unit`` at e4bcabb (RTL of a4f8dd3), seeds 1, 2 and 3
     - pass, with 1,615 to 1,684 answers and 787 to 852 match-timeout
       records among 15,115 to 15,305 records read back, the queue at
       twelve records, and the answers 6 to 21 edges after the comparator
       sample, each at the edge of its examination
   * - planted faults of the shared match unit at e4bcabb, run alone
     - 20 of 21 caught on the first run. The row that queues a record
       beside its expander's first one passed, because logging had stopped
       at the loss and the extra record was dropped unseen. With the check
       that exactly one record is taken after the loss, 21 of 21 are
       caught
   * - top-level cases ``smoke``, ``fails_overflow`` and ``fails_overflow``
       with a pin reset, in Icarus at 83ebf6d, with a copy of the expander
       whose match ports are tied off
     - pass. The expander's match ports come from another branch, so no
       top-level case has run a compare yet.
   * - lint, ``verilator --lint-only -Wall``
     - clean for the four units and the match unit at a4f8dd3
   * - top-level regression and control testbench at 6e1069c
     - 36 of 36 runs pass, and the control testbench passes

Not covered here:

* Metastability is not simulated. The crossings rely on Gray coding, the
  snapshot handshake and the routed bounds above.
* Times near the top of the 48-bit range and entries more than ``2^31``
  ticks late are not exercised.
* The simulations reach bits 2:0 of the pin-time bound only. Its decode
  above them rests on the equivalence check against the 90a7f06 RTL.
* The same-tick test assumes the root's key order. A root stream out of
  order is outside the contract and is not exercised.
* The start delay is checked against ``F = 4`` only by arithmetic here. The
  end-to-end latency belongs to the top-level testbench.
