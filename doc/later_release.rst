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
