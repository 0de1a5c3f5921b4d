# First routed full-size design, four seeds

`make full` at commit 31a1beb, from a clean clone: flattened `synth_ecp5
-nowidelut`, then nextpnr-ecp5 0.11.1 with the block RAM sites of
syn/floorplan.py, `--placer static --router router1 --threads 3`, seeds 1 to
4, no allow-fail option. At 31a1beb the seeds still ran one after another
under `make full`. That make was stopped while seed 1 was placing and seed 1
ran on to its end. Seeds 2 to 4 were started beside it as their own targets
(`make -j3 build/pnr/seed2/placement.png ...`), and `make full` was run again
for the pictures and checks once all four had routed. Since 5186e11 `make
full` starts every seed side by side.

## Use after packing

```
Info: 	          TRELLIS_IO:     223/    365    61%
Info: 	              DP16KD:     144/    208    69%
Info: 	          TRELLIS_FF:   55474/  83640    66%
Info: 	        TRELLIS_COMB:   61102/  83640    73%
```

Per unit, from `make units` at 95e9072, whose RTL is that of 31a1beb (logic
is LUT4 plus two per carry cell):

| Unit | Count | Logic | EBR | Unit table |
|---|---|---|---|---|
| Protocol expander | 12 | 17,289 | 0 | 18,000 |
| Merge tree with input FIFOs | 4 | 19,296 | 96 | 14,000 |
| Pin group and pin timebase | 4 + 2 | 12,482 | 32 | 8,000 |
| Fail logger | 1 | 976 | 4 | 1,500 |
| Pattern memory | 1 | 5,316 | 12 | 1,800 |
| Host port, stub and bring-up link | 1 | 412 | 0 | 3,000 |
| Clocks, reference monitor, run control, registers | 1 | 2,921 | 0 | 1,500 |

## Routing

Router1 finished on every seed, from 285,791 arcs:

| Seed | Placed wire length | Arc iterations | Router1 time |
|---|---|---|---|
| 1 | 503,826 | 619,961 | 3,948 s |
| 2 | 506,725 | 620,502 | 4,365 s |
| 3 | 503,076 | 618,745 | 4,182 s |
| 4 | 505,182 | 634,812 | 4,306 s |

## Timing

```
seed                                             1                     2                     3                     4
result                                      timing                timing                timing                timing
$glbnet$core_clk                   70.7 / 90.0 MHz       71.8 / 90.0 MHz       72.5 / 90.0 MHz       71.8 / 90.0 MHz
$glbnet$osc_50m$TRELLIS_IO_I       91.7 / 50.0 MHz       92.8 / 50.0 MHz       96.6 / 50.0 MHz       95.8 / 50.0 MHz
$glbnet$pin_clk                   98.1 / 125.0 MHz      99.6 / 125.0 MHz     100.3 / 125.0 MHz     103.5 / 125.0 MHz
$glbnet$rgmii_rxc$TRELLIS_IO     173.1 / 125.0 MHz     175.7 / 125.0 MHz     192.0 / 125.0 MHz     179.4 / 125.0 MHz
$glbnet$sram_clk                  85.7 / 125.0 MHz      79.8 / 125.0 MHz      80.8 / 125.0 MHz      82.9 / 125.0 MHz
committed seed 1 misses timing or did not run
```

ctl_clk (osc_50m) and the RGMII receive clock meet their targets on every
seed. core_clk, pin_clk and sram_clk miss on every seed. After placement
nextpnr had estimated core_clk at 57.5 to 61.9 MHz, pin_clk at 70.4 to 76.1
MHz and sram_clk at 62.1 to 65.4 MHz, so the routed figures are 10 to 29 MHz
better than the estimates. The worst path of each failing clock is the same
kind on all four seeds:

| Clock | Worst path | Delay | Routing |
|---|---|---|---|
| core_clk | prefetch ring block RAM output (4.1 to 4.3 ns clock-to-output) into the expander's fetch decode and its loop and redirect registers | 13.8 to 14.1 ns | 7.7 to 8.2 ns |
| pin_clk | formatter state of a pin on the left or right edge into the pin status snapshot of the register block or into run control in the middle | 9.7 to 10.2 ns | 8.2 to 9.1 ns |
| sram_clk | bring-up link by the RGMII pins at the bottom, through the host port by the SRAM pins at the top, back into the register block | 11.7 to 12.5 ns | 10.2 to 11.1 ns |

On core_clk the block RAM has no output register, and the decode behind it is
ten LUTs deep. On pin_clk and sram_clk the logic is four to six LUTs and the
rest is wire between units that sit on opposite sides of the die, seen in
seed 1 as single hops of 3.9 ns from y 85 to y 11 (sram_clk) and 2.8 ns from
y 78 to y 32 (pin_clk).

## Hold, crossings and bitstream

syn/check_hold.py passes on every seed. The worst same-clock minimum arrival
is 0.413 ns on core_clk (a tree FIFO pointer into its block RAM address,
0.083 ns above the 0.33 ns requirement) and 0.602 ns or more on the other
clocks. Clock skew is not modelled by nextpnr 0.11, so this is not a hold
sign-off.

syn/check_crossings.py on seed 1 fails one pair:

```
ctl     posedge  core    posedge     10.04      8.0  synchronizer or handshake    FAIL      u_regs.core_request_TRELLIS_FF_CE_2_Q_TRELLIS_FF_Q -> u_regs.core_snapshot.ack_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_Z_5_B_TRELLIS_FF_Q
```

This is the counter selection of the core status snapshot, held while the
request is up, into the copy register on the core side, through the 33-way
counter multiplexer. Every other pair is within its bound, the largest being
sram to ctl at 11.25 ns against 20 ns.

ecppack packs seed 1 into a 1,710,937-byte compressed bitstream. It misses
timing and is not a release image.

![placement by unit, seed 1](placement.png)

Tiles are coloured by the unit that owns most of their cells: expanders red,
trees 0 to 3 blue, cyan, purple and magenta, pin groups orange, pattern
memory green, fail logger brown, other logic grey.

## Not checked

The smoke test on the synthesized netlist, routed-delay checks on seeds 2 to 4
(crossings run on the committed seed only) and hold with clock skew.
