# Release run of d4356cb

Commit d4356cb holds the mends of the runs of 2dd87ad and 5ef47b9 (frame
table of 64 entries, the counting core's marker priority, the labeler's frame
numbers, the event sort's lag limit, the merge unit's slot bookkeeping, seam
losses at the rated dose and the MAC's address copy) and the merge unit cut by
919 TRELLIS_COMB with its ports unchanged cycle for cycle (0211a52,
runs/merge/area_growth.md). The shell netlist and the shell map are those of
2dd87ad.

Its `make release` was run on 2026-12-26 in a fresh clone of that commit, with
build/ a new empty folder, under `env -i` with an empty HOME, from 05:54:02
UTC. The release rule fails: the counting image's committed seed 1 missed
sys_clk by 0.04 ns (124.38 MHz) and neither of its other finished runs met.
The event image passes it, meeting every clock, hold too, on its committed
seed 1 and on seeds 3 and 4. Counting seed 4 was still routing when this
record was written at 10:40 UTC and stops with the session; its result cannot
change the rule's outcome, so the rule was applied by hand
(flow/release_runs.py collect and decide) to the eight run folders as they
stood. Release 1.0 stays the release. In every finished run 0 of 14,278 shell
cells moved, 709 crossings passed and no hold violation was reported, and both
shell netlists equal the map's source.

| Item | Value |
|---|---|
| commit | d4356cb3ebdcfab84bbe62a510911da9736ac6a6 |
| tree rtl/ | bb8ed311e2bcdf18c79d06d04844f8af3bc9cd7f |
| tree constraints/ | 35fdef2d2a84c35def00907332d94ece96cb03b3 |
| tree flow/ | 5de1e202ee40b703892de2e5d961a7c414e4b735 |
| shell map, SHA-256 | 872b8de8...1030b359 (constraints/shell_placement.json, from c922567) |
| shell netlist of both images, SHA-256 | 040ad04bae7094d8dca5e3d3400d5458947f0080b6133a460043b6ae1e53bc01, the map's source |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1 (static placer, router1), Verilator 5.046, Icarus Verilog 13.0, g++ 12.4.0, Python 3.13.5 |

## 1 Logic

The following table gives the images' cells after placement (seed 1).

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| counting | 72,783 of 83,640 (87.0%), 73,698 at 2dd87ad | 59,966 (59,964) | 192 of 208 (192) | 115 of 156 |
| event | 70,700 of 83,640 (84.5%), 71,713 | 58,671 (58,669) | 192 of 208 (192) | 115 of 156 |

## 2 Routing runs

Each image was synthesized once and placed and routed on the four seeds of
the Makefile side by side, with the committed shell map and the defaults of
`make full`. The following table gives each clock's achieved frequency in MHz
against its target, from nextpnr's report.

| Image | Seed | stripe_clk (90) | sys_clk (125) | rx_left_clk, rx_right_clk (100) | rgmii_rx_clk (125) | ref_clk (25) | Result |
|---|---|---|---|---|---|---|---|
| counting | 1, committed | 94.12 | **124.38** | 123.53, 123.73 | 160.75 | 229.83 | missed sys_clk |
| counting | 2 | 90.59 | **98.48** | 120.61, 119.67 | 161.76 | 226.30 | missed sys_clk |
| counting | 3 | **89.57** | 126.89 | 121.11, 121.02 | 168.83 | 226.55 | missed stripe_clk |
| counting | 4 | | | | | | routing not finished: 23,869 of 334,699 arcs left after 15,525 s |
| event | 1, committed | 92.33 | 127.15 | 123.75, 122.13 | 158.50 | 236.35 | met |
| event | 2 | 97.87 | **124.46** | 128.12, 123.84 | 165.98 | 233.32 | missed sys_clk |
| event | 3 | 90.61 | 128.97 | 123.84, 121.01 | 161.73 | 228.26 | met |
| event | 4 | 92.60 | 127.08 | 123.98, 122.80 | 161.68 | 233.81 | met |

The following table gives the checks of each routed run.

| Image | Seed | Hold violations | Shell cells moved | Crossings | Data selects | Placement | Routing | Bitstream SHA-256 |
|---|---|---|---|---|---|---|---|---|
| counting | 1 | 0 | 0 of 14,278 | 709 passed, 0 failed | 59,966 equal, 0 differ | 1,113 s | 15,065 s | none (timing missed) |
| counting | 2 | 0 | 0 of 14,278 | 709 passed, 0 failed | 59,966 equal, 0 differ | 1,019 s | 11,956 s | none (timing missed) |
| counting | 3 | 0 | 0 of 14,278 | 709 passed, 0 failed | 59,966 equal, 0 differ | 1,018 s | 12,392 s | none (timing missed) |
| event | 1 | 0 | 0 of 14,278 | 709 passed, 0 failed | 58,671 equal, 0 differ | 1,033 s | 6,869 s | 2a981988ab0561c91c66f3013687b0d79af4023194a31f2e003b8be3e4a0fb07 |
| event | 2 | 0 | 0 of 14,278 | 709 passed, 0 failed | 58,671 equal, 0 differ | 956 s | 5,831 s | none (timing missed) |
| event | 3 | 0 | 0 of 14,278 | 709 passed, 0 failed | 58,671 equal, 0 differ | 858 s | 6,407 s | 0505cfdacee940861d8798d90992b60c3889ef2e8d19dbbd975916d49c35c26b |
| event | 4 | 0 | 0 of 14,278 | 709 passed, 0 failed | 58,671 equal, 0 differ | 1,008 s | 8,990 s | 198e9e4cb6179646a92a29f0e10a4995f433a5fff6b123e50ffe7e03b6569f7d |

### Counting image

For the first time since the mends of 5ef47b9 counting runs finished routing:
seeds 2, 3 and 1 after 11,956 s, 12,392 s and 15,065 s. Each missed one
clock:

- Seed 1, the committed seed, missed sys_clk by 0.04 ns (124.38 MHz) on the
  frame table's lookup. The marker's frame register of the counting core,
  placed at (88, 11), addresses the table's tag memory in distributed RAM in
  the shell's control unit, and the tag compare sets the hit register at
  (106, 15): 8.04 ns, 8 LUT, 6.20 ns of it routing. stripe_clk met (94.12
  MHz).
- Seed 2 missed sys_clk by 2.15 ns (98.48 MHz). The drop flag of the counting
  core's intake, placed at (41, 80), feeds the 32-bit total_drops counter at
  (99, 5) to (103, 5) beside the register read path, and the net between them
  takes 6.35 ns (10.15 ns in all, 7.27 ns of it routing).
- Seed 3 missed stripe_clk by 0.05 ns (89.57 MHz) on the labeler's
  frame-end path of stripe 0, oldest completion into end_id (11.17 ns, 8.98
  ns of it routing).

The worst stripe_clk paths of the three runs are mostly labeler paths (the
worst 10.63 to 10.90 ns by flow/path_list.py), and routing takes about three
quarters of every failing path. Seed 4 had 23,869 of 334,699 arcs left after 15,525 s.

The release rule applied by hand to the run folders:

```
counting seed 1 (committed): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
counting seed 2 (other): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
counting seed 3 (other): not met, bitstream_sha256 unknown; flow status 1; missed stripe_clk
counting seed 4 (other): not met, status unknown; clocks unknown; ...
event seed 1 (committed): met
event seed 2 (other): not met, bitstream_sha256 unknown; flow status 1; missed sys_clk
event seed 3 (other): met
event seed 4 (other): met
release rule: FAIL, counting committed seed 1 not met; counting no other seed met
```

router1 converged faster than at 2dd87ad: at 5,800 s the four runs had
41,164 to 66,354 arcs left, against 52,808 to 80,790 at 6,000 s for 2dd87ad,
whose best run still had 22,663 left after 13,500 s.

### Event image

The event image met every clock, hold too, on its committed seed 1 and on
seeds 3 and 4 (sys_clk 127.08 to 128.97 MHz), and routed in 5,831 to 8,990 s
against 8,877 to 13,678 s at 2dd87ad. Seed 2 missed sys_clk by 0.04 ns
(124.46 MHz) on the frame table's lookup: the event core's FIFO word register
addresses the tag memory in distributed RAM in the shell's control unit, and
the tag compare sets the hit register (8.04 ns, 8 LUT, 6.20 ns of it
routing). The same path is 7.59 and 7.73 ns on seeds 1 and 4, and it is the path on
which the counting image's committed seed missed. The other worst
sys_clk paths are the stripe settings copy's handshake, as at 2dd87ad (7.76
to 7.88 ns, 1 LUT). stripe_clk met on all four (90.61 to 97.87 MHz); its worst
paths are the settings copy into the correction units' threshold floor, the
event sort's buffer read and the labeler (10.22 to 11.04 ns).

