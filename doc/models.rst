Protocol models
===============

The event-order protocol and the host link are checked with three Murphi
models in ``formal/``. The order protocol has two models: one at message level
with three expanders and two merge nodes, and one at cycle level with the
registers of one node, its fan-out and the pin clock. The third model covers
the request and response rules of the host link.

``formal/run_models.sh`` translates each model with ``rumur``, compiles the
verifier with ``cc -O2 -mcx16`` and runs it with a limit of five minutes. Build
products go to ``build/formal/``. The script fails when a verifier reports an
error, runs out of time, or ends without the line "No error found". It then
builds a copy of each model with one fault planted through a constant and fails
unless the verifier reports that fault. Every model is committed with all fault
constants off.

Order at message level
----------------------

``order_messages.m`` has expanders 0, 1 and 2, node (0,1), node (01,2) and the
holding register of one pin. Node (0,1) writes into a two-entry buffer on the
left input of node (01,2), whose right input is expander 2. Node (01,2) hands
its event straight to the holding register. Every step is atomic and the steps
of all units interleave freely, which covers any stall, idle period or resume
of an expander.

An expander decodes a command at or after its cursor and places its events at
the write stage with the command's start time. Commands are an edge (advance 0
or 1), a vector with a drive at T and a strobe at T + 1 (period 0 to 2), a
vector with strobes only (period 0 or 1), and the end of the program. A wait
is folded into the start time of the next command. The write stage moves one
event at a time into a tree input FIFO of depth 2. G is recomputed in every
state from the write stage as Event order and conflicts, Key and guarantee,
states it.

The holding register follows Event order and conflicts, Resolver and holding
register. Each expander has its own action code, so the winner of a conflict
is visible in the entry. The priority register is a start choice: off, or on
for expander 1 or 2. Priority on expander 0 gives the same outcome as off.

We check:

- Every write to a tree input FIFO is at or after the published G.
- Every event leaving node (01,2) comes first, by (time, expander), among all
  events not yet delivered and everything an unfinished expander can still
  decode. Its cursor and last decoded time bound the latter.
- No event reaches the pin for a tick that is already written or earlier than
  the held tick, and entries are written in increasing time.
- At each write-out, every slot holds the priority expander if it took part
  and the lowest index otherwise, and the tick's conflict count matches the
  count worked out from the expanders that took part.
- A state with nothing left to fire has every expander finished and the
  holding register written out.

The second check at every step and the last one at the end hold exactly when
the root output is the ideal merge of all programs with nothing lost or
repeated. The third and fourth then make the pin FIFO contents and the
conflict counter those of the ideal merge.

The model uses times 0 to 3, at most two events per expander and three events
in all. It leaves out:

- the output registers of the nodes and the registered guarantees, which the
  cycle model has
- the upper tree levels, the other pins and the other groups
- loops, serial transactions, the horizon and program errors, because they only
  produce event sequences of the shapes above or stop the run
- the drive and strobe values, which are replaced by the expander number
- the 16-bit saturation of the conflict counter

Four events in all took more than five minutes and were cut to three. The
cases with four events that are lost are a vector together with events from
two other expanders, and a three-way conflict together with a repeat.

Order at cycle level
--------------------

``order_pipeline.m`` has expanders 0 (left) and 1 (right), the root node, two
fan-out stages, the holding register, the pin FIFO and the pin clock. One rule
is a ``core_clk`` cycle that updates every core register at once from the
values before the edge. The pin clock, the prefetch rings and the core clock
interleave freely.

Per expander, a fetched word waits at the head of the prefetch ring, decode
moves it into the main register with its start time, and one event per cycle
leaves through the write register, together with the expander's guarantee
register. The tree FIFO takes the event and samples that guarantee with its
write pointer one cycle later. It holds three entries, which also stand for
the node's input buffer, and raises its full flag at one entry, two below its
size as the RTL does at 510 of 512. The expander sees the flag through its own
register, so two writes can still arrive after the flag rises. The
expander's guarantee register is loaded from the values before the edge. Commands are an edge, a vector (drive at T, strobe at T + 1), a
vector with strobes only and the hold bit set, a match and the end of the
program.

