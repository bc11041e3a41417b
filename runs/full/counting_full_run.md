# Counting image: full-size placement after the structural area passes

Run on 2026-12-21 from commit 3393af5 in a clean worktree, with Yosys 0.69
(read_slang) and nextpnr-ecp5 0.11.1. The flat image was synthesized by
`make full` and placed and routed by `flow/place_route.sh` as of commit 46d2323
(router1), with `ALLOW_FAIL=1`, which adds `--timing-allow-fail` because this
run was not expected to meet timing. A release run never sets it. The
locked-shell image came from `flow/shell_lock.sh`, whose synthesis of the shell
alone and of the rest around its black box was joined without re-synthesis.

## Area

Seven structural passes since the second attempt (runs/full/counting_first_run.md)
took the image below the device's LUT sites. The following table gives
nextpnr's TRELLIS_COMB count after packing, for each unit out of context, at the
start of the day (e7a0004) and at the run. Each pass kept every port transfer of
its unit, in order or cycle for cycle, as its run record shows.

| Unit | Instances | e7a0004 | 3393af5 | Record |
|---|---|---|---|---|
| stripe channel, STRIPE 0 | 8 | 7,729 | 6,398 | runs/stripe/area.md, runs/stripe/walk_area.md, runs/stripe/timing.md |
| of which labeler | 8 | 3,937 | 3,500 | runs/stripe/area.md |
| of which walk | 8 | 835 | 638 | runs/stripe/walk_area.md |
| of which correction | 8 | 451 | 269 | runs/stripe/walk_area.md |
| estimator core | 9 | 2,449 | 2,047 | runs/estimator_core/area.md |
| merge unit | 1 | 5,836 | 5,678 | runs/merge/area.md, runs/merge/timing.md |
| event sort | 1 | 3,698 | 3,308 | runs/merge/area.md |
| interface shell | 1 | 8,814 | 7,965 | runs/shell/area.md |

The timing passes after the run (a25cb04, d8cb2dc) moved the stripe channel to
6,454 and the merge unit to 5,684.

The whole image packed as follows.

```
Info:               DP16KD:     187/    208    89%
Info:           MULT18X18D:     115/    156    73%
Info:           TRELLIS_FF:   57803/  83640    69%
Info:         TRELLIS_COMB:   74114/  83640    88%
Info:         TRELLIS_RAMW:     731/  10455     6%
Info:           TRELLIS_IO:     119/    365    32%
```

The joined locked-shell netlist packed to 74,343 TRELLIS_COMB and 58,004
TRELLIS_FF, with the same block RAMs and multipliers.

| Run | Commit | TRELLIS_COMB | Share of 83,640 | Result |
|---|---|---|---|---|
| first | 6d44968 | 96,030 | 114% | legalization failed |
| second | bb30a8a | 86,573 | 103% | stopped, cannot legalize |
| intermediate | e37c9e1 | 81,791 | 97% | legalized (89,711 cells), stopped in refinement |
| this run | 3393af5 | 74,114 | 88% | placed; routing did not converge in the session |

## Placement

The static placer legalized every placement. Seed 1 of the flat image took
about 10 minutes of static placement and 1,023 s of annealing refinement. The
placer's estimates of each clock, before routing, were the following.

| Clock | Target | Flat, seed 1 | Flat, seed 4 | Locked shell, seed 2 |
|---|---|---|---|---|
| stripe_clk | 90 MHz | 53.81 | 65.48 | 58.69 |
| sys_clk | 125 MHz | 74.96 | 79.14 | 71.98 |
| rx_left_clk | 100 MHz | 90.02 | 77.48 | 66.68 |
| rx_right_clk | 100 MHz | 86.63 | 85.26 | 87.80 |
| rgmii_rx_clk | 125 MHz | 164.93 | 170.33 | 169.95 |
| ref_clk | 25 MHz | 145.31 | 152.02 | 134.30 |

Every unit meets a target a third faster than its clock out of context on at
least one seed (runs/ooc/units.md), so the loss comes from the full device, most
likely from paths between units that the placement spreads over the die and from
detours at 88% of the LUT sites. nextpnr prints its critical paths only after
routing, so the paths behind these estimates are not yet known.

