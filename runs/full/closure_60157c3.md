# Full-size runs at ec25b5e and 60157c3, with the committed shell map

Runs of 2026-12-24 with Yosys 0.69 (`read_slang`) and nextpnr-ecp5 0.11.1,
static placer, router1, without `--timing-allow-fail`, by
flow/synth_joined.sh and flow/place_route.sh (the `make full` steps) from
copies of the tree, with the committed map (constraints/shell_placement.json)
and the defaults of `make full` at 60157c3: each channel's multipliers and
block RAMs in its box, the merge multipliers in theirs, and the variant
core's block RAMs in row 22 (`VARIANT_FLOORPLAN=1`). The shell netlist is the
one the map was taken from (shell.json SHA-256 152d6777...5d90f93) in every
run.

The counting image meets every clock, hold too, with the map and 0 of 14,175
shell cells moved, on the committed seed 1 and on seeds 3 and 6. The event
image meets every clock with the map on seeds 1 and 2.

## Cause and fix

The runs of 027971a and 6af9c97 missed sys_clk with the map on paths that
start at image flags set and cleared through their enable and reset: the
fraction control's sweep_busy into the accumulator (10.22 ns), the packet
stage's spare flag into its own enable (8.15 ns), the record stage's spare
flag (8.35 ns). Their RTL was changed first (ff42d2a: the sweep start from a
register, the table occupancy from the pointers, a record stage by the core,
the packet ready from a copy), together with the stripe_clk paths of the
correction, estimator setup, sequencer and event sort, and the event core
(runs/ooc/units.md). The first placements of that RTL (ec25b5e) still put the
same flags far away: on seed 4 the 74 image flip-flops with a constant D had
a median of 4.5 tiles to their loads and a 90th percentile of 50 (13 for every
other image flip-flop), up to 107 for the record stage's spare flag. nextpnr's
packer feeds a constant D on M from the one constant net of the design, and
the static placer pulls such a flip-flop towards that net. At 60157c3
flow/local_constants.py gives each of them a LUT4 with no input on DI (46 with
D 1, 30 with D 0 in the counting image, 74 in the event image). The shell's
70 such flip-flops keep M, because the map fixes them.

| Placement, counting | constant-D image flip-flops | median distance to loads | 90th percentile | largest |
|---|---|---|---|---|
| ec25b5e seed 1, constant on M | 74 | 5.0 tiles | 33 | 94 (packet stage spare flag) |
| ec25b5e seed 4, constant on M | 74 | 4.5 tiles | 50 | 107 (record stage spare flag) |
| 60157c3 seed 1, own LUT | 76 | 3.0 tiles | 6.5 | 19 |
| 60157c3 seed 5, own LUT | 76 | 3.0 tiles | 9 | 21 |

Seed 1 of ec25b5e was routed as the comparison: sys_clk 102.50 MHz, worst
path the packet ready copy into sweep_packets_done's enable (9.76 ns, 2 LUT).
With the own LUTs the counting sys_clk on seed 1 is 136.33 MHz.

## Placement

Every placement legalised, with 11 multipliers in the merge box and 2 block
RAMs in the variant box (19 sites). flow/apply_shell_placement.py fixed
14,175 shell cells and 376 partners (4 placed beside their shell cell), moved
no flip-flop data input in the counting image and 2 from DI to M in the event
image; check_lut_pairs.py found 0 flip-flops apart from the LUT on their DI.

| Image, commit, seed | Placement | Routing | Wire length estimate |
|---|---|---|---|
| counting, 60157c3, 1 | 1,009 s | 8,614 s | 739,905 |
| counting, 60157c3, 2 | 1,002 s | stopped at 11,037 s | 748,317 |
| counting, 60157c3, 3 | 1,124 s | 7,462 s | 701,067 |
| counting, 60157c3, 4 | 1,087 s | 8,811 s | 721,227 |
| counting, 60157c3, 5 | 1,127 s | 7,670 s | 712,749 |
| counting, 60157c3, 6 | 909 s | 10,148 s | 721,059 |
| event, 60157c3, 1 | 928 s | 7,088 s | 687,488 |
| event, 60157c3, 2 | 981 s | 5,977 s | 687,483 |
| counting, ec25b5e, 1 | 1,036 s | 9,470 s | 713,836 |

Seed 2 was stopped with 41,956 arcs left, to land within the session; it has
no result. Eight or nine runs were routed side by side.

## Timing