The node decides on every second cycle from the registered heads and
guarantees and needs an empty output register. Its output guarantee register
takes the minimum of the effective times of both sides and of the output
register. The fan-out takes the output register unless the pin FIFO holds
``PIN_DEPTH - 2`` or more entries, and every stage carries the watermark of the
cycle in which it was loaded. The holding register compares held ticks with
the watermark of the second stage.

A match is a compare beside the event path, as Later release, Match request
and result gives it. At decode the expander writes no event, moves its cursor
to S + R, so that G reads S + R once its earlier events are written, and puts
its request into its own slot on the pin side. The pin tick at S takes the
result from the slot, with the outcome free, and the result reaches the
expander in the first core cycle after pin time has passed S +
``ROUND_TRIP``. A match ends the wait at S + R, and a miss with a retry left
sends a new request for S + R and moves the cursor to S + 2R. The request
crossing is taken as shorter than the path of G to the watermark, which it is
by several core cycles. Pin time passes a tick only when the watermark at the
holding register is past it and no entry for it is held, which stands for the
prefill slack. A late event then shows up as a stopped pin clock, so a short R
appears as a deadlock and not as an abort.

A miss on the last compare has the two outcomes of Interface, Match waits.
With bit 25 clear the request carries the record flag, the pin side notes a
match-timeout record apart from the pin FIFO, and the wait ends at S + R as
after a match. With bit 25 set the expander stops as it takes the result,
writes nothing more and drops any later result. The abort net then rises at
any later point, and from there no expander writes and the pin clock stops.

The cycle rule is disabled when two cycles would change nothing but the
decision phase. A state with nothing to fire is then exactly a deadlock,
because the core settles within a few cycles once no fetch or pin tick
arrives. A phase-slip rule keeps both phases open to the next fetch or pin
tick.

We check the same order conditions at the node output as the message model,
writes at or after G (at the main register and again at the tree FIFO),
no tree FIFO or pin FIFO overflow, no late entry at the pin FIFO or the
formatter, and no deadlock. For the match we also check:

- A request never reaches the pin side after pin time has passed its tick.
- Each expander has one compare pending at most, and never more than
  ``MATCH_LIMIT`` retries.
- Every result reaches the expander that asked, while it waits, for the
  compare it waits on.
- While retry k is pending, G reads at least S + (k + 1)R, where S is the
  first compare's tick (DR-05). The first compare is left to the deadlock
  check, which is how a wait with G = S shows.
- A match-timeout record is made for exactly the compares that end a wait by
  a miss with bit 25 clear.
- No event is written by an expander after its match timeout with bit 25
  set, and none by any expander after the abort net rises.

The model uses times 0 to 4, R = 2, a round trip of one tick and one retry.
Expander 0 has a program of two commands and expander 1 one, and a second run
(``order_pipeline_mirror``) swaps them. A third run (``order_pipeline_fill``)
gives expander 0 four events and expander 1 none and lets the next word arrive
while the write stage is busy, so that four events leave back to back while
the node is held by expander 1's guarantee. Only the fill run reaches a full
tree FIFO, and only it can overflow the pin FIFO, because three events never
hold more than three ticks. A match counts as one of the program's commands,
and with one retry it fits only at tick 0. A fourth run
(``order_pipeline_single``) has no retry, so a match may start at 0 to 2 and
follow the expander's own events.

Two more runs take two retries, so the resume points are S + R, S + 2R and
S + 3R and times run from 0 to 6. Expander 0 starts with a ``MATCH`` and each
expander has two commands. A match then fits only at tick 0, and when both
expanders poll they compare together at 0, 2 and 4. The outcome of every
compare is free. In ``order_pipeline_retries`` no ``MATCH`` has bit 25 set,
so the last miss writes a match-timeout record and the program goes on. In
``order_pipeline_abort`` every ``MATCH`` has it, so the last miss stops the
expander and aborts the run.

With the write register and the early full flag, two events on each expander
gave 17,667,403 states and took 563 s alone on 15 threads at a load of 10 to
28, above the limit of the script. That run found no error, but
``make model`` does not repeat it. The cut to three events in all leaves out:

