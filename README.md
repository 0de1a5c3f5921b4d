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
what is missing. `.ci/run` from a clean clone at 1e526ef, whose RTL, tests and scripts
are those of this commit, with an empty HOME passed in 7 minutes 45
seconds, beside a full-size run of the release 1.0.1 line. It runs the following,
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
* `make pack`: synthesis of the whole design and packing for the device,
  the I/O register check on the packed design, and the LUT depth checks of
  the host engine, MAC receiver and flash controller in the full netlist;
* `make check-pins`: the site and I/O standard lines of syn/pms_top.lpf
  must be those of release 1.0's commit;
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
| `make rate-match` | the full-length rate run with match polls in every group, with the group rates printed for every segment of 20,000 ticks |
| `make fallback-bit` | release 1.0's bitstream rebuilt from its commit (syn/fallback_image.txt) in a clean checkout, its boot address checked and its SHA-256 compared with the record |
| `make test-host-link-faults` | 25 planted faults in the host engine, flash controller and fail logger against the host link cases (about 50 minutes with two copies at a time) |
| `make equiv`, `make equiv-planted` | Yosys equivalence of the logic cuts, `pair_select`, the run control copies and the shifted fail record against their earlier commits, and the same checks with a planted change, which must fail (doc/equivalence.rst) |
| `make sidebyside`, `make sidebyside-planted` | the earlier and new RTL of seven changes run side by side on the unit testbenches, and the same with a planted change (doc/equivalence.rst) |
| `make lut-depth` | LUT levels in front of every host engine register, failing above five |
| `make test-netlist` | the smoke case on the synthesized netlist in Verilator, compared with the model as in the RTL run (112 s of simulation at 0125cbc, 34 minutes in all from an empty build folder, beside a CI run for part of it) |

Build output goes to build/. Each stage reruns only when the content of its
inputs changes. `make bit` packs the release bitstream only when the
committed seed meets timing.

## Release 1.0

Release 1.0 is commit 12d587a, the complete sequencer: twelve expanders, four
trees, 32 channels, the gigabit host link, flash and MDIO. Run 2026-12-23-b
is `make release` from a clean clone at that commit with an empty build
folder (runs/2026-12-23-b). Its bitstream, seed 3 packed with boot address
0x400000, is 1,837,305 bytes with SHA-256
525b6f2b687406ef448870ed3b89924678f0897000561f28cb9b5dafd3a4ccb6. It is the
image at flash address 0 of every board and the fallback of any later image.
`make bit` from another clean clone at 12d587a packed the same 1,837,305
bytes with the same SHA-256 (runs/2026-12-23-b).

* met: every release check of `make release` (0 failed); every clock on
  seed 3, the committed seed, and on seed 4; hold, the 63 listed clock
  crossings, synchronizer settling and the channel I/O registers on every
  seed; the full-length rate run at 45.00 M events/s per group; line
  coverage 96.9%; the netlist and four-state smoke tests; the start latency
  fixed at 24 `pin_clk` ticks and asserted by the regression; a timing
  budget for every external interface (doc/budgets.rst), with its assumed
  figures marked;
* open: seed 1 misses `pin_clk` (116.8 MHz) and seed 2 misses `core_clk`
  (83.9 MHz), and `core_clk` has 0.3% of margin on seed 3 (known issue 1);
  the run was not alone on the machine (known issue 26);
  the budgets' routed figures are those of run 2026-12-22-e, not read again
  from this run (known issue 8).

Earlier release candidates, which did not pass the sign-off, are listed in
runs/README.md.

## Release 1.0.1

Release 1.0.1 is release 1.0 with one defect mended, for the second flash
slot of boards that need the fix before the field upgrade. It is not signed
off. It is commit 27f8ae6, on a line of its own from release 1.0 (12d587a)
that this history takes in without its files. In release 1.0 a `core_clk`
reset during a run can leave a pin driving for six to seven ticks without
its events (known issue 31). In release 1.0.1 the core reset's flag clears
the drive enables from arm until done, and a flag already set at the done
edge holds that clear until the run is aborted. Timing changes came with
it: the expander keeps the command register's event flag and step count in
registers, each channel clears its drive enable from its own LUT, which
the floorplan puts beside the channel's I/O cell, and synthesis maps the
host engine, MAC receiver and flash controller apart, with the engine's
frame start rid of a redundant reset term. `make bit` at that commit
packs the image with boot address 0, and the status block's image field is
1 (doc/later_release.rst, Second image). Release 1.0 stays at flash address
0 as its fallback.

Run 2026-12-25-c is `make release` from a clean clone at 8c532fb, whose
RTL and flow are those of 27f8ae6, on the full-size design (twelve
expanders, four trees, 32 channels, the MAC and host engine), nothing
reduced (runs/2026-12-25-c). It did not finish: seeds 2 to 4 routed, seed 1
was still routing when the session ended.

* met: synthesis; `sram_clk` on seeds 2 to 4 (138.1, 138.7 and 136.1 MHz,
  against 121.2, 123.0, 125.7 and 120.4 in run 2026-12-25-b at 47e148c);
  hold, the 63 listed clock crossings, the drive enable clear among them
  (6.9 to 8.2 ns against 20 ns), synchronizer settling and the channel I/O
  registers on seeds 2 to 4, by the release's scripts run by hand; the
  full-length rate run at 45.00 M events/s per group; line coverage 96.95%;
  the netlist and four-state smoke tests; `.ci/run` at af3cac5 on that
  line, with the four core reset runs of `core_reset_release`, each failing
  on the RTL of release 1.0, the control testbench's core reset swept across
  the done edge, failing on the line's earlier commit d19f275, and a check
  in every top-level run that each term of the enable clear releases the
  enables at once;
* open: seeds 2 and 4 miss `core_clk` (85.1 and 89.7 MHz) in one expander
  and the committed seed 3 misses `pin_clk` (124.2 MHz) on a late flag's
  route into run control, so no image of 8c532fb was packed (known issue
  31). Run 2026-12-25-b (47e148c) met every clock on seed 3 only and packed
  it (1,833,386 bytes, SHA-256
  7d618256f2d7ce64c1557e0d6d42f50abbfc0802da9992ef6107033e52f7769e), not a
  release; no watchdog (known issue 32).

## Release 1.1, the field upgrade

This commit holds release 1.1 as built so far, on top of release 1.0: a
`MATCH` command in every expander whose compare the pin side makes through
one shared compare and answers by expander, with a retry limit, a
match-timeout record or an abort of its own, and the match delay `R` from
`MATCH_DELAY` (doc/later_release.rst, doc/formats.rst, doc/interface.rst);
the assembler's minimum `R` for every resume point; the host session owner,
take over, `CANCELLED` and `STATUS` bit 8 in the status block; and an image
for the second flash slot, packed with boot address 0, whose watchdog pulses
`PROGRAMN` when no host request executes within 59.99 s of configuration.
A `core_clk` reset during a run releases the drive enables at once, as in
release 1.0.1, where release 1.0 lets the pins miss events first (known
issue 31). Release 1.0
stays at flash address 0 as its fallback. Release 1.1 is not signed off.

