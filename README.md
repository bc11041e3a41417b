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
| [doc/hot_pixel_list.rst](doc/hot_pixel_list.rst) | design record of the hot-pixel list: the design reviewed before its RTL, its answers to the review and its cost |
| [model/README.md](model/README.md) | the bit-exact C++ model and its case files |

## Build and test

The FPGA tools come with the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046 and Icarus Verilog 13. A C++17
compiler, GNU make, Python 3 and docutils are installed by `.ci/run` when
missing. `make model` installs `rumur` from Debian.

The test command is `make test` (CI runs it as `make -k -j4 -O test` through
`.ci/run`, 22 min 44 s on 15 cores in the release run of d4356cb beside eight
routing runs).

| Command | What it does |
|---|---|
| `make test` | lint of the whole RTL and of the out-of-context wrappers of the two variant cores, document build, model unit tests, every unit testbench, the top-level testbench of both images against the model, the planted-fault table, the locked-shell flow on a small design, synthesis and pack of both images |
| `make model` | both Murphi protocol models and the register-replay model (about 4 minutes), outside CI |
| `make full SEED=n` | full-size synthesis of one image around the separately synthesized shell, placement, routing from the written placement, shell compare against the committed map, bitstream, reports (clock summary, routed crossing check, the 40 worst endpoints of stripe_clk and sys_clk with their routed delays) and placement picture (`VARIANT=counting` or `event`; by default each channel's multipliers and block RAMs are held in its box (`FLOORPLAN=1 FLOORPLAN_KINDS="MULT18X18D DP16KD"`) and the merge unit's multipliers under the merge logic (`MERGE_FLOORPLAN=1`) and the variant core's block RAMs in the row by the SRAM pins (`VARIANT_FLOORPLAN=1`), and image flip-flops with a constant D take it from a LUT of their own (flow/local_constants.py); `FLOORPLAN_KINDS=` holds every cell of a channel, `FLOORPLAN=0` none; `SYS_FLOORPLAN=1` adds the sys boxes, with which no placement has legalised; `SHELL_FLOORPLAN=1` the MAC's block RAMs by the PHY pins; `LOCK_SHELL=0` to leave the shell free; `ROUTER=router1` or `router2`; `ALLOW_FAIL=1` for an exploratory run) |
| `make shell-map-candidates` | four shell-free placements of the counting image and each one's shell paths by estimated delay, to choose a new shell map from |
| `make shell-map RUN=dir NOTE=text` | the shell's cell-to-site map of a placed or routed run, written to constraints/shell_placement.json |
| `make flash-images` | flash image of each variant beside the golden image, with ecpmulti, and its read-back check |
| `make ooc` | out-of-context timing of every unit on two seeds, with a summary table; fails when a run misses its target |
| `make release` | every release result from a clean checkout: both images routed side by side around the committed shell map on the committed seed and three others fixed in the Makefile (`RELEASE_SEEDS`), judged by the release rule (flow/release_runs.py: each image meets every clock, hold too, on the committed seed and on at least one other, with 0 shell cells moved); beside the routing, CI's test command, the models, unit timing, the four-state run and the netlist smoke case of both images, line coverage of both images and of their union, the sustained runs; then flash images from the routed bitstreams |

Build output goes to `build/`, which may be a link to a cache folder.

## Release run of d4356cb: fails the release rule

Commit d4356cb holds the mends of the runs of 2dd87ad and 5ef47b9: the frame
table of 64 entries, answered two cycles after the frame is asked, with the
counting core's marker priority, so every marker carries the timestamp and
scan position of its own frame's start (specification, Event variant, Scan
position and timestamp), and the five mends of 5ef47b9 (labeler frame numbers,
the event sort's lag limit, the merge unit's slot bookkeeping, seam losses at
the rated dose and the MAC's address copy). It also holds the merge unit cut
by 919 TRELLIS_COMB with its ports unchanged cycle for cycle (0211a52,
runs/merge/area_growth.md), which packs the counting image at 72,783
TRELLIS_COMB (87.0%). The shell and its map are those of 2dd87ad.

Its `make release` from a fresh clone (runs/release/1.5.md, from 05:54 UTC)
fails the release rule, so release 1.0 stays the release. The event image
passes it: it met every clock, hold too, on its committed seed 1 and on seeds
3 and 4 (sys_clk 127.08 to 128.97 MHz), and seed 2 missed sys_clk by 0.04 ns
on the frame table's lookup (known issue 41). For the first time since the
mends of 5ef47b9 counting runs finished routing, seeds 1, 2 and 3 after 11,956
to 15,065 s, and each missed one clock: the committed seed 1 sys_clk by 0.04
ns on the same lookup, seed 2 sys_clk on the counting core's drop count (98.48
MHz) and seed 3 stripe_clk by 0.05 ns (known issue 1). Counting seed 4 was
still routing when this README was written, which cannot change the outcome,
so the rule was applied by hand to the run folders. In every finished run 0 of
14,278 shell cells moved, 709 crossings passed and no hold violation was
reported, and both shell netlists equal the map's source. CI's test command
passed in the run (107,659 checks), as did the models, the four-state and
netlist smoke runs of both images and the sustained runs but the one at the
rated event dose (known issue 7).

| Image | Seed | Result |
|---|---|---|
| counting | 1, committed | missed sys_clk: stripe_clk 94.12, sys_clk **124.38** MHz |
| counting | 2 | missed sys_clk: stripe_clk 90.59, sys_clk **98.48** MHz |
| counting | 3 | missed stripe_clk: stripe_clk **89.57**, sys_clk 126.89 MHz |
| counting | 4 | routing not finished: 23,869 of 334,699 arcs left after 15,525 s |
| event | 1, committed | met: stripe_clk 92.33, sys_clk 127.15 MHz |
| event | 2 | missed sys_clk: stripe_clk 97.87, sys_clk **124.46** MHz |
| event | 3 | met: stripe_clk 90.61, sys_clk 128.97 MHz |
| event | 4 | met: stripe_clk 92.60, sys_clk 127.08 MHz |

