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
doc/units.rst (units, ports, registers), doc/interface.rst (what is seen at
the ports and registers) and doc/host_protocol.rst with doc/host_engine.rst
(the host link). The review table is doc/design_review.rst.

## Layout

| Folder | Content |
|---|---|
| rtl/ | Verilog-2005 RTL: lib, expander, tree, memory, pin, host, top |
| model/ | bit-exact reference model and pattern assembler (Python) |
| formal/ | Murphi models of merge order and of the host link (rumur) |
| tb/ | top-level testbench (Verilator), unit testbenches, primitive models |
| tests/ | model unit tests, test cases, planted-fault table |
| syn/ | pin plan, constraints, synthesis and timing scripts |
| doc/ | specification and design notes |
| runs/ | records of full-size runs |

## Building and testing

The test command is `make -j5 ci`, which `.ci/run` calls after installing
what is missing. `.ci/run` from a clean clone at af3cac5, whose RTL,
tests and scripts are those of this commit, with an empty HOME passed in 10
minutes 10 seconds beside a full-size run. It runs
the following,
five at a time, with synthesis, the top-level regression and the planted
faults started first because they are the longest:

* `make lint`: Verilator `-Wall` on the whole design;
* `make check-constraints`: every port has its site and I/O standard in a bank
  of the right voltage, every clock its specified frequency, and the
  place-and-route flags name the device and allow no failure;
* `make test`: the model's unit tests, the unit testbenches (tree, expander,
  pattern memory, pin path, top-level control, reference monitor, MAC, host
  engine, flash and MDIO, host model), the top-level regression (every case in tests/cases,
  loaded and read back through Ethernet frames, plus trigger sweeps, drift,
  jitter, ring stalls, a soft reset of each domain in mid-run and after a run,
  four kinds of reference loss, and a four-state Icarus run), the host link
  cases (doc/testbench.rst, Host link cases), and the self-tests of the hold,
  crossing, synchronizer settling and I/O register checks, the LVDS
  placement and the block RAM data pin order;
* `make pack`: synthesis of the whole design and packing for the device, and
  the I/O register check on the packed design;
* `make mutation`: every planted fault of tests/mutation/mutants.tsv must be
  caught by the checks above.

Other targets, run outside CI:

| Target | Does |
|---|---|
| `make release` | every release check from an empty build folder: synthesis, then `make full` with the rate run, line coverage, the netlist smoke test and the four-state Icarus smoke test beside it, then `make bit`; writes build/release/summary.txt and fails if any check fails or cannot run |
| `make full` | synthesis, place and route with the block RAM floorplan and router1 on seeds 1 to 4 side by side, a placement picture per seed, the timing summary, and hold, every listed clock crossing, synchronizer settling and the I/O registers on every seed, and packing of the committed seed; it fails at the end if any of them fails |
| `make units` | per-unit logic, flip-flop and EBR use from a hierarchical synthesis |
| `make coverage` | RTL line coverage in Verilator, merged over every run of the top-level regression but the Icarus one and every host link case; fails below 90% (688 s at 0125cbc beside CI) |
| `make model` | the Murphi models and their planted faults (rumur from apt) |
| `make rate` | the full-length rate run, 1,000,000 ticks at 45 M events/s per group in Verilator (627 s of simulation at 735dddf beside two full-size runs) |
| `make test-host-link-faults` | eight planted faults in the host engine and fail logger against the host link cases (about 15 minutes) |
| `make equiv`, `make equiv-planted` | Yosys equivalence of the logic cuts, `pair_select`, the run control copies, the shifted fail record and the engine's frame start against their earlier commits, and the same checks with a planted change, which must fail (doc/equivalence.rst) |
| `make sidebyside`, `make sidebyside-planted` | the earlier and new RTL of eight changes run side by side on the unit testbenches, and the same with a planted change (doc/equivalence.rst) |
| `make lut-depth` | LUT levels in front of every host engine register, failing above five |
| `make test-netlist` | the smoke case on the synthesized netlist in Verilator, compared with the model as in the RTL run (112 s of simulation at 0125cbc, 34 minutes in all from an empty build folder, beside a CI run for part of it) |

Build output goes to build/. Each stage reruns only when the content of its
inputs changes. `make bit` packs the release bitstream only when the
committed seed meets timing.

## Release 1.0.1

Release 1.0.1 is release 1.0 (12d587a) with one defect mended. It is not
signed off. In release 1.0 a `core_clk` reset during a run, from the soft reset or from PLL B
losing lock, empties the pin FIFOs and formatter heads at once, while the
drive enables fall only when the abort net rises 40 to 60 ns later, so a
pin can keep driving for six to seven ticks without its events. In release
1.0.1 the core reset's flag, set at once by the reset's source, also clears
the drive enables from arm until done, and a flag already set at the done
edge holds that clear until the run is aborted (doc/clocks_resets.rst, The
abort net). Its image goes into the second flash slot: `make bit` packs it
with boot address 0, and the status block's image field is 1 (doc/host_protocol.rst,
Image slots). Release 1.0 stays at flash address 0 as its fallback.
Two timing changes came with it, because the first full-size run of the
mended RTL (run 2026-12-25-a, f84cce6) met every clock on one seed only.
The expander keeps the command register's event flag and step count in
registers, so that the command register's advance, take and leave start
from flip-flops instead of the command store's read (doc/expander.rst,
Command queue), and each channel clears its drive enable from its own LUT,
which the floorplan puts beside the channel's I/O cell (doc/floorplan.rst,
Enable clear LUTs). Run 2026-12-25-b then met `core_clk` and `pin_clk` on
every seed but `sram_clk` on the committed seed only, on paths in the host
engine that synthesis had mapped up to nine LUT levels deep, five when the
engine is mapped alone. Synthesis now maps the host engine, the MAC receiver
and the flash controller each as a module of its own and flattens the
netlist afterwards, `make pack` fails if their depth grows again, and the
engine's frame start no longer carries the reset term, which was redundant
and put the engine's reset copy at the head of those paths (doc/host_engine.rst,
Mapping in the full netlist; proven equal in doc/equivalence.rst). Nothing
else differs from release 1.0: `git diff 12d587a` touches run control, the
clock and reset block, the top level's enable clear, the expander's command
queue, the engine's image field and frame start, the synthesis script, the
floorplan, the boot address, the pack target's depth checks, the
testbenches and the notes.

