# bowsprit-ded: readout firmware of a 1024 x 1024, 500 frame/s direct-electron camera

Two FPGA images are built from one SystemVerilog source for the Lattice
LFE5U-85F, speed grade 8, CABGA381 package:

- the counting image finds every electron in each frame, fits its entry point
  and adds it into 2048 x 2048 super-resolution fractions of 9-bit counts held
  in an external 2M x 36 ZBT SRAM, which are sent to the host over gigabit
  Ethernet;
- the event image emits one 8-byte event per electron instead.

Both images share one locked interface shell (sensor receivers, SRAM controller,
MAC with register bridge, control and clocking). The pipeline partition (frame
pairing, eight stripe channels, stripe-edge merge, event sort) is common to both
images but not locked, so the hot-pixel change can be made without touching the
shell. Only the variant core differs between the images.

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, rates, sizes, units, clocks and resets, pins, losses, field update, protocol models, track model |
| [doc/interface.rst](doc/interface.rst) | partition ports and the register map |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/test_plan.rst](doc/test_plan.rst) | top-level testbench, board models and cases |
| [model/README.md](model/README.md) | the bit-exact C++ model and its case files |

## Build and test

The FPGA tools come with the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046 and Icarus Verilog 13. A C++17
compiler, GNU make, Python 3 and docutils are installed by `.ci/run` when
missing. `make model` installs `rumur` from Debian.

The test command is `make test` (CI runs it as `make -k -j4 -O test` through
`.ci/run`, 21 min 3 s on 15 cores at 4e2c108, beside four to six routing runs).

| Command | What it does |
|---|---|
| `make test` | lint of the whole RTL and of the out-of-context wrappers of the two variant cores, document build, model unit tests, every unit testbench, the top-level testbench of both images against the model, the planted-fault table, the locked-shell flow on a small design, synthesis and pack of both images |
| `make model` | both Murphi protocol models and the register-replay model (about 4 minutes), outside CI |
| `make full SEED=n` | full-size synthesis of one image around the separately synthesized shell, placement, routing from the written placement, shell compare against the committed map, bitstream, reports (clock summary, routed crossing check, the 40 worst endpoints of stripe_clk and sys_clk with their routed delays) and placement picture (`VARIANT=counting` or `event`; the eight channels are placed free by default, `FLOORPLAN=1` holds them in boxes, with `FLOORPLAN_KINDS="MULT18X18D DP16KD"` only their multipliers and block RAMs, and `SYS_FLOORPLAN=1` adds the sys boxes, with which no placement has legalised; `LOCK_SHELL=0` to leave the shell free; `ROUTER=router1` or `router2`; `ALLOW_FAIL=1` for an exploratory run) |
| `make shell-map RUN=dir NOTE=text` | the shell's cell-to-site map of a routed run, written to constraints/shell_placement.json |
| `make flash-images` | flash image of each variant beside the golden image, with ecpmulti, and its read-back check |
| `make ooc` | out-of-context timing of every unit on two seeds, with a summary table |
| `make release` | every release result from a clean checkout: tests, models, unit timing, both images on four seeds around the committed shell map (it stops when none is committed), crossings, shell compare, locked shell |

Build output goes to `build/`, which may be a link to a cache folder.

## Status

Figures come from the commits and runs named with them. Every run record is
under `runs/`. The CI figures are from a run of `.ci/run` on a clean clone with
an empty HOME, at the commit named.

### Met

