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

The pin side is ``match_unit`` on ``pin_clk`` beside the fail logger. It
examines the expanders' slots in turn through one compare, and takes the
comparator levels of each tick from the fail logger's capture stage, which
holds tick ``t`` while pin time is ``t + 7``.

* Slot ``e`` is examined for every tick ``X`` with ``X mod 16 = e``, and a
  tick with ``X mod 16`` from 12 to 15 examines nothing. The examination
  reads the expander's held fields at pin time ``X + 7`` and decides at pin
  time ``X + 8``.
* A request is taken by the first examination of its slot that reads its
  changed toggle, at most 18 ``pin_clk`` edges after the unit's
  synchronizer first samples the toggle. It is late when pin time in the
  deciding cycle, ``X + 8``, is greater than ``S_j`` (Interface, Match
  waits), and a late request gets no answer.
* A request that is not late is compared once, at the first ``X`` at or
  after ``S_j`` with ``X mod 16 = e``, against the levels of ``S_j``.
  ``match_answer`` toggles and ``match_hit`` takes the result at the edge
  after which pin time is ``X + 10``.
* A missed compare with the record flag set makes a match-timeout record,
  available at tick ``X + 3`` (Data formats, Fail record).

From the comparator sample of ``S_j``, at the edge after which pin time is
``S_j + 4``, to the answer toggle the pin side takes ``6 + (X - S_j)``
``pin_clk`` edges, 6 at best and 21 at worst.

Neither toggle is reset. Each receiving side keeps the last value it has
seen, and loads it from the synchronized toggle at its own reset and at arm,
so a reset of one side makes no request or result. ``pin_arm`` and
``pin_abort`` empty every slot, and an expander that is not waiting drops a
result.

Both crossings are listed in Clock crossings. The toggles pass two-flop
synchronizers, and the held data is bounded by the synchronizer delay of its
toggle, as for the fail logger's snapshot.

Order model
-----------

We added the match wait to the cycle-level order model (Protocol models,
Order at cycle level) at its smallest size: two expanders on one merge node,
times 0 to 4, ``R`` of 2 ticks, a round trip of one tick and one retry, and a
second run without retry in which a match may follow the expander's own
events. A compare makes no event. The expander moves its cursor to
``S_j + R`` as it takes the ``MATCH`` word, puts its request into its own
slot on the pin side, and on a miss with a retry left asks again for
``S_j + R``. The outcome of each compare is free. The model checks order,
ownership of the results and deadlock with the wait in place. Two further
runs take two retries at times 0 to 6, one with the match-timeout record and
one with the abort on timeout.

* The guarantee must read ``S_j + R`` through the wait. With ``S_j``
  published instead (a planted fault), two expanders that start with a
  ``MATCH`` at tick 0 hold ``W`` at 0, and the pin clock of the model never
  passes 0. In the design this is the late event of DR-05.
* ``R`` must exceed the round trip. With ``R`` equal to it, expander 0 with
  an edge and a ``MATCH`` at 0 and expander 1 with a ``MATCH`` at 0 both miss,
  both results need pin time past 1, and both guarantees of 1 stop it there.
* Results belong to the expander that asked. With every result sent to
  expander 0 (a planted fault), expander 1's missed compare at 0 reaches
  expander 0 while it runs an edge at 0 and one at 2, and the model reports a
  result for an expander that is not waiting.
* Both expanders may wait at once, and a compare may meet the other
  expander's strobe on the pin at the same tick. Neither changes the order,
  and each result returns to its own expander for its own tick.
* A request never reaches the pin side after pin time has passed its tick,
  an expander never has two compares pending, and no result arrives for
  another compare. Four more planted faults are caught by these checks: a
  retry of the same tick, a result kept after it is taken, a wait on
  ``S_j + R`` instead of ``S_j``, and a pin side that takes one compare per
  tick (Protocol models, Planted faults).

