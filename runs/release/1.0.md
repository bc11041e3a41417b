# Release 1.0

Release 1.0 is commit 7a41c34. It was made on 2026-12-24 by `make release` in
a fresh clone of that commit, with build/ a new empty folder, run under
`env -i` with an empty HOME, from 12:30:10 to 14:53:17 UTC. Both images pass
the release rule: each meets every clock, hold too, without
`--timing-allow-fail`, on its committed seed (1) and on at least one of the
three other seeds fixed in the Makefile (`RELEASE_SEEDS := 1 2 3 4`), with 0 of
14,175 shell cells moved and 709 crossings passed in every routed run. `make
release` ended with status 1 because one step failed on its target: the event
image's sustained run at the rated dose (72.01 MB/s of events against 80,
section 4). Counting seed 4 missed sys_clk and counting seed 2 was stopped
unrouted; the rule allows both.

| Item | Value |
|---|---|
| commit | 7a41c34dd9f02f1dde63dbb5e4e699293f4060b6 |
| tree rtl/ | 8458469eaa5c8a4308226f34dbe0b7190774b35c |
| tree constraints/ | 67285c49e04f29a0bc537e2828cd2981b120eec9 |
| tree flow/ | ee2928c549d79452930467515960aa27f165a976 |
| shell map, SHA-256 | 6034e1e6...cd9348a31 (constraints/shell_placement.json) |
| shell netlist of both images, SHA-256 | 152d67773893d043ed42d88591d7f7b0b1c16fac12e8d4b69172868865d90f93, the map's source |
| Yosys | 0.69+post (git sha1 v0.69), with `read_slang` |
| nextpnr-ecp5 | 0.11.1, static placer, router1 |
| ecppack, ecpmulti, ecpunpack | Project Trellis of the machine image (no version option) |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 (stable) |
| g++ | 12.4.0 (Debian 12.4.0-5) |
| Python | 3.13.5 |
| rumur | v2025.02.02-1 |

The first attempt, at b92c20e, was stopped after 31 minutes: the sustained
runs' bench did not link, because the field update bench's DPI functions
(tests/tb/field_update.cpp) had not been added to it. 7a41c34 adds that file to
the sustained build. The only other changes since b92c20e are documents and
flow/io_registers.py, a report tool that the release run does not call.

## 1 Routing runs

Each image was synthesized once (flow/synth_joined.sh) and placed and routed on
four seeds side by side (flow/place_route.sh), with the committed shell map and
the defaults of `make full`. The following table gives each clock's achieved
frequency against its target, from nextpnr's report.

| Image | Seed | stripe_clk (90) | sys_clk (125) | rx_left_clk, rx_right_clk (100) | rgmii_rx_clk (125) | ref_clk (25) | Result |
|---|---|---|---|---|---|---|---|
| counting | 1, committed | 92.04 | 127.88 | 125.52, 126.04 | 176.46 | 164.88 | met |
| counting | 2 | - | - | - | - | - | stopped at 7,290 s of routing, 46,607 arcs still on congested wires |
| counting | 3 | 98.84 | 129.57 | 134.35, 127.23 | 170.30 | 164.88 | met |
| counting | 4 | 97.44 | **119.70** | 118.92, 127.40 | 176.15 | 165.45 | missed sys_clk |
| event | 1, committed | 94.36 | 137.04 | 125.08, 131.94 | 175.93 | 166.28 | met |
| event | 2 | 96.22 | 136.00 | 126.82, 129.57 | 168.78 | 166.28 | met |
| event | 3 | 104.09 | 131.89 | 126.90, 122.71 | 168.12 | 166.28 | met |
| event | 4 | 102.19 | 134.03 | 121.51, 122.14 | 175.72 | 166.28 | met |

The following table gives the checks of each routed run. The data select
check compares each flip-flop's SD bit in the routed configuration with its
data port (flow/check_ff_inputs.py).