Run 2026-12-25-c is `make release` from a clean clone at 8c532fb, the RTL,
constraints, floorplan, flags and synthesis script of this commit, started
at 15:08 with an empty build folder. Seeds 2 to 4 routed; seed 1 was still
routing when the session ended, so `make full` and `make bit` did not
finish. `sram_clk` meets on every routed seed at 136.1 to 138.7 MHz, but no
routed seed meets every clock, so the release is not signed off.

* met, run 2026-12-25-c: synthesis; `sram_clk` on seeds 2 to 4 (138.1,
  138.7, 136.1 MHz), `core_clk` on seed 3 (94.4), `pin_clk` on seeds 2 and
  4 (146.7, 144.2); hold, the 63 listed clock crossings, synchronizer
  settling and the channel I/O registers on seeds 2 to 4, checked by
  running the release's scripts by hand; the full-length rate run at 45.00
  M events/s per group; line coverage 96.95%; the netlist and four-state
  smoke tests;
* met, CI: `.ci/run` at af3cac5, with the four core reset runs of
  `core_reset_release`, each of which fails on the RTL of release 1.0, the
  control testbench's core reset swept across the done edge, which fails on
  d19f275, a check in every run that each term of the drive enable clear
  releases the enables at once (doc/testbench.rst), and the host units'
  LUT depth checks of `make pack`;
* open: seeds 2 and 4 miss `core_clk` (85.1 and 89.7 MHz) in expander 11
  and the committed seed 3 misses `pin_clk` (124.2 MHz) on pin group 2's
  late flag into run control; seed 1 has no routed figure; no image of this
  commit was packed (known issue 1). Run 2026-12-25-b (47e148c, flattened
  before mapping) met every clock on seed 3 and packed it (1,833,386 bytes,
  SHA-256 7d618256f2d7ce64c1557e0d6d42f50abbfc0802da9992ef6107033e52f7769e),
  but missed `sram_clk` on seeds 1, 2 and 4; that image is not a release
  either.

## Release 1.0

Release 1.0 is commit 12d587a. Run 2026-12-23-b is `make release` from a
clean clone at that commit with an empty build folder. Every release check
passed, and seeds 3 and 4 meet every clock. Its bitstream, seed 3 packed
with boot address 0x400000, is 1,837,305 bytes with SHA-256
525b6f2b687406ef448870ed3b89924678f0897000561f28cb9b5dafd3a4ccb6. It is the
image at flash address 0 of every board. It keeps the core reset's loss of
pin events (known issue 26).

## Status