The model takes the request as reaching the pin side at once. After a miss
the retry's request must reach the pin side before pin time passes
``S_j + R``, and the result of ``S_j`` arrives only a round trip after
``S_j``. The crossing of that request is not in the list of Match delay
below, and the minimum of ``R`` must cover it as well as the result and the
refill.

The counterexamples are top-level cases: the wait with ``G = S`` is
``dr05_match_clock`` and ``match_all_waiting``, the wait with ``R`` at the
round trip is ``match_retries`` and ``fu3_later_compare``, and the result
sent to the wrong expander is ``match_all_waiting`` and
``fu2_timeout_record``, with several compares of one tick.

Match delay
-----------

``R`` must cover three things:

* the round trip from the comparator sample of ``S_j`` to the result in the
  expander, and from there to the resumed events in their tree input FIFOs;
* the refill of the tree, fan-out and holding register after the result;
* the merge time of everything due at and after ``S_j + R`` in each group,
  at two core cycles per event per group, with the resuming expander's own
  events written at one per core cycle across the four groups (FU-3, SR-4).

The minimum is a rule on the program, because the merge time depends on
what is due after each resume point. It adds one constant, the round trip,
to the merge time of each group's events after the resume. The assembler
and the reference model apply the same function to it (Reference model,
Match loops).

Round trip
~~~~~~~~~~

``MATCH_ROUND_TRIP`` is the time from pin time ``S_j`` until an event that
the expander writes into its tree input FIFO in its first cycle after the
result is in its per-pin FIFO in time for its tick. The ``match_unit`` row
is the shared compare at a4f8dd3 in its worst case, ``X = S_j + 15``. The
other rows add up the latencies of the release 1.0 units, with the request
and result crossings taken as a toggle and a two-flop synchronizer each
way. A core cycle is 25/18 ticks (11.1 ns against 8 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Taken from
     - Cycles
     - Ticks
   * - ``S_j`` until the strobe outputs hold its comparator levels
       (``RESULT_LAG``)
     - Pin path, Latency from start
     - 6 pin
     - 6
   * - ``match_unit``: capture stage, wait for the examination of
       ``X = S_j + 15``, read, decide and compare, answer toggle at pin time
       ``X + 10``
     - Pin path, Match unit
     - 19 pin
     - 19
   * - answer toggle through the two-flop synchronizer and the expander's
       change detect
     - Clock crossings, Bounds (level)
     - 3 core
     - 4.17
   * - decoder takes the word after the ``MATCH``
     - Protocol expander, Pipeline
     - 1 core
     - 1.39
   * - command register, generator, pick, first event, low sum and sum
       stages, event queue RAM and head, check, output and write registers,
       tree FIFO write
     - Protocol expander, Pipeline
     - 12 core
     - 16.67
   * - tree FIFO write to the root's ``out_valid``, inputs 0 to 7
     - Merge tree, Cycle behaviour
     - 14 core
     - 19.44
   * - root to per-pin FIFO, with the holding register written at the sixth
       edge after the root's ``W`` has passed the event
     - Pin path, Fan-out
     - 7 core
     - 9.72
   * - per-pin FIFO write to the head with its due flag (three edges
       through the pointer synchronizer, four to the head), less the two
       edges by which ``now`` lags pin time
     - Pin path, Latency from start
     - 5 pin
     - 5
   * - sum
     -
     - 30 pin, 37 core
     - 81.39

``MATCH_ROUND_TRIP`` is 92 ticks, the sum with a margin of 10.6 ticks
(13%) for a register more at either end of a crossing or at the resume.
The reference model and the assembler take it from one constant.

A retry's request must also be taken before pin time passes
``S_j + R``. It leaves the expander after the result, and the pin side
decides it at most 18 ``pin_clk`` edges after its synchronizer first samples
the toggle, well inside ``R``.

Merge after the resume
~~~~~~~~~~~~~~~~~~~~~~

During compare ``j`` the waiting expander ``e`` publishes ``P = S_j + R``,
so no root passes a key above ``(P, e)``. Every event at or after ``P``, in
every group, goes through its root after the result. For each resume point
``P = S_j + R`` with ``j`` from 0 to ``M`` and for each group we take the
group's events from ``P`` on in key order and give each a ready cycle,
counted in core cycles from the resuming expander's first write:

* the resuming expander's ``k``-th event after the resume, counted from 0
  over all four groups, is ready at ``k``;
* any other event is ready at the first write after which the resuming
  expander's guarantee, or its next event in the group, lets it pass a
  node;
* an event that only the guarantee of the expander's next ``MATCH`` lets
  pass belongs to that next wait and is left out.

The root sends event ``i`` at ``f_i = max(ready_i, f_{i-1} + 2)``. As in the
architecture, the resuming expander is taken at one event per core cycle,
so words without events after the resume and a cursor held at a tick after
its last event there are not counted (Reference model, Match loops). The
program is accepted when every event at ``t_i`` meets

``25 f_i / 18 <= R - MATCH_ROUND_TRIP + (t_i - P)``,

which is the architecture's rule for the window ``[P, P + x]`` with
``x = t_i - P``. The least ``R`` that one window allows is

``MATCH_ROUND_TRIP + max over i of (ceil(25 f_i / 18) - (t_i - P))``,

and never less than 64. The search of a window stops once the resuming
expander's events are all counted and the root is 1,024 core cycles (512
events of the group) ahead of every deadline. The group is then at least as
far ahead as at the start of a run, where the full-rate rule of release 1.0
applies. Every window is finite, so the search ends, and resume points whose
windows hold none of the other expanders' events are checked once for all.