* met: `.ci/run` at 48e745c; the four core reset runs of
  `core_reset_release`, which compare every pin with the model from the
  reset to the release and each failed on the RTL before the clear
  (0bc53c8), and the control unit testbench's core reset swept across the
  done edge, which failed on the RTL before the clear was held there
  (84e62eb); the sixteen match cases and nine match variants
  of the regression match the model edge for edge with every testbench check
  passing, the start latency of 24 ticks, the bound on done after the last
  compare (1.57 us) and the time of a match-timeout abort (330 ns) included,
  with three expanders aborting together in `fu2_abort_together`
  (doc/testbench.rst); the full-length rate run at 45.00 M events/s per
  group and the rate run with match loops (`make rate` in run 2026-12-24-b
  at 187658d and `make rate-match` at aa2a144, 601,319 and 495,590 edges as
  the model); line coverage 97.6% and the netlist and four-state smoke tests
  (run 2026-12-24-b, `make release` at 187658d); each expander within its
  tenth and the whole design inside its budget line (`make units` on the RTL
  of be7b5cb, 64,432 logic cells); the pins of release 1.0 (`make
  check-pins` in CI); the same five clocks; the watchdog, owner, take over
  and `CANCELLED` host link cases and `field_upgrade`, release 1.0 writing
  and booting the upgrade; the assembler's `R` minimum with one less refused
  (FU-3, SR-4); nine planted faults of the match logic caught in CI, and the
  DR-05 fault caught at top level by `dr05_retry_guarantee`; the Murphi
  models with the match wait, two retries, the match-timeout record and
  abort, and the host owner (`make model` at 3765531, 37 of 37 planted
  faults);
* open: no placement of the upgrade has routed in a session, so no clock,
  hold, crossing or settling figure or bitstream of it exists, and no
  `make release` has finished (known issue 3). Run 2026-12-24-b is `make
  release SEEDS=3` from a clean clone at 187658d, the RTL of this commit,
  with ten more seeds placed and routed beside it: 698,407 to 720,051 of
  wire, and after about 14,000 s of router1 the two best seeds still had
  30,179 and 33,646 arcs left and the committed seed 51,275, where release
  1.0's seed 3, placed and routed again beside them by the release's
  fallback rebuild, had 4,566. The stop ends the run. Earlier placements of
  the upgrade (runs 2026-12-23-c to 2026-12-24-a) did not route either. The
  match unit stays over its own budget line. Out of context it reached
  168.7 and 158.4 MHz on `pin_clk` at be7b5cb against the 167 MHz target,
  and 182.0 and 169.4 MHz once the fail logger registered the OR of its
  capture mask (66b7333; doc/pin_path.rst, Match unit size and timing).

## Status

