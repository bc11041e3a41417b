# Release run of 17d689c

Commit 17d689c is the release 1.1 run's design with four defects mended, the
scan strobe rule and the flash clock changed in the shell, and a new shell map.
Its `make release` was run on 2026-12-25 in a fresh clone of that commit, with
build/ a new empty folder, under `env -i` with an empty HOME, from 11:37 to
14:11 UTC. The release rule fails: the event image passes (committed seed 1
and seed 2 meet every clock), but the counting image's committed seed 1 missed
sys_clk by 0.03 ns (124.55 MHz), on a path inside the shell that the new shell
map fixes. No release is made by this run, and release 1.0 stays the release.
On every routed run of both images 0 of 14,181 shell cells moved, 709
crossings passed and no hold violation was reported, and both shell netlists
equal the new map's source.

| Item | Value |
|---|---|
| commit | 17d689c3eef5d71252a705f144c4efb2aa632560 |
| tree rtl/ | 7becfd05eaeb051e03be1fa08316de238df1eb7e |
| tree constraints/ | 17833267a7d689b22590c538c44659a986f422de |
| tree flow/ | 178d7f5ddf260dd721c2ab4866dc9b28b960300f |
| shell map, SHA-256 | 99c35e6f...22865914 (constraints/shell_placement.json, new at 17d689c) |
| shell netlist of both images, SHA-256 | 866a2c7d5205b533c33ab5f266aab90885f669d949b841c8e21bebb199b49e78, the map's source |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1 (static placer, router1), Verilator 5.046, Icarus Verilog 13.0, g++ 12.4.0, Python 3.13.5 |

The commits after 17d689c change documents, tests and this record, and no
file under rtl/, constraints/ or flow/. The sustained bench did not link at
17d689c, so the three sustained runs were made again at e850996, whose only
change is a stub in tests/tb/sustained.cpp (section 4).

## 1 Changes since the release 1.1 run

| Change | Commits | Effect |
|---|---|---|
| event sort: a token kept per source and lane | 12522d2, ad51f89 | a second frame-end token of a source no longer replaces the first, so a partial frame followed by a dropped frame keeps both markers |
| event sort: at most four frames held, from the oldest frame without its marker; a later frame gets a marker with word 6 bit 2 (not held) and no records | 12522d2, ad51f89 | a fifth frame in flight no longer takes the lane of an unreleased frame |
| merge unit: frame number of the seam records and tokens from a counter | f4bc3f8 | its four-entry frame queue dropped a fifth frame start |
| labeler: a merge join is written only while the merged blob's oldest pixel is fewer than 1024 writes old; list walk: at most as many reads as the blob has pixels | 4dcec7c | a join can no longer link entries of a later ring generation into a loop, and every walk ends |
| scan position: a pixel or line strobe seen in the frame strobe's cycle or the next is not counted (shell) | 6a53910 | strobes that rise together are resolved to position 0 in either order |
| flash SCK at sys_clk / 6, 20.8 MHz (shell) | 77c69f6 | the MISO capture closes its budget at the slow end of the assumed figures |
| shell map exported again from a shell-free placement | 17d689c | the map's cells follow the changed shell netlist |

The shell had to change for the scan strobe rule, since the scan position is
counted and used only inside the shell (control unit, frame table and SCAN
register), and the flash clock change was made with it so that the image is
laid out once. A change of the shell's RTL renames cells far from the change,
because the shell is mapped to LUTs as one netlist: 2,661 of the old map's
14,175 cells were missing from the new netlist. Two placements that kept the
old sites for the cells that kept their names failed nextpnr's validity check
after placement (a slice whose kept flip-flops no longer shared their control
set, and a second slice rule), so the map was made as at e393b63. Three
shell-free placements of the counting image (seeds 2, 3 and 6) were made and
the map exported from seed 2, whose rx_left_clk, rx_right_clk and sys_clk had
the highest estimated frequencies before routing (93.68, 114.32 and 95.28 MHz,
against 93.34, 106.33, 70.35 for seed 3 and 82.33, 113.03, 88.98 for seed 6).
No placement with the new map was routed before the release run.

## 2 Logic

The following table gives the images' cells after placement (seed 1).

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| counting | 71,442 of 83,640 (85.4%), 70,315 at the release 1.1 run | 58,559 (59,138) | 189 of 208 | 115 of 156 |
| event | 69,435 of 83,640 (83.0%), 68,254 | 57,252 (57,831) | 189 of 208 | 115 of 156 |

Most of the growth is the event sort's token store: 3,769 TRELLIS_COMB out of
context against 2,892, with 644 fewer flip-flops, since the per-source token
registers became distributed RAM. The labeler's join test and the walk's read
count add 28 TRELLIS_COMB a channel (224 in all).

## 3 Routing runs

Each image was synthesized once and placed and routed on the four seeds of
the Makefile side by side, with the committed shell map and the defaults of
`make full`. The following table gives each clock's achieved frequency in MHz
against its target, from nextpnr's report.