| Item | Figure | Source |
|---|---|---|
| Top-level testbench of the counting image, bit level, against the model | 33 passed, 0 failed | CI trial at 4e2c108 |
| Top-level testbench of the event image, every event, marker and packet against the model | 12 passed, 0 failed | CI trial at 4e2c108, runs/tb/event_image.md |
| Top-level testbench checks, each seen to fail on a corrupted reference | counting 9 of 9 plants, event 9 of 9 plants, field update 30 of 30 plants and 4 of 4 mutants | runs/tb/event_image.md, runs/tb/field_update.md |
| Line coverage of the RTL by the top-level testbench (counting image) | 93.7% (1,768 of 1,886 lines, 29 cases) | runs/tb/top_level.md, commit 398e0da |
| Unit testbenches, each seen to fail on planted faults | 30,881 checks passed, 0 failed, in 12 units | CI trial at 4e2c108 |
| Event core planted faults | 17 of 17 caught (4 of them by the core's own ring check only) | `make -C tests/unit/event faults` at 54e9bc1 |
| Planted-fault table (three RTL rows, one pin constraint, one lint waiver; two rows equivalent) | 5 of 5 caught | CI trial at 4e2c108, runs/faults/table_runs.md |
| Bit-exact model unit tests | 63 passed, 0 failed | CI trial at 4e2c108 |
| Murphi models of the fraction protocol and the read-modify-write pipeline | no error; 20.0 M states in 109 s and 6.85 M states in 281 s | runs/model/murphi_*.txt (pipeline run of 2026-12-22 with the intake register) |
| Touching tracks at the rated dose | 90.24% of blobs get the right k, sum of k 0.9918 of the electrons | runs/model/touching_evaluation.rst |
| Dose study at the rated dose, with the measured executor and estimator costs | no loss in 10,000 frames; work queue tail needs 20.5 entries for one loss in 10^8 frames; walk queue 10 of 16 | runs/model/dose_study.md |
| Counting image at full size and the rated dose, Verilator, 120 frames | 500.28 frames/s, 20.01 fractions/s, each fraction sent in 40.50 to 40.52 ms while the next accumulates, 13,108 fraction packets equal to the model, no loss | runs/tb/sustained_counting.md, commit 9faf38a |
| Event link capacity at full size, Verilator, 24 frames at 0.0216 electrons per pixel | 80.38 MB/s of events (85.01 MB/s on the wire), every event and packet equal to the model, no loss | runs/tb/sustained_event.md, commit ea70183 |
| Event ring at the image's size (2^20 entries) outside CI | case event_full_size_ring, 279 ms simulated | runs/tb/event_image.md |
| Field update at the top level: primary region programmed through the register bus, golden region refused, sensor-bus transfer, PROGRAMN with RECONFIGURE | 4 cases passed; flash images of both variants beside the golden image built with ecpmulti and read back, 7 passed, 0 failed, 4 of 4 wrong images caught (stand-in images) | runs/tb/field_update.md |
| Four-state run of the top level in Icarus, sensor clocks running and stopped | 24 control outputs known in 50,000 samples after reset; both planted faults caught | runs/tb/four_state.md |
| Clock constraints against the specified domain table | 6 domains and 2 forwarded sensor clocks equal, in CI (pack stage) | flow/clock_check.py |
| Synthesis and pack of both images from one source | in CI | `make synth pack`, `make synth pack VARIANT=event` |
| Pin and bank plan checked against the package database | 137 pins, 880 checks | tests/unit/pins |
| Timing budgets of the SRAM, RGMII and sensor interfaces, assumed figures marked | SRAM turnaround margins 0.5 and 3.5 ns; RGMII receive delay 108 taps from the budget (worst slack 0.18 ns); RGMII transmit 0.35 ns each side with the PHY's transmit delay on; 132 of 132 SRAM pin paths with their register in the I/O cell | Specification, sections Clocks and resets (Interface timing) and Memory interface; commits 5a69ff3, f1fe6ca, 18334a2 |
| Locked-shell flow on a small design: shell fixed after packing, compare, compare seen to fail | 5 passed, 0 failed, in CI | runs/shell_lock/demo.md |
| Smoke case of the top-level testbench on the synthesized netlist (bench parameters) | passed every check; 1.100 ms in 4 min 7 s after a 9 min C++ build | runs/tb/netlist_smoke.md, commit f6461ca |
| Locked-shell flow on the full counting image: shell synthesized alone and joined, placement exported and applied to a second placement, compare seen to fail | 14,447 shell cells, 0 differ with the static and the heap placer; self-test 2 differ | runs/full/counting_full_run.md, first placement at 3393af5, flow at b58d8e7 |
| Counting image stripe_clk at full size (seed 2, channels free, shell free) | 90.20 MHz against 90, with sys_clk at 116.31 MHz (not met); no hold violation; crossings 687 passed | runs/full/closure_cd13f53.md, commit cd13f53 |
| Event image meets every clock at full size, without `--timing-allow-fail` (seed 1, channel boxes, shell free) | stripe_clk 96.39 MHz (90), sys_clk 126.06 MHz (125), rx 108.66 and 122.44 MHz (100), RGMII receive 156.72 MHz (125), reference 217.06 MHz (25); no hold violation; crossings 687 passed, 0 failed; bitstream written; one seed only (known issue 1) | runs/full/closure_cd13f53.md, commit cd13f53 |
| Both images fit the LFE5U-85F, placed and routed | at cd13f53: counting 70,392 of 83,640 TRELLIS_COMB (84.2%), 57,436 FF; event 68,458 (81.8%), 56,074 FF; each 189 of 208 EBR, 115 of 156 multipliers, 119 I/O; counting seed 2 (channels free) and event seed 1 (channel boxes) routed, no hold violation; earlier figures of b6ac4f2 and 97c5a80 in their records | runs/full/closure_cd13f53.md, runs/full/closure_b6ac4f2.md, runs/full/closure_97c5a80.md |
| Shell map applied across images at full size (placement only): shell cells by name, packer partners by relation | map from the event image's placement: the event image on another seed and the counting image (channels free) placed with 0 of 14,140 shell cells moved | runs/full/shell_map_relations.md, commit debd89b |
| Routed clock-crossing check of the full image, seen to fail | 687 crossings passed, 0 failed on both routed runs of cd13f53; 684 on the event run of 97c5a80, both event runs and counting seed 3 of b6ac4f2 (counting seed 1: 2 failed, known issue 25); 622 passed on every routed run of cc5a4aa and 4776978; self-test 2 passed | runs/full/closure_cd13f53.md, runs/full/closure_b6ac4f2.md, runs/full/counting_routed.md |
| Flip-flop data select (SD) in the routed configuration against each flip-flop's data port, seen to fail | 57,463 of 57,463 on each counting run of e942ade with the shell map, 56,101 of 56,101 on the event run, whose two inputs the map moved from DI to M; one flipped SD gives status 1 | runs/full/closure_e942ade.md, flow/check_ff_inputs.py (f56b275) |

The following table gives the out-of-context timing of each unit against a
target a third faster than its clock, from `make ooc` on the RTL of 97c5a80,
the two variant-core wrappers rerun with their record_marker pin connected
(runs/ooc/units.md), the stripe channel and control unit rerun on the RTL of
cd13f53 and the MAC core on that of f302668 (flow/ooc.sh,
runs/full/closure_cd13f53.md, runs/full/closure_5de2dae.md,
runs/full/closure_e942ade.md).

| Unit | Target | Achieved, seeds 1 and 2 | Result |
|---|---|---|---|
| receiver core (rx clock) | 133 MHz | 153.99, 160.15 MHz | met |
| stripe sequencer | 120 MHz | 195.24, 205.00 MHz | met |
| stripe channel, STRIPE 0 | 120 MHz | 121.92, 124.61 MHz (cd13f53) | met (97c5a80: 111.46 on seed 1) |
| estimator core | 120 MHz | 139.14, 139.02 MHz | met |
| merge unit | 120 MHz | 135.03, 136.95 MHz | met |
| event sort | 120 MHz | 122.10, 128.65 MHz | met |
| control | 167 MHz | 195.69, 195.50 MHz (cd13f53) | met |
| MAC core | 167 MHz | 172.74, 165.62 MHz (RTL of f302668) | missed on seed 2, on rgmii_rx_clk (sys_clk 177.15); 72c9496: 161.58, 171.38; 08fe4ee: 171.91, 169.98, met |
| counting core | 167 MHz | 183.08, 180.64 MHz | met |
| event core | 167 MHz | 185.87, 183.28 MHz | met |
| SRAM controller with counting core | 167 MHz | 181.09, 179.89 MHz | met |

The stripe channel at STRIPE 7 reached 126.21 and 128.04 MHz at bc64de6
(runs/stripe/timing.md).

### Not met

The counting image does not meet sys_clk at full size. Its best routed run
is seed 2 of cd13f53, with the channels free and the shell free: stripe_clk
90.20 MHz against 90, met for the first time, and sys_clk 116.31 MHz against
125; the receive, RGMII and reference clocks met, no hold violation, 687
crossings passed (runs/full/closure_cd13f53.md). Its sys_clk worst paths start
in the MAC register file's decoded index (8.60 and 8.15 ns). b6ac4f2 reached
88.04 and 97.99 MHz (runs/full/closure_b6ac4f2.md). The worst paths of the routed runs were
changed at their cause at 3caa0b8, 97c5a80 and cd13f53 (the last: the
channels' shared column and threshold registers, the flash controller's start
decode, a register stage on the packet port, four copies of the sys reset's
last stage, the frame count's Gray decode). At cd13f53 the event image, seed
1, met every clock (stripe_clk 96.39, sys_clk 126.06 MHz) with no hold
violation and 687 crossings passed (runs/full/closure_cd13f53.md).

The worst paths of cd13f53's counting run and event run were changed at
08fe4ee, 5de2dae and 72c9496. Five runs of 5de2dae were placed, two with the
shell free and three with the counting map, and none had finished routing
at landing (runs/full/closure_5de2dae.md), so no clock figure of those
commits exists.

At e942ade four runs with the counting map of seed 2 routed (counting seeds
1, 3 and 4, event seed 1): sys_clk 99.78 to 108.54 MHz and stripe_clk 83.83
to 95.79 MHz, no hold violation, 709 crossings passed
(runs/full/closure_e942ade.md). With the shell fixed, the SRAM controller's
reset copy through its ready into the variant core (9.22 to 10.03 ns) and the
packet stage into the packetizer (9.03 ns) crossed from the shell's place;
stripe_clk missed where a labeler multiplier sat across the die from its
channel. f302668 gives the variant core an image-side reset register and an
image-side copy of the SRAM ready, adds a packet stage and splits the bridge's
replay compare; 4e2c108 can hold only a channel's multipliers and block RAMs
in its box. Of the seven runs of f302668 two finished routing before landing:
counting seed 5 with the map and the multipliers and block RAMs in boxes met
stripe_clk at 98.89 MHz, the best counting figure so far, and missed sys_clk
at 94.89 and rx_left_clk at 91.55 MHz on paths inside the shell that the map
source's placement had spread across the die (10.55 ns in the MAC's register
file); the event image with the same map missed sys_clk at 98.63, rx_left_clk
at 92.89 and stripe_clk at 89.95 MHz, its sys_clk worst paths all inside the
shell (runs/full/closure_f302668.md).

The counting image's placement with the channel boxes legalised on 1 of 4
seeds at 97c5a80 and on none of 1 at cd13f53; with the channels free on every
seed tried. No placement with the sys boxes legalised. The shell placement is
not locked (known issue 8): a map from the counting image's placement of
cd13f53 placed the counting image on two other seeds and the event image
(channels free) with 0 of 14,182 shell cells moved, but the map from the
event image gave an invalid counting placement.

The event image is built from the same source, tested at the top level
against the model event for event, synthesized and packed in CI, and placed
and routed at full size without a locked shell (figures above), on one seed
at cd13f53 meeting every clock.
At the rated dose of 0.0191 electrons per pixel it sends 72.01 MB/s of
events, not the stated 80 MB/s, because the model and the RTL count 17,990
events a frame for 20,028 electrons placed (runs/tb/sustained_event.md).

Head accuracy is 58.60% in the image and 60.78% with the third attempt's
reach table, against 90%.

## Known issues

The list is kept in one place: missed targets, failing tests and parts not yet
built, each with its reason.

| # | Issue | Reason or best figure |
|---|---|---|
| 1 | The counting image does not meet sys_clk at full size: best 116.31 MHz against 125 (cd13f53, seed 2, channels free, shell free, stripe_clk 90.20 MHz met), one routed seed of that commit (b6ac4f2: 97.99 MHz, stripe_clk 88.04). With a shell map applied no run meets sys_clk: 99.78 to 103.00 MHz on three seeds at e942ade, 94.89 MHz at f302668 (seed 5, stripe_clk 98.89 met). The event image with a map: 108.54 MHz at e942ade, 98.63 at f302668. The event image meets every clock on one seed at cd13f53 (seed 1: stripe_clk 96.39, sys_clk 126.06 MHz, 0.06 ns of margin) and has not been routed on a second seed of that commit | Six attempts: the floorplan with one box per channel (4776978); the register stages of 5785bf4, bc64de6, fba205c and a071355 (every unit a third fast out of context); the joined netlist with sys regions (none legalised); the raised channel boxes with the event paths changed at 6328e94; the worst paths of every routed run changed at 3caa0b8 and 97c5a80; the event run's worst paths changed at cd13f53, with which the event image closed (runs/full/closure_cd13f53.md). Of the counting runs of cd13f53, seed 2 finished routing (10,796 s); seeds 1 and 3 with the counting map had not at landing, and at 97c5a80 seven to eleven runs side by side had made router1 about 2.5 times slower. Changed at 08fe4ee and 5de2dae: the MAC register file's decode into the local registers' enables (counting sys_clk worst paths, 8.60 and 8.15 ns), the stripe reset's single net (twelve last-stage copies; counting stripe_clk worst path, 11.09 ns), the accumulator's capture vector in the write readiness (8.05 ns), the register file's address decode into known_0 (event sys_clk worst path, 7.94 ns; kept in LUTs at 72c9496). Five runs of 5de2dae were placed (counting seeds 2 and 4 with the shell free, seeds 1 and 3 and the event image with the map) and had not finished routing at landing, after 9,000 to 12,700 s (runs/full/closure_5de2dae.md). Not yet changed: the merge unit's input pick into the fragment FIFO flags (event stripe_clk worst path, 10.38 ns), the MAC's reset copy across the MAC (7.49 ns with one LUT). At e942ade (runs/full/closure_e942ade.md) the runs with the map missed on the SRAM controller's reset through its ready into the variant core and on the packet stage, both changed at f302668, and stripe_clk on labeler multipliers placed far from their channel, held by their channel's box at 4e2c108 (seed 5 at f302668: stripe_clk met). At f302668 the map source's shell-free placement spread the MAC's register file and settings crossing over the die, and every run with that map inherits 9.4 to 10.6 ns sys_clk paths and a 10.92 ns receiver reset into a synchronizer's asynchronous input (runs/full/closure_f302668.md); a map source must be chosen by its shell's timing or placed with the shell's units held together. Routing took 2,700 to 7,400 s a run with five to seven side by side, so only one round of runs fits in a session |
| 2 | Head accuracy: 58.60% of isolated tracks within half a pixel on evaluation seeds in the image, 60.78% with the third attempt, against 90% | Three attempts (profile third moment; track-model fit and a learned end filter; head placed where a hit is most probable from the end choice's confidence and the length). The track model's deposit rise along the track (2.6x) is comparable with its clumping, so the entry end is chosen right only about 68% of the time from the pixels (runs/model/accuracy_attempts.rst, runs/model/accuracy_attempt3.rst). The third attempt is carried into the estimator RTL and the model bit for bit on a branch of its own (unit testbench 25,633 passed, 0 failed; estimator core 153.52 / 147.73 MHz out of context), but not merged into the image: it adds 354 TRELLIS_COMB per estimator core, about 3,200 in the image, while the image does not meet its clocks at 83% of the LUT sites. The model's switch for it is off by default |
| 3 | Units above their size estimates at commit 4776978: stripe channel 6,140 LUT sites (STRIPE 0) against 5,000, of which the labeler about 3,230 against 2,400; estimator core 2,047 against 2,000; merge unit and sort 7,478 against 4,500 (2,500 plus 2,000 for the seam estimator); counting core 3,734 against 3,000 | Three structural passes (runs/stripe/area.md, runs/estimator_core/area.md, runs/merge/area.md, runs/counting/area.md, runs/shell/area.md). The last pass also put independent sums of the estimator core and walk into shared carry chains (248 sites less per channel), which routed worse in the channel box and was taken back (runs/stripe/routability.md) |
| 4 | Out-of-context timing is run on seeds 1 and 2 only, and units missed on one seed without their missed path being changed: the stripe channel at 97c5a80 (111.46 MHz on seed 1, met on both seeds at cd13f53 with 121.92 and 124.61), the MAC core at f302668 (rgmii_rx_clk 165.62 MHz on seed 2) | The channel's seed 1 path at 97c5a80 ran from the labeler's run memory (4.10 ns clock to output without the block RAM's output register) through the label memory's address multiplexer, with the two block RAMs 15 columns apart; it may come back on another seed. The MAC core, which missed on seed 2 at 97c5a80 (159.01 MHz), met on both seeds at 08fe4ee (171.91 and 169.98 MHz) after the register file's write decode changed; after its address decode into known_0 changed at 72c9496 it missed on seed 1 (161.58 MHz; seed 2 171.38), on the register bridge's repeated-command check from the parser's command register, 8 LUT levels and 6.19 ns, a path outside the changed decode. f302668 splits that check into registered 16-bit compares: sys_clk 172.74 and 177.15 MHz; on seed 2 rgmii_rx_clk reached 165.62 MHz on the receive FIFO's full flag (write pointer increment, Gray code and compare, 6.04 ns against 5.99), a path the change does not touch and not changed (runs/ooc/units.md, runs/full/closure_cd13f53.md, runs/full/closure_5de2dae.md, runs/full/closure_e942ade.md) |
| 5 | The pixel ring of 1,024 entries overflows at twice the rated dose (79 blobs in 78 of 10,000 frames, largest distance 1,095) | A 2,048-entry ring gives no overflow in the study (two more EBR per channel, y kept modulo 256); not built, and the device has 19 EBR left |
| 6 | The list-walk queue fills all 16 entries at twice the rated dose, without a loss | The walk offers the estimator its next start only after the last pixel, so each blob costs the estimator's 24 setup cycles (34.9 cycles per blob at 10.9 pixels); an earlier offer would hide most of them and is not built |
| 7 | The event image sends 72.01 MB/s of events at the rated dose, against 80 MB/s; case sustained_event fails on its rate and stays in as a miss | The model and the RTL agree record for record and count 17,990 events a frame for 20,028 electrons placed (10.2% fewer). The run does not tell multiplicity underestimates of touching clusters apart from electrons below the threshold. At 0.0216 electrons per pixel the link carries 80.38 MB/s of events with no loss (runs/tb/sustained_event.md, commit ea70183) |
| 8 | The shell placement is not locked, and no shell map is committed | No counting run meets its clocks (row 1), with the shell free or with a map applied. At cd13f53 the map from the counting image's placement (seed 2, channels free) placed the counting image on seeds 1 and 3 and the event image (seed 3, channels free) with 0 of 14,182 shell cells moved; with the event image's channel boxes it did not legalise in 43 min. The map from the event image's placement (seed 1, which meets every clock) gave counting placements that nextpnr's post-placement validity check rejected at one slice on both seeds: 144 of the map's 368 partners are core flip-flops driven by a shell LUT, and there the counting image's partner has a clock enable that the fixed shell flip-flop in the same slice does not share (runs/full/closure_cd13f53.md). Registering the shell outputs that leave through a LUT would make maps independent of the image; not done. At 5de2dae the map from the counting image's placement (seed 2, shell free) placed the counting image on seeds 1 and 3 and the event image on seed 1, all with the channels free, with 0 of 14,180 shell cells moved; the first event run then failed in router1 on a shell flip-flop whose direct input DI the map had fixed away from its LUT (the packer pairs a LUT with one of its flip-flops by the order of the whole netlist, so the pair differs between images). flow/apply_shell_placement.py now moves such a flip-flop's data to its M input (5ee8fdb) and flow/check_lut_pairs.py stops a run that has one. At e942ade the counting map routed in the event image with 2 inputs moved, and flow/check_ff_inputs.py (f56b275, run by place_route.sh after routing) found every flip-flop's SD in the configuration equal to its data port (56,101 of 56,101) (runs/full/closure_e942ade.md). Routed runs with the map applied: see row 1 |
| 9 | Hold is reported by nextpnr but with zero clock-network delay on ECP5 global nets, so skew is not analysed | nextpnr-ecp5 models no global clock delay; the routed runs of 4776978 report no hold violation under that model (runs/full/counting_routed.md) |
| 10 | The interface budgets rest on assumed board, PHY, SRAM and device figures: the 25 ps DELAYG tap (the RGMII receive slack of 0.18 ns becomes -0.09 ns if the tap is 10% off), 2.2 to 3.2 ns of clock insertion, the PHY's receive and transmit delays on (transmit 0.35 ns each side). MDIO is not driven | No datasheet of this board, PHY or SRAM, and no public figure of the DELAYG tap (Specification, Clocks and resets, Interface timing). nextpnr times no pin path. The PHY's strapping is a board assumption |
| 11 | The receiver has no automatic eye search; lane delays are static settings | Not built |
| 12 | The model produces no timing-dependent losses (label, ring, queue, fragment, sort and FIFO overflows, held swaps, drops during the bank clear, the event ring's drops and held markers; it writes 0 into marker word 8) | The testbench checks those counters against the design's own reports; the studies use their own common-mode rounding (rounded-down mean), not the pipeline's |
| 13 | A delayed copy of an older register command in the same session is executed again | As specified (Host link); refusing a sequence number behind the stored one would close it |
| 14 | Two counting counterexamples (coalesce_same_count, merge_into_write) cannot be reproduced from the device pins; after the request register, merge_into_write no longer shows its fault at unit level either | Four other unit cases catch that fault; the top-level cases drive the nearest pattern |
| 15 | The sensor sides must run at one clock offset: with the two sides at +60 and -45 ppm the counting image lost frame pairing at frame 49 of a full-size run, and the event image's full-size ring case at frame 3,476 | The long runs set both sides to one offset (runs/tb/sustained_counting.md, tests/cases/event_full_size_ring.txt). The pairing rule assumes sides on one sensor clock; sides on separate oscillators are not handled |
| 16 | No planted fault of the fault table is checked by the top-level testbench; 4 of the event core's 17 planted faults are caught only by the core's own ring check, not by the bench | The table's rows are caught by unit tests, pins and lint; the bench's own checks are each seen to fail by `make -C tests/tb faults` |
| 17 | Multiplier use is 115 of 156 (estimate 92); block RAM use is 189 of 208 (estimate 144) | The estimator core uses 7 multipliers and 2 EBR per instance to save LUTs, and the labeler, walk, correction, merge unit and sort moved tables and queues into EBR |
| 18 | The first acquired frame is dropped whole when acquire is set during the bank clear (16.8 ms after configuration or a sys reset) | As specified (Bank clear); a host that waits for the clear loses no frame |
| 19 | Field update: the device's fallback to the golden image after a failed load cannot be simulated; ecpmulti rebuilds the images uncompressed and chains the next-boot addresses through all three images; a RECONFIGURE reply will most likely not reach the host on a board; the flash images were built from small stand-in images, not the full-size bitstreams | No model of the configuration engine; no full-size bitstream meets timing (runs/tb/field_update.md) |
| 20 | nextpnr's HeAP placer does not place the full image (commits 23233f2, 4776978, 5785bf4 and 3caa0b8): its legalization stops on a flip-flop of an estimator core, and with regions on "$nextpnr_CCU2C_1100"; at 3caa0b8 with the channel and sys boxes on a LUT of an estimator core after 10,001 attempts, with `--placer-heap-cell-placement-timeout` 200,000 and 100 alike | Not analysed further; the static placer places every run without the sys boxes |
| 21 | The sys boxes of the floorplan never legalise, and the channel boxes do not on every seed: the counting image's channel boxes legalised on 1 of 4 seeds at 97c5a80 and on 0 of 1 at cd13f53 (seed 2 not within 37 min; 3 of 4 at b6ac4f2), the event image's on every seed tried; with the sys boxes none of 8 did | The static placer's global phase does not see regions; only its strict legaliser tests a site against a cell's region, by a growing random search that rips up other cells (read in the public nextpnr source, a later revision than 0.11.1); the lower and upper channel boxes overlap in rows 30 to 47. `make full` and `make release` leave the channels free, which placed the counting image on every seed tried, so the floorplan's channel bands are not applied in a release; `FLOORPLAN=1` holds them in boxes and `SYS_FLOORPLAN=1` adds the sys boxes (runs/full/closure_b6ac4f2.md, runs/full/closure_97c5a80.md, runs/full/closure_cd13f53.md, runs/full/floorplan_legaliser.md) |
| 22 | Every access in the variant's register window replies status 0, also to writes of read-only words and to unlisted addresses, where the MAC's status table gives 1 | As built in register_file.sv for both images and noted at the window in the interface document; the MAC section's table does not yet give the exception |
| 23 | Line coverage and the netlist smoke case were measured on the counting image only (93.7% at 398e0da; smoke at f6461ca), not since the event image and the field update were added | Not rerun in this landing |
| 24 | `make release` has not been run, and no image has been routed on four seeds | No counting run meets its clocks (row 1) and no shell map is committed (row 8), which `make release` requires; a counting run routes in 45 min to over 2 h beside others (three counting seeds of e942ade with the map routed in 2,694 to 6,763 s; at f302668 one of six counting runs finished before landing) |
| 25 | The routed crossing check failed 2 endpoints on counting seed 1 of b6ac4f2: the left receiver's reset reaches the MAC's settings copy in 8.55 and 8.93 ns against one sys_clk period | The receiver sits at the left edge and the MAC at the right, and the shell was free; the other three routed runs passed (runs/full/closure_b6ac4f2.md). A locked shell must come from a run that passes it |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: pkg, common (crossings), rx, sram, mac, control, shell, pipeline, stripe, merge, variant/counting, variant/event, top; sim/ecp5 holds behavioural models of the ECP5 primitives for simulation only |
| constraints/ | the LPF with every pin, bank and I/O standard |
| model/ | bit-exact C++ model, track generator, studies and their tools |
| murphi/ | the two protocol models |
| tests/ | unit testbenches, the top-level testbench, cases (tests/cases) and the planted-fault table |
| flow/ | synthesis, pack, place and route, reports, locked-shell flow, checks |
| runs/ | run records with their figures |