- programs in which both expanders have two events, so two vectors at once,
  a vector against two commands on the other side, and four events that
  alternate between the sides
- a second event queued on both sides of the node at once

Every order of three events over the two sides, ties at one time, a match
against a vector on the other side and the two-write margin of the tree FIFO
are still covered. The model also leaves out the event kinds and values (the
message model covers conflicts), the EBR read latency between the FIFO and the
node buffer, the synchronizers of the match result (folded into the round
trip), arm, ready and the start trigger, and resets. Of the match it leaves
out:

- the compared pins and levels, and the fail count, so that a compare counts
  no fail only because it never enters the event path
- the record's contents and its slot in the fail buffer
- the time from the match timeout to the abort net, which is left free, and
  the emptying of the slots at the abort
- a retry after a match at a tick other than 0, and in the runs with two
  retries, events of expander 0 before its ``MATCH``, a vector after a
  resume, and programs in which one ``MATCH`` aborts and the other writes a
  record
- more than two retries

Host link
---------

``host_link.m`` has one host, one board and a channel of two frames in each
direction. The channel loses, duplicates, delays and reorders frames, and the
board's protocol engine can be reset from outside at any time, at most twice.
Frame slots are a scalarset, so rumur treats the channel as a bag.

The host runs six operations in this order:

1. a fail-buffer read
2. a write of ``IP_ADDR`` that moves the board from its slot address to a new
   one
3. a fail-buffer read
4. a write of ``CONTROL`` with the ``sram_clk`` soft reset
5. a fail-buffer read
6. a write of ``CONTROL`` with arm

Three fail records wait in the buffer, and a read returns at most one. The
host sends one request at a time and resends the same frame whenever it
likes, which covers every timeout. The board follows Host protocol, Sequence
rules, with sequence numbers modulo 5 and sessions 1 to 4. Each frame carries
a destination address, and each response the address of the request it
answers as its source. The host drops a response from any other address, as a
connected UDP socket does.

The board keeps the fail buffer's free pointer, the count of records freed
since arm and both addresses through every reset. A read carries the freed
count as its first record index, and the model also carries the record that
the buffer really sent, which the host cannot see. The soft reset is executed
like any other write and its response is sent. The engine then takes no frame
until the reset has been applied, which is a separate step. On STALE_SESSION
the host takes the new session and number and issues a harmless operation
again. It takes the refusal as the completion of the soft reset. For the arm,
the status read of the real host is stood for by the checker's count of arm
executions, and the host issues the arm again only if it never ran.

We check:

- The board executes only the operation the host is waiting on, never out of
  order, and never one twice in a session.
- An operation runs again only after a reset, and only if it is harmless.
- No operation after the soft reset runs before the reset has been applied.
- The host accepts a response only for its own operation.
- Fail records reach the host in order, the index of each names the record
  that was sent, a copy resent after a reset is recognised by its index, no
  record reaches the host twice in one session, and no record leaves the
  buffer before the host holds it.
- The board accepts the address that the host sends to while the host has an
  operation outstanding.
- A sequence refusal never answers the host's outstanding request.
- From every state the host can still complete all six operations. This is a
  liveness property, so any amount of loss is allowed on the way.
- The OK response to the soft reset can reach the channel (a cover property,
  which fails when it is never hit).

The model leaves out:

- the other commands, whose sequence handling is the same as that of a
  fail-buffer read or a register write
- a second host (Session owner), and frames damaged on the wire, which are
  losses
- the four-frame receive buffer, which is a delay, and the frame that the
  engine was handling at a reset, which is handled again in the new session
  like a duplicate
- the session value loaded at configuration, and the MAC address, whose
  change follows the same rule as the IPv4 address
- ARP, and a second address change before the first one is confirmed
- reads of more than one record, and records added during the run
- STATUS reads, whose clear-on-read bit makes them unsafe to repeat like the
  arm

Sequence numbers do not wrap in the main run, and a separate run with a
modulus of 2 shows what a wrap needs. Three frames in each direction had
passed 16 million states when the five minutes ran out, so the channel keeps
two.

