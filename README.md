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
`.ci/run`, 16 min 45 s on 15 cores at 027971a, beside six routing runs).

| Command | What it does |
|---|---|
| `make test` | lint of the whole RTL and of the out-of-context wrappers of the two variant cores, document build, model unit tests, every unit testbench, the top-level testbench of both images against the model, the planted-fault table, the locked-shell flow on a small design, synthesis and pack of both images |
| `make model` | both Murphi protocol models and the register-replay model (about 4 minutes), outside CI |
| `make full SEED=n` | full-size synthesis of one image around the separately synthesized shell, placement, routing from the written placement, shell compare against the committed map, bitstream, reports (clock summary, routed crossing check, the 40 worst endpoints of stripe_clk and sys_clk with their routed delays) and placement picture (`VARIANT=counting` or `event`; by default each channel's multipliers and block RAMs are held in its box (`FLOORPLAN=1 FLOORPLAN_KINDS="MULT18X18D DP16KD"`) and the merge unit's multipliers under the merge logic (`MERGE_FLOORPLAN=1`) and the variant core's block RAMs in the row by the SRAM pins (`VARIANT_FLOORPLAN=1`), and image flip-flops with a constant D take it from a LUT of their own (flow/local_constants.py); `FLOORPLAN_KINDS=` holds every cell of a channel, `FLOORPLAN=0` none; `SYS_FLOORPLAN=1` adds the sys boxes, with which no placement has legalised; `SHELL_FLOORPLAN=1` the MAC's block RAMs by the PHY pins; `LOCK_SHELL=0` to leave the shell free; `ROUTER=router1` or `router2`; `ALLOW_FAIL=1` for an exploratory run) |
| `make shell-map RUN=dir NOTE=text` | the shell's cell-to-site map of a routed run, written to constraints/shell_placement.json |
| `make flash-images` | flash image of each variant beside the golden image, with ecpmulti, and its read-back check |
| `make ooc` | out-of-context timing of every unit on two seeds, with a summary table |
| `make release` | every release result from a clean checkout: both images routed side by side around the committed shell map on the committed seed and three others fixed in the Makefile (`RELEASE_SEEDS`), judged by the release rule (flow/release_runs.py: each image meets every clock, hold too, on the committed seed and on at least one other, with 0 shell cells moved); beside the routing, CI's test command, the models, unit timing, the four-state run and the netlist smoke case of both images, line coverage of both images and of their union, the sustained runs; then flash images from the routed bitstreams |

Build output goes to `build/`, which may be a link to a cache folder.

## Status

Figures come from the commits and runs named with them. Every run record is
under `runs/`. The CI figures are from a run of `.ci/run` on a clean clone with
an empty HOME, at the commit named.

### Met

