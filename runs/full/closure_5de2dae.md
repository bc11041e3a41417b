# Full-size runs at 5de2dae

Runs of 2026-12-23 with Yosys 0.69 (`read_slang`) and nextpnr-ecp5 0.11.1,
static placer, router1, without `--timing-allow-fail`, by
flow/synth_joined.sh and flow/place_route.sh (`make full` steps), channels
free (`FLOORPLAN=0`). The inputs were a copy of the tree at 5de2dae; 3fb0c35
changes the Specification, the README and the Makefile's default floorplan
only. Five runs went side by side: the counting image on seeds 2 and 4 with
the shell free, and, once seed 2 was placed, the counting image on seeds 1
and 3 and the event image on seed 1 with the map of that placement applied.

## What changed since cd13f53 and 08fe4ee, and why

| Path at cd13f53 | ns | Change |
|---|---|---|
| counting sys_clk: the MAC register file's decoded index into the lane_invert and threshold enables, 4 LUT levels | 8.60, 8.15 | (08fe4ee) each local register's write decoded into a strobe flip-flop of its own in stage 1 |
| counting stripe_clk: stripe_reset, one net for the whole pipeline, into the merge unit's ready_head_valid | 11.09 | last stage of the stripe reset synchronizer repeated twelve times: one copy per stripe channel, one for the merge unit and seam estimator, one for the rest of the pipeline, one for the shell's receivers and MAC, one for the control unit; all released on one edge (control bench checks that they never differ; a copy released an edge early is caught) |
| counting sys_clk: the accumulator's capture vector into the head-write flag, 5 LUT levels | 8.05 | the capture vector left out of the write readiness: a response is only captured into a live entry whose data flag is clear, which the data flag already keeps from being settled; two simulation assertions check that rule (a planted fault that captures twice into one entry is caught by them in the counting unit bench) |
| event sys_clk: the bridge's address into the register file's known_0, 9 LUT levels | 7.94 | the local register's kind read from a 128-entry constant table made by a function, instead of a priority case |

The own_register count is now 80 flip-flops in the shell and 296 in the
image.
The own_register count is 80 flip-flops in the shell and 296 in the image.
Synthesis turned the register file's 128-entry kind table into a ROM in a
block RAM (190 of 208 EBR in both placed images, one more than at cd13f53);
72c9496 reads the same kinds from constant bit columns, which synthesis
keeps in LUTs (register file alone: 1 DP16KD, the mirror, as at 08fe4ee).
72c9496 has not been placed.

A read of the diff 08fe4ee..3fb0c35 against the specification and the
benches found no functional defect (the accumulator rule holds for sweeps,
the bank clear, reset, a full table and latencies 2, 5 and 15; the table was
compared with the old case on all 128 words, 0 differ) and eight wording,
documentation and test gaps, mended in a35edcd: the interface document now
lists the stripe reset ports of the shell, the Specification says the
channels leave reset one cycle after the rest of the pipeline, and the
capture mutant is a row of the counting mutants (`make -C tests/unit/counting
mutants`: 0 not caught; the new row is caught by the assertion).

## Placement

| Image, shell, seed | Placement | Wire length estimate | Shell compare |
|---|---|---|---|
| counting, shell free, seed 2 | 900 s | 741,603 | map source |
| counting, shell free, seed 4 | 803 s | 762,364 | - |
| counting, map of seed 2, seed 1 | 638 s | 891,129 | 14,180 shell cells, 0 differ |
| counting, map of seed 2, seed 3 | 767 s | 857,348 | 14,180 shell cells, 0 differ |
| event, map of seed 2, seed 1 (before 5ee8fdb) | 555 s | 855,251 | 14,180 shell cells, 0 differ |
| event, map of seed 2, seed 1 (with 5ee8fdb) | 626 s | 861,888 | 14,180 shell cells, 0 differ |

Channels free in every run. Counting: 70,352 TRELLIS_COMB (84%), 57,477
TRELLIS_FF, 190 EBR, 115 multipliers; event: 68,360 (81%), 56,115 FF, 190
EBR, 115 multipliers (placement logs). The map was written by
flow/export_shell_placement.py from the placed netlist of counting seed 2
(14,180 shell cells, 368 partners by relation), as soon as that placement
ended, so that the runs with the map could start without waiting for its
routing. With the map the placer's wire length estimate is 13 to 20% longer
than with the shell free.

## The event image with the counting map: a flip-flop apart from its LUT

The first event run with the map placed with 0 cells moved, and router1
stopped after 129,000 iterations: "Failed to find a route for arc 0 of net
shell.mac.core.tap_valid". The LUT that drives tap_valid feeds several
flip-flops, and the packer joins it to one of them through that flip-flop's
direct input DI, which can only come from the LUT in the same half of a
slice. Which one it picks depends on the order of the whole netlist: in the
counting image it picked transmitter.ring.0.1_WEA, in the event image
loss.byte_valid. The map, made from the counting image, put the LUT beside
ring.0.1_WEA, so byte_valid's DI was fixed 2 columns and 4 rows away from its
LUT. Three such flip-flops were in the event placement, all shell cells (the
map's partner relations only cover core cells). The placer does not test it
and the router finds it only at the end.

5ee8fdb mends this in flow/apply_shell_placement.py: a flip-flop fixed away
from the LUT that feeds its DI takes the net on its fabric input M (SD 0),
and the one fixed beside that LUT taking the same net on M takes DI (SD 1).
The event run with it moved 6 inputs and placed with 0 apart.
flow/check_lut_pairs.py, run by place_route.sh after placement, stops a run
with such a flip-flop; on the first event placement it reports 3 apart
(status 1), on counting seed 1 with the map 0 of 22,647. That the bitstream
then sets the slice's SD as intended was not checked (no run of this
commit routed).

## Routing: not finished at landing

router1, five runs side by side (with a CI trial and the mutant runs for part
of the time). At 15:32 none had finished:

| Run | Routing time | Arcs left |
|---|---|---|
| counting, shell free, seed 2 | 12,319 s | 63,008 (last 1,000 iterations in 845 s) |
| counting, shell free, seed 4 | 12,712 s | 37,941 |
| counting, map, seed 1 | 11,793 s | 111,762 |
| counting, map, seed 3 | 11,639 s | 131,511 |
| event, map, seed 1 (with 5ee8fdb) | 9,038 s | 195,458 |

At cd13f53 counting seed 2 with the shell free routed in 10,796 s. These runs
are slower: the map lengthens the wire, and the shell-free seed 2 spent
minutes on each batch of 1,000 iterations near the end. No clock figure of
5de2dae exists, so the README's figures stay those of cd13f53.

## Next

Route 72c9496 (or later) from the start of a session: the counting image with
the shell free on one seed, export its map as soon as it is placed, then the
counting image on three more seeds and the event image with the map; read
check_lut_pairs.py's line in each run's output.

## Out of context and CI at the landing commits

MAC core at 72c9496 (flow/ooc.sh, target 167 MHz): seed 1 161.58 MHz,
missed, seed 2 171.38 MHz. Seed 1's worst sys_clk path runs from the
parser's command register through the register bridge's repeated-command
check into bridge.repeated, 8 LUT levels and 6.19 ns (4.53 ns of routing);
the register file's kind decode is not on it. At 08fe4ee the MAC core met on
both seeds (171.91, 169.98 MHz).

CI trial at 9ae506a (`.ci/run` on a clean clone, empty HOME): 31,005 passed,
0 failed, 1,250 s, beside the five routing runs and the two MAC runs above.
