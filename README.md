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
| `make full` | synthesis, place and route with the block RAM floorplan and router1 on seeds 1 to 4 side by side (about 110 minutes), a placement picture per seed, the timing summary, hold on every seed, clock crossings and packing of the committed seed; it fails at the end if any of them fails |
| `make units` | per-unit logic, flip-flop and EBR use from a hierarchical synthesis |
| `make model` | the three Murphi models and their planted faults (rumur from apt) |

Build output goes to build/. Each stage reruns only when the content of its
inputs changes. On a 15-core machine `make -j3 ci` took 15 minutes 12 seconds
at 31a1beb, with four place-and-route runs beside it (19 minutes at 5308b0f).
`make bit` packs the release bitstream only when the committed seed meets
timing.

## Status

Figures name the commit and the run that made them. The full-size design is
what was built and run: twelve expanders, four trees of twelve inputs, 32
channels, nothing reduced.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface and review table | written | doc/, including doc/design_review.rst with DR-01 to DR-11 and SR-1 to SR-4 |
| Protocol models | pass | `make model` at 4c3d7bb: order messages 2,850,873 states, merge-node pipeline 2,672,138, host link 455,356; 11 of 11 planted faults caught |
| Reference model and assembler | pass | CI run at 31a1beb: 335 unit tests and 19 self-tests |
| Top-level testbench against the model | pass | CI run at 31a1beb: 30 of 30 runs, every case of tests/cases plus trigger sweeps, drift and stalls, a reset of each domain, reference loss (drive enables released 67 ns after the last reference edge, against 1 us) and an Icarus run |
| Unit testbenches | pass | CI run at 31a1beb: merge tree, expander, pattern memory, pin path, top-level control, bring-up link |
| Planted faults | 4 of 4 caught | CI run at 31a1beb, tests/mutation/mutants.tsv |
| Merge tree out of context, 120 MHz | met | 144.3 to 156.3 MHz on 6 runs, heap and static placers (doc/merge_tree.rst), 95e9072 |
| Expander out of context, 120 MHz | met | 120.2 to 142.3 MHz on 6 runs, heap and static placers (doc/expander.rst), ecba972 |
| Pattern memory out of context, 167 and 120 MHz | met | sram_clk 188.7 to 199.3, core_clk 177.0 to 186.1 MHz on 3 seeds (doc/pattern_memory.rst), 6b91f5b |
| Pin path out of context, 120 and 167 MHz | core met, pin and sram 1 of 3 seeds | core_clk 132.1 to 134.8, pin_clk 164.5 to 168.3, sram_clk 166.8 to 167.7 MHz (doc/pin_path.rst), 4a1fb46 |
| Whole design synthesized and packed | done | CI run at 31a1beb: 61,102 of 83,640 TRELLIS_COMB (73%), 55,474 flip-flops, 144 of 208 EBR, 3 PLLs, 223 I/O |
| Place and route of the whole design | routed on four seeds | runs/2026-12-21-b, `make full` at 31a1beb: router1 with the block RAM floorplan finished in 3,948 to 4,365 s per seed (router2 had stopped at about 8,000 overused wires, runs/2026-12-20-e) |
| Timing closure of every clock | not met | runs/2026-12-21-b, 31a1beb, seeds 1 to 4: core_clk 70.7 to 72.5 MHz (90), pin_clk 98.1 to 103.5 (125), sram_clk 79.8 to 85.7 (125); ctl_clk 91.7 to 96.6 (50) and the RGMII receive clock 173.1 to 192.0 (125) met |
| Hold | passes without clock skew | runs/2026-12-21-b, 31a1beb: worst same-clock minimum arrival 0.413 ns against 0.33 ns on every seed (syn/check_hold.py) |
| Routed clock crossings | 1 pair over its bound | runs/2026-12-21-b, 31a1beb, seed 1: ctl to core 10.04 ns against 8 ns, every other pair within its bound |
| Bitstream | packs | runs/2026-12-21-b, 31a1beb, seed 1: 1,710,937 bytes compressed; it misses timing and is not a release image |
| Host link, match loops | not built | see Known issues |

Per-unit use from `make units` at 95e9072 (hierarchical synthesis, LUT4 plus
two per carry cell):

| Unit | Count | Logic | Flip-flops | EBR | Unit table |
|---|---|---|---|---|---|
| Protocol expander | 12 | 17,289 | 16,019 | 0 | 18,000 |
| Merge tree with input FIFOs | 4 | 19,296 | 19,928 | 96 | 14,000 |
| Pin group and pin timebase | 4 + 2 | 12,482 | 15,939 | 32 | 8,000 |
| Fail logger | 1 | 976 | 1,025 | 4 | 1,500 |
| Pattern memory | 1 | 5,316 | 3,904 | 12 | 1,800 |
| Host port, stub and bring-up link | 1 | 412 | 708 | 0 | 3,000 (MAC not built) |
| Clocks, reference monitor, run control, registers | 1 | 2,921 | 1,229 | 0 | 1,500 |
| Total | | 58,692 | 58,752 | 144 | 47,800 |