The assembler refuses a program that breaks the rule and names the
``MATCH`` line, the least ``R`` and the resume point, for every compare up
to ``MLIMIT`` and whatever the case's DUT levels make of it. The model
refuses such a case too.

Worked example (FU-3)
~~~~~~~~~~~~~~~~~~~~~

Expander 5 resumes at ``P`` with eight ``VEC`` words with the hold bit, a
drive and a strobe on every pin at ``P`` (``SOFF`` 0), group 0 first. No
other expander has events after ``P``. Each group's sixteen events arrive
one per cycle and leave the root two cycles apart:

.. list-table::
   :header-rows: 1

   * - Group
     - Ready
     - Last leaves at
     - Least ``R``
   * - 0
     - 0 to 15
     - 30
     - 92 + 42 = 134
   * - 1
     - 16 to 31
     - 46
     - 92 + 64 = 156
   * - 2
     - 32 to 47
     - 62
     - 92 + 87 = 179
   * - 3
     - 48 to 63
     - 78
     - 92 + 109 = 201

The minimum is 201 ticks, so the assembler accepts ``.match_delay 201`` and
refuses 200. The model at 70b393f gives the same four figures, and
``make test-model`` checks 201 and 200. With the strobes at ``P + 4`` group
3 needs 92 + 109 - 4 = 197. The default of 112 leaves 20 ticks after the
round trip, which allows up to eight events of one group at the resume
point (the eighth leaves at cycle 14, 19.4 ticks), so a full vector on
resume needs a larger ``R`` or a ``WAIT`` before it.

A match on a later compare is checked like the first. Expander 5 resumes
with one ``VEC`` of eight drives in group 0, and expander 1 writes 32
drives in group 0 at ``T + 3R``, where the resume after compare 2 falls.
The 40 events of that window leave the root by cycle 78, so ``R`` must be
at least 201 even when the case's DUT matches on the first compare.

Budget by unit
--------------

