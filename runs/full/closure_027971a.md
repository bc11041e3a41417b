# Full-size runs at e393b63, 027971a and 6af9c97, with the committed shell map

Runs of 2026-12-23 and 2026-12-24 with Yosys 0.69 (`read_slang`) and
nextpnr-ecp5 0.11.1, static placer, router1, without `--timing-allow-fail`,
by flow/synth_joined.sh and flow/place_route.sh (`make full` steps), each
channel's multipliers and block RAMs held in its box (`FLOORPLAN=1
FLOORPLAN_KINDS="MULT18X18D DP16KD"`, the default of `make full` since
027971a). The machine had been replaced before these runs, so every netlist
was synthesized anew from copies of the tree.

- e393b63 (at the cause of the f302668 worst paths: the register file's
  table request fields, the asynchronous FIFO's next Gray pointer, the
  packetizer's shift register): three counting placements with the shell
  free, the map source among them, and the event image with the map.
- 027971a (the packetizer's shift enable from four flip-flops; the map
  committed as constraints/shell_placement.json): the counting image with the
  map. It differs from e393b63 only in rtl/variant/counting/fraction_packetizer.sv,
  so the event netlist and the shell netlist (shell.json, SHA-256
  152d6777...5d90f93) are the same at both commits.
- 6af9c97 (flow/floorplan.py: `MERGE_FLOORPLAN=1` holds the merge unit's and
  the seam estimator's 11 multipliers under the merge logic): the netlists of
  027971a, placed again with that box and the map.

## The map

Three counting placements were made with the shell free: seeds 2 and 3 with
the MAC's five block RAMs held by the PHY pins (`SHELL_FLOORPLAN=1`), seed 6
without. The block RAM box did not hold the register file together (on seed 2
its cells spread from x 54 to x 122). Before routing, the estimated delays of
each placement were read back (flow/net_delays.py on the placed netlist, then
flow/path_list.py), and seed 6 had the lowest on paths inside the shell:

| Placement (e393b63, shell free) | worst shell-internal sys_clk path, estimated | worst rx_left_clk path, estimated |
|---|---|---|
| seed 2, `SHELL_FLOORPLAN=1` | 10.69 ns (register file write data into estimator_settings, no LUT) | 10.35 ns |
| seed 3, `SHELL_FLOORPLAN=1` | 10.51 ns (the same path) | 10.74 ns |
| seed 6 | 9.98 ns (sys reset copy into the transmitter) | 9.81 ns |

The map was written by flow/export_shell_placement.py from the placed netlist
of seed 6 (14,175 shell cells, 372 partners by relation) and committed at
027971a. Routed, seed 6 met every clock (below), so the shell is locked from
a run that meets every clock. The estimates were well above the routed
delays: the packet stage into the packetizer, 10.52 ns estimated, was 7.27 ns
routed on seed 6, so they served to rank the placements, not to predict a
figure. To repeat the source run at e393b63: `make full SEED=6 LOCK_SHELL=0
FLOORPLAN=1 FLOORPLAN_KINDS="MULT18X18D DP16KD"`.

## Placement

| Image, commit, floorplan, shell, seed | Placement | Wire length estimate |
|---|---|---|
| counting, e393b63, `SHELL_FLOORPLAN=1`, shell free, seed 2 | 763 s | 669,209 |
| counting, e393b63, `SHELL_FLOORPLAN=1`, shell free, seed 3 | 816 s | 684,094 |
| counting, e393b63, shell free, seed 6 (map source) | 770 s | 671,672 |
| counting, 027971a, map, seed 1 | 723 s | 703,114 |
| counting, 027971a, map, seed 4 | 804 s | 688,677 |
| counting, 027971a, map, seed 5 | 652 s | 689,772 |
| counting, 027971a, map, seed 6 | 833 s | 691,375 |
| counting, 027971a, map, seed 2 | 754 s | 707,553 |
| event, e393b63, map, seed 1 | 765 s | 675,629 |
| event, 6af9c97 (event netlist of e393b63), merge multipliers in their box, map, seed 2 | 556 s | 669,582 |
| counting, 6af9c97 (netlist of 027971a), merge multipliers in their box, map, seed 1 | 922 s | 694,597 |
| counting, 6af9c97, merge multipliers in their box, map, seed 4 | 644 s | 687,361 |
| counting, 6af9c97, merge multipliers in their box, map, seed 5 | 738 s | 697,040 |

Every placement legalised (with `MERGE_FLOORPLAN=1` the box held 11 multipliers of its 20 sites). With the map, flow/apply_shell_placement.py fixed
14,175 shell cells and 372 partners (0 placed beside their shell cell) and
moved no flip-flop data input in the counting image and 2 from DI to M in the
event image; check_lut_pairs.py found 0 flip-flops apart from the LUT that
feeds their DI (22,704 to 22,709 in the counting runs, 22,018 in the event run).

## Routing and timing

| Run | Routing | stripe_clk (90) | sys_clk (125) | rx left / right (100) | RGMII rx (125) | reference (25) | Result |
|---|---|---|---|---|---|---|---|
| counting, e393b63, shell free, seed 6 (map source) | 3,794 s | 92.78 | 131.80 | 127.81 / 126.41 | 170.62 | 166.28 | every clock met, bitstream written |
| counting, e393b63, shell free, `SHELL_FLOORPLAN=1`, seed 2 | 3,756 s | **89.78** | **116.02** | 121.43 / 129.89 | 192.79 | 215.56 | missed |
| counting, 027971a, map, seed 1 | 5,632 s | 95.46 | **97.89** | 123.20 / 126.37 | 165.84 | 165.45 | missed |
| counting, 027971a, map, seed 4 | 5,374 s | **82.19** | 127.73 | 125.80 / 129.99 | 172.95 | 166.28 | missed |
| counting, 027971a, map, seed 5 | 4,313 s | **87.21** | 135.74 | 125.14 / 130.21 | 166.39 | 161.06 | missed |
| counting, 027971a, map, seed 6 | 7,466 s | **88.94** | **122.77** | 127.47 / 130.12 | 176.90 | 163.91 | missed |
| counting, 027971a, map, seed 2 | 9,390 s | 90.31 | **122.04** | 130.40 / 128.67 | 173.31 | 165.18 | missed |
| event, e393b63, map, seed 1 | 5,039 s | 92.53 | **122.03** | 131.93 / 127.52 | 167.98 | 165.45 | missed |
| event, 6af9c97, merge multipliers in their box, map, seed 2 | 4,334 s | 100.07 | **115.66** | 130.01 / 127.31 | 181.55 | 165.45 | missed |
| counting, 6af9c97, merge multipliers in their box, map, seed 1 | 7,293 s | **89.73** | **115.15** | 129.70 / 124.84 | 175.19 | 165.45 | missed |
| counting, 6af9c97, merge multipliers in their box, map, seed 4 | 6,769 s | 99.21 | **119.86** | 130.50 / 125.25 | 176.46 | 166.28 | missed |
| counting, 6af9c97, merge multipliers in their box, map, seed 5 | 7,189 s | 96.69 | **121.88** | 128.11 / 126.97 | 171.88 | 166.28 | missed |

MHz; bold is a miss. No run has a hold violation. Every routed run passed the
crossing check (709 passed, 0 failed) and the flip-flop data select check
(57,534 of 57,534 in the counting runs, 56,166 of 56,166 in the event runs);
every run with the map reports 14,175 shell cells, 0 differ. Up to seven
runs went side by side, and the runs placed later routed in up to 9,390 s. Counting: 70,377
TRELLIS_COMB (84.1%) at e393b63 and 70,390 at 027971a, 57,534 TRELLIS_FF;
event: 68,353 (81.7%), 56,166 FF (seed 1); each 189 of 208 EBR, 115 of 156
multipliers, 119 I/O. Counting seed 3 (e393b63, shell free) was stopped after
about 3,840 s of routing with 36,210 arcs left, to free a core for the map
runs of seeds 6 and 2.

## Worst paths

With the map of seed 6 the worst sys_clk path inside the shell is 7.20 to
7.83 ns in every run with the map but counting 027971a seeds 1 and 2, where
the register file's address decode into word_write_1 routed to 8.42 and
8.02 ns (5 LUT; 7.21 ns on the map source with the same placement of those
cells; path_list.py figures). The f302668 map had carried 9.4 to 10.6 ns into
every image. The misses are in the images:

```
counting 027971a seed 1  sys_clk    10.22 ns  6 LUT  variant.sweep_busy -> variant.accumulator.clear_offset.CE
counting 027971a seed 4  stripe_clk 12.17 ns  0 LUT  pipeline.merge.moments.a_y -> pipeline.merge.moments.b_yy (through a multiplier)
counting 027971a seed 5  stripe_clk 11.47 ns  0 LUT  pipeline.merge.moments.a_y -> pipeline.merge.moments.b_yy (through a multiplier)
counting 027971a seed 6  sys_clk     8.15 ns  1 LUT  packet_slice_core.spare_valid -> its own enable
                          stripe_clk 10.98 ns  6 LUT  channel 3 labeler write_count -> oversized_blob
