# Event-based pattern sequencer

A 32-channel pattern sequencer for production test of microcontrollers and
sensor ICs, on an LFE5U-85F, speed grade 8, CABGA554. Twelve protocol
expanders read compressed commands from a 2M x 36 synchronous SRAM and emit
pin-edge events. Four merge trees, one per eight-pin group, put the twelve
streams into exact (time, expander index) order at 45 M events/s per group,
resolve same-tick conflicts per pin and fill per-pin event FIFOs. Per-pin
formatters drive and strobe on a 125 MHz pin grid locked to the tester
backplane reference.

The specification is in doc/. Start with doc/formats.rst (commands, events,
records), doc/ordering.rst (order, guarantees, conflicts, ready),
doc/units.rst (units, ports, registers) and doc/interface.rst (what is seen at
the ports and registers). The review table is doc/design_review.rst.

## Layout

| Folder | Content |
|---|---|
| rtl/ | Verilog-2005 RTL: lib, expander, tree, memory, pin, top |
| model/ | bit-exact reference model and pattern assembler (Python) |
| formal/ | Murphi models of merge order and of the host link (rumur) |
| tb/ | top-level testbench (Verilator), unit testbenches, primitive models |
| tests/ | model unit tests, test cases, planted-fault table |
| syn/ | pin plan, constraints, synthesis and timing scripts |
| doc/ | specification and design notes |
| runs/ | records of full-size runs |

## Building and testing

The test command is `make -j3 ci`, which `.ci/run` calls after installing
what is missing. It runs the following, three at a time, with synthesis
started first because it is the longest:

* `make lint`: Verilator `-Wall` on the whole design;
* `make check-constraints`: every port has its site and I/O standard in a bank
  of the right voltage, every clock its specified frequency, and the
  place-and-route flags name the device and allow no failure;
* `make test`: the model's unit tests, the unit testbenches (tree, expander,
  pattern memory, pin path, top-level control) and the top-level regression
  (every case in tests/cases plus trigger sweeps, drifting clocks, ring
  stalls, a soft reset of each domain in mid-run and after a run, reference
  loss, and a four-state Icarus run);
* `make pack`: synthesis of the whole design and packing for the device;
* `make mutation`: every planted fault of tests/mutation/mutants.tsv must be
  caught by the checks above.

Other targets, run outside CI:

| Target | Does |
|---|---|
| `make full` | synthesis, place and route with the block RAM floorplan on seeds 1 to 4 side by side, a placement picture per seed, hold and clock-crossing checks, bitstream |
| `make units` | per-unit logic, flip-flop and EBR use from a hierarchical synthesis |
| `make model` | the three Murphi models and their planted faults (rumur from apt) |

Build output goes to build/. Each stage reruns only when the content of its
inputs changes. On a 15-core machine `make -j3 ci` took 19 minutes at 5308b0f
(19 minutes also at 28c9f19, with four place-and-route runs beside it).

## Status

Figures name the commit and the run that made them. The full-size design is
what was built and run: twelve expanders, four trees of twelve inputs, 32
channels, nothing reduced.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface and review table | written | doc/, including doc/design_review.rst with DR-01 to DR-11 and SR-1 to SR-4 |
| Protocol models | pass | `make model` at 4c3d7bb: order messages 2,850,873 states, merge-node pipeline 2,672,138, host link 455,356; 11 of 11 planted faults caught |
| Reference model and assembler | pass | CI run at 28c9f19: 335 unit tests and 19 self-tests |
| Top-level testbench against the model | pass | CI run at 28c9f19: 30 of 30 runs, every case of tests/cases plus trigger sweeps, drift and stalls, a reset of each domain, reference loss (drive enables released 67 ns after the last reference edge, against 1 us) and an Icarus run |
| Unit testbenches | pass | CI run at 28c9f19: merge tree, expander, pattern memory, pin path, top-level control, bring-up link |
| Planted faults | 4 of 4 caught | CI run at 28c9f19, tests/mutation/mutants.tsv |
| Merge tree out of context, 120 MHz | met | 146.4 to 162.9 MHz on 12 runs (doc/merge_tree.rst), unit as committed in 70d9e9d |
| Expander out of context, 120 MHz | met | 130.3 to 140.4 MHz on 6 runs (doc/expander.rst), 7a3c4a0 |
| Pattern memory out of context, 167 and 120 MHz | met | sram_clk 188.7 to 199.3, core_clk 177.0 to 186.1 MHz on 3 seeds (doc/pattern_memory.rst), 6b91f5b |
| Pin path out of context, 120 and 167 MHz | core met, pin and sram 1 of 3 seeds | core_clk 132.1 to 134.8, pin_clk 164.5 to 168.3, sram_clk 166.8 to 167.7 MHz (doc/pin_path.rst), 4a1fb46 |
| Whole design synthesized and packed | done | CI run at 28c9f19: 61,605 of 83,640 TRELLIS_COMB (73%), 54,994 flip-flops, 144 of 208 EBR, 3 PLLs, 223 I/O |
| Place and route of the whole design | placed, routing not converged | runs/2026-12-20-e, commit 608714e: with the block RAM floorplan router2 fell to between 7,767 and 8,541 overused wires on four seeds and stopped falling (23,174 to 41,502 without it, runs/2026-12-20-c) |
| Timing closure of every clock | not met | see Known issues |
| Bitstream | not packed | needs a routed design |
| Host link, match loops | not built | see Known issues |

