# Router1 given twice the time on the design of run 2026-12-21-d

`make full` at commit 1bc758e from a clean clone, with the flags of run
2026-12-21-d (`--placer static --router router1 --threads 3`, block RAM
floorplan, seeds 1 to 4 side by side). Its RTL is that of 2026-12-21-d plus
the host engine fixes of 9571b3a and 0878b9b and the narrower host port of
e83a252. The run was started at the beginning of the session, to see whether
router1 finishes on a netlist at 84% when it is left to run about twice as
long as in 2026-12-21-d.

## Placement

| Seed | SA refinement | Placed wire length | core_clk | pin_clk | sram_clk | rx_clk | Arcs to route |
|---|---|---|---|---|---|---|---|
| 1 | 2,974 s | 588,818 | 55.14 | 76.34 | 81.92 | 147.54 | 323,184 |
| 2 | 3,427 s | 593,091 | 51.30 | 74.23 | 79.93 | 134.83 | 323,224 |
| 3 | 2,518 s | 587,924 | 50.34 | 82.18 | 88.28 | 126.37 | 323,075 |
| 4 | 2,435 s | 590,003 | 51.30 | 77.44 | 83.06 | 127.37 | 323,155 |

The clock columns are nextpnr's estimates after placement in MHz. The
annealing took longer than in 2026-12-21-d, probably because up to fourteen
nextpnr processes and a CI run shared the 15 cores while the seeds placed.

## Routing

Router1 started on 323,075 to 323,224 arcs per seed. The run was stopped when the work landed, with every seed still routing and 15,695 to 28,069 arcs left after 12,389 to 13,575 s of router1. Arcs still to route, from the router's progress lines:

| Seed | Left after 1 h | Left after 2 h | Left after 3 h | Last progress line |
|---|---|---|---|---|
| 1 | 80,549 | 45,480 | 28,082 | 22,716 arcs left after 871,000 iterations and 13,035 s |
| 2 | 80,132 | 48,689 | 28,400 | 23,041 arcs left after 884,000 iterations and 12,389 s |
| 3 | 72,620 | 40,921 | 26,041 | 15,695 arcs left after 906,000 iterations and 13,533 s |
| 4 | 84,316 | 50,969 | 37,673 | 28,069 arcs left after 836,000 iterations and 13,575 s |


## Heap placer with parallel refinement

The static placer ignores `--parallel-refine`, so a fifth process placed the
same netlist with `--placer heap --parallel-refine`, seed 5, and routed it
with router1:

```
Info: HeAP Placer Time: 1046.02s
Info: Placement refine time 1935.73s
Info:   at iteration #41: temp = 0.000000, timing cost = 3140, wirelen = 604908
Info:     300000 |    50661     247550 |  333   654 |    134013|      10.10    1648.15|
Info:     348000 |    66067     280543 |  345   632 |    153860|      20.00    2537.77|
```

Its analytic placement and refinement took 2,982 s in all, where the
annealing alone of the static seeds took 2,435 to 3,427 s under the same
load (their static phase was not timed), and it placed 2.5% more wire. Its router1 queue stood at 153,860 arcs
after 2,538 s, where the static seeds stood at 80,000 to 115,000 after 2,100
to 3,300 s, and it was stopped there to free the core. One seed says little,
so the flow keeps the static placer.

## Cause

The remaining arcs fell by about 20 per second in the second hour and by
about 4 per second after three hours, so the router spends its time ripping
up and rerouting arcs in congested regions. The netlist holds 84% of the
logic cells. Run 2026-12-21-b, at 73%, finished in 66 to 73 minutes. Router1
may still finish with several more hours, but not within a session that also
synthesizes and places the design. The logic has to come down, or the wire
demand be spread more evenly (runs/2026-12-21-f, Cause and next step).

## Not checked

No seed finished routing, so there are no routed figures, hold or crossing
results, picture or bitstream from this run. The design of 1bc758e is not the
final one; runs/2026-12-21-f has the final RTL.