Session owner
-------------

``host_owner.m`` adds a second host to the sequence rules, with the owner
rule and the take over of Host protocol, Session owner. It was written after
the RTL of the owner rule, not before. Each host has one fail-buffer read to
do and may decide once to take the board over after a NOT_OWNER, as an
operator would tell it to. Two fail records wait in the buffer. The channel
is that of ``host_link.m``, a bag of two frames in each direction, shared by
both hosts. The hosts are a scalarset, so rumur treats them alike.

The board's silence timer is a flag that a rule may set at any time and an
execution or a take over clears, so the model takes a take over from another
host at any moment of the session. No property below therefore rests on the
10 s of silence, which only keeps a working owner from being displaced.

We check:

- The board executes only the operation a host is waiting on, and never one
  twice in a session.
- A host accepts a response only for its own operation.
- No fail record leaves the buffer before a host holds it, so neither another
  host's request nor a take over confirms records that the owner has not
  received.
- A sequence refusal never answers a host's outstanding request, so the owner
  rule never puts a host out of step.
- A host is never refused with NOT_OWNER in the session that its own take
  over started.
- A take over is answered with OK, and a request is refused with NOT_OWNER,
  somewhere in the state space (cover properties).

The model leaves out what ``host_link.m`` covers for one host (address
changes, the soft reset, arm, reissue rules and record indices) and the
resets of the protocol engine. With one reset the run passed 33 million
states in the five minutes without a result, so the model has none, and the
owner cleared by a reset is covered by the engine testbench instead.

Results
-------

``make model`` checks the models with the verifier's threads set by
``MODEL_THREADS``, which defaults to every hardware thread. The figures below
come from ``make model`` at 3765531 with ``MODEL_THREADS=4``, rumur
2025.02.02, on a 15-thread machine at a load average of 4 to 9 from other
jobs. Times are those of the verifier alone.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``order_messages.m``
     - 2,850,873
     - 12,137,520
     - 31 s
   * - ``order_pipeline.m``
     - 1,837,908
     - 3,369,136
     - 66 s
   * - ``order_pipeline.m``, mirror run
     - 1,671,111
     - 3,037,259
     - 65 s
   * - ``order_pipeline.m``, fill run
     - 1,199,063
     - 2,300,784
     - 30 s
   * - ``order_pipeline.m``, single-compare run
     - 2,017,710
     - 3,676,590
     - 81 s
   * - ``order_pipeline.m``, retries run
     - 1,536,885
     - 2,748,072
     - 85 s
   * - ``order_pipeline.m``, abort run
     - 1,537,541
     - 2,749,298
     - 80 s
   * - ``host_link.m``
     - 2,283,086
     - 17,329,010
     - 27 s
   * - ``host_owner.m``
     - 6,675,474
     - 55,017,065
     - 31 s

Every run found no error, and all 37 planted faults below were caught, the
slowest in 24 s. The whole script, with the planted faults and the C
compiles, took 16 minutes 55 seconds. The pipeline runs shrank against the
model without the match request (2,014,636 states in the main run), because
a compare no longer puts a strobe into the event path. The four runs that
were there before the retries and abort runs kept their state counts.

