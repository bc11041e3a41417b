# Release run of 2dd87ad

Commit 2dd87ad gives every marker of both images the timestamp and scan
position of its own frame's start, however long it waits for the link. The
frame table in the shell's control unit holds 64 entries instead of 16, and
the counting core starts no fraction packet while a marker is collected or
waits at the head of the stripe-to-sys FIFO, so markers keep up with the
frames during a sweep. The shell changed, so the shell map was made again.
The mends of the run of 5ef47b9 (runs/release/1.3.md) are in this run too.

Its `make release` was run on 2026-12-26 in a fresh clone of that commit, with
build/ a new empty folder, under `env -i` with an empty HOME, from 01:20:57
UTC. The run was still routing when this record was written at 05:35 UTC. By then the event image met every clock, hold too, on its committed seed 1 and on seeds 2, 3 and 4, and none of the four counting runs had finished routing. The release rule was therefore not judged, and release 1.0 stays the release. The routing runs that were still going stop with the session. In every finished run 0 of 14,278 shell cells moved, 709 crossings passed and no hold violation was reported, and both shell netlists equal the new map's source.

| Item | Value |
|---|---|
| commit | 2dd87adca56b1357b10b8e68b292d00476670847 |
| tree rtl/ | de25a49b74b61d9ac2c5e170c7b54b11b5d59803 |
| tree constraints/ | 35fdef2d2a84c35def00907332d94ece96cb03b3 |
| tree flow/ | 8692c9f25aadb6210e4ea5e5fa9993dbd6eb2535 |
| shell map, SHA-256 | 872b8de8...1030b359 (constraints/shell_placement.json, new at c922567) |
| shell netlist of both images, SHA-256 | 040ad04bae7094d8dca5e3d3400d5458947f0080b6133a460043b6ae1e53bc01, the map's source |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1 (static placer, router1), Verilator 5.046, Icarus Verilog 13.0, g++ 12.4.0, Python 3.13.5 |

## 1 Changes since the run of 5ef47b9

| Change | Commits | Effect |
|---|---|---|
| frame table of 64 entries: timestamp and scan in two block RAMs, tags in distributed RAM, valid bits in flip-flops, answer two cycles after the frame is asked (shell) | 2efb501, 70fd7d4 | a lookup is in time up to 63 frame starts after its frame's start, against 15 before |
| event core waits for the frame asked three cycles back | 70fd7d4 | follows the table's two-cycle answer |
| counting core: no fraction packet starts while a marker is collected or waits at the FIFO head | 2efb501 | waiting markers leave one after the other with at most one fraction packet before them, instead of one marker per fraction packet |
| shell map exported again from a shell-free placement | c922567 | the map's cells follow the changed shell netlist |

The lookup's delay is bounded in the specification (Event variant, Scan
position and timestamp): twelve frame starts of the event sort's lag limit
and about 32 us of FIFO and link waits, which is nine more starts of frames
of two row times. The first version of the table (2efb501) kept the tag in
the block RAM. Its four shell-free placements estimated the tag compare from
the block RAM into the counting core's marker registers at 10.90 ns of
sys_clk's 8 ns, so the tags moved into distributed RAM beside it and the
answer into registers (70fd7d4), and the candidates were made again. The map
was taken from seed 3 of the new candidates, which had the fewest shell paths
over the sys_clk period (30, 37.5 ns of excess in all, against 39 to 97 paths
and 48.8 to 146.0 ns). Its worst estimated sys_clk path is the stripe
settings copy's handshake pulse (11.49 ns). No placement with the new map was
routed before the release run.

## 2 Logic

The following table gives the images' cells after placement (seed 1).

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| counting | 73,698 of 83,640 (88.1%), 73,753 at 5ef47b9 | 59,964 (59,940) | 192 of 208 (190) | 115 of 156 |
| event | 71,713 of 83,640 (85.7%), 71,661 | 58,669 (58,633) | 192 of 208 (190) | 115 of 156 |

## 3 Routing runs

Each image was synthesized once and placed and routed on the four seeds of
the Makefile side by side, with the committed shell map and the defaults of
`make full`. The following table gives each clock's achieved frequency in MHz
against its target, from nextpnr's report.

| Image | Seed | stripe_clk (90) | sys_clk (125) | rx_left_clk, rx_right_clk (100) | rgmii_rx_clk (125) | ref_clk (25) | Result |
|---|---|---|---|---|---|---|---|
| counting | 1, committed | | | | | | routing not finished: 19,271 of 337,384 arcs left after 13,690 s |
| counting | 2 | | | | | | routing not finished: 51,229 of 337,261 arcs left after 13,775 s |
| counting | 3 | | | | | | routing not finished: 29,903 of 337,389 arcs left after 13,759 s |
| counting | 4 | | | | | | routing not finished: 28,952 of 337,285 arcs left after 13,821 s |
| event | 1, committed | 94.90 | 127.05 | 130.19, 118.95 | 166.50 | 236.97 | met |
| event | 2 | 92.11 | 128.97 | 132.61, 118.33 | 161.26 | 228.73 | met |
| event | 3 | 97.47 | 127.31 | 134.73, 121.82 | 165.78 | 240.67 | met |
| event | 4 | 97.34 | 127.08 | 131.72, 123.55 | 161.42 | 238.27 | met |

The following table gives the checks of each routed run.

