# Counting image: routing attempts at full size

Run on 2026-12-21 with Yosys 0.69 (read_slang) and nextpnr-ecp5 0.11.1, in
clean worktrees of the commits named below. Every run set
`--timing-allow-fail`, because none was expected to meet timing; a release run
never sets it. The first full-size run (runs/full/counting_full_run.md) placed
the image at commit 3393af5 but did not route it. This record covers the routing
attempts that followed, the stripe channel's routing in a box of the image's
density, and a floorplan with one box per channel.

## Image

The labeler change of commit fa1ca0b (one record register shared by the merge
addend and the fragment serializer, runs/stripe/routability.md) is the only
synthesized change between the two netlists. The following table gives
nextpnr's counts after packing.

| Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | TRELLIS_IO |
|---|---|---|---|---|---|
| 3393af5 | 74,114 (88.6%) | 57,803 | 187 | 115 | 119 |
| cc5a4aa | 74,411 (89.0%) | 57,081 | 187 | 115 | 119 |

The synthesis of cc5a4aa took 662 s. The static placer placed seeds 1 and 2
in 1,517 s and 1,574 s, written with `--no-route` and then routed from the
written placement with `--no-pack --no-place`. nextpnr keeps its settings in
the written file, and those override the command line when the file is read
back, so the router and the timing-driven switch were set in the file's
settings for each routing run.

| Clock | Target | cc5a4aa seed 1 | cc5a4aa seed 2 | 3393af5 seed 1 |
|---|---|---|---|---|
| stripe_clk | 90 MHz | 66.40 | 64.56 | 53.81 |
| sys_clk | 125 MHz | 75.63 | 75.27 | 74.96 |
| rx_left_clk | 100 MHz | 85.26 | 89.16 | 90.02 |
| rx_right_clk | 100 MHz | 77.95 | 84.18 | 86.63 |
| rgmii_rx_clk | 125 MHz | 153.23 | 202.14 | 164.93 |
| ref_clk | 25 MHz | 179.02 | 152.02 | 145.31 |

These are the placer's estimates, not routed figures.

## router2

router2 was run on both placements of cc5a4aa, timing-driven and with timing
ignored (`timing_driven` cleared in the file). The following table gives
router2's `overuse` per iteration.

| Iteration | Seed 1 | Seed 2 | Seed 1, timing ignored | Seed 2, timing ignored |
|---|---|---|---|---|
| 1 | 142,648 | 141,216 | 141,096 | 140,128 |
| 4 | 45,554 | 46,002 | 42,952 | 42,623 |
| 6 | 36,116 | 35,835 | 35,545 | 35,335 |
| 7 | 33,993 | 34,288 | 35,153 | 34,961 |
| 8 | 33,297 | 33,999 | | 36,432 |
| 9 | 33,649 | 34,663 | | 38,997 |
| 10 | | 36,470 | | 42,649 |
| 12 | | 42,584 | | |

The course is the same with and without timing: overuse falls to about
34,000 by iteration 7 or 8 (at 3393af5 it reached 44,376 at iteration 6) and
then rises. Timing-driven costs are therefore not what turns router2 back. Each
iteration took about 3 to 5 minutes, and every run was stopped once its overuse
had risen for two or more iterations.

## router1

router1 routed the placement of seed 1 of commit 3393af5 again, from a new
start with the same seed, which gives the same placement. It ran for the whole
session and was stopped with it. Its queue fell to 928 arcs after 18,911 s and
rose again to 1,695 after 19,174 s (5.3 hours), the last reading. The following table gives its queue.

| Routing time | Arcs remaining |
|---|---|
| 17 s | 330,263 |
| 1,201 s | 163,399 |
| 2,404 s | 116,666 |
| 3,603 s | 92,103 |
| 4,803 s | 77,640 |
| 6,008 s | 63,856 |
| 7,215 s | 54,157 |
| 8,401 s | 48,692 |
| 9,620 s | 42,326 |
| 10,800 s | 35,942 |
| 12,006 s | 32,742 |
| 13,218 s | 28,200 |
| 14,409 s | 22,544 |
| 15,602 s | 13,652 |
| 16,921 s | 7,401 |
| 17,692 s | 4,444 |
| 18,911 s | 928 |
| 19,174 s | 1,695 |