counting 027971a seed 2  sys_clk     8.20 ns  6 LUT  variant.sweep_busy -> variant.accumulator.clear_offset.CE
event    e393b63 seed 1  sys_clk     8.20 ns  8 LUT  variant.read_half -> variant.generator_word
event    6af9c97 seed 2  sys_clk     8.65 ns  8 LUT  variant.run_open -> variant.generator_word
counting 6af9c97 seed 1  sys_clk     8.69 ns  3 LUT  variant.packetizer.buffer.stored -> its read pointer's enable
                          stripe_clk 10.24 ns  8 LUT  channel 0 correction arrive2_d -> hit_sum (multiplier input)
counting 6af9c97 seed 4  sys_clk     8.35 ns  5 LUT  core_previous_write -> variant.accumulator.entry_live[1].CE
counting 6af9c97 seed 5  sys_clk     8.21 ns  5 LUT  variant.accumulator.request_held -> variant.accumulator.entry_live[1].CE
counting e393b63 seed 2  stripe_clk 11.14 ns  4 LUT  settings copy's destination data -> channel 0's threshold_floor
                          sys_clk     8.62 ns  6 LUT  shell.control.flash.data_index_ahead -> shell.control.flash.next_bit_register
```

(Delays of nextpnr's report for 027971a seeds 1, 4 and 5, event seed 1 and
e393b63 seed 2; the other rows from flow/path_list.py, which adds its own
cell delays to the routed net delays and gives the same endpoints.) The sweep
start path reaches the accumulator's clear pointer through its bank-clear and
sweep grants: 7.59 ns on the map source, 7.83 ns on 027971a seed 4, 8.20 ns
on seed 2 and 10.22 ns on seed 1, where the core was placed wider. The merge unit's four moment multipliers and the seam
estimator's seven were placed on the multiplier sites the channel boxes left,
from x 36 to x 115 while the merge logic sits about x 63, y 59 (seed 5).
6af9c97 holds them under the merge logic (`MERGE_FLOORPLAN=1`, 11 of the box's
20 multiplier sites): on the same netlist and seeds stripe_clk went from
82.19 to 99.21 MHz (seed 4) and from 87.21 to 96.69 MHz (seed 5), no merge or
seam multiplier path is among the worst, and the event image reached 100.07
MHz; seed 1 went from 95.46 to 89.73 MHz on a channel's correction path.
sys_clk moved the other way on those seeds (127.73 to 119.86, 135.74 to
121.88 MHz): the accumulator's intake (request_held, the image's copy of the
SRAM ready's previous write) into its entry_live enables, 5 LUT, 8.2 to 8.4
ns, and on seed 1 the sweep buffer's stored flag into its read pointer. Every
sys_clk miss of the ten runs with the map is in the variant core or the
packet stage, none inside the shell.

## Summary

With the committed map, eight counting runs on five seeds and two event runs
routed with every shell cell on its map site. Each clock was met on some
seed (sys_clk on seeds 4 and 5 of 027971a, stripe_clk on seeds 1, 2 of
027971a and 4, 5 of 6af9c97), none met both. The best sys_clk with the map is
135.74 MHz (027971a seed 5, stripe_clk 87.21), the best stripe_clk 99.21 MHz
(6af9c97 seed 4, sys_clk 119.86). The nearest runs to closing are 027971a
seed 2 (stripe_clk 90.31 met, sys_clk 122.04) and seed 6 (88.94, 122.77).

## Next

The variant core's sys_clk paths, which set every sys_clk miss with the map:
the sweep start into the accumulator's clear pointer (6 LUT), the intake's
request flags into entry_live (5 LUT), the packet stage's spare flag into its
own enable and into the packetizer's marker_pending (5 LUT), the sweep
buffer's stored flag into its read pointer; the event core's read half and
run_open into its generator word (8 LUT). stripe_clk: the right receiver's
read_held into the sequencer (7 to 10 LUT, about 10.3 ns on several seeds),
the merge unit's input pick (9 to 10 LUT), the sort's token_full into its
grants (10 LUT). Keep `MERGE_FLOORPLAN=1`. The shell's own worst sys_clk
path with this map, the register file's address decode into word_write_1
(5 LUT), routed at 7.21 to 8.42 ns.

Placement picture of the map source, seed 6 (the channel boxes that held the
multipliers and block RAMs): runs/full/counting_e393b63_routed.png (replaced by runs/full/counting_60157c3_routed.png). It
replaces the picture of f302668 seed 5.