The new planted faults need several verifier threads. Run with one thread
each, six at a time, ``EXTRA_RETRY``, ``RECORD_ONE_PER_TICK``, ``ABORT_TAKES_WORD`` and
``ABORT_IGNORED_AT_WRITE`` were not reached within the five minutes, and the
script then reports them as missed. A retries run without the ``MATCH`` at
the start of expander 0, with one command on expander 1, passed 5.3 million
states in the five minutes on four threads without a result.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Model
     - Constant
     - Fault
     - Reported
   * - messages
     - ``RIGHT_WINS_TIES``
     - right side passes on an equal time
     - event out of the ideal merged order
   * - messages
     - ``CURSOR_GUARANTEE``
     - G from the decode cursor (DR-01)
     - event earlier than the published guarantee
   * - pipeline
     - ``CURSOR_GUARANTEE``
     - G from the decode cursor (DR-01)
     - event earlier than the published guarantee
   * - pipeline
     - ``MATCH_PUBLISH_STROBE_TIME``
     - G = S during a match wait (DR-05)
     - deadlock
   * - pipeline
     - ``MATCH_R`` of 1
     - R equal to the round trip
     - deadlock
   * - pipeline
     - ``RESULT_TO_LOWER``
     - every match result goes to expander 0
     - match result for an expander that is not waiting
   * - pipeline
     - ``RETRY_SAME_TICK``
     - a retry compares S again instead of S + R
     - compare request after pin time has passed its tick
   * - pipeline
     - ``RESULT_KEPT``
     - a taken result stays on its way to the expander
     - second compare while one is pending
   * - pipeline
     - ``MATCH_AT_RESUME``
     - the expander waits on a result for S + R instead of S
     - match result of another compare
   * - pipeline
     - ``ONE_COMPARE_PER_TICK``
     - the pin side takes only expander 0's slot when both compare at one
       tick
     - compare request passed by pin time
   * - pipeline
     - ``GUARANTEE_WITHOUT_OUTPUT``
     - node guarantee leaves out its output register
     - event for a tick already written
   * - pipeline, fill run
     - ``ALMOST_FULL`` of ``PIN_DEPTH - 1``
     - root stops one entry later
     - pin FIFO overflow
   * - pipeline, fill run
     - ``FULL_LEVEL`` of ``DEPTH - 1``
     - tree FIFO full flag one write later
     - tree FIFO overflow
   * - pipeline, retries run
     - ``RETRY_SAME_TICK``
     - a retry compares S again instead of S + R
     - compare request after pin time has passed its tick
   * - pipeline, retries run
     - ``RETRY_PUBLISH_START``
     - a retry publishes the first compare's S as G instead of S + (k + 1)R
       (DR-05)
     - guarantee below the resume point during a retry
   * - pipeline, retries run
     - ``EXTRA_RETRY``
     - one compare more than ``MATCH_LIMIT`` allows
     - compare beyond the retry limit
   * - pipeline, retries run
     - ``RECORD_EVERY_MISS``
     - every missed compare carries the record flag (FU-1)
     - match-timeout record without a timeout
   * - pipeline, retries run
     - ``RECORD_ONE_PER_TICK``
     - the pin side makes one match-timeout record per tick
     - match-timeout record lost
   * - pipeline, abort run
     - ``ABORT_TAKES_WORD``
     - the expander goes on after a match timeout with bit 25 set and only the
       abort net stops it
     - event written after the match timeout
   * - pipeline, abort run
     - ``ABORT_IGNORED_AT_WRITE``
     - the write stage is not held by the abort net
     - event written after the abort
   * - host
     - ``REPLAY_CHECK_LAST_ONLY``
     - every number except the last executes (DR-09)
     - executed a request the host is not waiting on
   * - host
     - ``IGNORE_SESSION``
     - session not checked
     - executed a request the host is not waiting on
   * - host
     - ``FREE_ON_SEND``
     - records freed when sent, not when confirmed
     - fail record lost
   * - host
     - ``SEQUENCE_MOD`` of 2
     - sequence numbers wrap after two requests
     - executed a request the host is not waiting on
   * - host
     - ``FREE_ON_RESET``
     - a reset confirms the kept response
     - fail record lost
   * - host
     - ``FREED_COUNT_RESET``
     - the freed count is cleared by a reset (HE-10)
     - fail record lost
   * - host
     - ``REISSUE_ANY``
     - the host issues every operation again after STALE_SESSION
     - operation that is not harmless executed twice
   * - host
     - ``RESET_BEFORE_RESPONSE``
     - soft reset applied before its response leaves (HE-4)
     - cover of the OK response not hit
   * - host
     - ``NEXT_BEFORE_RESET``
     - engine takes a frame while the soft reset waits
     - request ran before the soft reset took effect
   * - host
     - ``SINGLE_ADDRESS``
     - the previous address is dropped when the new one is written (HE-5)
     - board does not accept the host's address
   * - host
     - ``PREVIOUS_FROM_CURRENT``
     - the previous address is the current one, not the request's
     - board does not accept the host's address
   * - host
     - ``PREVIOUS_CLEARED_BY_RESET``
     - a reset ends the previous address
     - board does not accept the host's address
   * - host
     - ``REFUSE_FROM_CURRENT``
     - refusals are sent from the current address
     - host cannot complete its operations (liveness)
   * - owner
     - ``NO_OWNER_CHECK``
     - every host's request runs in the shared sequence
     - fail record lost
   * - owner
     - ``TAKE_OVER_CONFIRMS``
     - a take over confirms the kept response instead of sending its records
       again
     - fail record lost
   * - owner
     - ``TAKE_OVER_SAME_SESSION``
     - a take over keeps the session, so a duplicate of it clears ``L`` again
     - operation executed twice in one session
   * - owner
     - ``TAKE_OVER_KEEPS_OWNER``
     - a take over leaves the old owner in place
     - owner refused in the session it took over