Figures name the commit and the run that made them. The full-size design is
what was built, simulated, synthesized, placed and routed: twelve expanders,
four trees of twelve inputs, 32 channels, the gigabit MAC and host engine,
nothing reduced. The upgrade RTL of this commit was built, simulated,
synthesized and placed at full size in run 2026-12-24-b (187658d), and its
routing did not finish (runs/2026-12-24-b). The
rows of place and route, timing, hold, crossings,
I/O registers, coverage, the rate run and the bitstream are those of
release 1.0 (12d587a, the RTL of 3017632), which run 2026-12-23-b built from
a clean clone (runs/2026-12-23-b). The RTL of this commit adds the field
upgrade, whose figures so far are in Release 1.1 and in the rows that name
a later commit. Release 1.0.1, release 1.0 with the core reset's drive
enable clear, has its own runs (runs/2026-12-25-a, runs/2026-12-25-b and runs/2026-12-25-c),
whose figures are in Release 1.0.1.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface and review table | written | doc/, including doc/design_review.rst with DR-01 to DR-11, SR-1 to SR-4, the host engine review HE-1 to HE-16, the link review LK-1 to LK-5 and the field upgrade review FU-1 to FU-5 |
| Protocol models | pass | `make model` at 3765531 with four threads beside a full-size run: order messages 2,850,873 states, merge-node pipeline with the match wait 1,837,908, its mirror 1,671,111, fill 1,199,063 and single-compare 2,017,710 runs, two retries with the match-timeout record 1,536,885 and with the abort 1,537,541, host link 2,283,086, host owner and take over 6,675,474; 37 of 37 planted faults caught, the DR-05 wait publishing `S` and a retry publishing `S` among them; 16 min 55 s (doc/models.rst) |
| Reference model and assembler | pass | `.ci/run` at 48e745c: 445 unit tests, the match rules included, and 19 self-tests |
| Top-level testbench against the model | pass | `.ci/run` at 48e745c: 67 of 67 runs, the sixteen match cases, nine match variants and the four core reset runs of `core_reset_release` included, every host access by Ethernet frames |
| Host link cases | pass | `.ci/run` at 48e745c: 34 of 34 runs, with the owner, take over, `CANCELLED`, status flag and watchdog cases of the field upgrade and `field_upgrade`, in which release 1.0's RTL writes and boots the second slot and the present RTL answers from the flash it left. At 3017632, 26 of 26 (DR-09, SR-1, drops, ARP, minimum gap at 100 ppm either way, resets of every domain, flash, reboot, address change, the three cases written from Interface alone, and six written from Interface and Host protocol alone for the refusals during a run, NO_REFERENCE, BAD_VALUE, the fallback region and the second slot check); each of the six was seen to fail on the RTL before the change except `fallback_region`, which was seen to fail on planted faults |
| Unit testbenches | pass | `.ci/run` at 48e745c: merge tree, expander (165 cases, 14 of them match timeouts), match unit, pattern memory, pin path, top-level control (with every control copy compared with its signal on every cycle, and a core reset swept across the done edge), reference monitor (window sweep from 1.5 to 400 ns), MAC, host engine, flash and MDIO, host model |
| Planted faults | caught, one row on another check | `.ci/run` at 48e745c: 14 of 14 of tests/mutation/mutants.tsv, nine of them in the match loops. Outside CI: host engine 67 of 68 on the check each row names and 68 of 68 failing the testbench, and host link cases 25 of 25 (`make test-host-link-faults`), at c576621; expander 41 of 41 on the upgrade RTL and match unit with pin path 58 of 58 at be7b5cb and again at 66b7333 (doc/expander.rst, doc/pin_path.rst); the match unit of be7b5cb side by side with that of 660182f, equal over 75,000 compares with an empty record queue's head left out, and its planted rotation fault found (`tb/sidebyside/lockstep.py match_parts`, doc/equivalence.rst); on 3017632: flash and MDIO 35 of 35, MAC 20 of 20, merge tree 11 of 11 on four seeds, top-level control 3 of 3, reference monitor 6 of 6 |
| RTL line coverage, 90% | met | run 2026-12-23-b, 12d587a: 3,738 of 3,856 lines (96.9%) over the regression and the host link cases; `mdio_master.v` 80.7% (doc/testbench.rst, Line coverage); the upgrade at 187658d in run 2026-12-24-b, `make release`: 4,062 of 4,162 lines (97.6%), before the `core_reset_release` runs were added to the regression |
| Full-length rate run | pass | run 2026-12-23-b, 12d587a: 1,000,000 ticks, every group at 0.3600 events per tick (45.00 M events/s) with the root credits, ring pops 45.08 M words/s and SRAM reads 46.85 M words/s, 601,319 edges and 219 fail records as the model, no write into a full tree FIFO (doc/testbench.rst, Rate run); the upgrade at 187658d in run 2026-12-24-b: 45.00 M events/s per group, 601,319 edges and 219 fail records as the model |
| Netlist smoke test and four-state Icarus run | pass | run 2026-12-23-b, 12d587a: the smoke case on the synthesized netlist in Verilator and on the RTL in Icarus, each 10 edges and 2 fail records as the model; the upgrade at 187658d in run 2026-12-24-b: both pass, 10 edges and 2 fail records |
| Start latency | 24 `pin_clk` ticks | fixed in doc/interface.rst (Start latency); every regression case that writes edges asserts it exactly (doc/testbench.rst) |
| Merge tree out of context, 120 MHz | met | 150.5, 152.8 and 159.0 MHz on seeds 1 to 3 at 8d69477, with the root credits; tree RTL unchanged since (doc/merge_tree.rst) |
| Expander out of context, 120 MHz | met | at c48fc15, expander RTL unchanged since: 155.8, 167.7 and 166.0 MHz alone, seeds 1 to 3, heap placer; with the ring last run at 989f5ae (128.1, 124.0 and 132.5 MHz) (doc/expander.rst) |
| Pattern memory out of context, 167 and 120 MHz | met | core_clk 162.2 to 177.6, sram_clk 188.4 to 195.6 MHz on 3 seeds at 62f32cc, memory RTL unchanged since (doc/pattern_memory.rst) |
| Pin path out of context, 120 and 167 MHz | met | at 8d69477, with the entry queue and root credits: core_clk 175.3, 160.3 and 161.3, pin_clk 195.5, 182.2 and 204.1, sram_clk 216.9, 227.3 and 220.2 MHz on seeds 1 to 3; the fail logger's read port registers (a3353a7) were run on seeds 1 and 2 only (doc/pin_path.rst) |
| MAC, flash and MDIO out of context, 167 MHz | met | on 3 seeds: MAC rx_clk 175.0 to 191.9 and sram_clk 174.0 to 194.8 MHz at 3ed2ba4 (MAC RTL unchanged since), flash 247.0, 248.1 and 202.8 MHz at 45d98d9 with the extended slot check (flash RTL unchanged since), MDIO 257.5 to 276.8 MHz at 989f5ae (doc/host_engine.rst) |
| Host engine out of context, 167 MHz | met | 206.2, 186.7 and 189.7 MHz on seeds 1 to 3 at da332cc, with the registered command link, the fail logger links and the run-state refusals; engine RTL unchanged since (doc/host_engine.rst) |
| Whole design synthesized and packed | done | run 2026-12-23-b, 12d587a: 66,929 of 83,640 TRELLIS_COMB (80%), 62,346 flip-flops, 148 of 208 EBR, 3 PLLs, 223 I/O, 129 IOLOGIC and 80 SIOLOGIC; the upgrade, packed in run 2026-12-23-c at ea2dac9: 70,319 TRELLIS_COMB (84.1%) and 64,455 flip-flops, with logic given back in run 2026-12-23-d at f2ee2e0: 67,436 (80.6%) and 64,389, and with the match unit's part selects in run 2026-12-24-a at be7b5cb: 67,576 (80.8%) and 64,558; with the core reset's enable clear in run 2026-12-24-b at 187658d: 67,530 (80.7%) and 64,560; with the host engine, MAC receiver and flash controller mapped apart, `make pack` in `.ci/run` at 1e526ef: 67,591 (80.8%) and 64,572 |
| Place and route of the whole design | routed on four seeds | runs/2026-12-23-b, `make release` at 12d587a from a clean clone in 3 hours 43 minutes: placed wire length 640,430 to 650,284, router1 finished in 9,335 to 12,193 s on every seed; the upgrade placed on four seeds in run 2026-12-23-c with 718,052 to 739,423 of wire and not routed, router1 still had 32,707 to 57,568 arcs left after about 13,300 s; at f2ee2e0 in run 2026-12-23-d with 707,817 to 717,236 and about 75,000 arcs left after 7,000 s; HeAP placements in run 2026-12-23-e with 657,505 to 668,593 and 152,082 to 176,816 arcs left after about 5,600 s; with the part selects at be7b5cb in run 2026-12-24-a with 693,515 to 712,047, and router1 still had 72,005, 82,373, 24,722 and 82,797 arcs left on seeds 1 to 4 after about 11,000 s; at 187658d in run 2026-12-24-b on eleven seeds with 698,407 to 720,051, and after about 14,000 s the four seeds still routing had 30,179 to 51,275 arcs left when this commit was made (known issue 3) |
| Timing closure of every clock | met on seed 3, the committed seed, and on seed 4 | runs/2026-12-23-b, 12d587a, routed, seeds 1 to 4: core_clk 97.3, **83.9**, 90.3 and 92.2 MHz (90); sram_clk 133.0, 135.9, 126.6 and 135.6 (125); pin_clk **116.8**, 131.8, 135.8 and 140.8 (125); rx_clk 137.2 to 166.5 (125) and ctl_clk 125.5 to 143.9 (50) on every seed |
| Hold | passes on every seed | syn/check_hold.py on the four seeds of runs/2026-12-23-b: no hold violation reported by nextpnr, worst same-clock minimum arrival 0.413 ns against 0.33 ns on core_clk, the one fabric-clocked endpoint group (the reference toggle on `ref_in`) judged by nextpnr alone |
| Routed clock crossings and synchronizer settling | pass on every seed | runs/2026-12-23-b: 63 crossings of doc/crossings.rst within their bounds; 1,119 first-stage loads, least settling time 4.89 ns on sram_clk, smallest MTBF 1.1e28 years with assumed device figures (doc/crossings.rst) |
| Channel I/O registers | pass | runs/2026-12-23-b, every seed, and the packed design in CI: 128 of 128 channel pads in their I/O cell registers on pin_clk |
| Bitstream | packed from the committed seed | run 2026-12-23-b: seed 3 with boot address 0x400000, 1,837,305 bytes, SHA-256 525b6f2b...; the same SHA-256 from `make bit` in another clean clone at 12d587a (router1 13,849 s, same placed wire and clock figures) |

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

The upgrade's figures by unit, at d73a264 and f2ee2e0, are in doc/later_release.rst
(Budget by unit).

## Known issues