The budget was set before any match RTL, against ``make units`` on the RTL
of release 1.0 (logic cells as LUT4 plus two per carry cell and four per
distributed RAM). The last column is ``make units`` on the RTL of d73a264.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Added at most
     - Added, d73a264
   * - Expander, one
     - 1,821 logic, 1,593 FF
     - 180 logic, 150 FF (a tenth is 182 logic)
     - 163 logic, 130 FF (9.0%)
   * - Expanders, twelve
     - 21,849 logic, 19,115 FF
     - 2,160 logic, 1,800 FF
     - 1,962 logic, 1,560 FF
   * - ``match_unit`` with the record path into the fail logger
     - none
     - 700 logic, 800 FF
     - 1,121 logic, 373 FF (969 in ``match_unit``, 152 in the fail logger)
   * - Register block and run control
     - 2,763 logic, 1,559 FF
     - 60 logic, 30 FF
     - 21 logic
   * - Host units (owner, take over, ``CANCELLED``, watchdog)
     - 4,476 logic, 4,045 FF
     - not budgeted
     - 226 logic
   * - Whole design
     - 63,728 logic, 65,932 FF
     - 2,920 logic, 2,630 FF
     - 3,333 logic, 2,107 FF

The expanders stay inside their tenth. The match unit is 421 logic cells
over its line, mostly the select of the twelve held requests (50 bits from
each) and the two LUT RAMs of the level history and the record queue, and
the host units were left out of the budget, so the whole design is 413 over
it, at 67,061 logic cells. It packs into 70,319 TRELLIS_COMB of 83,640
(84.1%), against 66,929 (80.0%) for release 1.0, and the placement of run
2026-12-23-c has 11 to 14% more wire than that of release 1.0.

Three changes that keep every port behaviour then gave logic back in the
expanders, the pin groups and the register block (Units, Logic cells and
routing). ``make units`` on the RTL of f2ee2e0 gives 64,354 logic cells and
67,973 FF, 626 logic cells above release 1.0 and so inside the whole design's
line, while the match unit stays 421 over its own. That RTL packs into 67,436
TRELLIS_COMB (80.6%) in run 2026-12-23-d.

The part selects of be7b5cb (Pin path, Match unit) add 153 part registers
and their selects, to lower the routing demand in the middle of the die
(Floorplan). ``make units`` on that RTL gives the match unit 1,046 logic
cells and 542 FF, 77 logic cells and 169 FF more, so with the fail logger's
152 it is 498 logic cells over its line. The whole design is 64,432 logic
cells and 68,142 FF, still inside its line, and packs into 67,576
TRELLIS_COMB (80.8%) and 64,558 flip-flops (``.ci/run`` at be7b5cb).

Second image
------------

The device always configures from flash address 0 at power-up, so every
board starts in release 1.0. Release 1.0 stays there as the fallback and is
never rewritten in the field. The upgrade sits in the second slot (Host
protocol, Image slots) and runs only after release 1.0 has checked that slot
and pulsed ``PROGRAMN`` through the open-drain output on bank 8. Each image
carries a boot address, the flash address that the device loads from on the
next ``PROGRAMN`` pulse.

.. list-table::
   :header-rows: 1

   * - Image
     - Flash address
     - Boot address
     - Built by
   * - release 1.0, fallback
     - 0
     - 0x400000
     - ``make fallback-bit``
   * - upgrade
     - 0x400000
     - 0
     - ``make bit``
   * - release 1.0.1
     - 0x400000
     - 0
     - ``make bit`` at its own commit

Release 1.0.1 is release 1.0 with one defect mended, the pin events that a
``core_clk`` reset in a run could take from a pin still driving (README,
Release 1.0.1). The second slot holds either it or the upgrade, and both are
written and loaded in the same way. It returns 1 in the status block's image
field, as the upgrade does. It has no watchdog, so a board whose host link
fails in release 1.0.1 stays there until a power cycle loads release 1.0.
Release 1.0.1 is not signed off. Run 2026-12-25-b packed an image of the
committed seed, but no second seed met every clock, so that image is not a
release; in the last run, 2026-12-25-c, no routed seed met every clock and
no image was packed.