Per-unit use from `make units` at b0abc11 (hierarchical synthesis, LUT4 plus
two per carry cell):

| Unit | Count | Logic | Flip-flops | EBR | Unit table |
|---|---|---|---|---|---|
| Protocol expander | 12 | 16,716 | 14,688 | 0 | 18,000 |
| Merge tree with input FIFOs | 4 | 18,720 | 19,448 | 96 | 14,000 |
| Pin group and pin timebase | 4 + 2 | 12,482 | 15,939 | 32 | 8,000 |
| Fail logger | 1 | 976 | 1,025 | 4 | 1,500 |
| Pattern memory | 1 | 5,315 | 3,910 | 12 | 1,800 |
| Host port, stub and bring-up link | 1 | 413 | 708 | 0 | 3,000 (MAC not built) |
| Clocks, reference monitor, run control, registers | 1 | 2,919 | 1,226 | 0 | 1,500 |
| Total | | 57,541 | 56,944 | 144 | 47,800 |


## Known issues

1. **The full-size routing has not converged, and timing closure is not met.** With the block RAM sites of syn/floorplan.py (doc/floorplan.rst) the placed wire length fell by a fifth and router2 reached about 8,000 overused wires on every seed of run 2026-12-20-e (commit 608714e), from about 96,000 at its first iteration, but then stopped falling (runs/). Without the floorplan it had stopped at 23,174 to 41,502 (run 2026-12-20-c), and router1 had worked through two thirds of the arcs in 108 minutes (run 2026-12-20-d). Placement with timing weights off (`--no-tmdriv`, three more seeds) used less wire but fell more slowly. The remaining overuse lies where the trees meet the expanders in the middle of the die and in the pin paths along the left and right edges (router2 heat maps, run 2026-12-20-e). nextpnr's estimates after placement are core_clk 51.5 to 61.4 MHz against 90, pin_clk 68.9 to 75.4 MHz against 125 and sram_clk 65.6 to 67.8 MHz against 125, while every unit met its clock plus a third out of context. No routed timing, hold figure (syn/check_hold.py), routed crossing check or bitstream exists yet, and the steps of `make full` after routing (placement picture, summary, hold and crossing checks, bitstream) have never run to their end. That nextpnr writes its report before it exits on a timing miss was read in its source, not seen in a run. The out-of-context figures of the expander and the merge tree in Status predate the write stage and were not measured again. The core and pin resets now run on global networks and the expander's write stage is registered, and neither changed the routing demand visibly. Logic region constraints could not be used, because flattened cell names do not always follow their unit (doc/floorplan.rst).
2. **The gigabit MAC and host protocol engine are not built.** Registers, SRAM loads and fail-buffer reads reach the design through the testbench host path (`host_stub`) in simulation and through a bring-up command link on the RGMII pins in hardware (doc/units.rst, Bring-up command link). The link has no sequence numbers, so the replay rules of doc/host_protocol.rst (DR-09), the session rule after a reset of the protocol engine (SR-1 resend) and the reboot command (DR-06) have no RTL and no top-level test yet. ARP, UDP and MDIO are absent, and the RGMII receive budget (DR-08) cannot be computed until the MAC exists.
3. **Match loops (later release) are not built.** The rules for the match delay `R` (SR-4), ready with a match pending (SR-3) and the wait itself (DR-05) are in doc/later_release.rst, and the top-level cases are listed as planned in doc/testbench.rst.
4. **SRAM read timing was one cycle late before commit ba62abf.** The controller first expected read data one SRAM cycle after a pipelined ZBT part drives it, and both SRAM models followed it, so every test passed. It now takes the data at the edge where write data would be taken (`READ_DELAY = 5`), both models drive read data after edge `n + 1`, and the unit testbench fails on the old latency. The full-size run 2026-12-20-c was made before this change. The unit testbench now also accepts a host write lost when an SRAM reset follows within 100 ns of its acceptance, which is the controller's documented behaviour.
5. **Logic use is above the unit table.** The merge trees (18,720 against 14,000), the pin groups (12,482 against 8,000), the pattern memory (5,315 against 1,800) and the control units (2,919 against 1,500) exceed their estimates, and the whole design comes to 57,541 against 47,800 with the MAC still missing (Status, `make units` at b0abc11). The per-unit figures predate the write stage of 0041221. The device still fits at 73% of its logic cells after packing (CI run at 28c9f19).
6. **The expander misses its own size estimate** by about 4% (1,558 LUT4 against about 1,500, out-of-context synthesis with wide LUTs in doc/expander.rst at 7a3c4a0; the hierarchical `-nowidelut` figure in Status is 1,393 per expander). An abc9 delay target of 4 ns brings it to 1,485 but loses timing margin on one of three seeds (doc/expander.rst).
7. **The pin path misses its out-of-context margin.** `pin_clk` and `sram_clk` reach 167 MHz on one of three seeds (164.5 to 168.3 MHz), limited by the block RAM's clock-to-output. The EBR output register would remove about 3 ns but is not inferred from `sdp_ram` (doc/pin_path.rst).
8. **Routed crossing delays are not checked yet.** doc/crossings.rst lists every crossing with its synchronizer and bound, but `syn/check_crossings.py` needs a routed report of the whole design, and the units' crossings were measured only out of context.
9. **Done is detected indirectly.** `pin_group` has no drained output, so done means every expander done, 64 quiet core cycles and pin time more than 64 ticks past each group's last root event. Because `pin_lower` moves in steps of 65,536 ticks, a short run stays in running for up to 524 us, and the testbench reads results while the run is still running (noted in the log, not failed).
10. **LVDS inputs on 3.3 V banks.** `ref_in` and `trig_in` are LVDS inputs in bank 7 at 3.3 V VCCIO. nextpnr accepts this; it was not confirmed from a device datasheet.
11. **Assumed interface figures.** The SRAM capture budget rests on assumed SRAM, ECP5 I/O and board figures and leaves 0.2 ns of setup and 0.4 ns of hold (doc/pattern_memory.rst). The trigger window rests on assumed input register setup and hold. No figure comes from a datasheet read here.
12. **Release checks not yet run.** Full-length Verilator rate runs beyond `full_rate` (20,100 ticks at exactly 0.36 events per tick per group), the 90% line-coverage measure (a Verilator line-coverage run over 24 cases, on the work tree before the units were committed, gave 95.1% of its coverage points, which is not the same metric), the smoke test on the synthesized netlist, and the four-seed timing sign-off.
13. **Model limits.** The reference model has no cycle timing, so it never predicts a late-event abort, and it refuses cases whose outcome depends on timing (doc/model.rst). The Murphi models run at reduced sizes (doc/models.rst): the message model with three events, the host link with two frames per direction; the cycle model's deadlock freedom comes from rumur's deadlock check, and a busy loop without progress is excluded by argument only. The models were last run at 4c3d7bb and were not updated for the registered write stage and the early full flag of 0041221, so the two-write margin rests on the unit and top-level checks alone.
14. **Testbench limits.** The PLL model is ideal, so grid alignment is checked to 2 ns; `--stall` adds host SRAM reads but does not stall rings directly; the reference is only ever held low, never high; Verilator is two-state and only the Icarus smoke run sees unknown values (doc/testbench.rst). The merge-tree unit testbench runs in Icarus only, because Verilator 5.046 crashes building it. A tree FIFO written while its RAM holds 512 entries is caught only by the RAM-level check, not by the edge comparison: with the full level planted at 511, three such writes met reads of the same address, and the simulation RAM returned the old word, so every edge still matched. The top-level cases that fill a FIFO are `dr02_busy_group`, `dr02_prefill`, the `full_rate` runs and `long_program`. The margin is exactly two writes, so any register added between an expander and the trees must lower the full level.
15. **`W` and guarantees are not monotone** (doc/ordering.rst). This is allowed, but a node that publishes its output event's time rather than the exact minimum of the rule is a valid, slightly tighter bound that the Murphi models do not cover.
16. **Arm-time corners only partly covered.** Since a387cdf, arm clears the expander's write register and the trees stay flushed for three cycles after arm, so no guarantee or watermark of the previous run reaches the resolvers (doc/merge_tree.rst). `pin_lower` can still show the previous run's time between the pin-side and core-side arms. The re-arm cases of the reset runs pass, but no test aims at these cycles.
17. **Planted faults found one gap.** The stuck free pointer of a prefetch ring (tests/mutation, M3) survived every case until `long_program` was added, because no earlier case ran more than 512 words without a redirect.
18. **CI is close to its 20-minute aim.** The CI run at 5308b0f took 19 minutes 19 seconds with its targets three at a time. Synthesis is listed first, but make still started it only after the testbenches had taken their slots, and it takes about 10 minutes of the total.
19. **Repeated code left as it is.** The duplicate report shows the three PLL instances in rtl/top/clock_reset.v repeating their tied-off primitive ports, and the top-level control testbench repeating the unit wiring of rtl/top/pms_top.v. Neither repeats logic, and neither was restructured.
20. **Hold is judged without clock skew.** nextpnr 0.11 computes minimum arrival times but prints no hold report and puts no clock network delay on either end of a path. syn/check_hold.py therefore compares the smallest same-clock minimum arrival with the largest register hold time of the Trellis database (0.33 ns, block RAM write enable). It was seen to fail on a report with a short path and on one without minimum delays, and has not yet run on a routed design.
21. **Floorplan by block RAM only.** Logic regions were dropped because flattened cell names do not always follow their unit, so the placer is guided only by the 144 block RAM sites (doc/floorplan.rst). The estimated sram_clk rate fell from 82.0 to 102.2 MHz (run 2026-12-20-c) to 65.6 to 67.8 MHz with this floorplan (run 2026-12-20-e), and the cause has not been read from a report.
