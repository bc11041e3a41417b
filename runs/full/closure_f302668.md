# Full-size runs at f302668

Runs of 2026-12-23 with Yosys 0.69 (`read_slang`) and nextpnr-ecp5 0.11.1,
static placer, router1, without `--timing-allow-fail`, by
flow/synth_joined.sh and flow/place_route.sh (`make full` steps). The inputs
were a copy of the tree at f302668 (the image-side reset register, the
image's copy of the SRAM ready, the second packet stage and the register
bridge's split compare, made at the cause of the worst paths of
runs/full/closure_e942ade.md). Two runs took flow/floorplan.py of 4e2c108
(same RTL, the same synthesized netlist). Counting seed 2 was placed with
the shell free and its map applied to every other run.

## Placement

| Image, floorplan, shell, seed | Placement | Wire length estimate |
|---|---|---|
| counting, channels free, shell free, seed 2 | 1,155 s | 846,307 |
| counting, channels free, map, seed 1 | 1,238 s | 799,007 |
| counting, channels free, map, seed 3 | 1,090 s | 764,695 |
| counting, channels free, map, seed 4 | 1,011 s | 771,689 |
| event, channels free, map, seed 1 | 1,107 s | 749,510 |
| counting, channel multipliers and block RAMs in boxes (`FLOORPLAN=1 FLOORPLAN_KINDS="MULT18X18D DP16KD"`), map, seed 5 | 1,072 s | 694,268 |
| counting, channel multipliers in boxes (`FLOORPLAN_KINDS=MULT18X18D`), map, seed 6 | 1,277 s | 708,334 |

The map (flow/export_shell_placement.py on the placed netlist of seed 2) has
14,157 shell cells (the bridge change removed 25) and 368 partners by
relation; it was applied to every run with 0 partners placed beside their
shell cell, and moved 2 flip-flop data inputs from DI to M in the event image
and none in the counting image. check_lut_pairs.py: 0 apart in every run
(22,686 flip-flops fed on DI in the counting image, 22,000 in the event
image). Both box runs legalised (the floorplan held 13 multipliers, and in
seed 5 also 20 block RAMs, of each channel; 8 cells of flip-flop pairs across
a box edge left free).

## Routing

Seven runs went side by side at first (six of this commit and one of
e942ade), which made router1 about 1.6 times slower than the five runs of
e942ade: counting seed 4 had 63,247 arcs left after 3,724 s, where at e942ade
it had finished in 2,694 s.

| Run | Routing | stripe_clk (90) | sys_clk (125) | rx left / right (100) | RGMII rx (125) | reference (25) |
|---|---|---|---|---|---|---|
| counting, multipliers and block RAMs in boxes, map, seed 5 | 7,348 s | 98.89 | **94.89** | **91.55** / 104.32 | 163.51 | 241.55 |
| event, channels free, map, seed 1 | 8,440 s | **89.95** | **98.63** | **92.89** / 102.72 | 161.89 | 236.02 |

MHz; bold is a miss; nextpnr ended with status 1 on both. No hold violation;
routed crossing check 709 passed, 0 failed; shell compare 14,157 shell cells,
0 differ; check_ff_inputs 57,516 of 57,516 (counting) and 56,148 of 56,148
(event, with its two moved inputs). Counting: 70,419 TRELLIS_COMB (84.2%),
57,516 TRELLIS_FF; event: 68,400 (81.8%), 56,148 FF; each 189 EBR, 115
multipliers.

The other runs did not finish before landing and were stopped: the shell-free
seed 2 after 2,240 s of routing (so the map source has no timing figure),
seed 6 after 3,084 s with 106,315 arcs left (its last 1,000 iterations took
898 s), seed 3 after 5,197 s with 71,819 left, seed 1 after 7,352 s with
62,808 left, and seed 4 at landing, after about 9,000 s with 22,563 left.

## Worst paths of seed 5

stripe_clk meets with its best counting figure so far: with each channel's
multipliers in its box the labeler's multiplier paths are 9.79 ns or less
(e942ade, channels free: 10.18 to 11.67 ns), and the worst path is now the
left receiver's row buffer into the sequencer, 9.90 ns through 9 LUT.

sys_clk and rx_left_clk miss inside the shell, on paths that every run with
this map inherits:

```
sys_clk     10.55 ns  3 LUT  shell.mac.core.registers.stripe_in_reset -> shell.mac.core.registers.table_value.LSR
             9.79 ns  5 LUT  packet_slice_core.spare_valid -> variant.packetizer.shift.LSR
             9.74 ns  1 LUT  shell.mac.core.settings.left_copy.dirty -> shell.mac.core.settings.left_copy.dirty.CE
             9.38 ns  5 LUT  shell.mac.core.registers.address_0 -> shell.mac.core.registers.lane_1.DI
rx_left_clk 10.92 ns  1 LUT  shell.control.left_reset_sync.reset_out -> ...left_copy.crossing.handshake.destination_hold_sync.chain.LSR
```

In nextpnr's report the first runs from stripe_in_reset at x 9 through LUTs
at x 12, 90 and 29 to table_value at x 72, 9.32 ns of it routing: the shell-free
placement of seed 2 spread the MAC's register file and settings crossing over
the die's width, and the map fixed them there. The rx_left_clk path is the
receiver reset's assertion into a reset synchronizer's asynchronous input
(x 115 to x 11 to x 54), which nextpnr times as a clock-to-clock path; its
release goes through the synchronizer. The packet stage by the core
(packet_slice_core) still reaches the packetizer through 5 LUT in 9.79 ns.

The event run with the same map misses sys_clk on the same shell paths
(10.15 ns into table_value, 9.75 ns on the left copy's dirty flag, 9.21 ns on
the register file's address into lane_1) and rx_left_clk on the same reset;
no path from the SRAM controller's reset into the variant core is among its
worst, where at e942ade it was the worst (9.22 ns). Its stripe_clk, with the
channels free, misses by 0.05 ns on an estimator's setup step (10.59 ns, 11
LUT).

So a map taken from a shell-free placement carries that placement's shell
paths into every image, and at this commit the source's shell was worse than
at e942ade (e942ade seed 2 map: shell paths 7.84 to 8.09 ns). The map source
has to be chosen by the timing of its shell, or the shell's units held
together (the MAC near its pins) when the source is placed.

Placement picture of seed 5, with the channel boxes that held the
multipliers and block RAMs: runs/full/counting_f302668_routed.png (it replaced
the picture of cd13f53, and was replaced in turn by
runs/full/counting_e393b63_routed.png).

## Next

Place the map source with the shell's units held together (the MAC and its
settings crossing by the PHY pins) or take it from a routed shell-free run
whose shell paths meet sys_clk, and place the map runs with the channels'
multipliers and block RAMs in boxes, which met stripe_clk here. Fewer runs
side by side: at seven, router1 was about 1.6 times slower than at five.