| Item | Figure | Source |
|---|---|---|
| Top-level testbench of the counting image, bit level, against the model | 33 passed, 0 failed | CI trial at 43b3958 |
| Top-level testbench of the event image, every event, marker and packet against the model | 12 passed, 0 failed | CI trial at 43b3958, runs/tb/event_image.md |
| Top-level testbench checks, each seen to fail on a corrupted reference | counting 9 of 9 plants, event 9 of 9 plants, field update 30 of 30 plants and 4 of 4 mutants | runs/tb/event_image.md, runs/tb/field_update.md |
| Line coverage of the RTL by the top-level testbench (counting image) | 93.7% (1,768 of 1,886 lines, 29 cases) | runs/tb/top_level.md, commit 398e0da |
| Unit testbenches, each seen to fail on planted faults | 31,639 checks passed, 0 failed, in 11 units | CI trial at 43b3958 |
| Event core planted faults | 17 of 17 caught (4 of them by the core's own ring check only) | `make -C tests/unit/event faults` at 54e9bc1 |
| Planted-fault table (three RTL rows, one pin constraint, one lint waiver; two rows equivalent) | 5 of 5 caught | CI trial at 43b3958, runs/faults/table_runs.md |
| Bit-exact model unit tests | 63 passed, 0 failed | CI trial at 43b3958 |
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
| Counting image meets every clock at full size with the committed shell map, without `--timing-allow-fail`, 0 of 14,175 shell cells moved (defaults of `make full`) | committed seed 1: stripe_clk 92.20 MHz (90), sys_clk 136.33 MHz (125), rx 127.26 and 129.37 MHz (100), RGMII receive 170.65 MHz (125), reference 166.28 MHz (25); seed 3: 99.16 and 129.94 MHz; seed 6: 96.57 and 126.73 MHz; no hold violation; 709 crossings passed, 0 failed; bitstreams written. Seeds 4 and 5 missed (known issue 1) | runs/full/closure_60157c3.md, commit 60157c3 |
| Event image meets every clock at full size with the committed shell map, without `--timing-allow-fail`, 0 shell cells moved | seed 1: stripe_clk 94.36, sys_clk 133.05 MHz; seed 2: 94.15, 137.17 MHz; rx, RGMII and reference met; no hold violation; 709 crossings passed, 0 failed; bitstreams written | runs/full/closure_60157c3.md, commit 60157c3 |
| Both images fit the LFE5U-85F, placed and routed | counting 70,147 of 83,640 TRELLIS_COMB (83.9%), 58,783 FF; event 68,171 (81.5%), 57,476 FF; each 189 of 208 EBR, 115 of 156 multipliers, 119 I/O; no hold violation in any routed run of 60157c3; earlier figures in the records of 027971a, cd13f53, b6ac4f2 and 97c5a80 | runs/full/closure_60157c3.md |
| Shell placement locked: the committed map (constraints/shell_placement.json, from the placement of e393b63 seed 6) applied at full size, shell compare after routing | 14,175 shell cells, 0 differ, in every routed run with the map: counting seeds 1, 3, 4, 5 and 6 and event seeds 1 and 2 at 60157c3, counting seed 1 at ec25b5e, and the runs of 027971a and 6af9c97 | runs/full/closure_60157c3.md, runs/full/closure_027971a.md |
| Routed clock-crossing check of the full image, seen to fail | 709 crossings passed, 0 failed on every routed run of 60157c3 (seven), ec25b5e, e393b63, 027971a and 6af9c97; counting seed 1 of b6ac4f2, shell free, failed 2 (the left receiver's reset into the MAC's settings copy, 8.55 and 8.93 ns), a shell placement the committed map does not share; self-test 2 passed | runs/full/closure_60157c3.md, runs/full/closure_027971a.md, runs/full/closure_b6ac4f2.md |
| Flip-flop data select (SD) in the routed configuration against each flip-flop's data port, seen to fail | 58,783 of 58,783 on every counting run of 60157c3, 57,476 of 57,476 on both event runs, whose two inputs the map moved from DI to M; one flipped SD gives status 1 | runs/full/closure_60157c3.md, flow/check_ff_inputs.py (f56b275) |

The following table gives the out-of-context timing of each unit against a
target a third faster than its clock, from `make ooc` on the RTL of 97c5a80,
the two variant-core wrappers rerun with their record_marker pin connected
(runs/ooc/units.md), the control unit rerun on the RTL of cd13f53 (flow/ooc.sh,
runs/full/closure_cd13f53.md), the MAC core on that of e393b63
(runs/full/closure_027971a.md), and every unit changed since, rerun with
flow/ooc.sh on the RTL of 43b3958 (runs/ooc/units.md).

| Unit | Target | Achieved, seeds 1 and 2 | Result |
|---|---|---|---|
| receiver core (rx clock) | 133 MHz | 153.99, 160.15 MHz | met |
| stripe sequencer | 120 MHz | 208.77, 195.89 MHz (43b3958) | met |
| stripe channel, STRIPE 0 | 120 MHz | 115.94, 125.22 MHz (43b3958; seed 3 134.75) | missed on seed 1, on the labeler's run memory into the label memory's address, unchanged since 97c5a80 (111.46 there, 121.92 at cd13f53); known issue 4 |
| estimator core | 120 MHz | 149.86, 146.31 MHz (43b3958) | met |
| merge unit | 120 MHz | 135.03, 136.95 MHz | met |
| event sort | 120 MHz | 171.61, 163.72 MHz (43b3958) | met |
| control | 167 MHz | 195.69, 195.50 MHz (cd13f53) | met |
| MAC core | 167 MHz | 173.91, 175.25 MHz (RTL of e393b63; rgmii_rx_clk 189.75, 177.62) | met (f302668: 172.74, 165.62 on rgmii_rx_clk, the receive FIFO's full flag, changed at e393b63) |
| counting core | 167 MHz | 180.05, 182.72 MHz (43b3958) | met |
| event core | 167 MHz | 177.15, 184.57 MHz (43b3958) | met |
| SRAM controller with counting core | 167 MHz | 177.71, 175.13 MHz (43b3958) | met |

The stripe channel at STRIPE 7 reached 126.21 and 128.04 MHz at bc64de6
(runs/stripe/timing.md).

### Not met

The counting image meets every clock with the committed shell map on the
committed seed 1 and on seeds 3 and 6 of 60157c3, and misses on seeds 4
(sys_clk 117.84 MHz) and 5 (stripe_clk 86.81, sys_clk 94.43 MHz); seed 2 was
stopped unrouted to land (runs/full/closure_60157c3.md). The misses are wire
between cells placed apart (the accumulator's loss pipeline on seed 4, the
core's intake counters on seed 5), not logic depth. The closing change was in
the flow: image flip-flops whose D is a constant had been pulled away from
their loads by the placer through the design's one constant net, and now take
the constant from a LUT of their own (flow/local_constants.py); with the same
RTL and seed 1 the counting sys_clk went from 102.50 to 136.33 MHz.

Earlier rounds: the best counting sys_clk before e393b63 was 116.31 MHz
(cd13f53, shell free); maps taken from shell-free placements chosen without
regard to their shell's timing carried 9.4 to 10.6 ns shell paths into every
image (runs/full/closure_e942ade.md, runs/full/closure_f302668.md).

The event image is built from the same source, tested at the top level
against the model event for event, synthesized and packed in CI, and placed
and routed at full size, with the committed shell map on two seeds (above)
and without one on one seed at cd13f53 meeting every clock.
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
| 1 | The counting image meets every clock with the committed map on three of the five routed seeds of 60157c3 (1, 3, 6), not on seeds 4 (sys_clk 117.84 MHz) and 5 (stripe_clk 86.81, sys_clk 94.43 MHz); seed 2 was not routed to the end | Wire between cells placed apart, not logic depth: on seed 4 the accumulator's loss pipeline (retired_excess into loss_low, 2 LUT, 8.20 ns), on seed 5 the record stage's marker flag into the core's intake counters (5 LUT, 10.60 ns) and a correction divider's quotient into its multiplier (no LUT, 11.26 ns). The closing runs needed RTL at the cause of the worst paths (ff42d2a and the merges up to 43b3958), the variant block RAM box (e6a6759) and the constant-D flip-flops on LUTs of their own (60157c3) (runs/full/closure_60157c3.md) |
| 2 | Head accuracy: 58.60% of isolated tracks within half a pixel on evaluation seeds in the image, 60.78% with the third attempt, against 90% | Three attempts (profile third moment; track-model fit and a learned end filter; head placed where a hit is most probable from the end choice's confidence and the length). The track model's deposit rise along the track (2.6x) is comparable with its clumping, so the entry end is chosen right only about 68% of the time from the pixels (runs/model/accuracy_attempts.rst, runs/model/accuracy_attempt3.rst). The third attempt is carried into the estimator RTL and the model bit for bit on a branch of its own (unit testbench 25,633 passed, 0 failed; estimator core 153.52 / 147.73 MHz out of context), but not merged into the image: it adds 354 TRELLIS_COMB per estimator core, about 3,200 in the image, while the image does not meet its clocks at 83% of the LUT sites. The model's switch for it is off by default |
| 3 | Units above their size estimates at commit 4776978: stripe channel 6,140 LUT sites (STRIPE 0) against 5,000, of which the labeler about 3,230 against 2,400; estimator core 2,047 against 2,000; merge unit and sort 7,478 against 4,500 (2,500 plus 2,000 for the seam estimator); counting core 3,734 against 3,000 | Three structural passes (runs/stripe/area.md, runs/estimator_core/area.md, runs/merge/area.md, runs/counting/area.md, runs/shell/area.md). The last pass also put independent sums of the estimator core and walk into shared carry chains (248 sites less per channel), which routed worse in the channel box and was taken back (runs/stripe/routability.md) |
| 4 | Out-of-context timing is run on seeds 1 and 2 only (the stripe channel also on 3), and only the units whose RTL changed were rerun at later commits: every unit changed up to 43b3958, control at cd13f53, the MAC core at e393b63; the receiver core and the merge unit are figures of 97c5a80. The stripe channel misses its 120 MHz on seed 1 at 43b3958 (115.94 MHz; 125.22 and 134.75 on seeds 2 and 3) | The miss is the labeler's run memory output into the label memory's address multiplexer (8.63 ns), the path that missed at 97c5a80 (111.46 MHz) and met at cd13f53 (121.92), unchanged since; in the full device it routed at 9.03 ns at most against 11.11 ns (runs/ooc/units.md). The stripe-to-sys FIFO of the pipeline is not an out-of-context unit |
| 5 | The pixel ring of 1,024 entries overflows at twice the rated dose (79 blobs in 78 of 10,000 frames, largest distance 1,095) | A 2,048-entry ring gives no overflow in the study (two more EBR per channel, y kept modulo 256); not built, and the device has 19 EBR left |
| 6 | The list-walk queue fills all 16 entries at twice the rated dose, without a loss | The walk offers the estimator its next start only after the last pixel, so each blob costs the estimator's 24 setup cycles (34.9 cycles per blob at 10.9 pixels); an earlier offer would hide most of them and is not built |
| 7 | The event image sends 72.01 MB/s of events at the rated dose, against 80 MB/s; case sustained_event fails on its rate and stays in as a miss | The model and the RTL agree record for record and count 17,990 events a frame for 20,028 electrons placed (10.2% fewer). The run does not tell multiplicity underestimates of touching clusters apart from electrons below the threshold. At 0.0216 electrons per pixel the link carries 80.38 MB/s of events with no loss (runs/tb/sustained_event.md, commit ea70183) |
| 8 | The shell map is taken from one placement, chosen by estimated delays before routing, and locks the shell's own paths for both images: with it the register file's address decode into word_write_1 (5 LUT) routed at 7.21 to 8.42 ns (over the sys_clk period on 027971a seeds 1 and 2, where it was not the worst path), and the transmitter's position into pick_now (9 LUT) at up to 7.83 ns | The map (constraints/shell_placement.json, 14,175 shell cells, 372 partners by relation) comes from the placement of e393b63 seed 6, which then met every clock routed; seeds 2 and 3, placed with the MAC's block RAMs by the PHY pins, had longer estimated shell paths (runs/full/closure_027971a.md). The event image takes it with 2 flip-flop data inputs moved from DI to M, checked in the routed configuration. A shell change needs a new map from a new shell-free placement. The shell's 70 flip-flops with a constant D still take it on M from the design's constant net, so the map holds them where that net pulled them in its source placement (flow/local_constants.py leaves the shell alone); at 60157c3 the shell's own sys_clk paths routed at 7.1 to 8.1 ns (address decode into word_write_1, 8.07 ns on seed 5, over the period there) |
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
| 21 | The sys boxes of the floorplan never legalise, and the channel boxes with every cell held legalise on few seeds: 1 of 4 at 97c5a80, 0 of 1 at cd13f53, 3 of 4 at b6ac4f2; with the sys boxes none of 8 did | The static placer's global phase does not see regions; only its strict legaliser tests a site against a cell's region, by a growing random search that rips up other cells (read in the public nextpnr source, a later revision than 0.11.1); the lower and upper channel boxes overlap in rows 30 to 47. Holding only each channel's multipliers and block RAMs (`FLOORPLAN_KINDS="MULT18X18D DP16KD"`, the default of `make full` since 027971a) legalised on every placement tried since f302668 (33 placements, with the MAC block RAM box, the merge multiplier box and the variant block RAM box too) (runs/full/closure_b6ac4f2.md, runs/full/closure_97c5a80.md, runs/full/closure_cd13f53.md, runs/full/floorplan_legaliser.md, runs/full/closure_027971a.md) |
| 22 | Every access in the variant's register window replies status 0, also to writes of read-only words and to unlisted addresses, where the MAC's status table gives 1 | As built in register_file.sv for both images and noted at the window in the interface document; the MAC section's table does not yet give the exception |
| 23 | Line coverage and the netlist smoke case were measured on the counting image only (93.7% at 398e0da; smoke at f6461ca), not since the event image and the field update were added | Not rerun in this landing |
| 24 | `make release` has not been run | It places and routes both images on four seeds with the committed map and stops at the first image that misses a clock; the counting image misses on two of the five seeds routed at 60157c3 (row 1), and each run takes 6,000 to 10,000 s beside seven others |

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
