# Full-size run at the final RTL, placed, routing stopped

`make full` at commit 0ccaf32 from a clean clone: flattened `synth_ecp5
-nowidelut`, then nextpnr-ecp5 0.11.1 with the block RAM sites of
syn/floorplan.py, `--placer static --router router1 --threads 3`, seeds 1 to
4 side by side under the one target, no allow-fail option. The RTL, the
constraints and the floorplan of 0ccaf32 are those of the commit that lands
with this record. Against run 2026-12-21-d it adds the host port
simplification, the host engine's timing rework and the pin path's reads
through the block RAM output register. A second `make full` of the same kind
ran beside it on commit 1bc758e (runs/2026-12-21-e).

## Use after packing

```
Info: 	          TRELLIS_IO:     223/    365    61%
Info: 	                DCCA:       8/     56    14%
Info: 	              DP16KD:     148/    208    71%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	          TRELLIS_FF:   61644/  83640    73%
Info: 	        TRELLIS_COMB:   71423/  83640    85%
```

Per unit, `make units` at 0ccaf32 gives 69,390 logic cells against the
unit table's 47,800 (README, Status). Every block RAM found its site:

```
floorplan: 24 blocks in row 46, x 13 to 64, for groups\[0\]\.u_merge_tree\.input_fifo\[(\d+)\]
floorplan:  8 blocks in row 22, x 4 to 19, for groups\[0\]\.u_pin_group\.lane\[(\d+)\]
```

## Placement

| Seed | SA refinement | Placed wire length | core_clk | pin_clk | sram_clk | rx_clk | Arcs to route |
|---|---|---|---|---|---|---|---|
| 1 | 1,672 s | 591,807 | 52.99 | 77.85 | 83.65 | 121.61 | 325,932 |
| 2 | 1,657 s | 592,214 | 57.11 | 82.22 | 72.33 | 133.30 | 325,829 |
| 3 | 1,831 s | 594,903 | 50.18 | 78.34 | 85.35 | 118.32 | 325,948 |
| 4 | 1,943 s | 592,581 | 53.06 | 79.00 | 79.46 | 130.07 | 325,899 |

The clock columns are nextpnr's estimates after placement in MHz, against
90, 125, 125 and 125. Against run 2026-12-21-d, sram_clk rose from 67.5 to
69.2 MHz to 72.3 to 85.4 MHz, where the host port is now registered at both
ends, and pin_clk fell from 83.1 to 85.3 MHz to 77.9 to 82.2 MHz.

## Placement picture

nextpnr writes its design only at the end of a run, so the picture comes
from seed 1 placed again alone with the same netlist and flags and
`--no-route`. That run printed the same timing cost and wire length at every
annealing step as seed 1 of this run, ending at 591,807, so it is the same
placement.

![placement by unit, seed 1](placement.png)

Expanders are red, trees 0 to 3 blue, cyan, purple and magenta, pin groups
orange, pattern memory green, fail logger brown, other logic grey.

Wire by the unit whose name the driving cell carries (syn/wire_breakdown.py
on that placement). Flattening does not always keep a cell's unit in its
name, so the split between units is approximate:

| Nets driven by | Length | Share | Tiles a net |
|---|---|---|---|
| a tree, inside the tree | 131,342 | 22.3% | 4.9 |
| a pin group, inside the group | 125,373 | 21.2% | 4.0 |
| an expander, inside the expander | 98,581 | 16.7% | 2.5 |
| an expander, to other units | 61,559 | 10.4% | 23.3 |
| the pattern memory, inside | 27,893 | 4.7% | 2.6 |
| all nets | 591,807 | | |

## Routing

Router1 started on 325,829 to 325,948 arcs per seed. The run was stopped when the work landed, with every seed still routing and 38,549 to 44,555 arcs left after 9,615 to 9,944 s of router1. Arcs still to route, from the router's progress lines:

| Seed | Left after 1 h | Left after 2 h | Left after 3 h | Last progress line |
|---|---|---|---|---|
| 1 | 89,560 | 52,240 |  | 38,554 arcs left after 774,000 iterations and 9,898 s |
| 2 | 87,492 | 53,481 |  | 38,579 arcs left after 789,000 iterations and 9,944 s |
| 3 | 94,788 | 56,701 |  | 44,555 arcs left after 704,000 iterations and 9,738 s |
| 4 | 92,119 | 50,627 |  | 38,549 arcs left after 767,000 iterations and 9,615 s |


## Cause and next step

The device holds 85% of its logic cells, and router1 does not finish on this
netlist within the time a session gives it, as in runs 2026-12-21-d and
2026-12-21-e. Routing demand decides the run. The trees and the pin groups
carry the largest shares of the wire. The cuts in view, none of them made in
this run:

- the same-tick compare of each pin resolver made against both candidate
  times instead of through a 48-bit multiplexer, which costs one LUT4 per
  bit in 32 resolvers, about 1,500 in all, read from the RTL; the second
  compare would take back part of that;
- the duplicate counter multiplexer of the snapshot read;
- the register stages between each tree input FIFO and its first node (the
  FIFO's show-ahead head and the node's two-entry input buffer), which are
  still to be studied for a merge.

The flow should also write each seed's placement before routing, since the
placement is repeatable and is what costs the first hour.

## Not checked

No seed finished routing, so there are no routed clock figures, no worst path
per clock, no hold or crossing check on this netlist and no bitstream. The
estimates above are nextpnr's after placement.