| Image | Seed | Hold violations | Shell cells moved | Crossings | Data selects | Placement | Routing | Bitstream SHA-256 |
|---|---|---|---|---|---|---|---|---|
| counting | 1 | 0 | 0 of 14,175 | 709 passed, 0 failed | 58,783 equal, 0 differ | 835 s | 7,002 s | 3ac72b9fb65fa1dfa346bdf285340dfcf7f69b2f4f7a644a260c4c818b3b92d8 |
| counting | 2 | - | - | - | - | 805 s | stopped | none |
| counting | 3 | 0 | 0 of 14,175 | 709 passed, 0 failed | 58,783 equal, 0 differ | 901 s | 5,065 s | f6a2e500313f651f9875025e8dbc4f557dd6b8e431390bbbf6c27f03604c3b0e |
| counting | 4 | 0 | 0 of 14,175 | 709 passed, 0 failed | 58,783 equal, 0 differ | 876 s | 5,971 s | none (timing missed) |
| event | 1 | 0 | 0 of 14,175 | 709 passed, 0 failed | 57,476 equal, 0 differ | 753 s | 4,651 s | 057bd022cb5ee659a9c827489abc3fef6254d511018a1d72ca9e84130180c122 |
| event | 2 | 0 | 0 of 14,175 | 709 passed, 0 failed | 57,476 equal, 0 differ | 793 s | 4,195 s | ad468fd664ad7db0bb37181c0a1fa3ab1bd4362c4c43f083c16c0249b60a56eb |
| event | 3 | 0 | 0 of 14,175 | 709 passed, 0 failed | 57,476 equal, 0 differ | 736 s | 4,330 s | 587e1fb27dad75b6e7042580ebfe1e1817b71ef810a90737d9f07f64dfab585b |
| event | 4 | 0 | 0 of 14,175 | 709 passed, 0 failed | 57,476 equal, 0 differ | 724 s | 4,671 s | 2c7ac7d4062c4680f274ac1e70cd3fe228baf876e88b899768679f2e602ec332 |

Utilization is the same on every seed of an image.

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | I/O cells |
|---|---|---|---|---|---|
| counting | 70,147 of 83,640 (83.9%) | 58,783 | 189 of 208 | 115 of 156 | 119 |
| event | 68,171 of 83,640 (81.5%) | 57,476 | 189 of 208 | 115 of 156 | 119 |

The release rule's output (flow/release_runs.py decide):

    counting seed 1 (committed): met
    counting seed 2 (other): not met, clocks unknown; hold unknown; ...
    counting seed 3 (other): met
    counting seed 4 (other): not met, bitstream_sha256 unknown
    event seed 1 (committed): met
    event seed 2 (other): met
    event seed 3 (other): met
    event seed 4 (other): met
    release rule: pass

At 7a41c34 the rule listed only the unknown fields of a run that had any, so
seed 4's line names the missing bitstream and not the sys_clk miss that caused
it. The rule now gives every reason, and on this run's table it reads
"counting seed 4 (other): not met, bitstream_sha256 unknown; flow status 1;
missed sys_clk"; its decision is unchanged.

Counting seed 4 missed on the accumulator's loss pipeline, the path it missed
on at 60157c3 (retired_excess into loss_low, 2 LUT, 8.35 ns, 6.83 ns of it
routing). Counting seed 2 was stopped at 14:51:55 after 7,290 s of routing,
when the other seven runs had ended, because the router still had 46,607
arcs on congested wires and was clearing about 17,000 an hour (60,846 at
4,254 s), so it would have needed close to three more hours. At 60157c3 the
same placement was stopped at 11,037 s. The worst paths of the committed seeds
were the labeler's in stripe_clk (counting 10.59 ns, complete_oldest into
walk_entry's enable, 6 LUT; event 10.54 ns, head_read into sweep_index, 8 LUT)
and the shell's in sys_clk (counting 7.82 ns, the register file's flash write
data into the flash controller's refused flag; event 7.30 ns).

Every SRAM and RGMII pin path of the routed counting and event images of seed
1 has its register in the I/O cell (flow/io_registers.py --require-iologic:
80 pins, 143 paths in IOLOGIC, 0 from fabric registers), and every SRAM data
input has its DELAYG at 68 taps.

## 2 Repeat of the 60157c3 runs

The RTL and the image flow (synth_joined.sh, local_constants.py,
place_route.sh, floorplan.py, apply_shell_placement.py) are unchanged since
60157c3. The synthesized netlists are byte for byte those of 60157c3 (counting
SHA-256 436927b7..., event e575b412...), and so is every placed netlist
compared (counting seeds 1, 3 and 4, event seeds 1 and 2). The routed results
are not.

| Run | 60157c3, stripe_clk and sys_clk | 7a41c34 | router1 checksum, 60157c3 and 7a41c34 |
|---|---|---|---|
| counting seed 1 | 92.20, 136.33 | 92.04, 127.88 | 0x2be124d0, 0x7697bc7e |
| counting seed 3 | 99.16, 129.94 | 98.84, 129.57 | 0x2f1ed695, 0xac6669a8 |
| counting seed 4 | 99.07, 117.84 | 97.44, 119.70 | 0xdcf2186f, 0xfd81b013 |
| event seed 1 | 94.36, 133.05 | 94.36, 137.04 | 0x596efb97, 0x963cb8ba |
| event seed 2 | 94.15, 137.17 | 96.22, 136.00 | 0x3c2ea59e, 0xe3743965 |

