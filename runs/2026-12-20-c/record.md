# Whole design with the bring-up link, four seeds

`make -j5 full` was run on a clean export of commit b0abc11: flattened
`synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 with `--placer static
--router router2 --threads 3` on seeds 1 to 4 side by side, with every port
constrained and no allow-fail option.

## Use after packing (seed 1)

```
Info: 	          TRELLIS_IO:     223/    365    61%
Info: 	              DP16KD:     144/    208    69%
Info: 	          TRELLIS_FF:   50793/  83640    60%
Info: 	        TRELLIS_COMB:   59980/  83640    71%
```

Per-unit figures are in the README (Status, from `make units` on the same
commit).

## Estimated clock rates after placement

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 90 | 49.37 | 51.08 | 46.93 | 48.92 |
| pin_clk | 125 | 66.33 | 69.77 | 57.57 | 59.70 |
| sram_clk | 125 | 93.89 | 102.22 | 90.67 | 81.96 |
| rx_clk (rgmii_rxc) | 125 | 134.66 | 136.95 | 112.97 | 124.29 |
| ctl_clk (osc_50m) | 50 | 88.77 | 74.43 | 71.78 | 90.26 |

These are nextpnr's estimates before routing, not routed figures. Setup and
hold slack from a routed design are not available (see Routing).

## Routing

Router2 did not converge. After about 40 minutes of routing the four seeds
stood at iterations 6 to 10 with 23,174 to 41,502 overused wires, and seed 2
had stopped falling (22,750 at iteration 8, 23,174 at iteration 10). The run
was stopped by hand at that point to free the machine for a CI run, so no
routed clock rate, setup or hold slack,
crossing check or bitstream exists for this commit.

```
seed 1: Info:     iter=6 wires=1428166 overused=36726 overuse=37781 archfail=NA
seed 2: Info:     iter=10 wires=1438766 overused=23174 overuse=23476 archfail=NA
seed 3: Info:     iter=6 wires=1435661 overused=41502 overuse=42890 archfail=NA
seed 4: Info:     iter=7 wires=1430129 overused=31332 overuse=32140 archfail=NA
```

## Cause and next fix

Every unit met its clock plus a third out of context, so the loss is in the
connections between units. The picture shows the placement spread evenly
over the die, with no unit kept together (darker tiles hold more cells).

![placement density, seed 1](placement.png)

The RTL shows one cross-die path per expander in `core_clk`: the write strobe
to the four tree input FIFOs is computed from their four full flags in the
same cycle (`main_blocked` in rtl/expander/expander.v), and the tree FIFOs of
one expander sit in four trees across the die. The next run will carry a
registered write stage with the guarantee beside the event, raise the FIFO
full flags early enough to cover it, and place each group's tree and pin
logic in a region on its own side. The paths behind `pin_clk` and `sram_clk`
will be read from the routed report once one exists.

## Not checked

No bitstream was packed, the crossing check needs a routed report, and hold
was not analysed.