1. **Two seeds of four meet every clock, and `core_clk` has little margin.** Run 2026-12-23-b (12d587a, release 1.0) routed every seed. Seeds 3 and 4 meet every clock; seed 3 is the committed seed and `make bit` packs it. `sram_clk` meets on every seed (126.6 to 135.9 MHz, against 121.4 to 130.7 in run 2026-12-22-e) after the host unit reset copies and the registered fail logger and command links. Seed 2 misses `core_clk` at 83.9 MHz and seed 3 meets it at 90.3 MHz, 0.3% over: the worst path of every seed is inside one expander, from `store_read` through the command store and the generator's last-event or stop logic back into the store's read side or the generator, with 8.5 to 9.7 ns of routing over cells spread across up to 40 rows. The generator change c48fc15, which moved the vector pin and value a stage later, did not remove it. Seed 1 misses `pin_clk` at 116.8 MHz, on a path from pin group 2's `late` register across the die (4.38 ns) into run control's trigger and late logic, which a register at run control's input would cut. Routing took 2.6 to 3.4 hours of router1 with four seeds on a loaded machine, the last 2,000 or so arcs of each seed 22 to 36 minutes. The field upgrade adds logic to the expander, so the expander's store-to-generator path and its spread are the first place to work on for release 1.1.
2. **Logic use is above the unit table.** The design is 63,728 logic cells against the unit table's 47,800 (`make units` at 3017632, the RTL of release 1.0) and packs into 80% of the logic cells (66,929 TRELLIS_COMB, 62,346 flip-flops, run 2026-12-23-b), against 69,390 and 85% at 0ccaf32 before the logic cuts and 59,829 and 73% at 0125cbc. The expanders (21,849 against 18,000), trees (17,380 against 14,000), pin groups and timebases (11,264 against 8,000), pattern memory (5,010 against 1,800), host units (4,476 against 3,000) and control units (2,763 against 1,500) exceed their estimates; the fail logger (986 against 1,500) does not. The unit notes give the figures per module (doc/expander.rst, doc/merge_tree.rst, doc/pin_path.rst, doc/pattern_memory.rst, doc/host_engine.rst). Routing at 85% did not finish in up to 3.8 hours of router1 (runs 2026-12-21-d to -f), so little room is left for the field upgrade. With the field upgrade the design is 67,061 logic cells (`make units` at d73a264) and packs into 70,319 TRELLIS_COMB, 84.1% (run 2026-12-23-c), which did not finish routing (item 3).
3. **Release 1.1 is built and simulated but not closed.** The match loops, the host owner rule and the second image are in the RTL of this commit and pass CI (Release 1.1). No `make release` has finished on it (run 2026-12-24-b did not), and no placement of it has routed in a session. Three attempts have been made on its routing. (1) Run 2026-12-23-c placed it at 84.1% of the logic cells; with 2,883 cells given back (item 30) run 2026-12-23-d packs 80.6%, close to release 1.0's 80.0%, but its static placement still has 9 to 11% more wire and router1 was no faster (about 75,000 arcs left after 7,000 s, where release 1.0 had 6,724 to 12,845). (2) The HeAP placer gives that netlist 657,505 to 664,952 of wire, within 3% of release 1.0, but crowds the middle rows and routes more slowly still (162,744 to 181,191 arcs left after 5,000 s, run 2026-12-23-e). Wire length is not the measure: the 90th-percentile tile demand of syn/routing_demand.py is 114.1 for release 1.0's seed 3, 122.0 for run -d's and 125.3 for HeAP's. (3) In run -d's hottest tiles most of the added demand came from the match request, 612 held field bits from expanders across the die into one select; regions for the match unit and other sites for the fail logger's blocks raised the demand (runs/2026-12-24-a). The match unit now takes the fields through three registered part selects (be7b5cb), and in run 2026-12-24-a the demand falls to 119.2 on seed 3 and 120.8 to 121.8 on the others. Router progress follows it: seed 3 had 58,422 arcs left after about 5,000 s and 43,293 after 7,000 s (run -d about 75,000 at 7,000 s, release 1.0 6,724 to 12,845), and 24,722 after about 11,000 s, still routing, when this commit was made, while seeds 1, 2 and 4 route no faster than run -d (99,337 to 118,446 arcs left after about 5,000 s, against 25,175 to 33,839 for release 1.0). What remains is spread over the die: against release 1.0's seed 3 the placed wire is 6.7% higher, in the trees' own nets (+14,955), the expanders' links (+13,220), the top level with the match unit (+9,825) and the pin groups (+8,702), from 1.0% more logic cells and 3.5% more flip-flops, mostly the expanders' match registers and the match unit. Placements of seeds 5 to 8 of the same netlist gave 120.1 to 123.0, so seed 3's demand is the exception, and picking seeds would not bring a release run inside a session. Taking back the shared conflict incrementer raised the demand (122.3 and 122.9 on seeds 2 and 3). Run 2026-12-24-b, on the RTL with the core reset's enable clear (187658d, one flip-flop and one term more), placed eleven seeds with 698,407 to 720,051 of wire and a demand of 122.1 on seed 3; after about 14,000 s of router1 the best two seeds had 30,179 and 33,646 arcs left, while release 1.0's seed 3, routed again on the same machine by the fallback rebuild, had 4,566. At the rates of the last 1,500 s (about 3,500 arcs per 1,000 s) the best seeds need more than another two hours, so no placement of this netlist is known to route within a session. A `make release` must finish within a session and check crossings, settling and I/O registers on every seed, and with seeds that route like seeds 1, 2 and 4 it cannot, so the next step is a netlist whose placements all fall near or below seed 3's demand, with fewer cells and flip-flops in the expanders' match logic and the match unit. The match unit is 498 logic cells over its budget line and the host units' additions were not budgeted (doc/later_release.rst, Budget by unit); the whole design is inside its line. Out of context the match unit reached 168.7 and 158.4 MHz on `pin_clk` at be7b5cb, 0.3 ns short of the 167 MHz target on seed 2, on the logger's `match_take` path into the record queue; with the OR of the logger's capture mask in a register (66b7333) it reaches 182.0 and 169.4 MHz, and that register has not been placed at full size. The rate run with match loops does not separate the events that an early match moves between segments from the path's own rate (doc/testbench.rst, Rate run with match loops).
4. **Host interface figures rest on assumptions.** The RGMII receive budget leaves 0.445 ns of setup and 0.553 ns of hold only if the global clock network adds no more than 0.553 ns, and the Trellis database gives that network 0 ns, so the real insertion delay is unknown until a board is measured (doc/host_engine.rst, RGMII budgets). The delay from `USRMCLK` to the flash clock pin is assumed at 2 to 8 ns. The PHY must be strapped for its internal delays and 1000BASE-T only, because the engine cannot reach it by MDIO before the host can reach the engine (HE-6), and a 100 Mb/s link is not supported.
5. **A reset can cancel an action the host was told is done.** An `sram_clk` reset between a response and the action that follows it (an MDIO frame, a PHY reset, the reboot pulse, the deferred soft-reset write) cancels the action although the host saw OK (doc/host_engine.rst). Since the field upgrade the engine sets a bit of `CANCELLED` for each such action and the status block carries it in flag bits 7:4 until the owner confirms a response that returned it (host link case `cancelled`); release 1.0 still gives the host no sign of it.
6. **Some crossings are judged by their clock pair only.** syn/check_crossings.py judges each crossing that doc/crossings.rst lists on its own, from the routed net timings, and fails on a missed bound, a first stage it cannot find or a clock pair that no row lists. Five rows keep no register name through synthesis (`start_addr` and `pin_priority`, the held status registers and the two snapshot holds), and an endpoint that nextpnr reaches from several clocks through one LUT has no named launch clock (1,272 core, 1,082 ctl and 666 sram endpoints in run 2026-12-21-h). Those are judged by the worst path of their clock pair against the pair's tightest bound. The PLL locks, the I/O cell inputs and the data of the four dual-clock RAMs are untimed and are only checked to exist.
7. **The backplane pairs need a board receiver.** `ref_in` and `trig_in` enter bank 7 as LVCMOS33 from a board LVDS receiver, on the balls the LVDS inputs had (C2, PLL A's dedicated input, and C4). The LVDS input at a VCCIO of 3.3 V could not be settled from the ECP5 and ECP5-5G sysI/O Usage Guide, which is reachable here only as its overview, and no 2.5 V bank can take a differential input with nextpnr 0.11.1 and ecppack (`make test-lvds`). The receiver's delay lies ahead of the pad that PLL A aligns `pin_clk` to, so each board's edge grid lags the backplane reference by it, and its channel-to-channel skew narrows the trigger window. Both are assumed figures (0.5 ns of skew, 1 ns of spread from board to board) until a part is chosen (doc/pins.rst, Backplane reference and start trigger). The constraint check refuses LVDS in a 3.3 V bank.
8. **Assumed interface figures.** Every external interface has one budget, listed in doc/budgets.rst with each assumed figure marked and where it is to come from. The SRAM capture budget rests on assumed SRAM, ECP5 I/O and board figures and leaves 0.2 ns of setup and 0.4 ns of hold (doc/pattern_memory.rst), and was not recomputed with the Trellis I/O cell figures, which are looser (2.85 to 2.88 ns clock to pad, 1.23 and -0.68 ns setup and hold at the `IDDRX1F`). The flash chip select and data outputs leave fabric registers in step with the flash clock, which cannot leave an I/O cell, and with the routes of run 2026-12-22-e the read sample holds while the `USRMCLK` delay to the clock pin stays below 8.3 ns, which covers its assumed 2 to 8 ns with 0.3 ns to spare (7.3 ns with the routes of run 2026-12-21-h); a run whose SCK route exceeds 5.26 ns loses that (doc/host_engine.rst, Flash budget). The comparator capture, drive clock-to-out and channel spread rest on assumed buffer and clock network figures. `trig_out` leaves fabric registers, so its delay to the ball moves from seed to seed and between its two bits (5.1 to 9.3 ns in run 2026-12-22-e). The routed figures of doc/budgets.rst (channel routes, reference loss, trigger outputs, flash and MDIO routes) were read from the SDF files of run 2026-12-22-e, partly by hand; the packed netlist's I/O register check there is still that of run 2026-12-21-h. The PLL model's jitter tolerance of 1000 ps is an assumed figure (doc/testbench.rst, Clock watch). No figure comes from a datasheet read here.
9. **Coverage is of lines only, and the smoke tests are short.** `make release` at 12d587a (run 2026-12-23-b) passes every check. The netlist smoke test runs in two-state Verilator with zero delays and leaves out the checks that read signals that synthesis removes (doc/testbench.rst, Netlist smoke test). Line coverage (96.9%, Status) is measured in two-state Verilator with no branch, toggle or expression coverage; `mdio_master.v` reaches 80.7% (run 2026-12-23-b).
10. **Model limits.** The reference model has no cycle timing, so it never predicts a late-event abort, and it refuses cases whose outcome depends on timing (doc/model.rst). The Murphi models run at reduced sizes (doc/models.rst): the merge-node pipeline with two events on one expander and one on the other, in both orders, because the run with two events each took 563 s against the 5-minute limit; the host link with two frames per direction. The runs with two retries and with the timeout's record and abort start expander 0 with its `MATCH` at tick 0 and give each side two commands; they leave out events ahead of the `MATCH`, a vector after a resume, a record on one side with an abort on the other, more than two retries and the bound of 140 to 330 ns on the abort, and they stay inside five minutes only with four threads. On the first compare a guarantee of `S` shows as a deadlock rather than as the retry check's failure. The model runner checks that a variant's file changed, not that every substitution in it matched, so a renamed constant could shrink a variant without a failure.
11. **Testbench limits.** The PLL model follows every input edge without filtering. RGMII timing at the pins is ideal, and MDIO, the PHY reset and the flash are exercised by the unit testbenches and the host link cases but not by the case regression. Through the Ethernet host, an access "in the first cycle after a reset" is sent as soon as the host sees the reset end, which puts it 0.5 to 2.4 us after the release at the host port. The merge-tree unit testbench runs in Icarus only, because Verilator 5.046 crashes building it. `run_host_link.sh` and `run_case.sh` take a set `COVERAGE_DIR` from the environment as a request for the coverage model, so a planted-fault or regression run started with it set would run that model. A tree FIFO written while its RAM holds 512 entries is caught only by the RAM-level check, not by the edge comparison (the two-write margin of doc/merge_tree.rst). The tree root now pops on a credit count of the pin group's four-entry queue, so no `core_clk` wire between units ends in the root's pop logic (doc/merge_tree.rst, Root credits); the credit loop's full-rate margin is derived there and shown by the rate run and the tree testbench, not by a test that starves the credits on purpose at the top level. `build/` is a link into a cache folder, so `make -f tb/top/Makefile` run from a copy of the tree under `build/` sees physical paths where `run_case.sh` sees logical ones, and rebuilds the Verilator model; several such rebuilds side by side have crashed the compiler. A copy is built through `run_case.sh` first. The fail logger testbench draws its failing-strobe masks at random, so no tick fails pin 31 alone: a capture flag that leaves out pin 31 passes every pin path unit testbench, while one that leaves out pins 16 to 31 fails `tb_match_unit` and one that stays low fails the flag's own check. Two figures of Interface are derived from the RTL and checked by no testbench: the five ticks in which drive data can still take events after an abort (Pins), and done within 300 ns after edge `k` for a run without any event (Run states), which the top-level testbench cannot run because it fails any run that ends in done without an event. The Line coverage notes of doc/testbench.rst count 58 regression and 20 host link runs, the lists of an earlier commit; the lists now hold 67 and 34, and no coverage run has been made with them. In Verilator 5.046 an `always @(posedge ...)` on one bit of the testbench's `domain_reset` wire never fired, so the core reset comparison takes the rise time from the testbench's `reset_rise_time` record; the cause was not traced.
12. **`W` and guarantees are not monotone** (doc/ordering.rst). This is allowed, but a node that publishes its output event's time rather than the exact minimum of the rule is a valid, slightly tighter bound that the Murphi models do not cover.
13. **Arm-time corners only partly covered.** Arm clears the expander's write register and the trees stay flushed for three cycles after arm, so no guarantee or watermark of the previous run reaches the resolvers (doc/merge_tree.rst). The re-arm cases of the reset runs pass, but no test aims at these cycles.
14. **Planted faults found gaps.** The stuck free pointer of a prefetch ring (M3) survived every case until `long_program` was added. The host link cases found a real fault in the engine: the previous address of an address change was taken from the address in use, not from the changing request, which the case `address_change_reset` caught and which is fixed since 9571b3a. The pin path's own planted-fault script (tb/unit/pin/faults.py, outside CI) counted row 21, the read request gated by the `sram_clk` reset in the fail logger, as missed although its testbench failed on a record mismatch; it now counts a failing testbench as caught, as the other planted-fault scripts do, and names the check that failed (30 of 30 at 00fd1ec, figure for this commit in Status).
15. **Hold is judged without clock network delay.** syn/check_hold.py fails on any hold violation that nextpnr reports after routing, on any clock derived through logic, and on a same-clock minimum arrival below the largest register hold time of the Trellis database (0.33 ns). The database gives every global clock network 0 ns, and the ECP5 and ECP5-5G Family Data Sheet, which gives the skew between two flip-flops on one global clock, could not be read here (doc/clocks_resets.rst, Hold). The margin of the smallest arrival over the hold time therefore covers that skew only as an assumed figure.
16. **Floorplan by block RAM only.** Logic regions were dropped because flattened cell names do not always follow their unit, so the placer is guided only by the 148 block RAM sites of syn/floorplan.py (doc/floorplan.rst).
17. **Block RAM read bit order is unproven on silicon.** The 48 `sdp_ram_outreg` blocks and the 96 inferred tree FIFO blocks put word bits 0 to 17 on `DOA` and 18 to 35 on `DOB`, as Yosys 0.69 maps an inferred 36-bit block, and nextpnr keeps `DP16KD` pins as they are. The design has no `PDPW16KD`, whose nextpnr lowering uses the opposite halves. `make test-ebr` checks that both kinds of block keep one order in the synthesized and packed netlists (doc/pattern_memory.rst, Block RAM data pins). If the silicon order is the other one, every 36-bit block of the design reads with its halves exchanged, and only a board run can tell. `sdp_ram_outreg` enables a write through `CEA`, where Yosys uses the byte enables, and both testbench models assume the two act alike.
18. **The rate run's host traffic is light.** Through Ethernet frames the host reads only 0.22 M SRAM words/s during the rate run, against 4.69 M words/s through the former testbench path. The rings never ran dry, because the case needs 45 M words/s of the SRAM's 125 M, so every stall is a full tree input. The fail buffer is read only after the run. The trees run at exactly their full capacity, so a lost decision is never made up.
19. **Done has a conditional bound.** Done comes at most 300 ns after the last event's output edge if that event reached its FIFO at least 1 us before its tick, and otherwise at most 300 ns after the core side's 64 quiet cycles (doc/interface.rst, Run states). The pin path's lane registers (8601fcb) make `drained` one `pin_clk` edge later, and in the 42 simulations of the regression at that commit done followed the last event by 92.2 to 222.1 ns. The split by the kind of the last event that doc/interface.rst gives (90 to 130 ns after a drive) was not measured again.
20. **Repeated code left as it is.** The duplicate report shows the three PLL instances in rtl/top/clock_reset.v repeating their tied-off primitive ports, and the top-level control testbench repeating the unit wiring of rtl/top/pms_top.v. Neither repeats logic. The two top-level testbenches share their harness (tb/top/harness.vh) but keep their own case readers and DUT models, which differ in their checks. The engine's unit testbench keeps its own frame builder, apart from the host model's, so that the two check each other. The netlist's block RAM model (tb/netlist/ecp5_ebr_sim.v) repeats the DP16KD port list of the testbench's own RAM model and covers its 36-bit mode again. The two stay apart because the netlist's inferred blocks write with partial byte enables, while the RTL runs' model stops on a partial write, which the RTL never makes. The model's check instantiates the same memory set twice, once from the RTL and once on the model. The flash unit testbench's operation tasks check their results in the same shape as the engine and host model testbenches, but on other ports and counts. rtl/lib/sync_fanout.v repeats the copy loop of rtl/lib/reg_copies.v for its second stages, which carry the `async_reg` attribute as well. The 12-entry, 21-bit select that the logic cuts wrote twice is now one module (rtl/lib/pair_select.v), proved equal to both earlier forms by Yosys equivalence (`make equiv`, doc/equivalence.rst). Against release 1.0 the field upgrade adds 172 pairs to the duplicate report (run at a6e2377): the Murphi host owner model repeats the host link model's host and channel rules, the unit testbenches of the match unit and host engine repeat their clock and reset harness and stimulus blocks, the match unit's out-of-context wrapper repeats the pin path's, the two self-test scripts of the pin and boot address checks share their layout, and the match rate generator repeats the vector writer of the plain rate generator; the RTL pairs are of shape only (register blocks and selects). They were left as they are.
21. **Host engine points left open by its timing rework.** The destination MAC and IPv4 address of a request are compared a few cycles after their last byte, so if `slot_id` changes inside a frame while the default address is in use, the frame is judged by the later address; no test covers it. `host_port.v` is not in any out-of-context script. In run 2026-12-21-h no clock's worst path runs through it. The six-level paths were found with a LUT-depth listing, now `make lut-depth` (doc/equivalence.rst): 185 six-level endpoints at 0878b9b, 12 left after the rework at d1e9bc9, none at 00fd1ec. The fail logger's read request, rewind and confirm now enter input registers and its counts leave copy registers, and the engine's command link to the host port is a registered pulse with a registered ready (doc/host_engine.rst, Links between units). Two `sram_clk` links still end in logic at the receiving side, each for a reason given in doc/floorplan.rst, Links between units: the frame free into `mac_rx`, which must be applied whole at an `sram_clk` reset, and the host port's handshake with the pattern memory, where a request register would let a ring burst start ahead of a host access and break the bound of seven words and the turnaround of Interface, Pattern memory, and an early announcement would cost an SRAM cycle per host access and bring the rings' share below the 87 M words/s of the specification at the documented host rate. The pattern memory's `host_rdata_valid` also reaches the host port's state logic directly. The fail-record latencies that the new registers give (about 135 ns and 165 ns in doc/pin_path.rst) are worked out, not measured. A `ctl_clk` reset wait in the host port is shown only by the top-level control testbench, which forces it, because the host link cases reach the host port about 1.8 us after such a reset ends. The MAC and engine latency changes of the link registers (`rx_read_data` three cycles behind its address, `tx_busy` two cycles after `tx_start`) lengthen the gap between frames from 14 to 16 byte times, and a flash program byte to about 14 cycles, which was worked out and not measured.
22. **The logic cuts rest partly on simulation.** Each cut keeps its unit's ports cycle for cycle. Besides the unit testbenches, the regression and the planted-fault lists, the old and new RTL of the tree, expander, pattern memory and register block, the MDIO master's registered strobes (9817c3e), the expander's take-time values (989f5ae) and the generator's pick stage (c48fc15) run side by side on their unit testbenches with no mismatch (`make sidebyside`, doc/equivalence.rst). That stimulus is the unit testbenches' own, not random, and the register block sees only the few accesses of the top-level control testbench. Yosys equivalence proves the pin timebase, pin FIFO, fail logger, run control, flash controller and host engine equal to their RTL before the cuts, except the engine's response header sum (`make equiv`); the induction does not start from reset. The MAC receive count change and the ring changes rest on simulation alone. Two cuts rely on contracts instead of equality (doc/units.rst): the merge nodes form the constant expander index bits from parameters, and the pin resolvers' same-tick test relies on root order, which no test breaks on purpose. The pin-time bound's new Gray decode is simulated only in its low three bits and rests on the proof above them. The tree FIFO's guarantee compare and the one-hot selects keep their size through `keep` attributes, so another Yosys version may map them larger. The host engine's worst seed out of context fell from 193.8 to 177.5 MHz, 0.35 ns of slack at 167 MHz (doc/host_engine.rst). The Murphi models abstract the tree and were not changed by the cuts, whose cycle behaviour matched the old tree's in side-by-side simulation; they pass again at b82e6cf (Status). Compares with a constant are written bit by bit by hand in the tree FIFO, pin FIFO, host engine, flash controller and MAC, so that Yosys maps them to LUTs instead of carry chains. That is the job of `synth_ecp5 -cmp2softlogic` for the whole design in one place, which was not tried. The hand-written forms are harder to read than the compares they replace. The match unit's part selects (be7b5cb) rest on the same kind of evidence: its side-by-side bench (`match_parts`, doc/equivalence.rst) leaves `record_fields` and `record_stored` out of the compare while neither unit has a record queued, because the rotation's jump at start comes one cycle later by design and the empty queue's head then shows another slot. That no slot can be due in that cycle is reasoned in doc/pin_path.rst (Examination) and not proved; the bench ran the pin path unit testbenches' stimulus only, and the seven earlier benches were not run again with it.
23. **Control copies and the added input registers rest on `keep` and on short routes.** Run control gives each expander, pin group and timebase its own abort, arm and start registers (rtl/lib/sync_fanout.v, rtl/lib/reg_copies.v). Only the `keep` attribute on each copy's process stops Yosys from merging them, so another synthesis version or option could undo the copies without any test failing; the testbenches compare each copy with its signal, not with the netlist, and not with the previous RTL, so a latency change shared by a copy and its signal would pass the control testbench. Yosys equivalence (`make equiv`, doc/equivalence.rst) proves the run control of 78bddcb equal to its parent on every output, with every copy equal to the signal it replaces, for a start delay of 0, 1 and 18, and the shifted fail record (a2f14f8) equal to the byte the engine selected before. An earlier statement that this was a SymbiYosys property check was wrong. `pin_arm` itself has no `keep`, and synthesis merges it into group 1's copy, so run control, the fail logger and group 1 share one flop. Keeping it apart was tried in run 2026-12-21-i and taken back. The trees' flush registers and the pin groups' FIFO reset registers also rest on `keep` (f02efd6), without which synthesis merges them into single flip-flops with thousands of loads across the die. Since cddd80a the abort synchronizer keeps its first and second stages as single registers side by side and the copies are a third stage, so the copies' routes across the die no longer eat the first stage's settling time. syn/sync_settling.py gives for run 2026-12-22-d at least 4.25 ns of settling on every first stage of every seed (`pin_clk`, a FIFO pointer synchronizer) and a smallest MTBF of 3.1e22 years, from assumed figures (tau 50 ps, T0 1.0 ns, a toggle rate of 62.5 MHz) that no data sheet read here gives. The second input registers of the flash and MDIO requests move `op_ready` and `mdio_busy` one cycle later (doc/host_engine.rst), and the MDIO unit testbench's busy check was moved from two to three cycles with that contract. Since 3ed2ba4 the MDIO pins and `phy_in_reset` follow the frame logic one cycle later, and the read sample moved with them (doc/host_engine.rst).
24. **Host requests that the design serves where a tester user would expect a refusal.** Interface gives each outcome (doc/interface.rst, Where requests meet). Pattern loads and reboots during a run are now refused with RUN_ACTIVE, an arm without a good reference or with a PLL unlocked is answered NO_REFERENCE, and `START_ADDR` and `PRIORITY` writes with bits above their fields are answered BAD_VALUE (host link cases `pattern_load_run`, `reboot_run`, `no_reference`, `bad_value`). Since the field upgrade a request from a host other than the session's owner (the source IPv4 address of the first executed request) is answered NOT_OWNER and executes nothing, so only the owner confirms the fail records it read, a take over moves the session after 10.07 to 10.20 s of silence, and the status command carries `STATUS` bit 8 in its flag bit 3 (host link cases `not_owner`, `take_over`, `take_over_silence`, `status_refused`). In release 1.0 two hosts still share one session and one sequence, so a second host can be answered with the first host's kept response and can confirm fail records sent to the other. These remain in both: with two requests in flight from one host, executing `L + 2` frees the fail records of `L + 1`'s response even if that response was lost. In release 1.0 the status command clears `STATUS` bit 8, as a `STATUS` read does, but does not carry it in its status block. An arm written together with the `ctl_clk` soft reset in one `CONTROL` write is answered OK and dropped outside a run, and RUN_ACTIVE during a run although the reset still aborts it. An `MDIO` write while a management frame runs is answered OK and dropped. The case `pattern_load_run` writes outside the loaded program, so its check that the run goes on unchanged would not fail if a refused load were written; the read-back of the refused words is what catches that. The case `no_reference` stops the reference, which also unlocks PLLs A and B, so an unlocked PLL with a good reference is not tested on its own. Three planted faults of the register block's new checks were caught by the top-level control testbench but are not in a committed fault list.
25. **The reference frequency check has bands and a fast limit.** The reference monitor counts eight reference periods through a prescaler on `ref_in` in `ctl_clk` cycles from the local oscillator (doc/clocks_resets.rst, Reference loss). A period of 37.5 to 42.5 ns is never reported lost; 45 ns or more, a stopped reference, and 1.47 to 35 ns are always lost, with the drive enables at high impedance within 797 ns of local time at worst. Between 35 and 37.5 ns and between 42.5 and 45 ns, one `ctl_clk` cycle of resolution in sixteen, the loss depends on phase and has no time bound. A reference faster than 1.47 ns (679 MHz, the prescaler's limit out of context) is not covered, and no bandwidth figure of the board receiver or the LVCMOS33 input at ball C2 was read here. The release time adds 27 ns of routed delay read from run 2026-12-22-e, before the prescaler existed. The unit testbench (`make test-ref-monitor`, in CI) sweeps 1.5 to 400 ns and checks both sides of both edges with ideal synchronizers.
26. **Release 1.0's run was not alone.** Run 2026-12-23-b shared the machine with unit simulations and model checks at nice 10 (load average 8 to 23 on 15 cores), with a full-size synthesis and one nextpnr seed of the same design started by a flow test from 06:35 to about 07:05, and, in its last 7 minutes, with the synthesis of a second `make bit`. nextpnr's results do not depend on load: the run's placed wire length and placer estimates equal those of run 2026-12-23-a on another machine, and a later `make bit` from another clean clone at 12d587a, also on a loaded machine, placed seed 3 with the same wire, routed it to the same clock figures and packed the same SHA-256 (525b6f2b). The run time of 3 hours 43 minutes is not that of an idle machine.
27. **The match loops' planted faults rest on the unit testbenches.** Rows M6 to M14 of tests/mutation/mutants.tsv are caught in CI by the expander and pin path unit testbenches, which run before `make test-top-match`, so the top-level catches of those rows are not repeated in CI; `run.py --check test-top-match` caught 9 of 9 at 94b3e33 and M6 again at the case `dr05_retry_guarantee`. The wait publishing `S` (M6, DR-05) passes `fu2_timeout_abort`, `fu2_abort_late_slot`, `fu3_vector32`, `fu3_burst` and `fu1_long_poll`: an early guarantee holds back another expander's event only until the answer returns, so an event is lost only within about (X - S) + 50 ticks of `S`, and those cases have no event of another expander that close (doc/testbench.rst). `dr05_retry_guarantee` puts one at each retry tick and aborts late on the fault. One retry too many (M8) fails `fu2_timeout_abort` and `fu2_abort_late_slot` on the timed abort. The late-catch rows of the abort bound cannot be reached in simulation: 73 single aborts of a sweep over ticks 300 to 349 end 32.1 ns inside the late bound, the margin of the two synchronizers' extra cycle that a simulation without metastability never takes; the timed check also cannot tell which expander aborted, which only the status comparison shows. The drive enables' release is timed through the internal abort net, not at the pins; masked pins are checked only because the DUT leaves them at non-low levels; M10 and M13 are caught at top level only by the 2 ms simulation time-out. The rows were chosen by hand from the match rules, not drawn by tests/mutation/draw.py, and `make lint` with `-Wall` keeps out faults that leave a signal unread, so no row reaches the fail count from `match_unit.v`. Any failure of a check counts as a catch, a missing tool or an unrelated crash included; only a check without a make rule is refused. The table names lines by number, so an RTL change above a row moves it: the three changes of item 30 moved M6 to M10 two lines down and the rows were renumbered with the same text.
28. **The field upgrade path is simulated in part, and needs history.** The host link case `field_upgrade` runs release 1.0's RTL, taken from its commit into the build folder, to erase and program the second slot, read it and the fallback region back and reboot, and then starts the present RTL from the flash it left (doc/testbench.rst, Host link cases). It erases only the three sectors that hold bytes, writes a 3,000-byte image of the testbench's own builder rather than a bitstream, so the slot check is short, and does not model the device's reconfiguration, load time or PHY reset; the boot half runs on the engine built with 9-bit watchdog steps, and release 1.0 is built with today's testbench, host model and primitive models. Both images take their first session from an `sram_clk` count from configuration to the first frame, so the upgrade can start in the session release 1.0 last used (about 1 in 65,535), and the host's next request is then answered BAD_SEQUENCE and the host restarts, where Later release says it is refused as stale; the case sends its first request 20 us later to avoid that. The case and `make check-pins` read release 1.0 from commit 12d587a, so `.ci/run` fetches the full history of a shallow clone and stops with 'missing history' when it cannot. In Verilator the flash model reads an `x` or `z` digit of a dump file as 0.
29. **Two host faults are seen only indirectly.** With the session owner taken from the destination address instead of the source, the engine testbench fails 138 checks but not the one its fault row names, because every request after the address change is refused and the owner phase never runs, so the row is counted as caught on another check (doc/host_engine.rst). With the engine's fallback region bound a page short, `flash_spi` refuses the program on its own second check and answers FLASH_FAILED, so only the status code shows the engine's fault. A reset that stops the watchdog, the device ID check in the engine and the silence count across a reset have no planted fault of their own.
30. **Logic given back, and points found on the way.** Three changes measured by the size analysis of doc/units.rst (Logic cells and routing) are in the RTL from f2ee2e0: the arm clear of the expanders' queue heads kept on the 24 bits read without their valid flag, one counter select in each snapshot read and one conflict counter incrementer per group. `make units` gives 64,354 logic cells, 2,707 fewer, and the design packs 2,883 fewer TRELLIS_COMB (run 2026-12-23-d). They pass CI, the rate run and the rate run with match loops; the equivalence checks were not run on them, and the select from `select_q` to `hold` and the shared counter have no routed figure yet. The ring burst address formed in the arbiter (186 cells) was left out for `sram_clk`. The shared counter rests on one conflict per group per core cycle, which holds because a resolver's `near_valid` decodes the event's pin field; the pin group testbench checks it on every cycle (it fails 500 times on a copy whose resolvers all flag every event), the top-level runs do not. The match unit's late test takes the 32-bit difference of the request's tick and pin time, so a request that arrives more than 2^31 ticks (about 17 s) late would be taken as waiting rather than late; this is reasoned from the RTL and not simulated. `run_case.sh smoke --abort` and `smoke --reset core` fail their testbench checks because smoke's last drive enable falls at tick 24 and its run ends about 250 ns later, before a host frame (about 700 ns to the host port) can reach it; smoke stays out of the disruption lists, whose runs use `fails_overflow` and `match_wait_disrupt`. The host-abort check now reads the drive enables when the request reaches the host port, not when it is sent, after `match_wait_disrupt --abort@4680` passed with its pins released before the request arrived.
31. **Release 1.0 can leave a pin driving without its events after a core reset.** In release 1.0 (12d587a), the image at flash address 0, a `core_clk` reset during a run, from the soft reset or from PLL B losing lock, empties the pin FIFOs and the formatter heads at the next `pin_clk` edge, while the drive enables fall only when the abort net rises, two to three `ctl_clk` cycles later. A pin can then miss its events with its enable still on until the enables fall: in the top-level case `core_reset_release` the enables fell 60 ns after the reset and the events of six to seven ticks were lost, on the RTL of 0bc53c8 and of release 1.0 alike (doc/testbench.rst). A host abort and the pin, `sram_clk` and `ctl_clk` resets lose no tick. On release 1.0 a host should abort the run before it writes the core soft reset. Release 1.0.1 and the upgrade mend it: the core reset's flag, set at once by its source, clears the drive enables from arm until done, and a flag already set at the done edge holds the clear until the run is aborted (doc/clocks_resets.rst, The abort net). Such a run reads done for two or three `ctl_clk` cycles before it reads aborted (doc/interface.rst, Run states). The top-level runs make the reset by the soft reset only; a PLL B unlock is swept across the done edge only in the control unit testbench, whose `ctl_clk` does not drift against `pin_clk` (a half period of 10.0003 ns rounds to 10 ns at 1 ps), so one phase of the two clocks is covered there and in that testbench's other latency checks. No top-level run resets the core domain while armed or ready, or after done to check that the enables are kept. The assertion path from the reset's source through the flag's asynchronous set to the enable registers' clear is not timed, so no routed delay bounds "at once". The crossing check judges the clear's row by its first stage and launch clock. In the upgrade's RTL one LUT forms the clear for all channels and synthesis names the `run_open` flop after it (`enable_clear_LUT4_Z_B_TRELLIS_FF_Q`), so the row's source name matches no flop there; release 1.0.1 forms the clear in one LUT per channel, and there the flop keeps its name. The upgrade keeps the single LUT and the expander's command store read that the 1.0.1 line changed for timing, so the `pin_clk` and `core_clk` paths that run 2026-12-25-a missed on are still in its RTL. The flop that takes the flag at the done edge has no synchronizer, so a flag set within its aperture can still end the clear early; this is reasoned from the RTL and not simulated. Run 2026-12-25-a placed and routed release 1.0.1 at f84cce6 on four seeds, and only seed 1 met every clock: the committed seed 3 missed `core_clk` (83.7 MHz, inside expander 1 from `store_read` into the command store, as in item 1) and `pin_clk` (123.3 MHz, from `pin_rst_local` through the clear into the enable registers' reset input, 7.44 ns of routing). With the expander's command flags in registers and one clear LUT per channel, run 2026-12-25-b (47e148c) meets `core_clk` and `pin_clk` on every seed and every clock on the committed seed 3, whose image was packed, but seeds 1, 2 and 4 miss `sram_clk` (120.4 to 123.0 MHz) on the host engine's reset copy and previous-address logic. Synthesis had flattened the design before mapping and left the engine's logic up to nine LUT levels deep (five when mapped alone), and the engine's `frame_start` carried a redundant reset term. Both lines now map the engine, the MAC receiver and the flash controller apart (line 8c532fb, here 54902df; doc/host_engine.rst, Mapping in the full netlist), and the line also drops that term (04ac281); here the term stays, because without it this engine synthesized alone maps one LUT level deeper (six) and `make lut-depth` would fail. No routed run of the upgrade with the new mapping exists. Run 2026-12-25-c (`make release` on the line at 8c532fb) routed seeds 2 to 4 before the session ended (seed 1 had 4,094 arcs left): `sram_clk` rose to 136.1 to 138.7 MHz, but seeds 2 and 4 miss `core_clk` (85.1 and 89.7 MHz) in one expander, whose logic the new mapping left eleven LUT levels deep, and the committed seed 3 misses `pin_clk` (124.2 MHz) on the route of pin group 2's late flag into run control, so no image was packed. Mapping the expander apart as well, tried in synthesis only on the line, leaves each expander seven levels deep for 643 more logic cells and 1,089 more flip-flops; it was not placed. The upgrade's expanders and late flags are the same on those paths. The clear passes the crossing check on every seed of both runs. So no signed-off image carries the fix yet. On that line the top-level testbench reads the drive enables 100 ps after each term of the clear rises, by internal names, so a `pin_clk` edge inside that window could hide a fault; no run has drive enables set when the abort net rises from a program error, a parity error or a late event, so the abort term is tested only by the `sram_clk` and `ctl_clk` resets; the expander's check of its command flags caught six planted faults that its other checks also caught, so it adds the cycle of the first wrong flag, not a new catch; and the per-channel clear LUTs' routes were not read from an SDF file. Clocks and resets says that during a run the abort net is asserted first on a pin, `sram_clk` or `ctl_clk` reset; for the pin reset the reset itself releases the enables at once and the abort net follows, so "first" holds only against the reset's release. An earlier run of that line (d19f275) was stopped during routing when the done-edge hold went in.
32. **Release 1.0.1 has no watchdog, and its reboot returns to release 1.0.** Release 1.0.1 runs from the second slot with boot address 0. Its operation 4 checks the second slot, which holds release 1.0.1 itself, and the `PROGRAMN` pulse then loads release 1.0 from address 0. A board whose host link fails in release 1.0.1 stays in it until a power cycle loads release 1.0, because only the upgrade has the watchdog (doc/later_release.rst, Second image). On that line the image field is a constant 1 and the boot address a Makefile setting, so `make bit BOOT_ADDR=0x400000` there would pack an image for address 0 that reports 1. Its other open points are those of release 1.0 (items 4 and 8), and its seed figures are in Release 1.0.1.