## Release run of 2dd87ad: not judged

Its `make release` (runs/release/1.4.md) routed the event image on all four
seeds, each meeting every clock, but none of the four counting runs had
finished routing after about 13,700 s (19,271 to 51,229 of about 337,300 arcs
left), so the release rule was not judged.

## Release run of 5ef47b9: not judged

Its `make release` (runs/release/1.3.md) routed the event image on all four
seeds, each meeting every clock, but none of the four counting runs had
finished routing after about 9,600 s when the session ended, so the release
rule was not judged.

## Release run of 17d689c: not made

Commit 17d689c mends four defects of the release 1.1 run's design: the event
sort keeps a token per source and frame lane and holds at most four frames,
reporting a later frame in its marker (word 6 bit 2) instead of giving it an
unreleased frame's lane; the labeler writes a merge join only while the
merged blob's pixels are in the ring, and every list walk ends after as many
reads as the blob has pixels; and a scan strobe that rises with the frame
strobe is resolved to position 0 whichever pin the synchronizer sees first.
The scan rule is counted in the shell, so the shell changed, and the flash
SCK went to sys_clk / 6 with it to close the flash read budget. The shell map
was made again from a shell-free placement.

Its `make release` from a fresh clone (runs/release/1.2.md, 11:37 to 14:11
UTC) fails the release rule, so release 1.0 stays the release. The event image
passes: its committed seed 1 and seed 2 meet every clock, hold too. Every
counting seed missed sys_clk, the committed seed 1 by 0.03 ns, three of the
four on the shell's receive parser, a path that the new map fixes (known issue
32). stripe_clk met on all eight runs. In every routed run 0 of 14,181 shell
cells moved and 709 crossings passed, and both shell netlists equal the map's
source.

| Image | Committed seed 1: stripe_clk (90), sys_clk (125) MHz | Other seeds | Bitstream of seed 1, SHA-256 |
|---|---|---|---|
| counting | 94.25, **124.55** | all missed sys_clk: seed 2 (92.87, 115.63), seed 3 (98.97, 122.79), seed 4 (98.83, 124.29) | none |
| event | 100.87, 129.97 | seed 2 met (95.17, 126.74); seeds 3 and 4 missed sys_clk (122.38, 123.29) | d237bc7b...a531f5 |

## Release 1.1 run: not made

Commit 8030067 added the hot-pixel list of up to 256 pixels per stripe to the
correction units (specification, Correction) on the unchanged shell. Its
`make release` (runs/release/1.1.md) failed the release rule on the counting
image's committed seed 1 (stripe_clk 88.21, sys_clk 105.43 MHz); the event
image passed. The correction unit alone takes 275 TRELLIS_COMB out of context
against 270 at release 1.0 (+1.9%), with 2 block RAMs as before, and both
images keep 189 of 208 block RAMs, also at 17d689c.

## Release 1.0

Release 1.0 is commit 7a41c34, made by `make release` from a fresh clone with
an empty build folder and an empty HOME (runs/release/1.0.md). Both images
pass the release rule: each meets every clock, hold too, without
`--timing-allow-fail`, on its committed seed 1 and on other seeds, around the
committed shell map with 0 of 14,175 shell cells moved and 709 crossings
passed in every routed run.

| Image | Committed seed 1: stripe_clk (90), sys_clk (125) MHz | Other seeds | Bitstream of seed 1, SHA-256 |
|---|---|---|---|
| counting | 92.04, 127.88 | seed 3 met (98.84, 129.57); seed 4 missed sys_clk (119.70); seed 2 stopped unrouted after 7,290 s | 3ac72b9f...3b92d8 |
| event | 94.36, 137.04 | seeds 2, 3 and 4 met (96.22, 136.00; 104.09, 131.89; 102.19, 134.03) | 057bd022...80c122 |

The release does not meet three targets: head accuracy (58.60% within half a
pixel against 90%, after three attempts, known issue 2), the event rate at
the rated dose (72.01 MB/s against 80 in the sustained case, whose point
electrons merge in touching pairs, known issue 7) and the stripe channel's
out-of-context target on seed 1 (115.94 against 120 MHz, known issue 4). Two
of the counting image's four seeds did not meet their clocks (known issue 1).
`make release` ends with status 1 on the event rate.

The count efficiency of release 1.0 is 0.965 events per placed electron on the
track model at the register reset values (THRESHOLD and HIT_LEVEL 20), over
100 full frames at the rated dose, and 0.992 with both at 15 and the common
mode rounded down, the setting on which the estimator's count limits were
tuned (runs/model/electron_accounting.md). The RTL rounds the common mode down
since 043ca37, which gives 0.969 at the reset values. Nearly every electron not counted
sits in a blob of touching tracks whose k was estimated too low; 0.02% fall
below the threshold, and none are lost at stripe edges or to
overflow.

## Status

Figures come from the commits and runs named with them. Every run record is
under `runs/`. The CI figures are from a run of `.ci/run` on a clean clone with
an empty HOME, at the commit named.

### Met