On event seed 2 the two routing logs part within the first 1,000 arcs, from
the same placed netlist and the same clock settings (flow/route_clocks.py
applies them in sorted order). The cause was not found. In the public nextpnr
source (a revision that was not compared with 0.11.1) router1's arc key is
hashed on the address of the net's record, which changes with the heap
addresses of each process, but the out-of-context runs, which place and route
in one process, repeated their earlier figures exactly (section 3). A seed
therefore fixes the placement of the full image but not its routing, and each
routed figure is one sample of the router on that placement. Routing with
address randomization off (`setarch -R`) was not tried.

## 3 Tests, models and unit timing

The following table gives the other steps of the release run.

| Step | Result | Time |
|---|---|---|
| CI, `.ci/run` (lint, documents, model tests, unit testbenches, both top-level testbenches, fault table, locked-shell demo, synthesis and pack of both images) | ci: 48,339 passed, 0 failed; units 48,215 (release rule 12); top level 33 and 12 | 1,082 s |
| `make model` | fraction protocol and read-modify-write pipeline: no error (pipeline 6,851,752 states in 181 s); register replay: in_order passes (17,986 states), reordering and bridge_reset fail as expected | 273 s |
| `make ooc` | 21 of 22 runs met their target; stripe channel seed 1 115.94 MHz against 120 | 317 s |
| four-state run, counting and event | both images: 24 control outputs known in 50,000 samples after reset, sensor clocks running and stopped; both planted faults caught in each image | 100 s, 103 s |
| netlist smoke, counting | smoke passed on the netlist of flow/synth.sh with the bench's parameters, 1.101 ms simulated | 1,299 s |
| netlist smoke, event | event_smoke passed on the netlist of flow/synth.sh with the bench's parameters, 0.320 ms simulated | 1,102 s |
| line coverage, counting | 1,997 of 2,089 lines (95.6%), 33 cases passed | 283 s |
| line coverage, event | 1,877 of 1,997 lines (94.0%), 12 cases passed | 155 s |
| line coverage, union of both | 2,133 of 2,233 lines (95.5%) | 0 s |
| sustained counting, 120 frames | 500.28 frames/s, 20.01 fractions/s, 13,108 fraction packets equal to the model, no loss | 2,969 s |
| sustained event at the rated dose, 24 frames | **FAIL**, 72.01 MB/s of events against 80; every event packet equal to the model, no loss | 605 s |
| sustained event at 0.0216 electrons per pixel, 24 frames | 80.38 MB/s of events, 85.01 MB/s on the wire, every packet equal to the model, no loss | 429 s |
| flash images | 7 passed, 0 failed, 4 of 4 wrong images caught | 82 s |

The out-of-context figures of `make ooc` at 7a41c34, seeds 1 and 2 (MHz):

| Unit | Target | Seed 1 | Seed 2 | TRELLIS_COMB |
|---|---|---|---|---|
| receiver core | 133 | 153.99 | 160.15 | 1,506 |
| stripe sequencer | 120 | 208.77 | 195.89 | 315 |
| stripe channel, STRIPE 0 | 120 | **115.94** | 125.22 | 6,078 |
| estimator core | 120 | 149.86 | 146.31 | 1,985 |
| merge unit | 120 | 135.03 | 136.95 | 5,425 |
| event sort | 120 | 161.68 | 157.73 | 2,859 |
| control | 167 | 194.36 | 185.49 | 1,194 |
| MAC core | 167 | 173.91 | 175.25 | 2,767 |
| counting core | 167 | 180.05 | 182.72 | 3,682 |
| event core | 167 | 177.15 | 184.57 | 1,616 |
| SRAM controller with counting core | 167 | 177.71 | 175.13 | 3,673 |

The stripe channel's seed 1 miss is the one of 43b3958, the labeler's run
memory into the label memory's address (known issue 4). Every unit whose RTL
is unchanged since its last record repeated its figures exactly. Two figures
differ from those the README gave before this release. The control unit's RTL changed at 5de2dae, after its run of cd13f53 (195.69 and
195.50 MHz). The event sort's 171.61 and 163.72 MHz were measured at 6a6e5ba,
without the record buffer's collision logic, which 135402a restored before
43b3958; with it the sort reaches 161.68 and 157.73 MHz.

The smoke netlists are written by flow/synth.sh, the synthesis that CI packs,
with the bench's reduced power-up timer, clock window count and fraction
height, and with flow/local_constants.py applied (46 and 30 flip-flops with
constant D 1 and 0 in the counting netlist, 45 and 29 in the event netlist), as
the joined netlist of the full flow has it. They are not the routed netlists.