Figures in MHz from summary.txt. Every run reports 0 hold violations in the
final analysis, 709 crossings passed and 0 failed, 0 of 14,175 shell cells
moved, and every flip-flop's data select in the configuration agreeing with
its data port (check_ff_inputs: 58,783 counting, 57,476 event).

| Run | stripe_clk (90) | sys_clk (125) | rx left / right (100) | RGMII rx (125) | reference (25) | Result |
|---|---|---|---|---|---|---|
| counting, 60157c3, seed 1 | 92.20 | 136.33 | 127.26 / 129.37 | 170.65 | 166.28 | every clock met, bitstream |
| counting, 60157c3, seed 3 | 99.16 | 129.94 | 124.60 / 127.28 | 178.95 | 166.28 | every clock met, bitstream |
| counting, 60157c3, seed 6 | 96.57 | 126.73 | 127.55 / 127.49 | 161.76 | 165.18 | every clock met, bitstream |
| counting, 60157c3, seed 4 | 99.07 | **117.84** | 124.04 / 125.55 | 180.12 | 164.45 | missed |
| counting, 60157c3, seed 5 | **86.81** | **94.43** | 127.03 / 127.29 | 180.64 | 161.06 | missed |
| event, 60157c3, seed 1 | 94.36 | 133.05 | 124.58 / 129.35 | 169.06 | 166.28 | every clock met, bitstream |
| event, 60157c3, seed 2 | 94.15 | 137.17 | 127.39 / 131.11 | 175.25 | 165.15 | every clock met, bitstream |
| counting, ec25b5e, seed 1 | 99.18 | **102.50** | 127.36 / 127.83 | 169.46 | 166.28 | missed |

Worst routed paths (flow/path_list.py on the routed delays, paths.txt):

| Run | sys_clk | stripe_clk |
|---|---|---|
| counting seed 1 | 7.34 ns, register file flash write data into the flash controller's refused flag (shell, 7 LUT) | 10.57 ns, channel 3 labeler complete_oldest into walk_entry (6 LUT) |
| counting seed 3 | 7.70 ns, transmitter position into pick_now (shell, 9 LUT) | 9.80 ns, channel 3 labeler complete_rows into oversized_blob (6 LUT) |
| counting seed 6 | 7.90 ns, core_record_marker into marker_state (6 LUT) | 10.16 ns, channel 5 labeler exec_state into the label memory address (7 LUT) |
| counting seed 4 | 8.20 ns, accumulator retired_excess into loss_low (2 LUT) | 10.09 ns, merge slot memory into owner_label (8 LUT) |
| counting seed 5 | 10.60 ns, core_record_marker into added_now's reset (5 LUT) | 11.26 ns, channel 3 correction quotient into its multiplier (no LUT) |
| event seed 2 | 7.29 ns by nextpnr, the flash controller's data index (shell) | 10.45 ns, channel 1 labeler drain_total into the candidate memory address (7 LUT) |

The misses of seeds 4 and 5 are wire, not depth: on seed 4 the
accumulator's loss pipeline was placed apart (11.97 ns estimated before
routing), on seed 5 the core's intake counters apart from the record stage
and the core's reset (the reset into added_now, 15.05 ns estimated). The shell's
own sys_clk paths routed at 7.1 to 8.1 ns (the register file's address decode
into word_write_1, 8.07 ns on seed 5). The event image's counts after the
event core change (a packet a cycle later and a cycle further apart) were not
rerun at full size (runs/tb/sustained_event.md is of ea70183).

## Utilization

| Image | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | I/O |
|---|---|---|---|---|---|
| counting | 70,147 (83.9%) | 58,783 | 189 of 208 | 115 of 156 | 119 |
| event | 68,171 (81.5%) | 57,476 | 189 of 208 | 115 of 156 | 119 |

Placement pictures: runs/full/counting_60157c3_routed.png (seed 1),
runs/full/event_60157c3_routed.png (seed 2), replaced by those of release 1.0
(counting_1.0_routed.png and event_1.0_routed.png, whose placements are the
same as seed 1 of 60157c3, committed at 68dfb2c), in turn replaced by those of
the release 1.1 run.

## Not checked

The runs are from copies of the tree at ec25b5e and 60157c3; the commits after
60157c3 change only tests and documents. `make release` was not run. The
counting netlist of 60157c3 was compared with ec25b5e's netlist after
flow/local_constants.py and is the same file. No board was used.