| Item | Figure | Source |
|---|---|---|
| Top-level testbench of the counting image, bit level, against the model | 60 passed, 0 failed, and two known misses: hot_pixel_reset_queued_write (known issue 30) and partial_frame_numbers (known issue 34); sweep_marker_frame_table runs 600 one-row frames over two whole sweeps with every marker's timestamp and scan position checked | CI step of the release run of d4356cb, runs/release/1.5.md; the same at a58000a |
| Top-level testbench of the event image, every event, marker and packet against the model | 40 passed, 0 failed, and two known misses: event_hot_pixel_reset_queued_write (known issue 30) and event_partial_frame_numbers (known issue 34); event_lag_limit_frame_table takes markers up to 13 frame starts after their own frame's start, behind a FIFO of seven-event records, with every timestamp and scan position checked | `make -C tests/tb run` at a58000a; 39 passed, the same misses, in the CI step of the release run of d4356cb (runs/release/1.5.md); runs/tb/event_image.md |
| Top-level testbench checks, each seen to fail on a corrupted reference | counting 11 of 11 plants, event 11 of 11 plants (two on the hot-pixel tables and marker word 6), field update 30 of 30 plants and 4 of 4 mutants | `make -C tests/tb faults` at a0aacf2, runs/tb/event_image.md, runs/tb/field_update.md |
| Line coverage of the RTL by the top-level testbenches | counting 96.9% (2,096 of 2,164 lines), event 97.0% (2,009 of 2,072), both 97.6% (2,253 of 2,308); uncovered lines listed by file | release run of d4356cb, runs/release/1.5.md |
| Unit testbenches, each seen to fail on planted faults | 107,460 checks passed, 0 failed, with the merge unit's late fragment, FRAME_END behind a burst, pixel FIFO burst and seam load cases (merge and sort planted faults 35 of 35), the event sort's lag-limit cases, the labeler's late completion, dropped-after-partial, late loss and quick drop cases, the MAC's LOCAL_IP writes during data frames, the control unit's 64-entry frame table (tag and valid plants caught) and the counting core's marker priority (three plants caught) | CI step of the release run of d4356cb |
| Event core planted faults | 17 of 17 caught (4 of them by the core's own ring check only) | `make -C tests/unit/event faults` at 54e9bc1 |
| Planted-fault table (three RTL rows, one pin constraint, one lint waiver; two rows equivalent) | 5 of 5 caught | release 1.0, runs/faults/table_runs.md |
| Hot-pixel list of up to 256 pixels per stripe in the correction units, within a tenth more logic and no more block RAM, on the unchanged shell | correction unit 275 TRELLIS_COMB against 270 at release 1.0 (+1.9%; 291, +7.8%, with the old rounding kept), 2 DP16KD as before; 189 EBR in each image; shell map and shell netlist unchanged, 0 shell cells moved. At 5ef47b9 the unit takes 311 with a defect mend beside the list (known issue 31) | runs/release/1.1.md, section 2 |
| Bit-exact model unit tests | 82 passed, 0 failed, with the hot-pixel list and the rounded-down common mode on by default | CI step of the release run of d4356cb |
| Murphi models of the fraction protocol and the read-modify-write pipeline; register replay model (`make model`) | no error; 20,023,800 states in 76 s and 6,851,752 states in 172 s; register replay in order passes, the two expected counterexamples found | release run of 2dd87ad, runs/release/1.4.md |
| Touching tracks at the rated dose | 90.24% of blobs get the right k, sum of k 0.9918 of the electrons (threshold and hit level 15, common mode rounded down) | runs/model/touching_evaluation.rst, runs/model/electron_accounting.md |
| Dose study at the rated dose, with the measured executor and estimator costs | no loss in 10,000 frames; work queue tail needs 20.5 entries for one loss in 10^8 frames; walk queue 10 of 16 | runs/model/dose_study.md |
| Counting image at full size and the rated dose, Verilator, 120 frames | 500.28 frames/s, 20.01 fractions/s, every fraction packet equal to the model, no loss in 120 markers | release run of d4356cb, runs/release/1.5.md, runs/tb/sustained_counting.md |
| Event link capacity at full size, Verilator, 24 frames at 0.0216 electrons per pixel | 80.51 MB/s of events (85.15 MB/s on the wire), every event and packet equal to the model, no loss | release run of d4356cb, runs/release/1.5.md |
| No loss up to 20,000 electrons a frame, event image at full size, tracks of the track model, THRESHOLD and HIT_LEVEL 20 | 0.0180 electrons per pixel, 8 frames (18,358 events a frame), and 0.0191, 12 frames (19,425 a frame): no loss of any kind in any marker, every frame equal to the model; in CI, four frames of both doses (event_tracks_dose) | release run of d4356cb, runs/release/1.5.md, runs/tb/seam_dose_cases.md |
| Event ring at the image's size (2^20 entries) outside CI | case event_full_size_ring, 279 ms simulated | runs/tb/event_image.md |
| Field update at the top level: primary region programmed through the register bus, golden region refused, sensor-bus transfer, PROGRAMN with RECONFIGURE | 4 cases passed | runs/tb/field_update.md |
| Flash images of both variants beside the golden image, built with ecpmulti from the release bitstreams (the counting image of release 1.0 is the golden image) | 7 passed, 0 failed; 4 of 4 wrong images caught | release 1.0 |
| Four-state run of the top level in Icarus, both images, sensor clocks running and stopped | 24 control outputs known in 50,000 samples after reset; both planted faults caught in each image | release run of d4356cb, runs/release/1.5.md |
| Smoke case of the top-level testbench on the synthesized netlist of both images (bench parameters, flow/local_constants.py applied) | passed, counting 1.101 ms and event 0.320 ms simulated, primitive plants caught | release run of d4356cb, runs/release/1.5.md |
| Clock constraints against the specified domain table | 6 domains and 2 forwarded sensor clocks equal, in CI (pack stage) | flow/clock_check.py |
| Synthesis and pack of both images from one source | in CI | `make synth pack`, `make synth pack VARIANT=event` |
| Pin and bank plan checked against the package database | 137 pins, 880 checks | tests/unit/pins |
| Every SRAM and RGMII pin path with its register in the I/O cell, routed images | 80 pins, 143 paths in IOLOGIC, 0 from fabric registers, SRAM inputs at 68 DELAYG taps, counting and event seed 1 | runs/release/1.0.md |
| Timing budgets of the SRAM, RGMII, sensor lane, configuration flash and sensor SPI interfaces, assumed figures marked | SRAM read capture slack 1.1 ns each side, turnaround margins 0.5 and 3.5 ns; RGMII receive delay 108 taps from the budget (worst slack 0.18 ns); RGMII transmit 0.35 ns each side with the PHY's transmit delay on; flash read setup 10.83 ns and hold 12.65 ns at sys_clk / 6, MOSI 9.55 ns least; sensor SPI read setup 61.83 ns and hold 12.32 ns, MOSI 47.44 ns each side | Specification, sections Clocks and resets (Interface timing) and Memory interface; commits 5a69ff3, f1fe6ca, 18334a2, 77c69f6 |
| Locked-shell flow on a small design: shell fixed after packing, compare, compare seen to fail | 5 passed, 0 failed, in CI | runs/shell_lock/demo.md |
| Both images meet every clock at full size with the committed shell map, without `--timing-allow-fail`, on the committed seed and at least one other | release 1.0: counting seeds 1 and 3, event seeds 1 to 4; at d4356cb the event image on its committed seed 1 and on seeds 3 and 4 (sys_clk 127.08 to 128.97 MHz; seed 2 missed sys_clk by 0.04 ns), and no counting run (seeds 2 and 3 routed and missed a clock, known issue 1); at 2dd87ad the event image on its committed seed 1 and on seeds 2, 3 and 4 (sys_clk 127.05 to 128.97 MHz), while no counting run had finished routing (known issue 1); at 5ef47b9 the event image on seeds 1 to 4, counting unfinished; at 17d689c the event image only; no hold violation in any routed run | runs/release/1.0.md, runs/release/1.5.md, runs/release/1.4.md, runs/release/1.3.md, runs/release/1.2.md |
| Both images fit the LFE5U-85F, placed and routed | at d4356cb: counting 72,783 of 83,640 TRELLIS_COMB (87.0%), 59,966 FF, placed, routed on seeds 2 and 3 (known issue 1); event 70,700 (84.5%), 58,671 FF, placed and routed; each 192 of 208 EBR, 115 of 156 multipliers | runs/release/1.5.md |
| Shell placement locked: the committed map (constraints/shell_placement.json, from the shell-free placement of 70fd7d4 seed 3) applied at full size, shell compare after routing; both shell netlists equal to the map's source (SHA-256 040ad04b...1e53bc01) | 14,278 shell cells, 0 differ, in every finished routed run of d4356cb (event seeds 1 to 4, counting seeds 2 and 3) and of 2dd87ad (event seeds 1 to 4); the maps of 5ef47b9 (14,288 cells), 17d689c (14,181) and release 1.0 (14,175) in every finished run of those commits | runs/release/1.5.md, runs/release/1.4.md, runs/release/1.3.md, runs/release/1.2.md, runs/release/1.0.md |
| Routed clock-crossing check of the full image, seen to fail | 709 crossings passed, 0 failed on every routed run of release 1.0, of the release 1.1 run, of 17d689c and on the finished runs of 5ef47b9, 2dd87ad and d4356cb; counting seed 1 of b6ac4f2, shell free, failed 2 (the left receiver's reset into the MAC's settings copy), a shell placement the committed map does not share; self-test 2 passed | runs/release/1.5.md, runs/release/1.4.md, runs/release/1.3.md, runs/release/1.0.md, runs/full/closure_b6ac4f2.md |
| Flip-flop data select (SD) in the routed configuration against each flip-flop's data port, seen to fail | 59,966 of 59,966 on the routed counting runs and 58,671 of 58,671 on the four event runs of d4356cb; 58,669 of 58,669 on the event runs of 2dd87ad; 58,633 of 58,633 on the four event runs of 5ef47b9; 58,559 of 58,559 on every routed counting run of 17d689c; one flipped SD gives status 1 | runs/release/1.5.md, runs/release/1.4.md, runs/release/1.3.md, runs/release/1.2.md, flow/check_ff_inputs.py (f56b275) |
| Release rule, seen to fail | passes on release 1.0's eight runs and fails on the release 1.1 run and on the run of 17d689c (counting committed seed missed); fails on the run of d4356cb (counting committed seed missed, applied by hand with one counting run unfinished); not judged at 5ef47b9 and 2dd87ad (routing unfinished); fails on seven wrong tables (committed seed missed, hold, status, unread field, no other seed met, shell cells moved, three runs) and on a round with no runs | tests/unit/release, runs/release/1.0.md |

The following table gives the out-of-context timing of each unit against a
target a third faster than its clock, from `make ooc` in the release run of
d4356cb (runs/release/1.5.md).

| Unit | Target | Achieved, seeds 1 and 2 | TRELLIS_COMB | Result |
|---|---|---|---|---|
| receiver core (rx clock) | 133 MHz | 153.99, 160.15 MHz | 1,506 | met |
| stripe sequencer | 120 MHz | 208.77, 195.89 MHz | 315 | met |
| stripe channel, STRIPE 0 | 120 MHz | 128.44, 127.49 MHz | 6,181 | met |
| correction unit | 120 MHz | 138.18, 138.27 MHz | 311 | met |
| estimator core | 120 MHz | 149.86, 146.31 MHz | 1,985 | met |
| merge unit | 120 MHz | 128.35, 127.37 MHz | 5,962 | met |
| event sort | 120 MHz | 153.19, 143.84 MHz | 3,915 | met |
| control | 167 MHz | 183.35, 173.49 MHz | 1,176 | met |
| MAC core | 167 MHz | 181.65, 178.44 MHz | 2,764 | met |
| counting core | 167 MHz | 176.06, 177.78 MHz | 3,713 | met |
| event core | 167 MHz | 183.32, 183.02 MHz | 1,618 | met |
| SRAM controller with counting core | 167 MHz | 178.19, **164.72** MHz | 3,680 | missed on seed 2 (known issue 40); 176.68, 178.19 MHz and 3,678 at e0c427a |

The stripe channel at STRIPE 7 reached 126.21 and 128.04 MHz at bc64de6
(runs/stripe/timing.md), before the hot-pixel list.

### Not met

At d4356cb, with the mends of 5ef47b9 and 2dd87ad and the smaller merge unit,
the event image meets every clock on its committed seed 1 and on seeds 3 and
4, and the counting image misses one clock on each of its three finished runs,
its committed seed 1 sys_clk by 0.04 ns on the frame table's lookup, so the
release rule fails and no release is made by that run (known issues 1 and 41,
runs/release/1.5.md). At 2dd87ad and 5ef47b9 no counting run finished routing
within the session. At 17d689c the counting image missed sys_clk on every
seed, and with the hot-pixel list alone (8030067) on its committed seed.

Release 1.0 meets every clock of both images on the committed seed and on at
least one other. Its counting image missed sys_clk on seed 4 (119.70 MHz, the
accumulator's loss pipeline) and its seed 2 did not finish routing. The
routing of a placed netlist does not repeat from one run to the next
(runs/release/1.0.md).

The event image sends 72.11 MB/s of events in the sustained case at the rated
dose, not the stated 80 MB/s (known issue 7). Head accuracy is 58.60% in the
image and 60.78% with the third attempt's reach table, against 90% (known
issue 2).

## Known issues

The list is kept in one place: missed targets, failing tests and parts not yet
built, each with its reason.

| # | Issue | Reason or best figure |
|---|---|---|
| 1 | The counting image does not close in three release runs with the mends of 5ef47b9. At d4356cb (72,783 TRELLIS_COMB, 87.0%) seeds 2 and 3 routed and each missed a clock (seed 2 sys_clk 98.48 MHz, seed 3 stripe_clk 89.57 MHz), the committed seed 1 routed and missed sys_clk by 0.04 ns on the frame table's lookup (124.38 MHz, known issue 41), and seed 4 had not finished; at 2dd87ad (88.1%) and 5ef47b9 no run finished routing within the session. At 17d689c it missed sys_clk on every seed (committed seed 1 124.55 MHz), in release 1.0 it met on two of four seeds (1 and 3), at 60157c3 on three of five | Routing congestion at 87% of the LUTs: router1 needs 12,000 s or more, and routing dominates the failing paths (seed 2: the counting core's drop flag, placed at the top of the die, into its total_drops counter by the register read path at the bottom, 6.35 ns on one net; seed 3: the labeler's frame-end path of stripe 0, 8.98 of 11.17 ns). The image grew by 2,311 TRELLIS_COMB with the mends of 5ef47b9, most of them in the merge unit; with the merge unit cut of 0211a52 (919 fewer) two of four runs finished, each reaching a given number of arcs left about a third sooner than the runs of 2dd87ad. router2 turns back after its seventh iteration, and its heatmap at 2dd87ad spreads the overuse over the whole die (runs/release/1.5.md, runs/release/1.4.md, runs/merge/area_growth.md, runs/release/1.3.md, runs/release/1.0.md) |
| 2 | Head accuracy: 58.60% of isolated tracks within half a pixel on evaluation seeds in the image, 60.78% with the third attempt, against 90% | Three attempts (profile third moment; track-model fit and a learned end filter; head placed where a hit is most probable from the end choice's confidence and the length). The track model's deposit rise along the track (2.6x) is comparable with its clumping, so the entry end is chosen right only about 68% of the time from the pixels (runs/model/accuracy_attempts.rst, runs/model/accuracy_attempt3.rst). The third attempt is carried into the estimator RTL and the model bit for bit on a branch of its own (unit testbench 25,633 passed, 0 failed; estimator core 153.52 / 147.73 MHz out of context), but not merged into the image: it adds 354 TRELLIS_COMB per estimator core, about 3,200 in the image, while the image does not meet its clocks at 83% of the LUT sites. The model's switch for it is off by default |
| 3 | Units above their size estimates at commit 4776978: stripe channel 6,140 LUT sites (STRIPE 0) against 5,000, of which the labeler about 3,230 against 2,400; estimator core 2,047 against 2,000; merge unit and sort 7,478 against 4,500 (2,500 plus 2,000 for the seam estimator); counting core 3,734 against 3,000 | Three structural passes (runs/stripe/area.md, runs/estimator_core/area.md, runs/merge/area.md, runs/counting/area.md, runs/shell/area.md). The last pass also put independent sums of the estimator core and walk into shared carry chains (248 sites less per channel), which routed worse in the channel box and was taken back (runs/stripe/routability.md) |
| 4 | Out-of-context timing is run on seeds 1 and 2 only, and the stripe channel's margin over its 120 MHz is small (128.44 and 127.49 MHz at 2dd87ad and 5ef47b9, 125.28 and 125.41 at 17d689c) | Its worst path was from and to the correction unit's tables memory in the runs of the labeler's frame numbering change. At 3b96768 seed 1 gave 116.80 MHz on the same path, so the margin moves with placement. The stripe-to-sys FIFO of the pipeline is not an out-of-context unit (runs/release/1.4.md, runs/release/1.2.md) |
| 5 | The pixel ring of 1,024 entries overflows at twice the rated dose (79 blobs in 78 of 10,000 frames, largest distance 1,095) | A 2,048-entry ring gives no overflow in the study (two more EBR per channel, y kept modulo 256); not built, and the device has 19 EBR left |
| 6 | The list-walk queue fills all 16 entries at twice the rated dose, without a loss | The walk offers the estimator its next start only after the last pixel, so each blob costs the estimator's 24 setup cycles (34.9 cycles per blob at 10.9 pixels); an earlier offer would hide most of them and is not built |
| 7 | The event image sends 72.11 MB/s of events at the rated dose, against 80 MB/s; case sustained_event fails on its rate and stays in as a miss (the release 1.1 run and e850996; 72.01 in release 1.0) | The case places 20,028 point electrons a frame. The electron accounting over 100 frames (runs/model/electron_accounting.md) gives every placed electron one outcome: the case's point electrons are weaker than tracks, so 64% of touching pairs read as one electron. The common mode is rounded down in the RTL since 043ca37, as the estimator's count limits were tuned on it: the track model then counts 0.9689 events per electron at the register reset values (THRESHOLD and HIT_LEVEL 20) and 0.9919 with both at 15, 79.4 MB/s of events. The reset values are shell parameters, so until the shell changes the host writes 15 to both registers (Specification, Dose). At 0.0216 electrons per pixel the link carries 80.51 MB/s of events with no loss |
| 8 | The shell map is taken from one placement, chosen by estimated delays before routing, and locks the shell's own paths for both images | The map (constraints/shell_placement.json, 14,278 shell cells, 312 partners by relation) comes from the shell-free placement of 70fd7d4 seed 3, the one of seeds 2, 3, 5 and 6 whose shell paths had the least estimated excess over the sys_clk period (30 paths, 37.5 ns in all, against 39 to 97 paths; `make shell-map-candidates`), and was not routed before the release run. Routing a candidate takes about two hours. A shell change renames cells far from it, and a carried map failed nextpnr's validity check twice, so a shell change needs a new map from a new shell-free placement (specification, Floorplan). The shell's 70 flip-flops with a constant D take it on M from the design's constant net, so the map holds them where that net pulled them in its source placement (flow/local_constants.py leaves the shell alone) |
| 9 | Hold is reported by nextpnr but with zero clock-network delay on ECP5 global nets, so skew is not analysed | nextpnr-ecp5 models no global clock delay; the routed runs of 4776978 report no hold violation under that model (runs/full/counting_routed.md) |
| 10 | The interface budgets rest on assumed board, PHY, SRAM, flash and device figures: the 25 ps DELAYG tap (the RGMII receive slack of 0.18 ns becomes -0.09 ns if the tap is 10% off), 2.2 to 3.2 ns of clock insertion, the PHY's receive and transmit delays on (transmit 0.35 ns each side). MDIO is not driven | No datasheet of this board, PHY, SRAM or flash, and no public figure of the DELAYG tap or of USRMCLK (Specification, Clocks and resets, Interface timing). nextpnr times no pin path. The PHY's strapping is a board assumption |
| 11 | The receiver has no automatic eye search; lane delays are static settings | Not built |
| 12 | The model produces no timing-dependent losses (label, ring, queue, fragment, sort and FIFO overflows, held swaps, releases at the event sort's lag limit, drops during the bank clear, the event ring's drops and held markers; it writes 0 into marker word 8) | The testbench checks those counters against the design's own reports; the studies use their own common-mode rounding (rounded-down mean), not the pipeline's |
| 13 | A delayed copy of an older register command in the same session is executed again | As specified (Host link); refusing a sequence number behind the stored one would close it |
| 14 | Two counting counterexamples (coalesce_same_count, merge_into_write) cannot be reproduced from the device pins; after the request register, merge_into_write no longer shows its fault at unit level either | Four other unit cases catch that fault; the top-level cases drive the nearest pattern |
| 15 | The sensor sides must run at one clock offset: with the two sides at +60 and -45 ppm the counting image lost frame pairing at frame 49 of a full-size run, and the event image's full-size ring case at frame 3,476 | The long runs set both sides to one offset (runs/tb/sustained_counting.md, tests/cases/event_full_size_ring.txt). The pairing rule assumes sides on one sensor clock; sides on separate oscillators are not handled |
| 16 | No planted fault of the fault table is checked by the top-level testbench; 4 of the event core's 17 planted faults are caught only by the core's own ring check, not by the bench | The table's rows are caught by unit tests, pins and lint; the bench's own checks are each seen to fail by `make -C tests/tb faults` |
| 17 | Multiplier use is 115 of 156 (estimate 92); block RAM use is 192 of 208 (estimate 144) | The estimator core uses 7 multipliers and 2 EBR per instance to save LUTs, and the labeler, walk, correction, merge unit and sort moved tables and queues into EBR; the merge unit's free-index queue took one more at 5ef47b9, and the 64-entry frame table two more at 2dd87ad |
| 18 | The first acquired frame is dropped whole when acquire is set during the bank clear (16.8 ms after configuration or a sys reset) | As specified (Bank clear); a host that waits for the clear loses no frame |
| 19 | Field update: the device's fallback to the golden image after a failed load cannot be simulated; ecpmulti rebuilds the images uncompressed and chains the next-boot addresses through all three images; a RECONFIGURE reply will most likely not reach the host on a board; the bitstreams were not loaded into a device | No model of the configuration engine (runs/tb/field_update.md). The flash images of release 1.0 are built from the release bitstreams (runs/release/1.0.md) |
| 20 | nextpnr's HeAP placer does not place the full image (commits 23233f2, 4776978, 5785bf4 and 3caa0b8): its legalization stops on a flip-flop of an estimator core, and with regions on "$nextpnr_CCU2C_1100"; at 3caa0b8 with the channel and sys boxes on a LUT of an estimator core after 10,001 attempts, with `--placer-heap-cell-placement-timeout` 200,000 and 100 alike | Not analysed further; the static placer places every run without the sys boxes |
| 21 | The sys boxes of the floorplan never legalise, and the channel boxes with every cell held legalise on few seeds: 1 of 4 at 97c5a80, 0 of 1 at cd13f53, 3 of 4 at b6ac4f2; with the sys boxes none of 8 did | The static placer's global phase does not see regions; only its strict legaliser tests a site against a cell's region, by a growing random search that rips up other cells (read in the public nextpnr source, a later revision than 0.11.1); the lower and upper channel boxes overlap in rows 30 to 47. Holding only each channel's multipliers and block RAMs (`FLOORPLAN_KINDS="MULT18X18D DP16KD"`, the default of `make full` since 027971a) legalised on every placement tried since f302668 (33 placements, with the MAC block RAM box, the merge multiplier box and the variant block RAM box too) (runs/full/closure_b6ac4f2.md, runs/full/closure_97c5a80.md, runs/full/closure_cd13f53.md, runs/full/floorplan_legaliser.md, runs/full/closure_027971a.md) |
| 22 | Every access in the variant's register window replies status 0, also to writes of read-only words and to unlisted addresses | As specified (Specification, MAC, and the interface document): the variant core returns no status, so a host reads a window word back to see whether a write took effect |
| 23 | Routing does not repeat: the placements of release 1.0 equal those of 60157c3 byte for byte, but router1 gave other routings and figures (counting seed 1 sys_clk 136.33 then, 127.88 now) | Cause not found; the public nextpnr source hashes router1's arc key on a heap address, but the out-of-context runs repeated exactly. A seed fixes the placement only, so a routed figure is one sample (runs/release/1.0.md) |
| 24 | `make release` ends with status 1 | Release 1.0: the event image's sustained run at the rated dose misses its rate (row 7), every other step passed (runs/release/1.0.md). The run of 17d689c: the release rule, the three sustained runs (they did not link) and the flash images (runs/release/1.2.md). The runs of 5ef47b9 and 2dd87ad: the rated-dose event rate (row 7); at 5ef47b9 also both four-state runs, mended at b02f0a4; the routing, rule and flash images of both had not finished when their sessions ended (runs/release/1.3.md, runs/release/1.4.md). The run of d4356cb: the rated-dose event rate (row 7); the release rule (counting committed seed missed); counting seed 4 and the flash images had not finished when this README was written (runs/release/1.5.md) |
| 25 | Hot-pixel list: the refusal of a write in the first sys_clk cycle after a stripe reset was never produced, and the four newest hot-pixel cases (commit marker, short frame, reset around a queued word, delayed copies) ran in the CI trial at e1c72f6 but not in the release's CI step or coverage runs | The bench accepts either outcome of the first-cycle write, and in both images the write was accepted (doc/test_plan.rst, Hot-pixel list tests). The cases were written while the release of 17d689c routed |
| 26 | The hot-pixel walk is among the worst stripe_clk paths at full size: in the release 1.1 run event seed 3 missed stripe_clk (89.28 MHz) on sequencer.frame_start into a correction unit's tables memory address (11.00 ns, 3 LUT); channel 7's arrive_row reaches channel 4's walk (10.01 to 10.62 ns, the latter on counting seed 1 of 17d689c, which met stripe_clk) | Synthesis moved the walk address register into the block RAM's address register, so its next value, which depends on frame_start from the sequencer, is one net to all eight channels; and the row register of the key compare is equal in the eight channels, so one register serves all. Fix specified (runs/release/1.1.md, section 3) and not built: restart the walk from each channel's registered frame_start and make the compare's row and column own registers of each channel |
| 27 | The golden image of the specification (the counting image of release 1.0, SHA-256 3ac72b9f...3b92d8) cannot be rebuilt byte for byte from committed files, since routing does not repeat (row 23), and its only copy, in a build cache, is gone | No bitstream is committed. `make release` takes it from GOLDEN_BIT when given and otherwise puts the counting image of its own run in its place (flow/release.sh); the run of 17d689c had neither, so no flash image was built |
| 29 | A receive frame under way when the rgmii_rx domain is reset, or when the reset is released, is lost without a count, except one whose start falls in the few cycles before the receive FIFO's write side is released, which is counted in loss total 17 | Found by reading the MAC's receive path, not simulated. The fix is in the shell's MAC and not built |
| 30 | A hot-pixel write that meets a stripe reset in the sys_clk cycle after the register file accepts it can be lost while HOT_PIXEL_STATUS reads 2, and a list word that arrives in the reset's first stripe_clk cycle reaches the stripes, which the testbench's port monitor counts as an error. Case hot_pixel_reset_queued_write fails in both images and stays in as a known miss (design review finding 24) | The register file replies from the crossing's ready in the cycle of the write, but the crossing's start is registered a cycle later, when the reset has already cleared ready, so the write never starts. The fix is in the shell's MAC and not built. Whether a word arriving in the reset's first cycle may be applied is not settled: the hot-pixel design allows it and the monitor's rule does not |
| 31 | The correction unit is 311 TRELLIS_COMB out of context at 2dd87ad and 5ef47b9, 15.2% above the 270 of release 1.0, against the hot-pixel list's target of a tenth more logic | The hot-pixel list itself added 5 (275 at 17d689c, runs/release/1.1.md). The other 36 come from numbering each row and frame-end request with its own frame (a four-entry queue of frame numbers), which mends records that took a dropped frame's number. The block RAMs are unchanged (2) |
| 32 | The shell's receive parser was the worst sys_clk path of six of the eight routed runs of 17d689c (6 to 7 LUT, up to 8.18 ns). Its compares are registered since 030ed87, and no finished run of 5ef47b9 or 2dd87ad shows it among its worst paths. With the map of 2dd87ad the worst sys_clk path of every finished event run is the stripe settings copy's handshake pulse into its toggle, 1 LUT and more than 7 ns of routing (7.75 to 7.87 ns, sys_clk 127.05 to 128.97 MHz, about 2% over the target) | The map was again chosen by estimated delays (known issue 8), and it locks that path's two ends far apart in both images (runs/release/1.4.md, runs/release/1.3.md, runs/release/1.2.md) |
| 34 | A frame whose sync one side's receiver reset discards before the sequencer has paired it gets no frame start, no number and no marker. In case partial_frame_numbers (both images) the right receiver's reset falls 0.9 us after frame 3's sync; the frames after it are numbered one lower than the bench's count of syncs, so the bench's timestamp check fails on frames 6 and 7, and the case stays in as a known miss | Seen in the bench's frame-start log of the event case, not traced in the RTL. The specification (Clocks and resets, reset of one domain) counts frames started during the reset as dropped, but says nothing of a frame whose sync came before it. Whether the lost frame is counted anywhere was not examined |
| 35 | A frame released at the event sort's lag limit (marker word 6 bit 3) loses the counts of the tokens that arrive after its marker, and its late records are counted as sort buffer overflows of a later frame. The merge unit reads a good blob of up to 1,024 pixels twice before its frame's token leaves, which behind frames of two row times can reach the limit | The limit bounds how late the frame-table lookups come (specification, Event variant, Scan position and timestamp). The flag reports the release, not the counts it misses. Not seen in a top-level case after the merge unit's lost blobs were freed unread (5ef47b9) |
| 36 | Seam margins: the merge unit's 32-entry seam pixel FIFOs rest on eight model frames per dose (deepest 12 at 0.0180 and 11 at 0.0191 electrons per pixel, 16 at 0.0286, 21 at 0.0382), with no tail estimate over 10,000 frames; above about twice the rated dose three long walks at once can overflow them (counted). The END of a fragment whose COMPLETE waits behind two or more unprocessed frame ends is abandoned with the wrong frame (the blob is lost and counted) | runs/merge/seam_overload.md, runs/merge/owed_end.md. The sustained track cases at 0.0180 and 0.0191 run only in the release (runs/tb/seam_dose_cases.md) |
| 37 | Labeler limits found while mending its frame numbering: under a sustained flood several frames in a row can find all four frame tags held and lose every blob, counted as label overflows, which the model does not reproduce; the labeler's four-entry request queue and the correction unit's four-entry frame-end queue rest on bounds that were not proven from the sequencer's timing; EDGE, FRAME_START and FRAME_END entries are not counted against the 512-entry work queue | Found by reading the RTL and by the stripe unit cases (specification, Labeling). No top-level case drives these regimes |
| 38 | The receive parser compares bytes up to byte 41 of a command frame with the previous frame's needed length, so a truncated command frame after a frame with an IP length of 24 or less, or of 65,520 or more, can pass the length check | Found by reading rtl/mac/frame_parser.sv when its compares were registered (behaviour unchanged, 0 differences in 24,598 random frames against the previous parser); not simulated as a fault. The fix is in the shell's MAC and not built |
| 39 | Testbench limits: markers are matched to the last frame of their number synced before them, so a marker delayed past a stripe reset can be matched to a later frame of the same number; during LOCAL_IP writes and for 20 us after, the host model accepts the old address; the marker timestamp check allows 2.5 us; the mixed-address and after_sync lateness checks were not seen to fail; the seam overload cases allow late loss counts in up to 12 dark frames after an overloaded frame; the sustained track cases use the plain sensor's noise (6 ADU peak, about 2 ADU rms) rather than the track model's 3 ADU rms; `make -C tests/tb run` reuses a BUILD folder built for the other VARIANT, and then every case fails; no top-level case looks a marker up more than 13 frame starts after its frame's start (sweep_marker_frame_table at most 4, event_held_marker_frame_table 12, event_lag_limit_frame_table 13), so the frame table's entries 14 to 63 starts back are exercised only by the control unit testbench. The event image cannot be driven further while the link runs: a marker at the sort's lag limit waits at most for a stripe-to-sys FIFO full of seven-event records (about 7.4 us at 32 sys_clk cycles a record), and the ring reserve is used up only by a burst of markers of frames not held, which started after the frame at the limit | doc/test_plan.rst |
| 40 | The SRAM controller with the counting core missed its out-of-context target on seed 2 (164.72 MHz against 167, seed 1 178.19) in the release runs of d4356cb and 2dd87ad, on the fraction control; `make ooc` ends with status 1 on such a miss since f970664 | The path ran from the frame end through the sweep start and the swap-held test into the enable of frames_in_fraction (6.07 ns, 5 LUT, 4.78 ns of it routing), through the compare of the saturating count. Mended at 4dad9b0 (the saturating next values registered ahead of the frame end, checked in simulation) and written with the core's saturating adder at e0c427a: 176.68 and 178.19 MHz on seeds 1 and 2 at e0c427a, counting unit testbench 48 passed and top level 60 passed with the two known misses. Not yet in a release run or a full-size layout (runs/release/1.5.md, runs/release/1.4.md) |
| 41 | The frame table's lookup missed sys_clk by 0.04 ns on the counting image's committed seed 1 (124.38 MHz) and on event seed 2 (124.46 MHz) at d4356cb (8.04 ns on both) | The variant core's frame register addresses the table's 64-entry tag memory in distributed RAM in the shell's control unit without a register between, and the tag compare sets the hit register: 8 LUT, 6.20 ns of routing. The same path takes up to 7.93 ns on the other finished runs of both images. A register on the asked frame in the control unit would add a cycle to the answer, a shell change that needs a new map (runs/release/1.5.md) |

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
