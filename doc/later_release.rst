Later release
=============

The field upgrade adds match loops and ships to installed boards with the same
pins, clocks and start latency. It grows each expander by a tenth at most and
is closed again with the first release kept as the fallback image.

Match wait
----------

A ``MATCH`` (Data formats, Match loops) is decoded as a wait of ``R`` ticks
that carries a match flag. The decoder then takes no further word until the
result of that compare has returned. On a miss with retries left it issues
one more wait of ``R`` with the match flag, and on a match or a timeout it goes
on with the next word. The command register takes a flagged wait like any
``WAIT``, so the cursor moves from ``S_j`` to ``S_j + R`` and, once every
earlier event is written, the guarantee reads ``S_j + R`` (DR-05). As it takes
the flagged wait it loads ``S_j``, the group, the codes and the record flag
into the expander's request register. The request leaves once ``S_j`` is
inside the horizon (Event order, Horizon).

The wait and resume control sits at the decoder's word take and at the
command register's load of the request register. It adds one flag bit to the
command store and nothing to the store's read path into the generator, which
limits ``core_clk``.

An expander whose request has left and whose guarantee shows ``S_j + R``
counts as quiescent for ready (SR-3).

Match request and result
------------------------

Each expander has its own request and result, as a toggle with held data in
each direction. At most one compare per expander is pending, so the held data
never changes while its toggle is on its way.

.. list-table:: Expander ports added
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``match_request``
     - out
     - 1
     - toggles once per compare
   * - ``match_tick``
     - out
     - 32
     - bits 31:0 of ``S_j``, held from the toggle until the result
   * - ``match_group``
     - out
     - 2
     - group ``g``, held
   * - ``match_codes``
     - out
     - 16
     - expectation of pin ``8g+k`` in bits ``2k+1:2k`` (0 none, 1 low,
       2 high, 3 mid), held
   * - ``match_record``
     - out
     - 1
     - write a match-timeout record if this compare does not match, held
   * - ``match_answer``
     - in
     - 1
     - toggles once per result, synchronized in the expander
   * - ``match_hit``
     - in
     - 1
     - the result, held from the answer toggle until the next request
   * - ``match_timeout``
     - out
     - 1
     - the last compare missed with abort on timeout, sticky until arm

The pin side is ``match_unit`` on ``pin_clk`` beside the fail logger. It keeps
one slot per expander with the tick, group, codes and record flag, and takes
the comparator levels of each tick from the same strobe outputs of the pin
groups that the fail logger reads, ``RESULT_LAG`` ticks after the tick. The
slot whose tick equals that tick compares, returns its result and empties. A
request whose tick is already behind pin time when it arrives is late
(Interface, Match waits). A missed compare with the record flag set queues a
match-timeout record for the fail logger's write side, which takes it in the
first slot without a strobe record (Data formats, Fail record).

Neither toggle is reset. Each receiving side keeps the last value it has
seen, and loads it from the synchronized toggle at its own reset and at arm,
so a reset of one side makes no request or result. ``pin_arm`` and
``pin_abort`` empty every slot, and an expander that is not waiting drops a
result.

Both crossings are listed in Clock crossings. The toggles pass two-flop
synchronizers, and the held data is bounded by the synchronizer delay of its
toggle, as for the fail logger's snapshot.

Match delay
-----------

``R`` must cover three things:

* the round trip from the comparator sample of ``S_j`` to the result in the
  expander, and from there to the resumed events in their tree input FIFOs;
* the refill of the tree, fan-out and holding register after the result;
* the merge time of everything due at and after ``S_j + R`` in each group,
  at two core cycles per event per group, with the resuming expander's own
  events written at one per core cycle across the four groups (FU-3, SR-4).

The minimum of ``R``, its derivation and the round trip measured on the RTL
are given here once, and the assembler and the reference model apply the
same rule.

Budget by unit
--------------

The budget was set before any match RTL, against ``make units`` on the RTL
of release 1.0 (logic cells as LUT4 plus two per carry cell).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Added at most
   * - Expander, one
     - 1,821 logic, 1,593 FF
     - 180 logic, 150 FF (a tenth is 182 logic)
   * - Expanders, twelve
     - 21,849 logic, 19,115 FF
     - 2,160 logic, 1,800 FF
   * - ``match_unit`` with the record path into the fail logger
     - none
     - 700 logic, 800 FF
   * - Register block and run control
     - 2,763 logic, 1,559 FF
     - 60 logic, 30 FF
   * - Whole design
     - 63,728 logic, 65,932 FF
     - 2,920 logic, 2,630 FF

At the budget the design is about 66,650 logic cells by ``make units``. In
release 1.0 the packed design had 5% more logic cells than ``make units``
counts, so the upgrade would pack into about 70,000 of 83,640 (84%). Runs at
85% did not finish routing in 3.8 hours of router1, so the budget is a
ceiling and the full-device placement is judged before any routed run.

Second image
------------

The device always configures from flash address 0. The first release stays
there as the fallback and is packed with the boot address of the second slot.
A host command checks the second slot's CRC and pulses PROGRAMN through the
open-drain output on bank 8, so the upgrade is loaded from the second slot. A
failed load falls back to address 0.

The upgrade is packed with the boot address 0 and has a watchdog that release
1.0 lacks. If no host request executes within 59.99 s of configuration, it
pulses PROGRAMN itself, so an upgrade whose host link fails returns the board
to the fallback (FU-5, Host protocol, Watchdog). Release 1.0 is never rebuilt
with the watchdog.
