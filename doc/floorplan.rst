Floorplan
=========

The design fills about 70% of the logic cells, and without regions the
placer spreads every unit over the whole die. A merge tree then follows its
twelve expanders, its nets average about nine tiles, and the trees alone hold a
third of the estimated wire length of run 2026-12-20-c. We therefore place the
units in regions that follow the pins and the data flow.

Regions
-------

syn/floorplan.py runs in nextpnr before placement (``--pre-place``) and binds
each cell to a rectangle by the instance name it carries after flattening. The
HeAP placer keeps the regions, and the static placer does not, so the flow
uses HeAP. Tile coordinates count from the top left corner (x 0 to 126, y 0
to 95).

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - x
     - y
   * - pins0, pins1
     - pin groups 0 and 1, beside channels 0 to 15 on the left edge
     - 1 to 30
     - 8 to 52, 44 to 92
   * - pins2, pins3
     - pin groups 2 and 3, beside channels 16 to 31 on the right edge
     - 96 to 125
     - 6 to 50, 42 to 90
   * - tree0, tree1
     - merge trees 0 and 1 with their input FIFOs
     - 10 to 62
     - 10 to 50, 44 to 92
   * - tree2, tree3
     - merge trees 2 and 3 with their input FIFOs
     - 64 to 118
     - 10 to 50, 44 to 92
   * - expanders
     - the twelve expanders
     - 30 to 96
     - 2 to 94
   * - memory
     - pattern memory and rings, under the SRAM balls on the top edge
     - 10 to 116
     - 1 to 30

Block RAM sits in rows at y 22, 46, 70 and 82, with 52 blocks in each. Every
tree region spans two rows for its 24 FIFO blocks, and the pin regions reach
the left or right end of the same rows for their eight FIFO blocks.

Regions of neighbouring units overlap, so a region bounds a unit without
reserving its area. Control, registers, the fail logger and the host logic
have no region.

Limits
------

Yosys names a cell of the flattened netlist after a net it drives, so a cell
on a boundary between units can carry the name of the unit on the other side.
Logic that two groups share after merging (for example the comparisons on the
pin time of one side) carries the name of one of them. The counts per region
in the log of a run are therefore only close to the unit sizes. At commit
97deff6, for example, tree 2 keeps 4,168 cells under its own name against
about 7,500 for the other trees, and pin group 2 carries 16,091 against 6,302
to 7,973 for the others.
