Sizes and margins
=================

These are the figures that set the design's sizes. Each is derived once here,
and the tests and timing runs use them as given.

Event rate
----------

A merge tree makes one decision every two cycles of the 90 MHz ``core_clk``, so
each group takes 45 M events/s and the board 180 M events/s. The pin grid runs
at 125 M ticks/s, so full rate is 45 / 125 = 0.36 events per pin tick per group.
``core_clk`` and ``pin_clk`` both come from the 25 MHz backplane reference
(x18/5 and x5), so the ratio is exact and no ppm allowance is needed between
them.

An expander emits at most one event per core cycle (90 M/s), so a single
expander can keep one group at full rate.

Pattern memory bandwidth
------------------------

At four or more events per command word the board needs at most
180 / 4 = 45 M words/s from pattern memory. The SRAM gives 125 M words/s raw.
The controller serves the rings in bursts of 8 words. Even with one idle
cycle between bursts for the arbitration decision, expander reads would get
8 / 9 x 125 = 111 M words/s, and the specification's bar is 87 M words/s with
all twelve expanders requesting. The controller registers its decision ahead
of the burst and loses no cycle, so the pattern memory unit testbench
measures the full 125 M words/s, and 111 M words/s with host reads alongside
(Pattern memory).

FIFO depths and slack
---------------------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Entries
     - Slack at full rate
   * - Per-pin event FIFO
     - 512
     - 512 / 0.36 = 1,422 ticks (11.4 us) when one pin takes its group's
       whole rate, and more when the load is spread over the eight pins
   * - Tree input FIFO
     - 512
     - 512 events of one expander to one group, about 1,400 ticks at full rate
   * - Prefetch ring
     - 512
     - a loop body of 256 words stays held while 256 more words are
       prefetched, which covers a full arbitration round of twelve 8-word
       bursts (96 words) more than twice

After arm the expanders run ahead until every pin FIFO, tree input or
horizon holds them, so the slack above is filled before the trigger is
accepted. Sustained demand above 0.36 events per tick in a group drains that
slack and ends in a late-event abort.

Time fields
-----------

Event times are 48 bits of 8 ns ticks, which covers 26 days. A per-pin entry
keeps 32 bits. Expanders hold events that are ``2^30`` ticks (8.6 s) or more
beyond the pin-time lower bound, so an entry's time is always within
``+2^30`` of pin time plus the crossing delay of the bound, well inside the
``+-2^31`` range of the signed 32-bit difference that the formatter takes.

Reference loss
--------------

The reference is divided by two in a toggle flop (80 ns period) and watched from
the 50 MHz ``ctl_clk``, which runs from the local oscillator. A toggle is
expected every 40 ns, two ``ctl_clk`` cycles. A loss is declared after 8
cycles (160 ns) with no toggle. Adding two cycles of synchronizer (40 ns) and
the asynchronous clear of the drive enable I/O registers (a few ns through the
abort net), every drive enable is released about 210 ns after the last
reference edge, against the specification's limit of 1 us of local time.

Start trigger window
--------------------

The reference period is 40 ns, five pin ticks. The trigger is sampled by the
input I/O register only at reference phase 2, 16 ns after a reference edge.
The previous phase-2 sample is 24 ns before the edge, so a trigger that the
backplane launches on the reference edge is accepted at the same sample when
it arrives from 24 ns before the edge (plus the register's hold time) to 16 ns
after it (less the setup time). The input register's setup and hold and the
board skew are assumed figures. The reference and the trigger reach their
balls through two channels of one board LVDS receiver, so the window moves
with the reference edge that PLL A aligns ``pin_clk`` to and loses only the
skew between the channels, an assumed 0.5 ns (Pin and bank plan, Backplane
reference and start trigger).

The first edge at pattern time 0 leaves its output I/O register 24 pin ticks
(192 ns) after the accepted sample edge. This ``START_LATENCY`` covers the
trigger synchronization, the start of the pin timebase, the formatter
pipeline and the I/O register, and is the same on every board and image
because every stage in it is a fixed number of ``pin_clk`` registers.

Ready
-----

Ready needs 64 ``core_clk`` cycles with no movement anywhere in the trees, the
fan-out and the holding registers. An event crosses a tree in at most four
decisions of two cycles each, the fan-out in two cycles and a holding
register in one, about 12 cycles, so 64 cycles leaves a factor of five.

Device use
----------

The unit table of the requirements adds up to 47,800 LUTs and 154 block RAMs.
The LFE5U-85F has 83,640 LUT4 and 208 EBR, so the estimate fills 57% of the
logic and 74% of the block RAM. Measured figures are in the run records.
