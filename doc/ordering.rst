Event order and conflicts
=========================

Key and guarantee
-----------------

Every event has the key (time, expander index). Within one group the keys of
one expander never decrease, because its events to that group are checked to be
in nondecreasing time. Events with equal keys come from one expander and keep
the order in which it emitted them.

Each expander publishes one guarantee ``G`` per group. Every event that it
writes to that group later has a time of at least ``G``. ``G`` is formed at the
FIFO write stage. Each command carries its start time ``T`` down the expander
pipeline, and ``G`` is the start time of the oldest command that still has an
event to write, or the expander's cursor when no command is in flight. Every
event of a command has a time of at least its ``T``, and the cursor never
decreases, so this bound holds for all four groups at once. Within a serial
transaction the expander may advance ``G`` to the time of each event as it is
written, because the transaction's events are emitted in time order. A finished
expander publishes the maximum time (all ones). A stopped expander (program
or parity error) keeps its last guarantee, and the run aborts.

``G`` and the tree input FIFO's write pointer are one register, so a tree
input never shows a guarantee that is ahead of an event still in flight.
The expander's decode queue and event queue lie ahead of the write stage.
A command enters the guarantee queue when the generator takes it, before its
events reach the event queue, and leaves it only when its last event is
written, so an event held in either queue is still bounded by ``G``.

The pin group takes the root event and ``W`` through one entry stage of
registers, both on the same edge, so each event still meets the ``W`` that
was sampled one edge before it (Pin path, Fan-out).

The effective key of a tree input is the key of its head event when the FIFO
holds one, and ``(G, expander index)`` otherwise.

Merge node
----------

A node has a left and a right input. Every expander index on the left is lower
than every index on the right, so a node compares times only and breaks a tie
by position:

* both sides hold an event: the left one passes if its time is less than or
  equal to the right one's, otherwise the right one passes;
* only the left holds an event: it passes if its time is at most the right
  side's guarantee;
* only the right holds an event: it passes if its time is strictly less than
  the left side's guarantee;
* otherwise nothing passes.

A node makes one decision every two core cycles. Its output guarantee is the
minimum of the effective times of both sides while its output register is
empty, and the time of the event in its output register otherwise. The second
is never below the first and is still a bound, because a node's output is
sorted. Leaves are the twelve tree input FIFOs, paired in index order. The
eleven nodes sit in four levels of 6, 3, 1 and 1, and inputs 8 to 11 skip the
third level and reach the root's right side from their level-2 node.
The root's output guarantee is the group watermark ``W``.

A tree input counts as empty only when its FIFO, the node's two-entry buffer
and any read in flight between them are all empty. Guarantees and ``W`` are
not monotone: a strobe-only ``VEC`` with hold, for example, makes ``W`` step
back to the command's start time. Only the bound matters, so no check may
require ``W`` to grow.

The root stops passing events while fewer than three entries are free in the
pin FIFO that its next event would reach, plus one for every register on the
almost-full path.

Resolver and holding register
-----------------------------

Each pin has a holding register for one tick, with a drive slot and a strobe
slot. Each slot keeps its action and the expander that set it. An event for
the held tick goes to its kind's slot:

* empty slot: the event fills it;
* the slot holds an action of the same expander: the event replaces it, and
  this is not a conflict (the last emitted action of one expander wins);
* the slot holds an action of another expander: this is a conflict and the
  pin's conflict counter increments, saturating at 65535. The new event wins
  if the pin's priority is enabled and names its expander. Otherwise the held
  action stays, because it came from the lower index.

The held entry is written to the pin's FIFO when an event for a later tick
reaches that pin or when ``W`` moves past the held tick (``W.time > T``),
because after that no further action for the tick can arrive. A drive and a
strobe at one tick share one entry.

Horizon
-------

The per-pin FIFO entry keeps 32 bits of time. An expander does not write an
event whose time is ``2^30`` ticks or more beyond the pin-time lower bound
that the pin domain sends to the core domain in Gray code, and it is held
until the bound catches up. The formatter then reads an entry's time as the
pin time plus the 32-bit difference, taken as a signed number, and a negative
difference is a late event.

Ready
-----

After arm the expanders run ahead and fill the event path. The board is ready
when every expander is quiescent and no tree node, fan-out stage or holding
register has moved an event or changed a guarantee for 64 core cycles, which
covers the tree depth and fan-out. An expander is quiescent when it has
finished, is blocked on a full tree input FIFO, is held by the horizon, or
waits for a match result with its request sent and its guarantee at
``S_j + R`` (Later release, Match wait). An expander waiting for its prefetch
ring is not quiescent.
