Run records
===========

One folder per full-size run that decided something, failed ones included.
Each has a short record, excerpts of the tools' reports and, where the
placement finished, a small picture of it (``placement.png``). Up to run
2026-12-20-c the picture shows cell density, drawn from nextpnr's placement
SVG. Later pictures are drawn by syn/placement_png.py from the design that
nextpnr writes, with each tile coloured by the unit that owns most of its
cells. Logs, netlists and bitstreams are not kept here.

| Run | Commit | Netlist | Outcome |
|---|---|---|---|
| 2026-12-20-a | work tree before the first commit of the top level | hierarchical synthesis, host logic present | router1 stalled, stopped by hand |
| 2026-12-20-b | work tree, units as of 16:00 | flattened synthesis, host-visible logic trimmed | router2 did not converge in 14 iterations, stopped by hand |
| 2026-12-20-c | b0abc11 | flattened synthesis with the bring-up link | placed on four seeds, router2 did not converge in about 40 minutes, stopped by hand |
| 2026-12-20-d | 0041221 | reset globals, registered expander write stage, no floorplan | three placer and router settings, none converged, stopped by hand; two logic-region floorplans that did not place |
| 2026-12-20-e | 608714e | block RAM floorplan | placed on four seeds with a fifth less wire, router2 stopped falling at about 8,000 overused wires |
| 2026-12-21-a | 608714e | placed design of 2026-12-20-e, seed 1 | router1 completed in 5,087 s without the clock constraints; router2 with alternate weights and a lower heap density did not converge |
| 2026-12-21-b | 31a1beb | block RAM floorplan, router1 | routed on four seeds in 3,948 to 4,365 s; core_clk 70.7 to 72.5, pin_clk 98.1 to 103.5, sram_clk 79.8 to 85.7 MHz, all three missed; bitstream packed |
| 2026-12-21-c | 4c392d1 | first netlist with the MAC and host engine | every seed stopped in the block RAM floorplan, which had no sites for the MAC buffers |
| 2026-12-21-d | 6dcfc6e | MAC buffers in the floorplan, 84% of the logic cells | placed on four seeds; router1 still had 44,500 to 54,022 arcs to route after 98 to 109 minutes and was stopped when the work landed |
| 2026-12-21-e | 1bc758e | design of 2026-12-21-d with the host engine fixes, router1 left to run about twice as long | placed on four seeds; router1 still had 15,695 to 28,069 arcs to route after 12,389 to 13,575 s, stopped at landing; a heap-placer seed placed faster with more wire and routed no better |
| 2026-12-21-f | 0ccaf32 | final RTL: pin path and host engine timing rework, 85% of the logic cells | placed on four seeds; router1 still had 38,549 to 44,555 arcs to route after 9,615 to 9,944 s, stopped at landing; placement picture from seed 1 placed again alone |
| 2026-12-21-g | 13e2545 | design of 2026-12-21-f after the logic cuts, 73% of the logic cells | routed on four seeds in 5,427 to 6,222 s of router1; core_clk 80.0 to 83.9 and sram_clk 96.8 to 105.2 MHz missed on every seed, pin_clk 108.5 to 131.5 MHz met on seeds 1 and 2, rx_clk and ctl_clk met; hold and the 18 crossing pairs pass on every seed; bitstream packed |
| 2026-12-21-h | b82e6cf | control copies for expanders, pin groups and timebases, shifted fail record, second flash and MDIO input registers, board receiver for the backplane pairs | routed on four seeds in 7,364 to 8,498 s of router1 beside run 2026-12-21-i; core_clk 84.0 to 86.2 and sram_clk 110.9 to 120.0 MHz missed on every seed, pin_clk 133.5 to 143.2, rx_clk and ctl_clk met; hold and the 18 crossing pairs pass on every seed; bitstream packed |
| 2026-12-21-i | 94caf6b | design of 2026-12-21-h with `pin_arm` kept as its own copy, taken back after the run | routed on four seeds in 6,909 to 7,653 s of router1 beside run 2026-12-21-h; core_clk 79.3 to 86.6 MHz missed on every seed, pin_clk missed on seeds 1 and 3 (108.3, 123.3), sram_clk met on seed 4 only (128.9); hold and the 18 crossing pairs pass on every seed; bitstream packed |
| 2026-12-22-a | work tree of b841874 to cddd80a without the arm copies and host rework | expander credit links, pin group entry stage, registered run-control flags, 78% of the logic cells | placed on four seeds with `--no-route`; core_clk estimated at 60.3 to 67.2 MHz against 56.6 to 62.8 in run 2026-12-21-h |
| 2026-12-22-b | 1206225 | release checks with the host rework and the flash, MDIO and PHY reset pins in I/O cell registers | placed on four seeds, core_clk estimated at 67.0 to 72.4 MHz but sram_clk at 63.4 to 67.9; stopped after 30 minutes of router1; the rate run, coverage (96.3%) and both smoke tests passed |
| 2026-12-22-c | 7e5b3a5 | release checks with the expander decode flags, the trees' and pin groups' own reset registers and the flash outputs in fabric registers | placed on four seeds, core_clk estimated at 71.2 to 75.5 MHz and sram_clk at 64.9 to 68.5; lost with the machine during routing, no logs or picture kept; the MDIO pad registers fed by next-state logic across the die named as the sram_clk cause |
| 2026-12-22-d | 3ed2ba4 | first release 1.0 candidate: release checks with the MDIO pad registers loaded from fabric registers | routed on four seeds in 7,853 to 9,578 s of router1; core_clk met on seed 3 only (96.5 MHz; 66.1 to 89.6 on the others), sram_clk met on seed 2 only (127.8; 110.3 to 124.1), pin_clk, rx_clk and ctl_clk met on every seed, no seed meets every clock; hold, 62 crossings, settling and I/O registers pass on every seed; rate run, coverage (96.6%) and both smoke tests pass; `make bit` refuses seed 1 |
| 2026-12-22-e | 989f5ae | second release 1.0 candidate: release checks with the MDIO master's registered MDC strobes and the expander's take-time values in its command store | routed on four seeds in 7,798 to 10,232 s of router1; seed 3 meets every clock; core_clk met on every seed (91.3 to 95.6 MHz), sram_clk on seed 3 only (130.7; 121.4 to 124.0 on the others); pin_clk, rx_clk and ctl_clk met on every seed; hold, 62 crossings, settling and I/O registers pass on every seed; rate run, coverage (96.7%) and both smoke tests pass; the run's committed seed 1 was refused, and `make bit SEED=3` packed seed 3 |
| 2026-12-22-f | c48fc15 | release checks with the generator's vector pin and value formed one stage later, beside run 2026-12-22-e | placed on four seeds with 628,255 to 633,755 of wire (2% more than run 2026-12-22-e), core_clk estimated at 63.5 to 74.7 MHz and sram_clk at 84.8 to 94.2; router1 still had 21,052 to 41,647 arcs to route after about 9,100 s and the run was stopped, so no routed figures and no picture; the rate run, coverage (96.7%) and both smoke tests passed |
| 2026-12-23-a | 3017632 | release checks with the host unit reset copies, the registered fail logger and command links, the generator's later vector stage, the root credits, the reference frequency window and the run-safety refusals | placed on four seeds with 640,430 to 650,284 of wire, core_clk estimated at 68.7 to 74.5 MHz and sram_clk at 88.5 to 100.2; the rate run, coverage (96.9%) and both smoke tests passed; lost with the machine during router1 with 37,467 to 47,748 arcs left after about 6,100 s, so no routed figures and no picture |
| 2026-12-23-b | 12d587a | release 1.0: the RTL of 3017632 from a clean clone | placed exactly as run 2026-12-23-a; routed on four seeds in 9,335 to 12,193 s of router1; seeds 3 and 4 meet every clock (core_clk 90.3 and 92.2 MHz, sram_clk 126.6 and 135.6), seed 1 misses pin_clk (116.8) and seed 2 core_clk (83.9); hold, 63 crossings, settling and I/O registers pass on every seed; rate run, coverage (96.9%) and both smoke tests pass; `make bit` packed seed 3, SHA-256 525b6f2b...; every release check passed; not alone on the machine; a later `make bit` from another clean clone packed the same SHA-256 |
| 2026-12-23-c | ea2dac9 | field upgrade: the RTL of d73a264 with the match loops, the shared compare and the host owner rule, 84.1% of the logic cells | placed on four seeds with 11 to 14% more wire than release 1.0 and lower placer estimates on pin_clk (67.1 to 77.0 MHz); router1 still had 32,707 to 57,568 arcs left after about 13,300 s, against release 1.0 finishing at 9,335 to 12,193 s; no routed figures, the stop ends it |
| 2026-12-23-d | f2ee2e0 | field upgrade with three logic changes that keep every port behaviour, 80.6% of the logic cells | placed on four seeds with 707,817 to 717,236 of wire, 9 to 11% above release 1.0 at almost its size; router1 no faster than in run -c (about 75,000 arcs left after 7,000 s); seeds 1 and 3 stopped for placement trials, in which HeAP came within 3% of release 1.0's wire and routed more slowly; no routed figures |
| 2026-12-23-e | f2ee2e0 | HeAP placements of run -d's netlist on seeds 1 to 3, and on seed 3 with the match unit bounded to the middle of the die | placed with 657,505 to 668,593 of wire, within 3% of release 1.0, and higher core_clk and pin_clk estimates than run -d, but router1 slower than run -d's (162,744 to 181,191 arcs left after 5,000 s against 91,870 to 108,311); no routed figures |
| 2026-12-24-a | be7b5cb | field upgrade with the match unit's three part selects, chosen by placement trials of demand (regions for the match unit and other fail logger sites raised it), 80.8% of the logic cells | placed on four seeds with 693,515 to 712,047 of wire and 90th-percentile demands of 119.2 to 121.8; seed 3 has about half the arcs left of run -d's seeds up to 7,000 s (58,422 after about 5,000 s) and seeds 1, 2 and 4 route no faster than run -d (99,337 to 118,446); at about 11,000 s of router1 seeds 1 to 4 still had 72,005, 82,373, 24,722 and 82,797 arcs left; no routed figures, the stop ends it |
| 2026-12-24-b | 187658d | field upgrade with the core reset's drive enable clear, `make release SEEDS=3` from a clean clone and ten more seeds beside it, 80.7% of the logic cells | placed on eleven seeds with 698,407 to 720,051 of wire (seed 3 demand 122.1); rate run, coverage 97.6% and both smoke tests pass; after about 14,000 s of router1 seeds 1, 3, 4 and 7 still had 30,179 to 51,275 arcs left, where release 1.0's seed 3 routed again beside them had 4,566; no routed figures, the stop ends it |
| 2026-12-25-a | f84cce6 | release 1.0.1: release 1.0 with the core reset's drive enable clear held at the done edge, image field 1, boot address 0, `make release` from a clean clone | routed on four seeds in 6,411 to 11,614 s of router1; only seed 1 meets every clock, the committed seed 3 misses core_clk (83.7 MHz, the expander's store path) and pin_clk (123.3, the pin reset through the enable clear), seed 2 sram_clk (111.5) and seed 4 core_clk (88.4); hold, 63 crossings, settling and I/O registers pass on every seed; rate run, coverage (96.9%) and both smoke tests pass; `make bit` refuses seed 3; an earlier run at d19f275 was stopped during routing for the done-edge hold |
| 2026-12-25-b | 47e148c | release 1.0.1 with the expander's command flags in registers and one enable clear LUT per channel beside its I/O cell, `make release` from a clean clone | routed on four seeds in 6,219 to 14,250 s of router1; the committed seed 3 meets every clock (core_clk 97.0, sram_clk 125.7, pin_clk 138.6 MHz) and `make bit` packed it, but seeds 1, 2 and 4 miss sram_clk (121.2, 123.0, 120.4) on the host engine's reset copy and previous-address logic, so `make full` fails; core_clk and pin_clk meet on every seed; hold, 63 crossings, settling and I/O registers pass on every seed; rate run, coverage (96.95%) and both smoke tests pass |
| 2026-12-25-c | 8c532fb | release 1.0.1 with the host engine, MAC receiver and flash controller mapped apart and the engine's frame start without its reset term, `make release` from a clean clone | seeds 2 to 4 routed in 10,227 to 14,627 s of router1, seed 1 not finished when the session ended; sram_clk 136.1 to 138.7 MHz on every routed seed (from 120.4 to 125.7), but seeds 2 and 4 miss core_clk (85.1 and 89.7 MHz, expander 11) and the committed seed 3 misses pin_clk (124.2 MHz, a late flag's route to run control), so no image was packed |

Release 1.0 candidates
----------------------

Two commits were named for release 1.0 before 12d587a, whose run
2026-12-23-b passed every release check, and neither of them passed. At
3ed2ba4 (run 2026-12-22-d) no seed met every clock and no bitstream was
packed. At 989f5ae (run
2026-12-22-e) seed 3 met every clock and `make bit SEED=3` packed it
(1,817,364 bytes), but no second seed met `sram_clk`, so `make full` failed.
Both are kept here as history only.