The locked-shell placement of seed 2 put the shell along the left, right and
top edges, the counting core below the SRAM pins at the top right, the eight
stripe channels over most of the die and the merge unit, sort and sequencer
down the middle. Its picture was replaced by that of the first routed image
(runs/full/counting_routed.png until the record of b6ac4f2, later runs/full/counting_b6ac4f2_routed.png, then runs/full/counting_cd13f53_routed.png, then runs/full/counting_f302668_routed.png, now runs/full/counting_e393b63_routed.png), so the repository keeps one picture of the
counting image.

## Routing

router2 was tried first. Its overuse fell for six iterations and then rose,
about five minutes an iteration, so both runs were stopped at iteration 9 and
10. These lines are from the flat run of seed 1:

```
Info:     iter=1 wires=1461273 overused=118126 overuse=141985 archfail=NA
Info:     iter=4 wires=1558699 overused=50106 overuse=51686 archfail=NA
Info:     iter=6 wires=1591089 overused=43376 overuse=44376 archfail=NA
Info:     iter=9 wires=1635480 overused=48865 overuse=50042 archfail=NA
```

The flow went back to router1, nextpnr's default for ECP5 (commit 46d2323),
and three placements were routed side by side. router1 had 330,592 arcs to
route on seed 1. The following table gives its queue.

| Routing time | Arcs remaining |
|---|---|
| 444 s | 228,699 |
| 1,062 s | 164,165 |
| 1,669 s | 131,129 |
| 2,293 s | 110,521 |
| 2,905 s | 97,570 |
| 3,534 s | 91,151 |
| 5,823 s | 63,855 |
| 6,561 s | 58,434 |
| 7,292 s | 51,290 |

The queue shrinks more slowly every ten minutes, so the route was not going to
finish inside the session. Seeds 2 and 4 were slower still and were stopped at
about 196,000 and 235,000 arcs remaining. Seed 1 was stopped after 7,292 s of
routing (about two hours), with 51,290 arcs still queued. No routed timing,
bitstream, hold report or routed clock-crossing check came from this run.

## Where the congestion is

router2 was run once more on the locked-shell placement of seed 2 with its
congestion heatmap (`--router2-heatmap`) for seven iterations, which ended at
41,451 overused wires, the same course as above. Of the 83,876 overuse counts
of iteration 7, 67,224 fall on nets inside the eight stripe channels, 36,864 of
them in the labelers and 17,367 in the estimator cores. The following table
gives the channel nets with the most overuse, summed over the eight channels.

| Net group | Overuse |
|---|---|
| labeler record memory output (record_q, 288 bits from eight DP16KD) | 5,051 |
| labeler record hold register (rmw1_hold) | 3,212 |
| labeler accumulator | 2,027 |
| estimator setup operands (setup_operand_2a, 2b, 1a) | 3,683 |
| labeler executor state | 1,106 |
| labeler run record | 903 |
| estimator setup product 1 | 901 |

The congestion is therefore inside each channel, around the labeler's
288-bit record read-modify-write, whose eight block RAMs lie along the block-RAM
rows while its adders and multiplexers need all 288 bits in one place, and
around the estimator's setup multiplexers. The nets between units (merge intake
1,385, record port 1,244, estimator settings 1,450) are minor. Channel 0 holds
the most overuse (12,355) and channel 3 the least (2,899).

## Locked shell

The shell was synthesized alone (`shell.json`, sha256 kept beside the run) and
joined with the rest without re-synthesis. Its placement in the first
placement (seed 2) was exported by `flow/export_shell_placement.py`: 14,447
cells, of which 14,350 are slice cells, 76 distributed-RAM write ports, 15
block RAMs and 6 edge-clock cells. Because the routed first placement could not
finish, the placement was repeated with `--no-route` (same netlist and seed,
the same placer estimates to the last digit) and exported from there.

The second placement fixes those cells before placing the rest
(`--pre-place flow/apply_shell_placement.py`). On the full image it first did not
finish, in seven attempts:

| Attempt | Placer | Result |
|---|---|---|
| seed 3, every mapped cell bound | static | stopped at the start of annealing refinement: `Assertion failure: index < length (relptr.h:56)` |
| seed 4, every mapped cell bound | static | the same |
| seed 5, every mapped cell bound | heap | refused: the packer had already bound the edge-clock buffer, which the script bound again |
| seed 3, packer-placed cells left as placed (commit 6a44795) | static | the same assertion |
| seed 3, the 380 distributed-RAM cells left free (a copy of the script, not committed) | static | the same assertion |
| seed 3, carry cells of shell chains added to the map (424 cells) | static | stopped at the start of annealing refinement: `Assertion failure: slot == nullptr (arch.h:585)` |
| seed 3, the same map, BEL-attributed cells left to the placer | heap | stopped: `std::out_of_range: dict::at()` |

The cause was found afterwards, on the same netlist and first placement. The
packer joins cells into clusters (a LUT with the flip-flop it feeds, the halves
of a carry cell, a distributed RAM with its write port, a carry chain with the
carry cells it inserts at the chain's ends), and some of those clusters hold a
shell cell and a cell without the shell's prefix. The map fixed the shell cell
and left its partner free. The HeAP placer then has no location for the free
child of a fixed root and stops (`std::out_of_range: dict::at()`), and the
static flow's annealing stops on the same clusters. Binding subsets of the map
told the cell types apart: flip-flops or block RAMs alone placed, while LUTs,
carry cells or distributed-RAM cells alone stopped the HeAP placer. The heap
attempt above also failed for a second reason: the edge-clock cells carry a
BEL attribute from the packer, and the placer binds them from it after the
script had bound them already.

`flow/export_shell_placement.py` now also writes the cells placed with shell
cells: every cell in a slice that holds a shell cell, every cell in a tile whose
distributed RAM holds one, and every carry cell on a shell carry chain, repeated
until no cell is added. On this placement that adds 7,918 cells to the 14,447
shell cells (22,365 fixed). `flow/apply_shell_placement.py` leaves cells with a
BEL attribute to the placer after checking the site. With both changes (commit
b58d8e7) the second placement finished with either placer:

| Second placement | Placer | Time | stripe_clk | sys_clk | Shell compare |
|---|---|---|---|---|---|
| seed 3 | static | 28 min | 56.23 MHz | 71.98 MHz | 14,447 cells, 0 differ |
| seed 3 | heap | 31 min | 48.03 MHz | 71.55 MHz | 14,447 cells, 0 differ |

```
compare_shell_placement: 14447 shell cells, 0 differ
compare_shell_placement: 14447 shell cells, 0 differ
compare_shell_placement: self-test with shell.acquire_TRELLIS_FF_Q and shell.acquire_TRELLIS_FF_Q_CE_LUT4_Z swapped, 2 differ
```

The compare passes on both and fails on a copy of the static result with two
shell cells swapped. The clocks that lie wholly inside the shell keep the first
placement's estimates to the last digit (rx_left_clk 66.68 MHz, rx_right_clk
87.80 MHz, rgmii_rx_clk 169.95 MHz), as fixed cells should. Neither second
placement was routed, for the reason given under Routing, so the compare covers
cell sites and not routing.

## Next run

The device now holds the image, but not with a routable margin. The next run
changes the following before it starts:

- The labeler's record is laid out by block RAM, so that each 36-bit RAM holds
  whole moment fields and the adders and forwarding of those fields, and the
  read-modify-write becomes eight narrow datapaths that can each sit beside
  their RAM instead of one 288-bit datapath.
- The estimator's setup operand multiplexers, the second largest source, are
  narrowed or replaced by operand registers loaded in turn.
- The LUT count comes down further toward the size estimates where a unit
  still exceeds its own (stripe channel 6,454 against 5,000), aiming at about
  80% of the LUT sites.
- Only then is a floorplan with one region per stripe channel weighed, because
  the nets between units carry little of the overuse.

The record path, operand and floorplan changes were benched afterwards, with
the results in runs/full/counting_routing.md.

## Not checked

The routed timing of every clock, hold, the routed clock-crossing check, the
bitstream, the shell placement compare on the full image and the further seeds
of a release were not reached. The placer's
estimates above are not sign-off figures.