| Image | Seed | Hold violations | Shell cells moved | Crossings | Data selects | Placement | Routing | Bitstream SHA-256 |
|---|---|---|---|---|---|---|---|---|
| event | 1 | 0 | 0 of 14,278 | 709 passed, 0 failed | 58,669 equal, 0 differ | 839 s | 13,678 s | 7e1dc91d27bd26edf16ca178afa44474b56a2813d9d83e17b3040145d02ea102 |
| event | 2 | 0 | 0 of 14,278 | 709 passed, 0 failed | 58,669 equal, 0 differ | 953 s | 9,971 s | b5c38c4e9fe265146edf98b00667c82292f3cfe473a2bdbbf31858e6cc602cc5 |
| event | 3 | 0 | 0 of 14,278 | 709 passed, 0 failed | 58,669 equal, 0 differ | 842 s | 8,877 s | 2abb04a068d34a11f4ba9bd3758fe52ef101cd84764ad2cbef98ed8a362c12bd |
| event | 4 | 0 | 0 of 14,278 | 709 passed, 0 failed | 58,669 equal, 0 differ | 871 s | 11,664 s | 3e3f5652b908f3fedc88aa6933cb64433bf41b7103240d98cb1f96a7ce0fe42e |

### sys_clk

The worst sys_clk path of every finished event run is a shell path that the
new map holds far apart: the handshake of the stripe settings copy, pulse
into toggle or toggle onward (7.75 to 7.87 ns, 1 LUT, more than 7 ns of it
routing), the path the map's source placement estimated at 11.49 ns. It
leaves sys_clk about 2% over its target (127.05 to 128.97 MHz), against 129.30 to 141.08 MHz with the map
of 5ef47b9, and it is the same in both images, since the map locks it.

### stripe_clk

stripe_clk met on the four event runs (92.11 to 97.47 MHz). The worst paths
are the merge unit's pixel FIFO read, the correction unit's hot-pixel walk
across stripes and the event sort's token memory (10.26 to 10.86 ns).

### Counting image routing

The counting image places 73,698 TRELLIS_COMB (88.1%). router1 converged about
as slowly as at 5ef47b9: the four runs still had 19,271 to 51,229 of about 337,300 arcs left after about 13,700 s when this record was
written (at 5ef47b9, 10,887 to 53,373 after about 9,600 s). A router2 run on the placement of seed 1, with its congestion
heatmap written, turned back after its seventh iteration as in earlier
records, and its heatmap spread the overuse over the whole die, with no
region that holds most of it. The constant nets took less than 1% of the
overused wires. The size of the image is the limit.

### Trial of the smaller merge unit

After this run the merge unit was cut by 919 TRELLIS_COMB with its ports
unchanged cycle for cycle (0211a52, runs/merge/area_growth.md). The counting
image of 0211a52 was synthesized and placed on seeds 1 and 3 with the defaults
of `make full` (flow/synth_joined.sh, flow/place_route.sh) beside this run, at
72,783 TRELLIS_COMB (87.0%). After 5,783 s of routing its two runs had 52,850
and 45,651 arcs left, against 54,422 to 84,450 for the four counting runs of
this release at the same time. They had not finished when this record was
written and stop with the session.

## 4 Tests, models and unit timing

The following table gives the other steps of the release run.

| Step | Result | Time |
|---|---|---|
| CI, `.ci/run` | ci: 107,659 passed, 0 failed; units 107,460; top level 60 and 39 passed, with two known misses each | 1,309 s |
| `make model` | fraction protocol and read-modify-write pipeline (6,851,752 states in 172 s): no error; register replay: in_order passes, reordering and bridge_reset fail as expected | 256 s |
| `make ooc` | 23 of 24 runs met their target; the SRAM controller with the counting core missed on seed 2 (164.72 MHz against 167) | 317 s |
| four-state run, counting and event | passed, every planted fault caught | 84 s, 77 s |
| netlist smoke, counting and event | passed (1.101 ms simulated in the counting image), primitive plants caught | 1,261 s, 1,166 s |
| line coverage, counting | 2,099 of 2,167 lines (96.9%) | 555 s |
| line coverage, event | 2,012 of 2,075 lines (97.0%) | 296 s |
| line coverage, union of both | 2,256 of 2,311 lines (97.6%) | 0 s |
| sustained counting, 120 frames | 500.28 frames/s, 20.01 fractions/s, 0 of 120 markers with a loss | 2,875 s |
| sustained event at the rated dose, 24 frames | **FAIL**, 72.11 MB/s of events against 80, as before | 584 s |
| sustained event at 0.0216 electrons per pixel, 24 frames | 80.51 MB/s of events, 85.15 MB/s on the wire | 459 s |
| sustained event tracks at 0.0180 electrons per pixel, 8 frames | 18,358 events a frame, no loss | 158 s |
| sustained event tracks at 0.0191 electrons per pixel, 12 frames | 19,425 events a frame, no loss | 238 s |
| flash images | not reached: they need the counting image of the committed seed | |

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
| control | 167 | 183.35 | 173.49 | 1,176 |
| MAC core | 167 | 181.65 | 178.44 | 2,764 |
| counting core | 167 | 176.06 | 177.78 | 3,713 |
| event core | 167 | 183.32 | 183.02 | 1,618 |
| SRAM controller with counting core | 167 | 178.19 | **164.72** | 3,680 |

The miss is on the fraction control, from the frame end through the sweep
start and the swap-held test into the enable of frames_in_fraction (6.07 ns,
5 LUT, 4.78 ns of it routing). That logic did not change in this run; the
counting core as a whole reached 176.06 and 177.78 MHz, and at 5ef47b9 the
same wrapper reached 177.71 and 175.13 MHz.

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
committed with this record at d4356cb and replaced by those of the run of
d4356cb (runs/release/1.5.md).
