# Release run of 5ef47b9

Commit 5ef47b9 mends five defects of the run of 17d689c's design and changes
the shell for two of them, with a new shell map. Its `make release` was run on
2026-12-25 in a fresh clone of that commit, with build/ a new empty folder,
under `env -i` with an empty HOME, from 19:19 UTC. This record was written
while the run was still routing. At 22:22 UTC the event image met every clock, hold too, on its committed seed 1 and on seeds 2, 3 and 4, and none of the four counting runs had finished routing (10,887 to 53,373 of about 337,500 arcs left after about 9,600 s). The release rule was therefore not judged, and release 1.0 stays the release. The routing runs that were still going stop with the session. In every finished run 0 of 14,288 shell cells moved, 709 crossings passed and no hold violation was reported, and both shell netlists equal the new map's source.

| Item | Value |
|---|---|
| commit | 5ef47b99703053861e80ece91338b4cc7bb628c0 |
| tree rtl/ | e6efe46691c1fb37edc750f3ac95a95ca02cd469 |
| tree constraints/ | 9971e4647339a962f20ee7c2f1494b8e15584df6 |
| tree flow/ | 8692c9f25aadb6210e4ea5e5fa9993dbd6eb2535 |
| shell map, SHA-256 | b9eb134d...4874291e (constraints/shell_placement.json, new at a318466) |
| shell netlist of both images, SHA-256 | 8c941bcaa789e2fe3d3aff8e945da5e3fb3e316b74d9f020862e71e7627cb3f5, the map's source |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1 (static placer, router1), Verilator 5.046, Icarus Verilog 13.0, g++ 12.4.0, Python 3.13.5 |

The four-state runs stopped at elaboration in Icarus on one line of
rtl/merge/event_sort.sv (a conditional of two enumeration constants without a
cast). b02f0a4 adds the cast, and its synthesized netlists of both images are
byte for byte those of this run (camera_top.json SHA-256 91164397...8448480
event, eb2e60ca...f1feeedc counting), so the layout below holds for that
commit. Both four-state runs and their planted faults pass at b02f0a4.

## 1 Changes since the run of 17d689c

| Change | Commits | Effect |
|---|---|---|
| labeler and walk: a frame's number and loss counts travel with its entries through the work queue, and the executor numbers a blob from the last frame start it executed | 139e699 | completions that waited behind two later frames no longer take the number of the frame two frame ends later |
| labeler: a frame that dropped a completion holds its frame tag until its sweep ends | 139e699 | the sweep no longer frees open labels of the frame four later |
| correction unit: a row's and a frame end's request carry their own frame's number | f11a1e8 | a frame with no rows that starts while a row is being corrected no longer renames the frame before |
| event sort: the release frame is released at the latest when frame R+12 starts, with marker word 6 bit 3 set | bcee1e3, 37a7557, 292017f, 1b31f67 | markers and records reach the frame table before their entry is overwritten |
| frame table: entries kept across a stripe reset (shell) | aae8d11 | a marker past the stripe-to-sys FIFO at a stripe reset keeps its timestamp and scan position |
| merge unit: a slot is counted, joined and freed in its own frame; a FRAME_END that meets a full FIFO is owed | fc27c9a, cb34a2a | a late fragment no longer wraps the used count, and every frame gets its token after a seam overload |
| merge unit: free pixel-store entries from a queue of indices read ahead; seam pixel FIFOs of 32 entries | 7e77597, 8754ddf | no seam pixel dropped at 0.0180 and 0.0191 electrons per pixel |
| merge unit: an END that meets a full pixel FIFO is owed; a blob already lost or oversized is freed without reading its pixels | be073ca, e5cf7a6 | no pixels carried into another blob after an overload, and a lost blob no longer delays its frame's token past the sort's limit |
| MAC transmit: LOCAL_MAC and LOCAL_IP copied at each frame's start (shell) | 92086ff | a LOCAL_IP write while data leaves no longer gives a frame a wrong IPv4 header checksum |
| receive parser: address and length compares registered in the decode stage (shell) | 030ed87 | the parser's paths into byte_is_mac and frame_long_enough go from 6 and 7 LUT levels to 3 and 4 |
| shell map exported again from a shell-free placement | a318466 | the map's cells follow the changed shell netlist |