| Image | Seed | stripe_clk (90) | sys_clk (125) | rx_left_clk, rx_right_clk (100) | rgmii_rx_clk (125) | ref_clk (25) | Result |
|---|---|---|---|---|---|---|---|
| counting | 1, committed | 94.25 | **124.55** | 117.86, 129.20 | 161.34 | 198.37 | missed sys_clk |
| counting | 2 | 92.87 | **115.63** | 116.92, 131.10 | 162.60 | 213.81 | missed sys_clk |
| counting | 3 | 98.97 | **122.79** | 115.50, 131.60 | 162.89 | 213.27 | missed sys_clk |
| counting | 4 | 98.83 | **124.29** | 116.90, 129.42 | 165.76 | 216.83 | missed sys_clk |
| event | 1, committed | 100.87 | 129.97 | 120.15, 129.27 | 162.60 | 202.72 | met |
| event | 2 | 95.17 | 126.74 | 114.93, 126.37 | 158.65 | 211.46 | met |
| event | 3 | 100.20 | **122.38** | 115.38, 130.80 | 162.31 | 198.26 | missed sys_clk |
| event | 4 | 91.84 | **123.29** | 116.05, 128.88 | 162.63 | 221.39 | missed sys_clk |

The following table gives the checks of each routed run.

| Image | Seed | Hold violations | Shell cells moved | Crossings | Data selects | Placement | Routing | Bitstream SHA-256 |
|---|---|---|---|---|---|---|---|---|
| counting | 1 | 0 | 0 of 14,181 | 709 passed, 0 failed | 58,559 equal, 0 differ | 1,079 s | 6,754 s | none (timing missed) |
| counting | 2 | 0 | 0 of 14,181 | 709 passed, 0 failed | 58,559 equal, 0 differ | 1,178 s | 5,386 s | none (timing missed) |
| counting | 3 | 0 | 0 of 14,181 | 709 passed, 0 failed | 58,559 equal, 0 differ | 1,071 s | 6,245 s | none (timing missed) |
| counting | 4 | 0 | 0 of 14,181 | 709 passed, 0 failed | 58,559 equal, 0 differ | 1,136 s | 7,390 s | none (timing missed) |
| event | 1 | 0 | 0 of 14,181 | 709 passed, 0 failed | 57,252 equal, 0 differ | 1,177 s | 5,170 s | d237bc7b1a24839af1fb8ce05554349a1d3f46c4b6f20f2f16d85103c6a531f5 |
| event | 2 | 0 | 0 of 14,181 | 709 passed, 0 failed | 57,252 equal, 0 differ | 1,301 s | 6,343 s | af8a020ddffc075e3611340169ef1b951831416cae273f4f6a455084ce10d387 |
| event | 3 | 0 | 0 of 14,181 | 709 passed, 0 failed | 57,252 equal, 0 differ | 1,235 s | 4,802 s | none (timing missed) |
| event | 4 | 0 | 0 of 14,181 | 709 passed, 0 failed | 57,252 equal, 0 differ | 1,268 s | 4,302 s | none (timing missed) |

The release rule's output (flow/release_runs.py decide):

    counting seed 1 (committed): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
    counting seed 2 (other): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
    counting seed 3 (other): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
    counting seed 4 (other): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
    event seed 1 (committed): met
    event seed 2 (other): met
    event seed 3 (other): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
    event seed 4 (other): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
    release rule: FAIL, counting committed seed 1 not met; counting no other seed met

Every run finished routing, counting seed 4 last after 7,390 s, against
10,922 s for the committed counting seed of the release 1.1 run.

### The shell's receive parser

Every routed run has the MAC's frame parser among its worst sys_clk paths,
and it is the worst path of six of the eight, three of the four counting runs
among them. The following lines are from the
routed path lists (flow/path_list.py).

    counting seed 1  8.03 ns  7 LUT  shell.mac.core.parser.byte_data -> shell.mac.core.parser.byte_is_mac.DI
    counting seed 3  8.15 ns  6 LUT  shell.mac.core.parser.byte_position -> shell.mac.core.parser.frame_long_enough.LSR
    counting seed 4  8.05 ns  7 LUT  shell.mac.core.parser.byte_data -> shell.mac.core.parser.byte_is_mac.DI
    event seed 3     8.18 ns  6 LUT  shell.mac.core.parser.byte_data -> shell.mac.core.parser.byte_is_mac.DI
    event seed 4     8.11 ns  7 LUT  shell.mac.core.parser.byte_data -> shell.mac.core.parser.byte_is_mac.DI
    event seed 1     7.70 ns  6 LUT  shell.mac.core.parser.byte_position -> shell.mac.core.parser.frame_long_enough.LSR