The upgrade has a watchdog that release 1.0 lacks. If no host request
executes within 59.99 s of configuration, it pulses ``PROGRAMN`` itself, so
an upgrade whose host link fails returns the board to the fallback (FU-5,
Host protocol, Watchdog). Release 1.0 is never rebuilt with the watchdog.

Building both images
~~~~~~~~~~~~~~~~~~~~

``make bit`` packs the committed seed of the upgrade with ``--bootaddr 0``.
Release 1.0 is rebuilt from its own commit with its own flow, so that the
fallback of the upgrade release is exactly the image that shipped:

- syn/fallback_image.txt holds the release 1.0 commit and the SHA-256 of
  its release bitstream. Until the release run of that commit has reported
  the SHA-256, the record reads ``pending`` and ``make fallback-bit`` fails.
- ``make fallback-bit`` extracts the commit with ``git archive`` into
  build/fallback, runs the commit's ``make bit`` there from an empty build
  folder in a bare environment, and fails unless the result has boot address
  0x400000 and the recorded SHA-256. Only then is it copied to
  build/fallback/pms_top.bit. A match also shows that the installed tools
  still give the released bitstream, so a tool upgrade on the machine shows up
  here as a mismatch. That a rebuild gives the same bytes as the release run
  has so far been seen only on a stand-in of one flop.
- syn/check_boot_address.py reads a bitstream back with ``ecpunpack`` and
  checks the multi-boot flag (bit 20 of control register 0) and the
  ``BOOTADDR`` word, which holds address bits 23:16. ``make bit`` runs it on
  the upgrade, ``make fallback-bit`` on the fallback.
- ``make release`` runs ``make fallback-bit`` beside the four seeds and
  lists the size and SHA-256 of both bitstreams in build/release/summary.txt.

``make fallback-bit`` is one synthesis and one seed placed and routed. From
the release run of 12d587a (synthesis in 5.5 minutes) and run 2026-12-22-e
(13 to 15 minutes of placement and 2.2 to 2.8 hours of router1 per seed) we
expect about three hours. Run 2026-12-22-e took 3 hours 26 minutes for the
whole release, and with the rebuild as a fifth place and route beside the
four seeds, ``make release`` should take about as long while the machine has
the cores for it. Neither target has been run at full size. They were run on
a stand-in release of one flop in /tmp and with ``make -n``.

Every site and I/O standard of the upgrade must be that of release 1.0.
``make check-pins`` checks this in CI (Pin and bank plan, Pins of the field
upgrade).

Upgrading a board
~~~~~~~~~~~~~~~~~

The host writes the upgrade while release 1.0 runs and no run is armed, with
the flash operations of Host protocol:

1. Erase the 4 KB sectors from 0x400000 to 0x7FFFFF with operation 2,
   polling operation 3 after each until the flash is no longer busy.
2. Program the image from 0x400000 in pages with operation 1, polling
   operation 3 after each page.
3. Read the image back with operation 0 and compare it with the file.
4. Program the slot descriptor at 0x7FFFF0 (magic, length and CRC-32) and
   read it back. The descriptor goes last, because an upgrade cut before this
   step leaves it erased, and operation 4 then refuses the slot.
5. Send operation 4. Release 1.0 checks the slot, answers OK and pulses
   ``PROGRAMN`` for 1 us once the response has left. A failed check is
   answered FLASH_FAILED and the board stays in release 1.0.

After the OK the board answers nothing until the upgrade has loaded. The
load time was neither found in the documents nor measured, so the host keeps
resending its next request on its timeout. The upgrade starts with a new
session (Host protocol, Resets), so that request is refused, and the host
takes the new session and number as after any reset of the protocol engine.
It then reads the status block, whose image field is 1 in the upgrade.
The upgrade's watchdog (Host protocol, Watchdog) counts only an executed
request, and a refusal is not one, so the host must get its first request in
the new session executed within the watchdog time.