On the two placements of cc5a4aa router1 stalled early. After 2,079 s seed 1
still had 259,556 arcs queued and seed 2 had 172,548 after 2,399 s, nearly the
same as 400 s before, so both were stopped.

## Stripe channel at the image's density

The stripe channel of commit 398e0da (6,467 TRELLIS_COMB, 20 DP16KD, 13
MULT18X18D) was placed out of context with every cell held in one box of tiles
(`flow/region.py`, HeAP placer, router2, 120 MHz target), at three box sizes of
20 rows each and two seeds.

| Box | Share of LUT sites | Seed 1 | Seed 2 | stripe_clk, seeds 1 and 2 |
|---|---|---|---|---|
| 35 40 90 59 | 80.2% | converged at iteration 70, 55 s | converged at iteration 45, 65 s | 103.40, 93.22 MHz |
| 37 40 88 59 | 86.4% | converged at iteration 65, 61 s | converged at iteration 127, 97 s | 96.54, 94.49 MHz |
| 38 40 86 59 | 91.7% | HeAP still legalizing after 20 min, stopped | the same | - |

A channel alone in a compact box of the image's density routes in one to two
minutes, so the channel's own logic is routable at 86%. Out of context without
a box the same channel reaches 114.68 and 124.98 MHz (runs/stripe/routability.md),
so the density alone costs it about a fifth of its speed, and the box figures
are already close to the 90 MHz of stripe_clk.

The full image spreads each channel further than such a box, because the
static placer does not keep a unit together. A floorplan with one region per
channel was therefore tried on the netlist of cc5a4aa (`flow/floorplan.py`):
four boxes along the top half (rows 2 to 47) and four along the bottom half
(rows 48 to 93), neighbouring stripes side by side, every other cell free. The
script counts each box's sites against its channel's cells and stops when one
does not fit. Its first plan, four boxes of 31 columns, failed that check,
because the bottom half has a single multiplier row:

```
RuntimeError: floorplan: channel 4 needs 13 MULT18X18D, its box has 12; channel 5 needs 13 MULT18X18D, its box has 12
```

The committed plan cuts the columns at 31, 61 and 91, which gives each bottom
box exactly 13 multipliers, 26 DP16KD and 10,320 LUT sites (the channels hold
5,887 to 6,026 TRELLIS_COMB each in the flat netlist). It still did not place.
The HeAP placer stopped at its first legalization on the same cell in both
plans:

```
ERROR: Unable to find legal placement for cell 'pipeline.g_stripe[7].channel.correction.in_frame_LUT4_D' of type 'TRELLIS_COMB' after 55203917 attempts
```

The cell is one that Yosys shares between the channels: after flattening, one
LUT named after channel 7 drives the `frame_end_pending` flip-flops of all eight
channels, and the packer can pair it with the flip-flop of another channel,
which lies in another box. The script therefore leaves both cells of every
flip-flop pair across a box boundary free (18 cells). With that change the
static placer placed the floorplan in 30 min 41 s, while the HeAP placer was
still in its first legalization after 30 minutes and was stopped. The following
table compares the floorplanned placement with the free one of the same netlist
and seed.

| Placement of cc5a4aa, seed 1 | Wirelength | Timing cost | stripe_clk | sys_clk | rx_left_clk | rx_right_clk |
|---|---|---|---|---|---|---|
| free | 706,376 | 3,253 | 66.40 MHz | 75.63 MHz | 85.26 MHz | 77.95 MHz |
| floorplanned | 663,411 | 1,680 | 59.92 MHz | 76.16 MHz | 81.76 MHz | 96.01 MHz |

The floorplan cut the placer's wirelength by 6% and its timing cost by half,
but router2 took the same course on it (34,249 overused wires at iteration 7,
39,288 at iteration 11, stopped), so the congestion that turns router2 back is
not in the spread of the channels. router1 started faster on it than on any
earlier placement (136,464 arcs queued after 1,133 s and 64,230 after 3,859 s,
against 163,399 after 1,201 s and 77,640 after 4,803 s at 3393af5), and it was
still routing when the session ended.