Decisions
---------

These points came up while writing the models and belong in the
specification.

- A tree input is empty only when its FIFO and the node's two-entry buffer are
  both empty and no read is in flight between them. Otherwise G, published with
  the write pointer, can be ahead of an event already in the FIFO. The cycle
  model merges the two into one queue, so the RTL must derive empty this way.
- G and the node guarantee may be one cycle old. A bound that held once holds
  for every later event, so a late copy is safe. A copy that is ahead of an
  event still upstream is not.
- The node's output guarantee must include its output register. It matters
  only while the register is held by a stall, which for the root is a wait
  for a credit of the pin group's entry queue.
- G and W are not monotone. A vector with strobes only and the hold bit set
  leaves G at T while its strobe at T + 1 has already passed, so W steps back
  when that strobe leaves the node. Every published value is still a valid
  bound, so a unit may keep the largest value seen, and a testbench must not
  require W to grow.
- With the root reading the pin FIFO level in the same cycle, the root must
  stop passing events while fewer than three entries are free (two fan-out
  stages and the holding register). Stopping at two overflows. Every register
  on the real almost-full path adds to this margin.
- A watermark taken straight from the root's guarantee register, without the
  fan-out delay, also passed in the cycle model. We keep W in step with the
  events because that result depends on the two-cycle decision rate.
- A match publishes S + R from decode, and R must exceed the round trip from
  the compare to the result in ``core_clk``. With R equal to the round trip the
  pin clock can never pass the tick at which the result would return. Later
  release, Order model gives what the match wait of the field upgrade added.
- The conflict counter counts every arriving event that finds another
  expander's action in its slot. The count for one tick therefore depends on
  the priority: a drive of expander 0 and two drives of expander 1 count 2
  with priority off and 1 with priority on expander 1, whose second drive
  replaces its own. The specification should say this or count once per tick.
- The host learns the session from a refusal. A stale-session refusal carries
  the current session and the expected next number, and session 0 is never
  current, so a host that has just started opens with session 0.
- An operation interrupted by a reset may run once in the old session and once
  in the new one. The host re-issues it only if running it twice is harmless,
  and reads the flash status first for a flash command.
- A protocol-engine reset is a ``sram_clk`` reset. The fail buffer is outside
  it, so records of a response that was never confirmed are sent again, and
  the record index lets the host drop the copies it already holds.
- A copy of a request must not be delivered after 65,535 later exchanges,
  because the number then matches again. The host waits for every response,
  so that is 65,535 round trips.
- The previous address must be the destination of the request that wrote the
  new one, not the address that was current. A host whose address change was
  cut by a reset issues it again to the old address, where it runs a second
  time. Taking the current address then drops the old one while the host
  still uses it.
- The previous address is kept through every domain reset, like the
  addresses, and ends only when a later number executes. A reset that ended it
  would drop every resend of a change whose response was lost.
- Every response and every refusal goes out from the address that its request
  was sent to. A STALE_SESSION refusal sent from the new address is dropped by
  a host that does not know it yet, and that host is stuck.
- While the soft reset waits for its response to leave, the engine must not
  take the next frame. The host sends its next request as soon as it has the
  OK, in the old session, and that request would run before the reset.