## Known issues

1. **Timing closure is not met.** The full-size design routes with router1 and the block RAM sites of syn/floorplan.py (doc/floorplan.rst) on four seeds in 66 to 73 minutes each (run 2026-12-21-b, commit 31a1beb), where router2 had stopped at about 8,000 overused wires (runs 2026-12-20-e and 2026-12-21-a). core_clk reaches 70.7 to 72.5 MHz against 90, pin_clk 98.1 to 103.5 MHz against 125 and sram_clk 79.8 to 85.7 MHz against 125, on every seed, while the merge tree, the expander and the pattern memory meet their clock plus a third out of context (the pin path on one of three seeds, item 7). The worst core_clk path is the prefetch ring block RAM, which has no output register (4.1 to 4.3 ns clock-to-output), into the expander's fetch decode, ten LUTs deep. The worst pin_clk and sram_clk paths are mostly wire between units on opposite sides of the die: a formatter at the left or right edge into the pin status snapshot or run control, and the bring-up link by the RGMII pins through the host port by the SRAM pins back into the register block. The core and pin resets run on global networks and the expander's write stage is registered, and neither changed the routing demand visibly. Logic region constraints could not be used, because flattened cell names do not always follow their unit (doc/floorplan.rst). The seeds of run 2026-12-21-b were not routed by one uninterrupted `make full` (runs/2026-12-21-b), and the side-by-side recipe of 5186e11 has so far run only over those routed seeds, not from placement on.
2. **The gigabit MAC and host protocol engine are not built.** Registers, SRAM loads and fail-buffer reads reach the design through the testbench host path (`host_stub`) in simulation and through a bring-up command link on the RGMII pins in hardware (doc/units.rst, Bring-up command link). The link has no sequence numbers, so the replay rules of doc/host_protocol.rst (DR-09), the session rule after a reset of the protocol engine (SR-1 resend) and the reboot command (DR-06) have no RTL and no top-level test yet. ARP, UDP and MDIO are absent, and the RGMII receive budget (DR-08) cannot be computed until the MAC exists.
3. **Match loops (later release) are not built.** The rules for the match delay `R` (SR-4), ready with a match pending (SR-3) and the wait itself (DR-05) are in doc/later_release.rst, and the top-level cases are listed as planned in doc/testbench.rst.
4. **SRAM read timing was one cycle late before commit ba62abf.** The controller first expected read data one SRAM cycle after a pipelined ZBT part drives it, and both SRAM models followed it, so every test passed. It now takes the data at the edge where write data would be taken (`READ_DELAY = 5`), both models drive read data after edge `n + 1`, and the unit testbench fails on the old latency. The full-size run 2026-12-20-c was made before this change. The unit testbench now also accepts a host write lost when an SRAM reset follows within 100 ns of its acceptance, which is the controller's documented behaviour.
5. **Logic use is above the unit table.** The merge trees (19,296 against 14,000), the pin groups (12,482 against 8,000), the pattern memory (5,316 against 1,800) and the control units (2,921 against 1,500) exceed their estimates, and the whole design comes to 58,692 against 47,800 with the MAC still missing (Status, `make units` at 95e9072). The device still fits at 73% of its logic cells after packing (CI run at 31a1beb), and it routes (item 1).
6. **The expander misses its own size estimate** by 10% (1,651 LUT4 against about 1,500, out-of-context synthesis with wide LUTs in doc/expander.rst at ecba972, 1,558 before the registered write stage; the hierarchical `-nowidelut` figure in Status is 1,441 per expander). Its out-of-context timing passes 120 MHz on all six runs, but heap seed 1 by only 0.2 MHz (120.2 MHz), on the stall chain from the fetch buffer through the decoder into the fetch buffer's clock enable. An abc9 delay target of 4 ns brought it to 1,485 at 7a3c4a0 but lost timing margin on one of three seeds (doc/expander.rst).
7. **The pin path misses its out-of-context margin.** `pin_clk` and `sram_clk` reach 167 MHz on one of three seeds (164.5 to 168.3 MHz), limited by the block RAM's clock-to-output. The EBR output register would remove about 3 ns but is not inferred from `sdp_ram` (doc/pin_path.rst).
8. **One routed clock crossing exceeds its bound.** syn/check_crossings.py on the committed seed of run 2026-12-21-b finds the counter selection of the core status snapshot, held while the request is up, reaching the copy register on core_clk in 10.04 ns through the 33-way counter multiplexer, against the 8 ns bound of doc/crossings.rst. Every other pair is within its bound. The crossings were checked on seed 1 only, and the units' inner crossings (doc/crossings.rst, Crossings inside the units) are covered by the same report only where they are the worst path of their clock pair.
9. **Done is detected indirectly.** `pin_group` has no drained output, so done means every expander done, 64 quiet core cycles and pin time more than 64 ticks past each group's last root event. Because `pin_lower` moves in steps of 65,536 ticks, a short run stays in running for up to 524 us, and the testbench reads results while the run is still running (noted in the log, not failed).
10. **LVDS inputs on 3.3 V banks.** `ref_in` and `trig_in` are LVDS inputs in bank 7 at 3.3 V VCCIO. nextpnr accepts this; it was not confirmed from a device datasheet.
11. **Assumed interface figures.** The SRAM capture budget rests on assumed SRAM, ECP5 I/O and board figures and leaves 0.2 ns of setup and 0.4 ns of hold (doc/pattern_memory.rst). The trigger window rests on assumed input register setup and hold. No figure comes from a datasheet read here.
12. **Release checks not yet run.** Full-length Verilator rate runs beyond `full_rate` (20,100 ticks at exactly 0.36 events per tick per group), the 90% line-coverage measure (a Verilator line-coverage run over 24 cases, on the work tree before the units were committed, gave 95.1% of its coverage points, which is not the same metric), the smoke test on the synthesized netlist, and the four-seed timing sign-off, which cannot pass before item 1 is closed.
13. **Model limits.** The reference model has no cycle timing, so it never predicts a late-event abort, and it refuses cases whose outcome depends on timing (doc/model.rst). The Murphi models run at reduced sizes (doc/models.rst): the message model with three events, the host link with two frames per direction; the cycle model's deadlock freedom comes from rumur's deadlock check, and a busy loop without progress is excluded by argument only. The models were last run at 4c3d7bb and were not updated for the registered write stage and the early full flag of 0041221, so the two-write margin rests on the unit and top-level checks alone.
14. **Testbench limits.** The PLL model is ideal, so grid alignment is checked to 2 ns; `--stall` adds host SRAM reads but does not stall rings directly; the reference is only ever held low, never high; Verilator is two-state and only the Icarus smoke run sees unknown values (doc/testbench.rst). The merge-tree unit testbench runs in Icarus only, because Verilator 5.046 crashes building it. A tree FIFO written while its RAM holds 512 entries is caught only by the RAM-level check, not by the edge comparison: with the full level planted at 511, three such writes met reads of the same address, and the simulation RAM returned the old word, so every edge still matched. The top-level cases that fill a FIFO are `dr02_busy_group`, `dr02_prefill`, the `full_rate` runs and `long_program`. The margin is exactly two writes, so any register added between an expander and the trees must lower the full level.
15. **`W` and guarantees are not monotone** (doc/ordering.rst). This is allowed, but a node that publishes its output event's time rather than the exact minimum of the rule is a valid, slightly tighter bound that the Murphi models do not cover.
16. **Arm-time corners only partly covered.** Since a387cdf, arm clears the expander's write register and the trees stay flushed for three cycles after arm, so no guarantee or watermark of the previous run reaches the resolvers (doc/merge_tree.rst). `pin_lower` can still show the previous run's time between the pin-side and core-side arms. The re-arm cases of the reset runs pass, but no test aims at these cycles.
17. **Planted faults found one gap.** The stuck free pointer of a prefetch ring (tests/mutation, M3) survived every case until `long_program` was added, because no earlier case ran more than 512 words without a redirect.
18. **CI has little margin on its 20-minute aim.** The CI run at 31a1beb took 15 minutes 12 seconds with four place-and-route runs on the same machine, the run at 6e7b693 took 18 minutes 15 seconds on an otherwise idle machine, and the run at 5308b0f took 19 minutes 19 seconds. Synthesis takes about 10 minutes of the total.
19. **Repeated code left as it is.** The duplicate report shows the three PLL instances in rtl/top/clock_reset.v repeating their tied-off primitive ports, and the top-level control testbench repeating the unit wiring of rtl/top/pms_top.v. Neither repeats logic, and neither was restructured.
20. **Hold is judged without clock skew.** nextpnr 0.11 computes minimum arrival times but prints no hold report and puts no clock network delay on either end of a path. syn/check_hold.py therefore compares the smallest same-clock minimum arrival with the largest register hold time of the Trellis database (0.33 ns, block RAM write enable). On the four routed seeds of run 2026-12-21-b the worst is 0.413 ns on core_clk, a tree FIFO pointer into its block RAM address, 0.083 ns of margin that a skew of the same size would use up.
21. **Floorplan by block RAM only.** Logic regions were dropped because flattened cell names do not always follow their unit, so the placer is guided only by the 144 block RAM sites (doc/floorplan.rst). The units that no block RAM anchors, the bring-up link, host port, register block and run control, are placed where their wiring pulls them, and their cross-die wires set the pin_clk and sram_clk figures of item 1.
