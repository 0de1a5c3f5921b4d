# Block RAM floorplan, four seeds

`make full` flags at commit 608714e: flattened `synth_ecp5 -nowidelut`, then
nextpnr-ecp5 0.11.1 with the block RAM sites of syn/floorplan.py, `--placer
static --router router2 --threads 3`, seeds 1 to 4 side by side, no
allow-fail option. The netlist is the one synthesized for 97deff6, whose RTL
and synthesis script are the same.

## Use after packing

```
Info: 	          TRELLIS_IO:     223/    365    61%
Info: 	              DP16KD:     144/    208    69%
Info: 	          TRELLIS_FF:   54994/  83640    65%
Info: 	        TRELLIS_COMB:   61605/  83640    73%
```

## Placement

Fixing the 144 block RAMs cut the placed wire length by a fifth, from 629,469
to 655,456 on the three unplanned runs of 2026-12-20-d (commit 0041221, whose
netlist lacks only the arm changes of a387cdf) to 503,050 to 506,862 here. Estimated clock rates after placement (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90 | 51.45 | 56.30 | 56.89 | 61.42 |
| pin_clk | 125 | 69.23 | 71.37 | 68.93 | 75.37 |
| sram_clk | 125 | 66.43 | 65.62 | 67.83 | 65.62 |
| rx_clk | 125 | 175.16 | 158.33 | 170.01 | 153.80 |
| ctl_clk | 50 | 82.42 | 69.26 | 78.41 | 74.37 |

Against run 2026-12-20-c, core_clk rose from 46.9 to 51.1 MHz to 51.5 to
61.4 MHz, and sram_clk fell from 82.0 to 102.2 MHz to 65.6 to 67.8 MHz. The
rings moved to fixed sites in the top row, but without a routed report the
sram_clk path was not read, so that is a guess.

## Routing

Router2 fell much further than before, from about 96,000 overused wires to
about 8,000 in 12 to 14 iterations, and then stopped falling on every seed.
Seeds 3 and 4 rose again and were stopped at iteration 17, seed 2 at
iteration 14.

| Iteration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1 | 95,790 | 96,554 | 96,865 | 95,988 |
| 5 | 19,274 | 19,749 | 20,338 | 20,279 |
| 10 | 9,322 | 9,500 | 10,224 | 9,854 |
| 14 | 8,028 | 8,311 | 8,617 | 8,054 |
| 17 | | | 9,654 | 8,621 |

Run 2026-12-20-c, without a floorplan, stood at 23,174 to 41,502 after about
40 minutes.

## What the floorplan changed

The same wire-length breakdown (syn/wire_breakdown.py), on seed 1 (placed
again with `--no-route` and written out, with the same wire length at every
step as the routed seed):

| Nets driven by | 2026-12-20-c seed 1 | This run, seed 1 |
|---|---|---|
| a tree, inside the tree | 215,112 (34.0%), 9.2 tiles a net | 93,693 (18.7%), 3.7 tiles a net |
| a pin group, inside the group | 112,689 (17.8%) | 114,491 (22.8%) |
| an expander, inside the expander | 83,937 (13.3%) | 77,946 (15.5%) |
| an expander, to other units | 64,364 (10.2%) | 65,993 (13.2%) |
| a tree, to other units | 54,902 (8.7%) | 52,285 (10.4%) |
| all nets | 632,488 | 501,623 |

The trees now sit beside their block RAM rows and the expanders between them.
The pin groups fill the left and right edges and much of the top and bottom
rows, and are now the largest share.

![placement by unit, seed 1](placement.png)

Tiles are coloured by the unit that owns most of their cells: expanders red,
trees 0 to 3 blue, cyan, purple and magenta, pin groups orange, pattern
memory green, fail logger brown, other logic grey. Cells named after a
neighbouring unit (doc/floorplan.rst) make tree 2 look smaller than it is.

## Where the overuse sits

Seed 1's placement was routed again from the written design with router2's
heat maps on (`--no-pack --no-place --router2-heatmap`). At iteration 6
(15,910 overused wires, against 15,590 on the first routing of that seed) the
overuse lies in three areas:

- the middle of the die (x 44 to 96, y 38 to 80), where the trees meet the
  expanders and their event buses;
- the left edge (x 4 to 16) above y 30 and below y 60, in the pin paths of
  groups 0 and 1;
- the right edge (x 104 to 120) in the same rows, in the pin paths of groups 2
  and 3.

By the unit whose name the net carries, 11,557 of 32,480 overused wire uses
are on tree nets, 8,866 on pin-group nets, 6,036 on expander nets and 2,197
on the expanders' event buses (`ev_data`).

## Timing weights off

Seeds 5 to 7 were placed and routed with `--no-tmdriv` on the same flags, to
see whether timing weights held nets in congested routes. They placed with
less wire (462,485 to 465,288) but fell more slowly: 15,457 to 16,738
overused wires at iterations 7 and 8, against 11,641 to 14,276 on seeds 1 to
4 at the same iterations. They were stopped there.

## Next

The demand is spread over the trees, the pin paths and the expanders, so no
single net or region explains it. The fixes in view reduce wiring rather than
move it: narrower times in the trees and the pin path (the horizon keeps
every time in flight within 2^30 ticks of pin time, so 32-bit modular
compares would do), the pin path brought back to its size estimate, and the
trees spread over both middle rows instead of one row each.

## Not checked

No seed finished routing, so there is no routed clock rate, hold figure,
crossing check or bitstream, and the setup figures above are nextpnr's
estimates after placement.
