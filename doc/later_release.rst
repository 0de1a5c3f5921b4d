Later release
=============

The field upgrade adds match loops and ships to installed boards with the same
pins, clocks and start latency. It grows each expander by a tenth at most and
is closed again with the first release kept as the fallback image.

Match wait
----------

A match command strobes at tick ``S`` and waits until the compare result
returns from the ``pin_clk`` domain. During the wait the expander publishes
``S + R`` as its guarantee, where ``R`` is the match delay register. It resumes
at ``S + R`` on a match, and a retry strobe is placed no earlier than
``S + R``. Publishing ``S`` alone would keep the strobe in its pin's holding
register, which is written only once the watermark passes ``S``, and every
tree would stop (DR-05).

``R`` must cover three things:

* the round trip from the strobe to its result in the core domain, about 40
  ticks;
* the refill of the tree, fan-out and holding register after the result,
  about 24 ticks;
* the merge time of the largest burst of events at or just after ``S + R`` in
  one group, two core cycles per event. A same-tick vector on all eight pins
  with a strobe on each is 16 events, 32 core cycles or 45 ticks (SR-4).

The minimum of ``R`` is therefore 112 ticks for patterns whose groups carry
at most 16 events in the first 45 ticks after the wait, and
``64 + ceil(B x 2 x 125 / 90)`` for a larger burst of ``B`` events. The
assembler computes ``B`` from the program and refuses an ``R`` below the
minimum.

Ready with a match pending
--------------------------

An expander that reaches a match before the trigger has written its strobe and
published ``S + R``, but its result can only return once pin time passes
``S``. It therefore counts as quiescent while it waits for a match result with
its strobe written and its guarantee published (SR-3). The 64-cycle settling
time is unchanged.

Second image
------------

The device always configures from flash address 0. The first release stays
there as the fallback and is packed with the boot address of the second slot.
A host command checks the second slot's CRC and pulses PROGRAMN through the
open-drain output on bank 8, so the upgrade is loaded from the second slot. A
failed load falls back to address 0.