Two mends are in the shell. The frame table and the marker lookup live in the
control unit, and the transmitted header is built in the MAC, so neither could
be made outside it. The parser's register stage went in with them, since the
map had to be made again anyway. The map was made as the specification's
Floorplan section says: four shell-free placements of the counting image at
ce067bc (seeds 2 and 3, and 5 and 6 with the MAC's block RAMs by the PHY pins),
each placement's shell paths listed by the placer's estimated delays, and the
map taken from seed 3, which had the fewest shell paths over the sys_clk period
(33, 22.9 ns of excess in all, against 48 to 81 paths and 58.4 to 95.6 ns). A
placement of the same netlist with the new map applied (seed 1) legalised with
0 data inputs moved and all 14,288 cells and 376 partners bound. No placement
with the new map was routed before the release run.

## 2 Logic

The following table gives the images' cells after placement (seed 1).

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| counting | 73,753 of 83,640 (88.2%), 71,442 at 17d689c | 59,940 (58,559) | 190 of 208 | 115 of 156 |
| event | 71,661 of 83,640 (85.7%), 69,435 | 58,633 (57,252) | 190 of 208 | 115 of 156 |

The merge unit grew most: 6,881 TRELLIS_COMB out of context against 5,374, with
one more block RAM for the free-index queue. The event sort takes 3,915
against 3,769, the stripe channel 6,181 against 6,109 and the correction unit
311 against 275.

## 3 Routing runs

Each image was synthesized once and placed and routed on the four seeds of
the Makefile side by side, with the committed shell map and the defaults of
`make full`. The following table gives each clock's achieved frequency in MHz
against its target, from nextpnr's report.

| Image | Seed | stripe_clk (90) | sys_clk (125) | rx_left_clk, rx_right_clk (100) | rgmii_rx_clk (125) | ref_clk (25) | Result |
|---|---|---|---|---|---|---|---|
| counting | 1, committed | | | | | | routing not finished: 34,624 of 337,521 arcs left after 9,670 s |
| counting | 2 | | | | | | routing not finished: 10,887 of 337,378 arcs left after 9,682 s |
| counting | 3 | | | | | | routing not finished: 19,892 of 337,449 arcs left after 9,662 s |
| counting | 4 | | | | | | routing not finished: 53,373 of 337,432 arcs left after 9,703 s |
| event | 1, committed | 100.89 | 141.08 | 118.11, 135.67 | 162.39 | 180.86 | met |
| event | 2 | 98.80 | 137.91 | 122.25, 137.01 | 170.01 | 181.06 | met |
| event | 3 | 99.18 | 140.19 | 116.96, 132.35 | 162.63 | 180.86 | met |
| event | 4 | 92.02 | 129.30 | 122.07, 130.02 | 167.31 | 179.63 | met |

The following table gives the checks of each routed run.

| Image | Seed | Hold violations | Shell cells moved | Crossings | Data selects | Placement | Routing | Bitstream SHA-256 |
|---|---|---|---|---|---|---|---|---|
| event | 1 | 0 | 0 of 14,288 | 709 passed, 0 failed | 58,633 equal, 0 differ | 824 s | 7,225 s | 3107eda462aed0319375c31d1c939d69046b05c54d6b752422d1d6ab8bacb634 |
| event | 2 | 0 | 0 of 14,288 | 709 passed, 0 failed | 58,633 equal, 0 differ | 730 s | 8,094 s | eff36514cf4187f1ab1b53b95ba75db8a2ed87d9a80f4a14ca705506f6292481 |
| event | 3 | 0 | 0 of 14,288 | 709 passed, 0 failed | 58,633 equal, 0 differ | 806 s | 9,601 s | 042e98897b97b8da62b67ea281147058b53f2838791731791e441e9dbc4282f1 |
| event | 4 | 0 | 0 of 14,288 | 709 passed, 0 failed | 58,633 equal, 0 differ | 775 s | 9,368 s | 39560975ab7f84e3ae1764cb40da4d086706c35dc028a21d78fec80408560bfe |

### sys_clk

The receive parser is no longer among the worst sys_clk paths of the event
runs. On seeds 1 to 3 the worst path is the register file's address decode
into the estimator setting register (7.09 to 7.26 ns, 6 LUT), on seed 4 the
event core's generator (7.74 ns, 4 LUT). sys_clk reached 129.30 to 141.08 MHz,
against 122.38 to 129.97 MHz at 17d689c, where two of four event seeds missed.

    event seed 1  7.09 ns  6 LUT  shell.mac.core.registers.address_0 -> shell.mac.core.registers.estimator_1.DI
    event seed 4  7.74 ns  4 LUT  variant.generator_active -> variant.spare_request.M

### stripe_clk

stripe_clk met on all four event runs (92.02 to 100.89 MHz). The worst paths
are the merge unit's pixel FIFO read, pick and fragment FIFO logic and the
labeler's work count and the walk's read count (9.63 to 10.87 ns, 7 to 10 LUT).

    event seed 1  9.63 ns   7 LUT  pipeline.merge.stage_valid -> pipeline.merge.g_input[2].pixel_fifo.read_more.DI
    event seed 4  10.87 ns 10 LUT  pipeline.merge.g_input[7].fragment_fifo.read_pointer -> pipeline.merge.work_ready_q.DI

### Counting image routing

The counting image places 2,311 more TRELLIS_COMB than at 17d689c (73,753, 88.2%
of the device), most of them in the merge unit (1,507 more out of context).
router1 converged far more slowly than at 17d689c: the committed seed had
about 38,700 of 337,500 arcs left after 9,550 s, where the committed seed of
17d689c had 580 left after 6,677 s and finished after 6,754 s. The event
image, 2,092 TRELLIS_COMB smaller, finished its four seeds in 7,225 to 9,601 s.
Whether the counting runs would meet their clocks is not known. The size of
the counting image is the likely limit. Neither a smaller merge unit nor
another router was tried.

## 4 Tests, models and unit timing

The following table gives the other steps of the release run.

| Step | Result | Time |
|---|---|---|
| CI, `.ci/run` | ci: 107,651 passed, 0 failed; units 107,454; top level 58 and 39 passed, with three and two known misses | 1,197 s |
| `make model` | fraction protocol (20,023,800 states in 76 s) and read-modify-write pipeline (6,851,752 states in 172 s): no error; register replay: in_order passes, reordering and bridge_reset fail as expected | 256 s |
| `make ooc` | 24 of 24 runs met their target | 291 s |
| four-state run, counting and event | stopped at elaboration (see above); passed at b02f0a4 | 1 s each |
| netlist smoke, counting and event | passed (1.101 ms and 0.320 ms simulated) | 1,340 s, 1,218 s |
| line coverage, counting | 2,098 of 2,166 lines (96.9%) | 498 s |
| line coverage, event | 2,011 of 2,074 lines (97.0%) | 279 s |
| line coverage, union of both | 2,255 of 2,310 lines (97.6%) | 1 s |
| sustained counting, 120 frames | 500.28 frames/s, 20.01 fractions/s, every fraction packet equal to the model, 0 of 120 markers with a loss | 2,791 s |
| sustained event at the rated dose, 24 frames | **FAIL**, 72.11 MB/s of events against 80, as before; equal to the model, no loss | 596 s |
| sustained event at 0.0216 electrons per pixel, 24 frames | 80.51 MB/s of events, 85.15 MB/s on the wire, equal to the model, no loss | 444 s |
| sustained event tracks at 0.0180 electrons per pixel, 8 frames | 18,358 events a frame, 8 frames equal to the model, no loss | 154 s |
| sustained event tracks at 0.0191 electrons per pixel, 12 frames | 19,425 events a frame, 12 frames equal to the model, no loss | 229 s |
| flash images | not reached when this record was written; they need the counting image of the committed seed | |

The out-of-context figures of `make ooc`, seeds 1 and 2 (MHz):

| Unit | Target | Seed 1 | Seed 2 | TRELLIS_COMB |
|---|---|---|---|---|
| receiver core | 133 | 153.99 | 160.15 | 1,506 |
| stripe sequencer | 120 | 208.77 | 195.89 | 315 |
| stripe channel, STRIPE 0 | 120 | 128.44 | 127.49 | 6,181 |
| correction unit | 120 | 138.18 | 138.27 | 311 |
| estimator core | 120 | 149.86 | 146.31 | 1,985 |
| merge unit | 120 | 125.94 | 133.07 | 6,881 |
| event sort | 120 | 153.19 | 143.84 | 3,915 |
| control | 167 | 196.12 | 194.25 | 1,204 |
| MAC core | 167 | 181.65 | 178.44 | 2,764 |
| counting core | 167 | 180.05 | 182.72 | 3,682 |
| event core | 167 | 177.15 | 184.57 | 1,616 |
| SRAM controller with counting core | 167 | 177.71 | 175.13 | 3,673 |

## 5 Not run or not checked

- The counting image's four routing runs had not finished when this record
  was written, so the release rule, the flash images and the counting image's
  routed checks were not run.
- No placement with the new shell map was routed before the release run, and
  the map was chosen by estimated, not routed, shell delays.
- The routing of a placement does not repeat from run to run.
- nextpnr times no pin path and no clock insertion delay.
- The bitstreams were not loaded into a device.
- No ECO or metal-change script exists for this design, so none is kept.

Placement pictures of seed 1 of each image, from the placed netlist, were
committed with this record at 2764b09 and replaced by those of the run of
2dd87ad (runs/release/1.4.md).