- An arm (or any write of ``CONTROL``) that is cut by a reset may have run or
  not. The host learns which from ``STATUS`` and ``ABORT_CAUSE`` and issues it
  again only if it did not run.

Counterexamples and tests
-------------------------

Each sequence below is what the checker reported for a planted fault. For
DR-01 the write-stage check was taken out as well, so that the error reaches
the node. Times are pin ticks, and "E0" is expander 0. Each one is a testbench
case on the real design, where it must not fail.

- Tie against a guarantee. E2 drives the pin at tick 0 while E0 and E1 have
  not yet decoded anything (both at G = 0). Node (01,2) must hold E2's drive
  until E0 and E1 have moved past tick 0. With the fault the drive passes at
  once. Test: E0 and E2 both drive the pin at tick 0, with E0's prefetch
  stalled, and the entry must carry E0's drive and count one conflict.
- DR-01 at the write stage. E0's edge at tick 1 is at the head of its FIFO.
  E1 decodes an edge at tick 0 with an advance of 1 and, with G taken from the
  cursor, publishes G = 1 while the edge waits at its write stage. The node
  passes E0's event at 1 before E1's event at 0. Test: this program pair, with
  E1's decode delayed until E0's event is in its FIFO, and the program of
  DR-01 at full size.
- Match wait with G = S (DR-05). E0 and E1 both start with a match at tick
  0. W stays at 0, pin time never passes 0, and neither compare is taken.
  Test: a match with a clock from another expander running through the wait
  (case ``dr05_match_clock``), and all twelve expanders waiting at once
  (case ``match_all_waiting``).
- R equal to the round trip. E0 runs an edge and a match at 0, and E1 a match
  at 0, with a round trip of one tick. Both compares miss, and their results
  need pin time past 1, which both guarantees of 1 stop. Test: a poll
  with several retries (case ``match_retries``), and a match on a later
  compare with R at the assembler's minimum (case ``fu3_later_compare``).
- Result to the wrong expander. E1's compare at 0 misses, and with the fault
  its result reaches E0, which runs an edge at 0 and one at 2 and is not
  waiting. Test: twelve compares of one tick on overlapping pins, each going
  on at its own tick (case ``match_all_waiting``), and two match-timeout
  records of one tick in expander order (case ``fu2_timeout_record``).
- Retry published at S (DR-05). E0 polls from 0 and E1 has an edge at 5.
  E0's compare at 0 misses, and with the fault its retry for 2 sets the
  cursor back to 0, so G reads 0 while the compare of 2 is pending. Test:
  a poll with several retries and events of another expander through the wait
  (case ``match_retries``).
- One retry too many. E0 polls from 0 and misses at 0, 2 and 4, and with the
  fault it asks for a fourth compare at 6. Test: a timeout whose abort tick
  follows the last compare that ``MLIMIT`` allows (case
  ``fu2_timeout_abort``).
- Every miss with the record flag (FU-1). E0's compare at 0 misses and makes
  a match-timeout record although two retries are left. Test: failing compares
  before the match, with fail records and counts checked (case
  ``fu1_failing_compares``).
- One match-timeout record per tick. E0 and E1 both poll from 0 and miss at
  0, 2 and 4, and with the fault only E0's record of 4 is made. Test: two
  match-timeout records of one tick in expander order (case
  ``fu2_timeout_record``).
- Abort outcome that lets an event through. E0 and E1 both poll from 0 with
  bit 25 set. E0 matches at 4 and decodes an edge at 6, E1 misses its last
  compare at 4, and the abort net rises while E0's edge is at the write
  stage. With the write stage not held by the abort, the edge is written.
  With the expander not stopped at its own timeout, E0 polls alone, times
  out at 4 and writes its edge at 6 before the abort net rises. Test: the edge after
  the ``MATCH`` that times out never appears (case ``fu2_timeout_abort``).
- Output register outside the guarantee. E0 has an edge at 1 and E1 a vector
  at 0 (drive at 0, strobe at 1). The pin FIFO holds one entry, so the root
  keeps E1's strobe at 1 in its output register. The guarantee rises to 2,
  W passes tick 1 and the entry for tick 1 is written without the strobe,
  which then arrives for a written tick. Test: two events for one pin at one
  tick from two expanders, with the pin FIFO near almost-full.
