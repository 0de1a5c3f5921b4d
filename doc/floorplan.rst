Floorplan
=========

The design fills about 70% of the logic cells, and without guidance the
placer spreads every unit over the whole die. A merge tree then follows its
twelve expanders, its nets average about nine tiles, and the trees alone hold
a third of the placed wire length (run 2026-12-20-c, seed 1,
syn/wire_breakdown.py). We therefore fix the sites of the 144 block RAMs and
let the placer gather each unit around its own blocks.

Block RAM sites
---------------

syn/floorplan.py runs in nextpnr before placement (``--pre-place``) and gives
every DP16KD a site by its instance name. Block RAM sits in four rows at y 22,
46, 70 and 82 (tile coordinates from the top left corner), with 52 sites in
each row between x 4 and x 120.

.. list-table::
   :header-rows: 1

   * - Blocks
     - Row
     - x
   * - tree 0 input FIFOs (24)
     - 46
     - 13 to 64
   * - tree 1 input FIFOs (24)
     - 70
     - 13 to 64
   * - tree 2 input FIFOs (24)
     - 46
     - 69 to 120
   * - tree 3 input FIFOs (24)
     - 70
     - 69 to 120
   * - pin group 0 and 2 FIFOs (8 each)
     - 22
     - 4 to 19, 105 to 120
   * - pin group 1 and 3 FIFOs (8 each)
     - 82
     - 4 to 19, 105 to 120
   * - prefetch rings (12)
     - 22
     - 46 to 73
   * - fail buffer (4)
     - 82
     - 58 to 64
   * - MAC receive and transmit buffers (2 each)
     - 22
     - 37 to 44

The trees take the two middle rows so that the expanders between them reach
all four at similar distance. Groups 0 and 1 have their channels on the left
edge and groups 2 and 3 on the right, so each tree sits on its own side. The
rings are closest to the SRAM balls on the top edge, and the MAC buffers sit
beside them, near the RGMII receive balls and the host port. Each tree FIFO's
two blocks are adjacent, in input order.

On seed 1 of run 2026-12-20-e nextpnr's placed wire length fell from 634,315
to 503,050 against run 2026-12-20-c, and the trees' own nets from 9.2 to 3.7
tiles on average (syn/wire_breakdown.py). Router2 still stopped at about
8,000 overused wires on that placement, and router1 routes it. With router1
every seed of run 2026-12-21-b routed in 66 to 73 minutes (runs/). With the
MAC, the host engine and the pin path's output registers the device held
85% of its logic cells, and router1 did not finish on any seed of runs
2026-12-21-d to -f in up to 3.8 hours. After the logic cuts it
holds 73%, and every seed of run 2026-12-21-g routed in 1.5 to 1.7 hours of
router1, and of run 2026-12-21-h in 2.0 to 2.4 hours with a second run on the
machine. With the credit links the design holds 78%, and every seed of run
2026-12-22-d (3ed2ba4, release 1.0) routed in 2.2 to 2.7 hours of router1
with the floorplan and flags unchanged. At 79% every seed of run 2026-12-22-e
(989f5ae) routed in 2.2 to 2.8 hours of router1 beside a second release
run.

In run 2026-12-21-g the fail logger's blocks in row 82 and the MAC's in row
22 put the host engine across the die, because it reads the one and writes
the other, and its fail-record byte select set the sram_clk figure on every
seed. The record is now shifted out a byte at a time, and in run
2026-12-21-h the select is gone from the worst paths (runs/).

The units that no block RAM anchors are placed where their wiring pulls them.
In run 2026-12-21-b the bring-up link sat by the RGMII pins at the bottom
and the host port by the SRAM pins at the top, while the register block and
much of run control sat at the bottom of the middle columns, and their paths
across the die set the pin_clk and sram_clk figures. The host port now
registers its inputs and outputs, the pin status reaches the register block
and run control through registers at both ends, and the MAC transmit path
crosses the die through four registers, so that no single cycle has to
cross the die between two LUTs (Host engine, Units).

Enable clear LUTs
-----------------

Each channel's drive enable is cleared by its own LUT, and syn/floorplan.py
binds that LUT to the first slice of the logic tile nearest the enable's I/O
cell: x 2 for the left edge's pads and x 124 for the right's, in the pad's
row. The pin_clk reset reaches the LUTs on its global net, which the placer
does not weigh, and each ctl_clk input has 32 loads, so in placement-only
runs of 85e0361 the placer left 10 to 15 of the LUTs 25 to 72 tiles from
their I/O cells (seeds 1, 3 and 4). On seed 3 of run 2026-12-25-a the one shared LUT of the
time sat at x 67, y 24, and its 5.4 ns route to channel 15's enable register
set the pin_clk figure.

Links between units
-------------------

The full device takes back the margin of a unit wherever its logic sits on a
long wire, so every ``core_clk`` signal between units placed apart leaves a
register and enters one. The table names both ends. A later release must
keep these registers. The ``sram_clk`` links of the host units are listed in
Host engine, Links between units.