These paths lie wholly in the shell, so the map fixes their cells and only the
routing differs between runs. The worst sys_clk paths that the release 1.1
run's record names, with the old map, were in the counting core.
The new map was chosen by the placer's estimate, which does not see these six
and seven LUT paths at 8 ns, and no placement with it was routed before the
release. The counting image's committed seed missed by 0.03 ns on the first,
and seeds 3 and 4 by 0.15 and 0.05 ns on the parser too.
The remaining sys_clk misses are the counting core's drop count (seed 2,
variant.dropped_now into total_drops, 8.45 ns, 3 LUT) and the event core's
generator (seed 4, variant.generator_active into spare_request, 8.12 ns, 4
LUT). The fixes that follow are a map chosen from routed runs of the
shell-free placements, by their routed shell paths, and a register stage in
the parser's address compare, which is a shell change and needs that new map.
Neither was made in this session.

### stripe_clk

stripe_clk met on every run, with 91.84 MHz the least. The worst paths are the
settings copy into channel 0's threshold register (9.67 to 10.89 ns, 2 LUT, a
wire from the shell's new place of the settings crossing), the event sort's
new token pending bits (release_block_next or take_same into token_set's reset,
10.12 and 10.52 ns, 7 LUT), the merge unit's pick logic and, on counting seed 1,
the hot-pixel compare's shared arrive_row into channel 4's walk address (10.62
ns), the path of known issue 26.

## 4 Tests, models and unit timing

The following table gives the other steps of the release run.

| Step | Result | Time |
|---|---|---|
| CI, `.ci/run` | ci: 66,081 passed, 0 failed; units 65,903; top level 50 and 29 | 1,611 s |
| `make model` | fraction protocol and read-modify-write pipeline (6,851,752 states in 203 s): no error; register replay: in_order passes, reordering and bridge_reset fail as expected | 304 s |
| `make ooc` | 23 of 24 runs met their target; the merge unit missed on seed 2 | 430 s |
| four-state run, counting and event | passed | 140 s, 106 s |
| netlist smoke, counting and event | passed | 1,591 s, 1,328 s |
| line coverage, counting | 2,034 of 2,124 lines (95.8%) | 562 s |
| line coverage, event | 1,926 of 2,032 lines (94.8%) | 176 s |
| line coverage, union of both | 2,170 of 2,268 lines (95.7%) | 1 s |
| sustained counting, sustained event, sustained event rate | did not link: the top-level testbench calls a new hook (tb_sorted_word) that the sustained bench did not define | 332 s, 415 s, 0 s |
| flash images | not built: ecpmulti stopped (status 134), because the counting image of the committed seed has no bitstream and no GOLDEN_BIT was given | |

The sustained runs were made again at e850996, which adds the hook's stub to
the sustained bench and changes nothing else, from a fresh clone outside the
release folder:

| Run | Result | Time |
|---|---|---|
| sustained counting, 120 frames | 500.28 frames/s, 20.01 fractions/s, each fraction sent in 40.48 to 40.52 ms, every fraction packet equal to the model, no loss | 3,575 s |
| sustained event at the rated dose, 24 frames | **FAIL**, 72.11 MB/s of events against 80, as in the release 1.1 run; every event packet equal to the model, no loss | 638 s |
| sustained event at 0.0216 electrons per pixel, 24 frames | 80.51 MB/s of events, 85.15 MB/s on the wire, equal to the model, no loss | 624 s |

The CI trial at e1c72f6, on a clean clone with an empty HOME, passed with the
four new hot-pixel cases of each image (ci: 66,087 passed, 0 failed; top level
53 and 32, with one known miss in each image, hot_pixel_reset_queued_write).

The out-of-context figures of `make ooc` at 17d689c, seeds 1 and 2 (MHz):

| Unit | Target | Seed 1 | Seed 2 | TRELLIS_COMB |
|---|---|---|---|---|
| receiver core | 133 | 153.99 | 160.15 | 1,506 |
| stripe sequencer | 120 | 208.77 | 195.89 | 315 |
| stripe channel, STRIPE 0 | 120 | 125.28 | 125.41 | 6,109 |
| correction unit | 120 | 137.84 | 135.89 | 275 |
| estimator core | 120 | 149.86 | 146.31 | 1,985 |
| merge unit | 120 | 128.24 | **119.42** | 5,374 |
| event sort | 120 | 143.82 | 141.88 | 3,769 |
| control | 167 | 186.53 | 198.53 | 1,197 |
| MAC core | 167 | 173.91 | 175.25 | 2,767 |
| counting core | 167 | 180.05 | 182.72 | 3,682 |
| event core | 167 | 177.15 | 184.57 | 1,616 |
| SRAM controller with counting core | 167 | 177.71 | 175.13 | 3,673 |

The merge unit's miss on seed 2 is on the fragment FIFO head into work_first
and work_ready_q (about 10 LUT), which did not change; its frame counter
replaced the frame queue (known issue 31).

## 5 Not run or not checked

- No placement with the new shell map was routed before the release run, and
  the map was chosen by estimated, not routed, shell delays.
- The sustained runs did not run in the release; they were made at e850996.
- The flash images need the counting image of the committed seed, which has
  no bitstream.
- The routing of a placement does not repeat from run to run (known issue 23).
- nextpnr times no pin path and no clock insertion delay (known issue 10).
- The bitstreams were not loaded into a device.

The placement pictures of this run were replaced by those of the run of
5ef47b9 (runs/release/1.3.md).