- Almost-full one entry late. E0 has edges at 0 and 3, E1 a vector at 1
  (drive at 1, strobe at 2), and the pin clock does not run. The root still
  passes with two entries free, and ticks 0, 1, 2 and 3 all reach the
  three-entry pin FIFO. Test: a burst of single events on one pin before the
  start trigger, filling its FIFO to the threshold.
- Replay of an older number (DR-09). The host sends request 1 twice, the first
  copy runs, request 2 runs, then the second copy of request 1 arrives. It
  must be refused with a sequence status. Test: a fail-buffer read whose copy
  arrives after the next request (case ``dr09``).
- Session not checked. The host sends request 1 twice. One copy runs and its
  response reaches the host. The protocol engine is reset, and the other copy
  arrives in the new session with the number the board now expects. It must
  be refused as stale. Test: a reset between a request and its duplicate
  (case ``stale_duplicate``).
- Records freed when sent. The first fail-buffer read returns record 0, and
  its response is lost. The next read returns record 1, so record 0 is never
  delivered. Test: a lost fail-buffer response, after which the host must
  still receive record 0 (case ``dr09``).
- Sequence wrap. With numbers modulo 2, request 1 is sent twice, one copy runs,
  request 2 (number 0) runs, and the delayed copy of request 1 matches last
  plus one and runs again. This is the reason for the frame lifetime rule and
  needs no test.
- Records freed by a reset. Read 1 returns record 0 with index 0, its response
  is lost, and the engine is reset before the host resends. With the fault the
  reset frees record 0. The first read of the new session must return record
  0 with index 0 again. Test: a lost fail-buffer response followed by an
  ``sram_clk`` reset that does not come through the host link (case
  ``fail_reset_resend``).
- Freed count cleared by a reset (HE-10). Reads 1 and 3 deliver records 0 and
  1, the soft reset write confirms read 3, and read 5 in the new session
  carries record 2. With the fault its index is 0, the host drops it as a copy
  of record 0, and the next request frees it. Test: two reads, the soft reset
  through ``CONTROL``, and a read that must start at index 2 with the third
  record (case ``sr1``).
- Reissue of an operation that is not harmless. The soft reset write runs, its
  OK is lost, the reset is applied, and the resend is refused as stale. With
  the fault the host issues the write again and the domain is reset twice.
  Test: a soft reset write whose response is lost, after which the host takes
  STALE_SESSION as completion, the ``sram_clk`` domain has been reset once and
  the session has advanced by one (case ``soft_reset_lost``).
- Soft reset before its response. With the fault no OK for the soft reset
  ever leaves the board, which the cover property reports. Test: a soft reset
  write with nothing lost is answered with OK (case ``sr1``).
- Next request before the soft reset. The host has the OK of the soft reset
  write and sends read 5 at once, in the old session. With the fault the engine
  runs it before the reset. Test: a request sent right after the OK of a soft
  reset write must be refused as stale and never answered with OK in the old
  session (case ``sr1``).
- Previous address dropped (HE-5). The write of ``IP_ADDR`` runs and its
  response is lost. With the fault the resend to the old address is dropped
  for ever. Test: an address change whose response is lost, with the resend
  answered from ``K`` at the old address (case ``address_change``).
- Previous address taken from the current one. The change runs in session S,
  the engine is reset, the resend is refused as stale, and the host issues the
  change again to the old address in session S + 1. It runs again, and with
  the fault the previous address becomes the new one, so the old address is no
  longer accepted while the host still waits there. Test: an address change
  with its response lost, an engine reset, and the change issued again with
  its response lost as well (case ``address_change_reset``).
- Previous address ended by a reset. The change runs, its response is lost and
  the engine is reset. With the fault the resend to the old address is
  dropped. Test: the same case, where the resend must be refused as stale.
- Refusal from the current address. In the same sequence the STALE_SESSION
  refusal of the resend leaves from the new address, and the host drops it.
  Test: the same case, where the refusal must come from the old address.