.. list-table::
   :header-rows: 1

   * - Link
     - Sending register
     - Receiving register
   * - ring and fetch unit to decoder, per expander
     - ``fetch.link``, ``fetch.word_valid``
     - ``decode_queue`` RAM write and write pointer
   * - decode credits back to the fetch unit
     - ``decode_queue.credit_return``
     - ``fetch.word_credits``
   * - generator stages to the check stage
     - ``sum_valid``, ``sum_time``, ``sum_info``, ``sum_addr``
     - ``event_queue`` RAM write and write pointer
   * - event credits back to the generator
     - ``event_queue.credit_return``
     - ``event_credits``
   * - expander to each tree input FIFO
     - ``write_valid``, ``write_event``, ``write_guarantee``
     - FIFO RAM write, ``write_ptr``, ``guarantee``
   * - tree input FIFO full flag to the expander
     - ``full``, ORed with the tree's own ``flush_hold``
     - ``full_seen``
   * - tree root to pin group
     - root node output register, ANDed with ``flush_hold`` and
       ``credit_room``
     - entry queue RAM write and write pointer, ``link_watermark``
   * - pin group credits back to the tree root
     - ``root_credit``
     - ``credits``, ``credit_room``
   * - pin timebase to the expanders
     - ``pin_lower``
     - ``lower_seen``
   * - expander, tree and group flags to run control
     - ``quiet``, ``done``, ``program_error``, ``parity_error``,
       ``error_addr``, ``active``
     - ``quiet_seen``, ``done_seen``, ``program_seen``, ``parity_seen``,
       ``error_addr_seen``, ``tree_seen``, ``group_seen``
   * - tree flush to each input FIFO and to the nodes
     - ``tree_flush`` in the top level, through one gate
     - ``flush_copies``, one kept register per FIFO and one for the nodes
   * - flush to each pin group
     - ``core_flush_copies`` in run control, one kept register per group, with
       the OR of abort, arm and arm trail in front of it
     - the group's holding registers, fan-out valid flags and FIFO resets
   * - abort to the expanders
     - ``core_abort_sync.stable``
     - one ``reg_copies`` register beside each expander
   * - arm to the expanders and pin groups
     - ``core_run_q`` and the synchronizer's output, through one gate
     - one ``reg_copies`` register for each expander and each group

Four links keep a gate. The tree's flush register joins the full flag at the
sending end, and it joins the root's valid flag together with the root's
credit register, beside those registers. The arm copies take the edge detect
of two run-control registers, and the tree flush is the OR of the abort, arm
and arm trail registers.

In the RTL of run 2026-12-22-e the root's pop logic took the pin group's
``root_ready`` directly, because the root and the group had to agree on every
transfer in the cycle it happened. The root now counts the free entries of a
four-entry queue at the group and pops on its own registers, and the group
returns a credit from a register (Merge tree, Root credits). The root's
watermark no longer applies to the events in the queue, so the group takes the
queue head's time as its watermark while the queue holds an event (Pin path,
Fan-out).

In the same RTL the pin groups took the top level's ``tree_flush`` gate, so
the OR of the abort copy, ``core_arm`` and the arm trail crossed the die into
the enable of every holding register. That run's seed 1 had its worst
``core_clk`` path there (10.74 ns of 11.1, 8.72 ns of it routing). Yosys had
merged ``arm_trail[0]``, run control's ``arm_last`` and an expander's
``clear_registers`` into one flip-flop, and the path passed through LUTs
shared with run control's error select before its 2.58 ns route to group 1.
Each group now takes its flush from a kept register of its own with the whole
OR in front of it. The register follows ``tree_flush`` by one edge, which is
the edge at which the trees' own flush registers follow it. Pin path, Flush
timing gives what the later flush changes. Neither change has been through a
full place and route yet.

Synthesis merges registers that take the same inputs, wherever their units
sit. The four trees' flush registers had become one flip-flop with 8,214
loads in all four trees, and the four pin groups' FIFO reset releases one
register each for the write and read sides (run 2026-12-22-b). Such
registers are now kept (``reg_copies``, and ``reset_sync`` as a whole), and a
register that several far units share must be written the same way.

Two ``sram_clk`` links of the host units keep logic at the receiving end
(Host engine, Links between units). Each joins units that sit side by side at
the top of the die, and neither limited a seed of run 2026-12-22-e. We leave
them as they are for these reasons:

- ``rx_frame_done`` enters the free logic of ``mac_rx`` through one gate. A
  free must be applied whole at an ``sram_clk`` reset. With a register
  between the engine and ``mac_rx`` the reset could fall between the two,
  and a frame that the engine had already freed would be offered again.
  This link cannot be registered safely.
- ``host_ready`` is one gate from the pattern memory's permission registers,
  and ``host_valid`` decides in the same free cycle whether a ring burst
  starts there. A register at the pattern memory's entry hides a request
  for the cycle it spends in that register. If that cycle is free, the
  candidate ring starts its burst there, and the request then waits for all
  eight words and the turnaround, one word more than Interface, Pattern
  memory, allows. Holding the free cycle on a registered announcement from
  ``host_port`` keeps the bound, but it leaves one SRAM cycle idle for every
  host access. Host reads during a run at the link's 27.8 M words/s would
  then take 55.6 M cycles/s and leave the rings 69.4 M words/s, below the
  specification's 87 M words/s (Pattern memory, Bandwidth). Either way a
  fixed figure is lost, so this link stays as it is.

Logic regions
-------------

Region constraints on the logic were tried first and dropped. Yosys names a
cell of the flattened netlist after a net it drives, so a LUT and the
flip-flop it feeds, which share a slice, can carry the names of two units. At
commit 97deff6 a tree FIFO's full LUT and the expander flip-flop behind it
fell into the regions of trees 3 and 0, and HeAP stopped with no legal site.
With cells grouped by slice first (14d432f), no seed finished its first
placement iteration in about 17 minutes, and the runs were stopped. Block RAM
names always follow their instance, so fixed sites carry no such risk.