## 3 Tests, models and unit timing

The following table gives the other steps of the release run.

| Step | Result | Time |
|---|---|---|
| CI, `.ci/run` | ci: 107,659 passed, 0 failed; units 107,460; top level 60 and 39 passed, with two known misses each | 1,364 s |
| `make model` | fraction protocol (20,023,800 states) and read-modify-write pipeline (6,851,752 states): no error; register replay: in_order passes, reordering and bridge_reset fail as expected | 264 s |
| `make ooc` | 23 of 24 runs met their target; the SRAM controller with the counting core missed on seed 2 (164.72 MHz against 167), as at 2dd87ad; the script of this commit still ended with status 0 on a miss | 334 s |
| four-state run, counting and event | passed, every planted fault caught | 95 s, 96 s |
| netlist smoke, counting and event | passed (1.101 ms and 0.320 ms simulated), primitive plants caught | 1,481 s, 1,273 s |
| line coverage, counting | 2,096 of 2,164 lines (96.9%) | 602 s |
| line coverage, event | 2,009 of 2,072 lines (97.0%) | 298 s |
| line coverage, union of both | 2,253 of 2,308 lines (97.6%) | 0 s |
| sustained counting, 120 frames | 500.28 frames/s, 20.01 fractions/s, 0 of 120 markers with a loss | 3,118 s |
| sustained event at the rated dose, 24 frames | **FAIL**, 72.11 MB/s of events against 80, as before | 695 s |
| sustained event at 0.0216 electrons per pixel, 24 frames | 80.51 MB/s of events, 85.15 MB/s on the wire | 464 s |
| sustained event tracks at 0.0180 electrons per pixel, 8 frames | 18,358 events a frame, no loss | 158 s |
| sustained event tracks at 0.0191 electrons per pixel, 12 frames | 19,425 events a frame, no loss | 242 s |
| flash images | not reached: they need the counting image of the committed seed | |

The out-of-context figures are those of 2dd87ad (runs/release/1.4.md) for
every unit but the merge unit, which reached 128.35 and 127.37 MHz at 5,962
TRELLIS_COMB. The SRAM controller's miss is on the fraction control (frame
end, sweep start, swap-held test, enable of frames_in_fraction). After this
run `make ooc` was changed to end with status 1 on a missed target (f970664).

## 4 Not run or not checked

- Counting seed 4 had not finished routing when this record was written, so
  its checks were not run.
- The flash images were not built, since the counting image's committed seed
  wrote no bitstream.
- The `make release` script itself had not ended when this record was
  written (it waits for counting seed 4), so its steps.txt summary and its own
  rule output were not read; the rule was applied by hand as above.
- The routing of a placement does not repeat from run to run.
- nextpnr times no pin path and no clock insertion delay.
- The bitstreams were not loaded into a device.
- No ECO or metal-change script exists for this design, so none is kept.

Placement pictures: runs/release/counting_1.5_placed.png and
runs/release/event_1.5_placed.png (seed 1 of each image, from the routed
netlist, boxes drawn).
They replace the pictures of the run of 2dd87ad.