## Cause and next run

Three changes of structure were benched for routability this session (the
labeler's record path, the estimator core's setup operands, and copies of
select nets), and none settled the channel's convergence. The estimator record
(runs/estimator_core/routability.md) found that a probe with 220 fewer LUT
sites had 23% less overuse, and the box study above shows the same dependence
on density. router2's turn after iteration 7 is independent of the timing
weight. The next run therefore needs fewer LUTs, mainly in the channels, which hold
about 70% of them. The floorplan is kept for router1, on which it started
fastest.

## Not checked

No routed timing, hold report, routed clock-crossing check or bitstream came
from the runs above. The router1 run's queue went up and down by hundreds of arcs in
its last hour, so its end could not be foreseen. The event image was not placed.

## Second day: routed, and the area pass

On 2026-12-22 router1 was started again on the floorplanned placement of
cc5a4aa and routed it to the end in 9,795 s. That run has its own record
(runs/full/counting_routed.md). Every routing run in this record, like that one,
resumed from a written placement, where nextpnr timed the global clock nets at
its default of 12 MHz. The routers therefore saw no timing weight in any of
them, which matches the finding above that router2's course did not depend on
it. `flow/route_clocks.py` now applies the clock targets in such runs.

router2 with `--router2-alt-weights` on the cc5a4aa placements did not turn
back at iteration 7 or 8 as the default weights did, but its overuse levelled
off. Both runs were stopped.

| Placement of cc5a4aa | Iteration 1 | 10 | 20 | 30 | 47 |
|---|---|---|---|---|---|
| floorplanned, seed 1 | 72,495 | 34,471 | 29,109 | 26,919 | 25,169 |
| free, seed 1 | 73,058 | 34,702 | 28,384 | 28,476 at 23, stopped | - |

Two more floorplanned placements (static placer, seeds 2 and 3) were still in
their final strict legalisation after 62 minutes and were stopped.

The area pass of this session (runs/stripe/area.md, runs/estimator_core/area.md,
runs/merge/area.md, runs/counting/area.md, runs/shell/area.md) brought the
image down as the following table gives, packed by nextpnr.

| Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| cc5a4aa | 74,411 (89.0%) | 57,081 | 187 | 115 |
| 23233f2, most of the pass | 67,840 (81.1%) | 55,613 | 189 | 115 |
| 7a0e8af, whole pass | 67,538 (80.7%) | 55,617 | 189 | 115 |
| 4776978, estimator core and walk taken back | 69,533 (83.1%) | 55,599 | 189 | 115 |

Fewer LUT sites did not by themselves make router2 converge. On the
floorplanned placement of 23233f2 (static, seed 1, 1,410 s) router2 started
from 109,796 overused wires at iteration 1, against 72,495 on cc5a4aa, and
stood at 26,004 after iteration 9. On 7a0e8af router2 fell to 24,116 at
iteration 10 and rose to 44,969 at iteration 18, and the alternative weights
levelled off at 18,256 by iteration 51. The channel box study
(runs/stripe/routability.md) found the cause in the shared carry chains of the
estimator core and the walk, which 4776978 takes back. On 4776978 the static
placer placed the floorplan in 1,214 s and the free plan in 1,224 s (placer
estimates of stripe_clk 59.28 MHz and sys_clk 77.59 MHz on the floorplan).
router2 reached 21,798 overused wires at iteration 9 on the floorplan and rose
to 24,395 at iteration 13, and the free plan stood at 37,709 at iteration 6;
both were stopped.

The HeAP placer no longer places the image. At 23233f2 and at 4776978 it
stopped in its first legalization on a flip-flop of an estimator core, also
with `--placer-heap-cell-placement-timeout 200000`:

```
ERROR: Unable to find legal placement for cell 'pipeline.g_stripe[2].channel.estimator.search_a_TRELLIS_FF_Q_20' of type 'TRELLIS_FF' after 10001 attempts
```

The attempt count in the message did not follow the option, so the option may
not reach this legalizer. The static placer was used for every placement.