## 4 Event rate at the rated dose

The sustained event case places 20,028 electrons a frame as points of 150 to
450 ADU spread over at most four pixels, and the model and the RTL agree on
17,990 events a frame, so the link carries 72.01 MB/s. The electron
accounting (runs/model/electron_accounting.md) gives the cause: 0.067 of the
0.102 shortfall is the case's own point electrons, whose touching pairs read as
one electron in 64% of cases, and the track model's own figure is 0.965
events per electron at the register reset values, 0.992 with the common mode
rounded down and THRESHOLD and HIT_LEVEL at 15. The case fails on its rate and
stays in as a listed miss.

## 5 Lines not covered

The following list gives the RTL lines that no case of either image reached
(union of the two runs). Lines are those with a coverage point in Verilator's
line coverage.

    control/flash_controller.sv: 338
    mac/frame_parser.sv: 59
    mac/loss_totals.sv: 164, 166
    mac/mac_receive.sv: 115, 130
    mac/mac_transmit.sv: 297
    mac/register_bridge.sv: 135, 156
    mac/settings_crossing.sv: 140
    merge/event_sort.sv: 757
    merge/merge_unit.sv: 156, 413, 538, 731, 1383, 1398, 1440, 1461, 1466, 1515, 1519, 1522-1523,
      1525, 1534, 1560, 1585-1586, 1713, 1716-1719, 1721, 1724, 1727-1728, 1730-1731, 1734, 1786,
      1830, 1836, 1942, 1953, 1957, 1962
    pipeline/stripe_sequencer.sv: 141, 262
    rx/row_assembler.sv: 118
    rx/rx_lane.sv: 43-44, 136, 151
    stripe/stripe_labeler.sv: 401, 689, 1722-1723, 1725, 1727-1728, 1794, 1806-1807, 1809,
      1812-1813, 1822, 1824, 1828, 1937, 1940, 1945, 1960, 1968, 1970, 1972, 1974
    stripe/stripe_walk.sv: 317, 383
    variant/counting/fraction_accumulator.sv: 358
    variant/counting/variant_core.sv: 493-494, 496-502, 506
    variant/event/variant_core.sv: 585-591, 594

The event image alone also leaves the flash controller's program and erase
paths, the register file's flash and offset table writes and most of the
settings crossing's table states uncovered, which only the counting image's
field update and table cases drive. The coverage report fails below 90%; that
threshold was not seen to fail in this run.

## 6 Flash images

The flash images were built from the release bitstreams of the committed seed
by flow/flash_images.sh. The golden image is the counting image of release 1.0
(seed 1), as the specification states, so the counting flash image holds the
same bitstream as primary and golden image. The four wrong images take the
event image as primary, which differs from the golden image.

| File | Size | SHA-256 |
|---|---|---|
| flash_counting.bin | 16,777,018 bytes | e6f28a1257646dfb976766126859ca4b22626c7adc6a1d2036ba8e37a8e8c6e5 |
| flash_event.bin | 16,777,018 bytes | 0a8e2921377b52830b07baf91f01ac68b52cf41f062f787f4d33c1c5b699c86d |
| primary_counting.bin (field update) | 4,194,304 bytes | 8a777aa1829f1ac8db8e9e4f4684bdc962bdc02b9504a906b42e9aba0cfaa328 |
| primary_event.bin (field update) | 4,194,304 bytes | 89461d3257293168c49aac564778e0b321462e42eb207e229bc4ac79286f9a3f |

Each flash image passed its 32 read-back checks, the two are equal from
0x400000 on, and the golden image at 0x500000, the copy at 0x900000, primary
and golden swapped and the jump address at 0x410000 were each caught. The
first flash_images.sh run on full-size images, before 7a41c34, stopped with an
exception when primary and golden were the same bitstream, because both were
unpacked at once into one file; flow/flash_check.py now unpacks equal images
once.

Placement pictures of seed 1 of each image were committed at 68dfb2c
(runs/release/counting_1.0_routed.png and event_1.0_routed.png) and replaced
by those of the release 1.1 run (runs/release/1.1.md).

## 7 Not run or not checked

- Counting seed 2 was not routed to the end, in this release or at 60157c3.
- The routing did not repeat the 60157c3 figures, and the cause was not
  found.
- nextpnr times no pin path and no clock insertion delay; the interfaces rest
  on the budgets of the specification (known issue 10).
- The bitstreams were not loaded into a device. The fallback to the golden
  image is not simulated.
- The netlist smoke cases ran on the synthesized netlists with bench
  parameters, not on the routed netlists.