We simulate this path in the host link case ``field_upgrade`` (Top-level
testbench, Host link cases). Release 1.0 writes a 3,000-byte image of the
testbench's own making, reads it and the fallback region back and pulses
``PROGRAMN`` after its slot check, and a second simulation on the upgrade
starts from the flash that the first one left and answers the same host in a
new session. The device's own reconfiguration and load time are not
modelled, so the second simulation stands for the loaded upgrade, and only
the sectors that hold bytes are erased. At commit d6c98a8 the upgrade in
that case answers with image 0 in its status block, not 1.

A power cycle brings every board back to release 1.0. The second slot stays
written, so after each power-up the host sends operation 4 again.

The device ID check of operation 4 cannot tell the packages of the LFE5U-85F
apart, because they share the IDCODE 0x41113043. An image built for another
package would pass and load with its I/O on other balls. Release 1.0 does not
read the part name in the comment header that ecppack writes (``Part:
LFE5U-85F-8CABGA554``), so the host tool must check it before it writes an
image.

Falling back
~~~~~~~~~~~~

- An upgrade that loads but in which no request executes within the
  watchdog time pulses ``PROGRAMN`` itself. Its boot address is 0, so the
  device loads release 1.0 again, and the host finds image 0 in the status
  block of yet another session.
- A slot that fails the checks of operation 4 is never loaded.
- An image that passes those checks but fails to load, for example on a
  configuration CRC error, has no fallback that we could find documented for
  this flash map. The dual boot feature of the ECP5 loads a golden image
  when the first one is corrupted, and finds it through a jump table near the
  end of the flash. Our flash leaves 0x800000 to 0xFFFFFF unused and has no
  such table. We therefore assume that the device stays unconfigured until
  the next power cycle, which loads release 1.0 from address 0. Release 1.0
  would let the host program a table there, but whether the device then
  loads address 0 after a failed load from the second slot can only be
  settled on a board.

Device behaviour and its sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The family's configuration guide (ECP5 and ECP5-5G sysCONFIG Usage Guide)
is not among the documents that could be searched here. What we rely on
comes from the documents below, and none of it was checked on a board.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Source
     - State
   * - ``--bootaddr`` writes address bits 23:16 into the ``BOOTADDR`` word
       of tile ``EFB1_PICB1`` and sets bit 20 of control register 0, and
       the address must be a multiple of 64 KB
     - Project Trellis, source of ecppack (option ``--bootaddr``, "set next
       BOOTADDR in bitstream and enable multi-boot") and of its bitstream
       writer
     - checked on packed images by ``make test-boot-address``
   * - the device configures at power-up, on a rising edge of ``PROGRAMN``
       and on a refresh command over JTAG or slave SPI, and the fabric has
       no way to issue the command
     - the Logicbone board's issue "ECP5 has no means to reset itself", and
       the ecpdap documentation of ``refresh``, which calls the command
       equivalent to toggling ``PROGRAMN``
     - unproven on a board
   * - a ``PROGRAMN`` pulse loads from the boot address of the image that
       runs, so a chain of images is walked one pulse at a time
     - Project Trellis, ecpmulti, which packs each image with the address
       of the next and the last with 0, and the README of its multi-boot
       example ("pressing PROGRAMN button will switch between the
       available bitstreams")
     - unproven on a board
   * - a corrupted first image makes the device load a golden image, found
       through a jump table near the end of the flash
     - LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple
       Boot Feature, Introduction (only that section was readable), and
       the Project Trellis change "Added the dual-boot/multi-boot jump table
       just before the end of the SPI flash", which cites a Lattice
       technical note for it
     - unproven, and not used by our flash map

Unproven on a board, with nothing found that settles it:

- that a 1 us low pulse through the open-drain ball AA1 and the board's
  pull-up starts a configuration (no minimum pulse width was found);
- that the load after the pulse starts at 0x400000 and reads the quad-SPI
  flash correctly with the read command and clock that the device uses by
  default, because the pack step sets neither ``--spimode`` nor ``--freq``;
- the load time of either image;
- what the device does after a failed load from the second slot.