Figures name the commit and the run that made them. The full-size design is
what was built, simulated, synthesized, placed and routed: twelve expanders,
four trees of twelve inputs, 32 channels, the gigabit MAC and host engine,
nothing reduced. The release check figures come from run 2026-12-25-c, `make release` from a
clean clone at 8c532fb, whose RTL, constraints, floorplan, flags and
synthesis script are those of this commit; the commits after it add the
host units' depth checks to `make pack`, an equivalence row and notes. Some
rows also give run 2026-12-25-b (47e148c), the run before the host units
were mapped apart. The out-of-context and model rows name their own commits.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface and review table | written | doc/, including doc/design_review.rst with DR-01 to DR-11, SR-1 to SR-4, the host engine review HE-1 to HE-16, the link review LK-1 to LK-5 and the field upgrade review FU-1 to FU-5 |
| Protocol models | pass | `make model` at d0241f7: order messages 2,850,873 states, merge-node pipeline 2,014,636 with a mirror run of 1,838,514 and a fill run of 1,243,920, host link 2,283,086; 21 of 21 planted faults caught; 466 s (doc/models.rst). The models have not changed since |
| Reference model and assembler | pass | `.ci/run` at af3cac5: 335 unit tests and 19 self-tests |
| Top-level testbench against the model | pass | `.ci/run` at af3cac5: 45 of 45 runs, the four core reset runs of `core_reset_release` and the three `full_rate` resets included, each run checking that every term of the drive enable clear releases the enables at once, every host access by Ethernet frames |
| Host link cases | pass | `.ci/run` at af3cac5: 26 of 26 runs, the status block read with image 1 (DR-09, SR-1, drops, ARP, minimum gap at 100 ppm either way, resets of every domain, flash, reboot, address change, the three cases written from Interface alone, and six written from Interface and Host protocol alone for the refusals during a run, NO_REFERENCE, BAD_VALUE, the fallback region and the second slot check); each of the six was seen to fail on the RTL before the change except `fallback_region`, which was seen to fail on planted faults |
| Unit testbenches | pass | `.ci/run` at af3cac5: merge tree, expander (142 cases, with the command flags checked against the decoder's writes on every cycle), pattern memory, pin path, top-level control (with every control copy compared with its signal on every cycle, and a core reset swept across the done edge), reference monitor (window sweep from 1.5 to 400 ns), MAC, host engine, flash and MDIO, host model |
| Planted faults | caught | `.ci/run` at af3cac5: 5 of 5 of tests/mutation/mutants.tsv. Outside CI, expander 22 of 22 at de2a660 (`tb/unit/expander/plant.sh`, with the command flags), and on the RTL of release 1.0 (3017632), not run again on this release: host engine 26 of 26, flash and MDIO 35 of 35, MAC 20 of 20, merge tree 11 of 11 on four seeds, pin path 36 of 36, top-level control 3 of 3, reference monitor 6 of 6, host link cases 8 of 8 (`make test-host-link-faults`) |
| RTL line coverage, 90% | met | run 2026-12-25-c, 8c532fb, as in run 2026-12-25-b: 3,750 of 3,868 lines (96.95%) over the regression, the four core reset runs included, and the host link cases (doc/testbench.rst, Line coverage) |
| Full-length rate run | pass | run 2026-12-25-c, 8c532fb, as in run 2026-12-25-b: 1,000,000 ticks, every group at 0.3600 events per tick (45.00 M events/s), ring pops 45.08 M words/s and SRAM reads 46.85 M words/s, 601,319 edges and 219 fail records as the model (doc/testbench.rst, Rate run) |
| Netlist smoke test and four-state Icarus run | pass | run 2026-12-25-c, 8c532fb, as in run 2026-12-25-b: the smoke case on the synthesized netlist in Verilator and on the RTL in Icarus, each 10 edges and 2 fail records as the model |
| Start latency | 24 `pin_clk` ticks | fixed in doc/interface.rst (Start latency); every regression case that writes edges asserts it exactly (doc/testbench.rst) |
| Merge tree out of context, 120 MHz | met | 150.5, 152.8 and 159.0 MHz on seeds 1 to 3 at 8d69477, with the root credits; tree RTL unchanged since (doc/merge_tree.rst) |
| Expander out of context, 120 MHz | met | at 1a80ac1, expander RTL unchanged since: 176.5, 168.4 and 162.3 MHz alone and 172.0, 169.9 and 170.6 MHz with the ring, seeds 1 to 3, heap placer (doc/expander.rst) |
| Pattern memory out of context, 167 and 120 MHz | met | core_clk 162.2 to 177.6, sram_clk 188.4 to 195.6 MHz on 3 seeds at 62f32cc, memory RTL unchanged since (doc/pattern_memory.rst) |
| Pin path out of context, 120 and 167 MHz | met | at 8d69477, with the entry queue and root credits: core_clk 175.3, 160.3 and 161.3, pin_clk 195.5, 182.2 and 204.1, sram_clk 216.9, 227.3 and 220.2 MHz on seeds 1 to 3; the fail logger's read port registers (a3353a7) were run on seeds 1 and 2 only (doc/pin_path.rst) |
| MAC, flash and MDIO out of context, 167 MHz | met | on 3 seeds: MAC rx_clk 175.0 to 191.9 and sram_clk 174.0 to 194.8 MHz at 3ed2ba4 (MAC RTL unchanged since), flash 247.0, 248.1 and 202.8 MHz at 45d98d9 with the extended slot check (flash RTL unchanged since), MDIO 257.5 to 276.8 MHz at 989f5ae (doc/host_engine.rst) |
| Host engine out of context, 167 MHz | met | 206.2, 186.7 and 189.7 MHz on seeds 1 to 3 at da332cc, with the registered command link, the fail logger links and the run-state refusals; the engine RTL changed since only in its frame start (04ac281), proven equal to the RTL before by Yosys equivalence, and was not run out of context again (doc/host_engine.rst) |
| Whole design synthesized and packed | done | run 2026-12-25-c, 8c532fb: 67,248 of 83,640 TRELLIS_COMB (80%), 62,419 flip-flops, 148 of 208 EBR, 3 PLLs, 223 I/O, 129 IOLOGIC and 80 SIOLOGIC; the host engine, MAC receiver and flash controller mapped apart, their deepest endpoints six, five and five LUT levels (`make pack` in CI at af3cac5) |
| Place and route of the whole design | routed on three of four seeds | run 2026-12-25-c, 8c532fb, `make release` from a clean clone started 15:08: placed wire length 644,482 to 655,964, router1 finished in 10,227, 12,539 and 14,627 s on seeds 4, 3 and 2; seed 1 had 4,094 arcs left after 14,617 s when the session ended. Run 2026-12-25-b (47e148c) routed all four in 6,219 to 14,250 s |
| Timing closure of every clock | not met on any routed seed | run 2026-12-25-c, 8c532fb, routed seeds 2 to 4: core_clk **85.1**, 94.4 and **89.7** MHz (90); sram_clk 138.1, 138.7 and 136.1 (125); pin_clk 146.7, **124.2** and 144.2 (125); rx_clk 153.7 to 182.5 (125) and ctl_clk 135.1 to 150.9 (50). Run 2026-12-25-b (47e148c) met every clock on seed 3 only, with sram_clk **121.2**, **123.0**, 125.7 and **120.4** on seeds 1 to 4 |
| Hold | passes on every routed seed | syn/check_hold.py run by hand on seeds 2 to 4 of run 2026-12-25-c, 8c532fb, and by `make full` on the four seeds of run 2026-12-25-b, 47e148c: no hold violation reported by nextpnr, the one fabric-clocked endpoint group (the reference toggle on `ref_in`) judged by nextpnr alone |
| Routed clock crossings and synchronizer settling | pass on every routed seed | run 2026-12-25-c, 8c532fb, seeds 2 to 4, scripts run by hand: 63 crossings of doc/crossings.rst within their bounds, the drive enable clear with the core reset's flag among them (6.90 to 8.22 ns against 20 ns); 1,119 first-stage loads, least settling time 4.73 ns on sram_clk (seed 4), smallest MTBF 4.6e26 years with assumed device figures (doc/crossings.rst) |
| Channel I/O registers | pass | run 2026-12-25-c, 8c532fb, seeds 2 to 4 (by hand), and the packed design in CI at af3cac5: 128 of 128 channel pads in their I/O cell registers on pin_clk |
| Bitstream | not packed for this commit | run 2026-12-25-c did not reach `make bit`, which packs only a committed seed that meets every clock, and seed 3 misses pin_clk. Run 2026-12-25-b packed seed 3 of 47e148c with boot address 0 (1,833,386 bytes, SHA-256 7d618256f2d7ce64c1557e0d6d42f50abbfc0802da9992ef6107033e52f7769e), not a release |

Per-unit use from `make units` on the RTL of release 1.0 (3017632;
hierarchical synthesis, LUT4 plus two per carry cell and four per
distributed RAM), against 989f5ae (run 2026-12-22-e) and 0125cbc before the
credit links:

| Unit | Count | Logic | Logic at 989f5ae | Logic at 0125cbc | Flip-flops | EBR | Unit table |
|---|---|---|---|---|---|---|---|
| Protocol expander | 12 | 21,849 | 21,825 | 18,496 | 19,115 | 0 | 18,000 |
| Merge tree with input FIFOs | 4 | 17,380 | 17,352 | 17,404 | 19,240 | 96 | 14,000 |
| Pin group and pin timebase | 4 + 2 | 11,264 | 10,783 | 10,872 | 16,943 | 32 | 8,000 |
| Fail logger | 1 | 986 | 985 | 985 | 1,171 | 4 | 1,500 |
| Pattern memory | 1 | 5,010 | 5,010 | 5,010 | 3,859 | 12 | 1,800 |
| MAC, host engine, flash, MDIO and host port | 1 | 4,476 | 4,307 | 4,311 | 4,045 | 4 | 3,000 |
| Clocks, reference monitor, run control, registers | 1 | 2,763 | 2,754 | 2,751 | 1,559 | 0 | 1,500 |
| Total | | 63,728 | 63,021 | 59,829 | 65,932 | 148 | 47,800 |

## Known issues

1. **No seed meets every clock: `sram_clk` is mended, and `core_clk` and `pin_clk` now miss by less than 1%.** Run 2026-12-25-b (`make release` at 47e148c) routed every seed; seed 3 met every clock, with `sram_clk` at 125.7 MHz, and seeds 1, 2 and 4 missed `sram_clk` at 121.2, 123.0 and 120.4 MHz, on seeds 1 and 4 from the host engine's reset copy (`sram_host_copy[3]`, about 2,000 loads, placed mid-die) through the MAC receive side's frame flag and the engine's state, on seed 2 inside the engine through nine LUT levels. The netlist had been flattened before mapping, and ABC9 had mapped the engine's logic up to nine LUT levels deep, the MAC receiver's and the flash controller's up to eight, against five when the engine is mapped alone; the LUTs named after the MAC receive flag held the engine's `frame_start`, which ANDed in the reset. Two changes followed: `frame_start` without the redundant reset term (04ac281, proven equal to db16cc5), and synthesis that maps the engine, the MAC receiver and the flash controller each as a module of its own (8c532fb), leaving their deepest endpoints at six, five and five levels, with `make pack` failing if they grow (974a474). Run 2026-12-25-c (`make release` at 8c532fb) routed seeds 2 to 4; seed 1 had 4,094 arcs left after 14,617 s of router1 when the session ended. `sram_clk` rose to 138.1, 138.7 and 136.1 MHz on seeds 2 to 4, and no worst path runs through the engine's reset copy. But the rest of the design was mapped again too, and expander 11's deepest endpoint went from ten to eleven levels: seeds 2 and 4 miss `core_clk` at 85.14 and 89.66 MHz (11.74 and 11.15 ns against 11.11) on one path in expander 11, from the generator's `event_last` through the flag store read, the word step and `pick_tight` into a `stop` register, nine LUT levels with 9.1 to 9.7 ns of routing. The committed seed 3 misses `pin_clk` at 124.21 MHz (8.05 ns against 8.00) from run control's register of pin group 2's late flag, placed beside the group at x 109, y 15, through a 4.90 ns route to run control's logic at x 62, y 74; that path also led `pin_clk` on seeds 1 and 2 of run 2026-12-25-b (131.3 and 138.7 MHz). Neither change was made here. For `core_clk`, a `keep_hierarchy` attribute on the expander module, tried in synthesis only, gives each of the twelve expanders a deepest endpoint of seven LUT levels instead of ten or eleven, and packs 67,891 TRELLIS_COMB (+643) and 63,508 flip-flops (+1,089), mostly each expander's own copy of the `pin_lower` and horizon registers, which the flat netlist shares; it has not been placed. For `pin_clk`, the late flags need a register at each end of their route, one `pin_clk` cycle more before a late event's abort, or run control placed nearer the groups. The engine's reset copy keeps its 2,000 loads, on flip-flop resets and the kept session logic; more copies by register group were not made. Release 1.0 had `sram_clk` at 126.6 to 135.9 MHz on its seeds (run 2026-12-23-b).
2. **Logic use is above the unit table.** The design is 63,021 logic cells against the unit table's 47,800 (`make units` on the RTL of this commit) and packs into 79% of the logic cells (66,173 TRELLIS_COMB, 60,935 flip-flops, run 2026-12-22-e), against 69,390 and 85% at 0ccaf32 before the logic cuts and 59,829 and 73% at 0125cbc. The expanders' credit links, with their decode and event queues and the pick stage, took the expanders from 18,496 to 21,788 cells, and the take-time values in the command store to 21,825, against an estimate of 18,000. The trees (17,352 against 14,000), pin groups and timebases (10,783 against 8,000), pattern memory (5,010 against 1,800), host units (4,307 against 3,000) and control units (2,754 against 1,500) exceed their estimates as well; the fail logger (985 against 1,500) does not. The unit notes give the figures per module (doc/expander.rst, doc/merge_tree.rst, doc/pin_path.rst, doc/pattern_memory.rst, doc/host_engine.rst). Routing at 85% did not finish in up to 3.8 hours of router1 (runs 2026-12-21-d to -f), so little room is left for the later field upgrade.
3. **Match loops (later release) are not built.** The rules for the match delay `R` (SR-4), ready with a match pending (SR-3) and the wait itself (DR-05) are in doc/later_release.rst, and the top-level cases are listed as planned in doc/testbench.rst.
4. **Host interface figures rest on assumptions.** The RGMII receive budget leaves 0.445 ns of setup and 0.553 ns of hold only if the global clock network adds no more than 0.553 ns, and the Trellis database gives that network 0 ns, so the real insertion delay is unknown until a board is measured (doc/host_engine.rst, RGMII budgets). The delay from `USRMCLK` to the flash clock pin is assumed at 2 to 8 ns. The PHY must be strapped for its internal delays and 1000BASE-T only, because the engine cannot reach it by MDIO before the host can reach the engine (HE-6), and a 100 Mb/s link is not supported.
5. **A reset can cancel an action the host was told is done.** An `sram_clk` reset between a response and the action that follows it (an MDIO frame, a PHY reset, the reboot pulse, the deferred soft-reset write) cancels the action although the host saw OK (doc/host_engine.rst). The host protocol does not cover this case.
6. **Some crossings are judged by their clock pair only.** syn/check_crossings.py judges each crossing that doc/crossings.rst lists on its own, from the routed net timings, and fails on a missed bound, a first stage it cannot find or a clock pair that no row lists. Five rows keep no register name through synthesis (`start_addr` and `pin_priority`, the held status registers and the two snapshot holds), and an endpoint that nextpnr reaches from several clocks through one LUT has no named launch clock (1,272 core, 1,082 ctl and 666 sram endpoints in run 2026-12-21-h). Those are judged by the worst path of their clock pair against the pair's tightest bound. The PLL locks, the I/O cell inputs and the data of the four dual-clock RAMs are untimed and are only checked to exist.
7. **The backplane pairs need a board receiver.** `ref_in` and `trig_in` enter bank 7 as LVCMOS33 from a board LVDS receiver, on the balls the LVDS inputs had (C2, PLL A's dedicated input, and C4). The LVDS input at a VCCIO of 3.3 V could not be settled from the ECP5 and ECP5-5G sysI/O Usage Guide, which is reachable here only as its overview, and no 2.5 V bank can take a differential input with nextpnr 0.11.1 and ecppack (`make test-lvds`). The receiver's delay lies ahead of the pad that PLL A aligns `pin_clk` to, so each board's edge grid lags the backplane reference by it, and its channel-to-channel skew narrows the trigger window. Both are assumed figures (0.5 ns of skew, 1 ns of spread from board to board) until a part is chosen (doc/pins.rst, Backplane reference and start trigger). The constraint check refuses LVDS in a 3.3 V bank.
8. **Assumed interface figures.** Every external interface has one budget, listed in doc/budgets.rst with each assumed figure marked and where it is to come from. The SRAM capture budget rests on assumed SRAM, ECP5 I/O and board figures and leaves 0.2 ns of setup and 0.4 ns of hold (doc/pattern_memory.rst), and was not recomputed with the Trellis I/O cell figures, which are looser (2.85 to 2.88 ns clock to pad, 1.23 and -0.68 ns setup and hold at the `IDDRX1F`). The flash chip select and data outputs leave fabric registers in step with the flash clock, which cannot leave an I/O cell, and with the routes of run 2026-12-22-e the read sample holds while the `USRMCLK` delay to the clock pin stays below 8.3 ns, which covers its assumed 2 to 8 ns with 0.3 ns to spare (7.3 ns with the routes of run 2026-12-21-h); a run whose SCK route exceeds 5.26 ns loses that (doc/host_engine.rst, Flash budget). The comparator capture, drive clock-to-out and channel spread rest on assumed buffer and clock network figures. `trig_out` leaves fabric registers, so its delay to the ball moves from seed to seed and between its two bits (5.1 to 9.3 ns in run 2026-12-22-e). The routed figures of doc/budgets.rst (channel routes, reference loss, trigger outputs, flash and MDIO routes) were read from the SDF files of run 2026-12-22-e, partly by hand; the packed netlist's I/O register check there is still that of run 2026-12-21-h. The PLL model's jitter tolerance of 1000 ps is an assumed figure (doc/testbench.rst, Clock watch). No figure comes from a datasheet read here.
9. **Release sign-off does not pass, and coverage is of lines only.** `make release` at 8c532fb (run 2026-12-25-c) did not finish within the session, and no routed seed meets every clock (item 1); at 47e148c (run 2026-12-25-b) it failed on `make full`, because no seed other than the committed seed 3 met every clock. In run 2026-12-25-c synthesis, the rate run, line coverage, the netlist smoke test and the four-state Icarus smoke test pass, and hold, the 63 crossings, synchronizer settling and the I/O registers pass on the three routed seeds, checked by hand. The netlist smoke test runs in two-state Verilator with zero delays and leaves out the checks that read signals that synthesis removes (doc/testbench.rst, Netlist smoke test). Line coverage (96.95%, Status) is measured in two-state Verilator with no branch, toggle or expression coverage.
10. **Model limits.** The reference model has no cycle timing, so it never predicts a late-event abort, and it refuses cases whose outcome depends on timing (doc/model.rst). The Murphi models run at reduced sizes (doc/models.rst): the merge-node pipeline with two events on one expander and one on the other, in both orders, because the run with two events each took 563 s against the 5-minute limit; the host link with two frames per direction.
11. **Testbench limits.** The PLL model follows every input edge without filtering. RGMII timing at the pins is ideal, and MDIO, the PHY reset and the flash are exercised by the unit testbenches and the host link cases but not by the case regression. Through the Ethernet host, an access "in the first cycle after a reset" is sent as soon as the host sees the reset end, which puts it 0.5 to 2.4 us after the release at the host port. The merge-tree unit testbench runs in Icarus only, because Verilator 5.046 crashes building it. `run_host_link.sh` and `run_case.sh` take a set `COVERAGE_DIR` from the environment as a request for the coverage model, so a planted-fault or regression run started with it set would run that model. A tree FIFO written while its RAM holds 512 entries is caught only by the RAM-level check, not by the edge comparison (the two-write margin of doc/merge_tree.rst). The tree root now pops on a credit count of the pin group's four-entry queue, so no `core_clk` wire between units ends in the root's pop logic (doc/merge_tree.rst, Root credits); the credit loop's full-rate margin is derived there and shown by the rate run and the tree testbench, not by a test that starves the credits on purpose at the top level.
12. **`W` and guarantees are not monotone** (doc/ordering.rst). This is allowed, but a node that publishes its output event's time rather than the exact minimum of the rule is a valid, slightly tighter bound that the Murphi models do not cover.
13. **Arm-time corners only partly covered.** Arm clears the expander's write register and the trees stay flushed for three cycles after arm, so no guarantee or watermark of the previous run reaches the resolvers (doc/merge_tree.rst). The re-arm cases of the reset runs pass, but no test aims at these cycles.
14. **Planted faults found gaps.** The stuck free pointer of a prefetch ring (M3) survived every case until `long_program` was added. The host link cases found a real fault in the engine: the previous address of an address change was taken from the address in use, not from the changing request, which the case `address_change_reset` caught and which is fixed since 9571b3a. The pin path's own planted-fault script (tb/unit/pin/faults.py, outside CI) counted row 21, the read request gated by the `sram_clk` reset in the fail logger, as missed although its testbench failed on a record mismatch; it now counts a failing testbench as caught, as the other planted-fault scripts do, and names the check that failed (30 of 30 at 00fd1ec, figure for this commit in Status).
15. **Hold is judged without clock network delay.** syn/check_hold.py fails on any hold violation that nextpnr reports after routing, on any clock derived through logic, and on a same-clock minimum arrival below the largest register hold time of the Trellis database (0.33 ns). The database gives every global clock network 0 ns, and the ECP5 and ECP5-5G Family Data Sheet, which gives the skew between two flip-flops on one global clock, could not be read here (doc/clocks_resets.rst, Hold). The margin of the smallest arrival over the hold time therefore covers that skew only as an assumed figure.
16. **Floorplan by block RAM only.** Logic regions were dropped because flattened cell names do not always follow their unit, so the placer is guided only by the 148 block RAM sites of syn/floorplan.py (doc/floorplan.rst).
17. **Block RAM read bit order is unproven on silicon.** The 48 `sdp_ram_outreg` blocks and the 96 inferred tree FIFO blocks put word bits 0 to 17 on `DOA` and 18 to 35 on `DOB`, as Yosys 0.69 maps an inferred 36-bit block, and nextpnr keeps `DP16KD` pins as they are. The design has no `PDPW16KD`, whose nextpnr lowering uses the opposite halves. `make test-ebr` checks that both kinds of block keep one order in the synthesized and packed netlists (doc/pattern_memory.rst, Block RAM data pins). If the silicon order is the other one, every 36-bit block of the design reads with its halves exchanged, and only a board run can tell. `sdp_ram_outreg` enables a write through `CEA`, where Yosys uses the byte enables, and both testbench models assume the two act alike.
18. **The rate run's host traffic is light.** Through Ethernet frames the host reads only 0.22 M SRAM words/s during the rate run, against 4.69 M words/s through the former testbench path. The rings never ran dry, because the case needs 45 M words/s of the SRAM's 125 M, so every stall is a full tree input. The fail buffer is read only after the run. The trees run at exactly their full capacity, so a lost decision is never made up.
19. **Done has a conditional bound.** Done comes at most 300 ns after the last event's output edge if that event reached its FIFO at least 1 us before its tick, and otherwise at most 300 ns after the core side's 64 quiet cycles (doc/interface.rst, Run states). The pin path's lane registers (8601fcb) make `drained` one `pin_clk` edge later, and in the 42 simulations of the regression at that commit done followed the last event by 92.2 to 222.1 ns. The split by the kind of the last event that doc/interface.rst gives (90 to 130 ns after a drive) was not measured again.
20. **Repeated code left as it is.** The duplicate report shows the three PLL instances in rtl/top/clock_reset.v repeating their tied-off primitive ports, and the top-level control testbench repeating the unit wiring of rtl/top/pms_top.v. Neither repeats logic. The two top-level testbenches share their harness (tb/top/harness.vh) but keep their own case readers and DUT models, which differ in their checks. The engine's unit testbench keeps its own frame builder, apart from the host model's, so that the two check each other. The netlist's block RAM model (tb/netlist/ecp5_ebr_sim.v) repeats the DP16KD port list of the testbench's own RAM model and covers its 36-bit mode again. The two stay apart because the netlist's inferred blocks write with partial byte enables, while the RTL runs' model stops on a partial write, which the RTL never makes. The model's check instantiates the same memory set twice, once from the RTL and once on the model. The flash unit testbench's operation tasks check their results in the same shape as the engine and host model testbenches, but on other ports and counts. rtl/lib/sync_fanout.v repeats the copy loop of rtl/lib/reg_copies.v for its second stages, which carry the `async_reg` attribute as well. The 12-entry, 21-bit select that the logic cuts wrote twice is now one module (rtl/lib/pair_select.v), proved equal to both earlier forms by Yosys equivalence (`make equiv`, doc/equivalence.rst).
21. **Host engine points left open by its timing rework.** The destination MAC and IPv4 address of a request are compared a few cycles after their last byte, so if `slot_id` changes inside a frame while the default address is in use, the frame is judged by the later address; no test covers it. `host_port.v` is not in any out-of-context script. In run 2026-12-21-h no clock's worst path runs through it. The six-level paths were found with a LUT-depth listing, now `make lut-depth` (doc/equivalence.rst): 185 six-level endpoints at 0878b9b, 12 left after the rework at d1e9bc9, none at 00fd1ec. The fail logger's read request, rewind and confirm now enter input registers and its counts leave copy registers, and the engine's command link to the host port is a registered pulse with a registered ready (doc/host_engine.rst, Links between units). Two `sram_clk` links still end in logic at the receiving side, each for a reason given in doc/floorplan.rst, Links between units: the frame free into `mac_rx`, which must be applied whole at an `sram_clk` reset, and the host port's handshake with the pattern memory, where a request register would let a ring burst start ahead of a host access and break the bound of seven words and the turnaround of Interface, Pattern memory, and an early announcement would cost an SRAM cycle per host access and bring the rings' share below the 87 M words/s of the specification at the documented host rate. The pattern memory's `host_rdata_valid` also reaches the host port's state logic directly. The fail-record latencies that the new registers give (about 135 ns and 165 ns in doc/pin_path.rst) are worked out, not measured. A `ctl_clk` reset wait in the host port is shown only by the top-level control testbench, which forces it, because the host link cases reach the host port about 1.8 us after such a reset ends. The MAC and engine latency changes of the link registers (`rx_read_data` three cycles behind its address, `tx_busy` two cycles after `tx_start`) lengthen the gap between frames from 14 to 16 byte times, and a flash program byte to about 14 cycles, which was worked out and not measured.
22. **The logic cuts rest partly on simulation.** Each cut keeps its unit's ports cycle for cycle. Besides the unit testbenches, the regression and the planted-fault lists, the old and new RTL of the tree, expander, pattern memory and register block, the MDIO master's registered strobes (9817c3e), the expander's take-time values (989f5ae), the generator's pick stage (c48fc15) and the expander's command flags (1a80ac1) run side by side on their unit testbenches with no mismatch (`make sidebyside`, doc/equivalence.rst). That stimulus is the unit testbenches' own, not random, and the register block sees only the few accesses of the top-level control testbench. Yosys equivalence proves the pin timebase, pin FIFO, fail logger, run control, flash controller and host engine equal to their RTL before the cuts, except the engine's response header sum (`make equiv`); the induction does not start from reset. The MAC receive count change and the ring changes rest on simulation alone. Two cuts rely on contracts instead of equality (doc/units.rst): the merge nodes form the constant expander index bits from parameters, and the pin resolvers' same-tick test relies on root order, which no test breaks on purpose. The pin-time bound's new Gray decode is simulated only in its low three bits and rests on the proof above them. The tree FIFO's guarantee compare and the one-hot selects keep their size through `keep` attributes, so another Yosys version may map them larger. The host engine's worst seed out of context fell from 193.8 to 177.5 MHz, 0.35 ns of slack at 167 MHz (doc/host_engine.rst). The Murphi models abstract the tree and were not changed by the cuts, whose cycle behaviour matched the old tree's in side-by-side simulation; they pass again at b82e6cf (Status). Compares with a constant are written bit by bit by hand in the tree FIFO, pin FIFO, host engine, flash controller and MAC, so that Yosys maps them to LUTs instead of carry chains. That is the job of `synth_ecp5 -cmp2softlogic` for the whole design in one place, which was not tried. The hand-written forms are harder to read than the compares they replace.
23. **Control copies and the added input registers rest on `keep` and on short routes.** Run control gives each expander, pin group and timebase its own abort, arm and start registers (rtl/lib/sync_fanout.v, rtl/lib/reg_copies.v). Only the `keep` attribute on each copy's process stops Yosys from merging them, so another synthesis version or option could undo the copies without any test failing; the testbenches compare each copy with its signal, not with the netlist, and not with the previous RTL, so a latency change shared by a copy and its signal would pass the control testbench. Yosys equivalence (`make equiv`, doc/equivalence.rst) proves the run control of 78bddcb equal to its parent on every output, with every copy equal to the signal it replaces, for a start delay of 0, 1 and 18, and the shifted fail record (a2f14f8) equal to the byte the engine selected before. An earlier statement that this was a SymbiYosys property check was wrong. `pin_arm` itself has no `keep`, and synthesis merges it into group 1's copy, so run control, the fail logger and group 1 share one flop. Keeping it apart was tried in run 2026-12-21-i and taken back. The trees' flush registers and the pin groups' FIFO reset registers also rest on `keep` (f02efd6), without which synthesis merges them into single flip-flops with thousands of loads across the die. Since cddd80a the abort synchronizer keeps its first and second stages as single registers side by side and the copies are a third stage, so the copies' routes across the die no longer eat the first stage's settling time. syn/sync_settling.py gives for run 2026-12-22-d at least 4.25 ns of settling on every first stage of every seed (`pin_clk`, a FIFO pointer synchronizer) and a smallest MTBF of 3.1e22 years, from assumed figures (tau 50 ps, T0 1.0 ns, a toggle rate of 62.5 MHz) that no data sheet read here gives. The second input registers of the flash and MDIO requests move `op_ready` and `mdio_busy` one cycle later (doc/host_engine.rst), and the MDIO unit testbench's busy check was moved from two to three cycles with that contract. Since 3ed2ba4 the MDIO pins and `phy_in_reset` follow the frame logic one cycle later, and the read sample moved with them (doc/host_engine.rst).
24. **Host requests that the design serves where a tester user would expect a refusal.** Interface gives each outcome (doc/interface.rst, Where requests meet). Pattern loads and reboots during a run are now refused with RUN_ACTIVE, an arm without a good reference or with a PLL unlocked is answered NO_REFERENCE, and `START_ADDR` and `PRIORITY` writes with bits above their fields are answered BAD_VALUE (host link cases `pattern_load_run`, `reboot_run`, `no_reference`, `bad_value`). These remain: two hosts share one session and one sequence, and source addresses are not checked, so a second host can be answered with the first host's kept response, and one host can confirm fail records sent to the other. With two requests in flight from one host, executing `L + 2` frees the fail records of `L + 1`'s response even if that response was lost. The status command clears `STATUS` bit 8, as a `STATUS` read does, but does not carry it in its status block, so a host that polls with it learns of a refusal only from the refused request's own answer. An arm written together with the `ctl_clk` soft reset in one `CONTROL` write is answered OK and dropped outside a run, and RUN_ACTIVE during a run although the reset still aborts it. An `MDIO` write while a management frame runs is answered OK and dropped. The case `pattern_load_run` writes outside the loaded program, so its check that the run goes on unchanged would not fail if a refused load were written; the read-back of the refused words is what catches that. The case `no_reference` stops the reference, which also unlocks PLLs A and B, so an unlocked PLL with a good reference is not tested on its own. Three planted faults of the register block's new checks were caught by the top-level control testbench but are not in a committed fault list.
25. **The reference frequency check has bands and a fast limit.** The reference monitor counts eight reference periods through a prescaler on `ref_in` in `ctl_clk` cycles from the local oscillator (doc/clocks_resets.rst, Reference loss). A period of 37.5 to 42.5 ns is never reported lost; 45 ns or more, a stopped reference, and 1.47 to 35 ns are always lost, with the drive enables at high impedance within 797 ns of local time at worst. Between 35 and 37.5 ns and between 42.5 and 45 ns, one `ctl_clk` cycle of resolution in sixteen, the loss depends on phase and has no time bound. A reference faster than 1.47 ns (679 MHz, the prescaler's limit out of context) is not covered, and no bandwidth figure of the board receiver or the LVCMOS33 input at ball C2 was read here. The release time adds 27 ns of routed delay read from run 2026-12-22-e, before the prescaler existed. The unit testbench (`make test-ref-monitor`, in CI) sweeps 1.5 to 400 ns and checks both sides of both edges with ideal synchronizers.
26. **Release 1.0 can leave a pin driving without its events after a core reset.** In release 1.0 (12d587a), the image at flash address 0, a `core_clk` reset during a run, from the soft reset or from PLL B losing lock, empties the pin FIFOs and the formatter heads at the next `pin_clk` edge, while the drive enables fall only when the abort net rises, two to three `ctl_clk` cycles later. In `core_reset_release` on the RTL of release 1.0 the enables fell 60 ns after the reset and the events of six to seven ticks were lost (doc/testbench.rst, Reset and reference-loss cases). On release 1.0 a host should abort the run before it writes the core soft reset. Release 1.0.1 mends it.
27. **Release 1.0.1 has no watchdog, and its reboot returns to release 1.0.** The image runs from the second slot with boot address 0. Operation 4 checks the second slot, which holds this image, and its `PROGRAMN` pulse then loads release 1.0 from address 0. A board whose host link fails in release 1.0.1 stays in it until a power cycle loads release 1.0, because this image has no watchdog of its own. The image field is a constant 1 and the boot address a Makefile setting, so `make bit BOOT_ADDR=0x400000` would pack an image for address 0 that reports 1.
28. **The core reset's clear at the done edge rests on one flop and one clock phase.** A core reset whose flag is set at the done edge holds the drive enable clear until the run is aborted, so such a run reads done for two or three `ctl_clk` cycles before it reads aborted (doc/interface.rst, Run states). The flop that takes the flag at that edge has no synchronizer, so a flag set within its aperture can still end the clear early; this is reasoned from the RTL and not simulated. The control unit testbench sweeps a soft reset and a PLL B unlock across the done edge (doc/testbench.rst), but its `ctl_clk` does not drift against `pin_clk` (a half period of 10.0003 ns rounds to 10 ns at 1 ps), so one phase of the two clocks is covered there and in its other latency checks. The top-level runs make the core reset by the soft reset only, and none of them resets the core domain while armed or ready, or after done to check that the enables are kept. The assertion path from the reset's source through the flag's asynchronous set to the enable registers' clear is not timed, so no routed delay bounds "at once". The crossing check judges the clear's row by its first stage and launch clock; since the clear is one LUT per channel, synthesis names the flop `u_run_control.run_open_TRELLIS_FF_Q` after its own signal, which starts the worst `ctl_clk` to `pin_clk` path on seed 2 of run 2026-12-25-b. The top-level check that each term of the clear releases the enables (doc/testbench.rst) reads the enables 100 ps after the term rises, so a `pin_clk` edge inside that window could hide a fault, and it reads internal names of the top level. No run sets a drive enable when the abort net rises from a program error, a parity error or a late event, so the abort term is tested only by the `sram_clk` and `ctl_clk` resets. The per-channel clear LUTs' routes were not read from an SDF file (doc/budgets.rst). The expander's check of its command flags caught six planted faults that its other checks also caught, so it adds the cycle of the first wrong flag, not a new catch. Clocks and resets says that during a run the abort net is asserted first on a pin, `sram_clk` or `ctl_clk` reset; for the pin reset the reset itself releases the enables at once and the abort net follows, so "first" holds only against the reset's release.
