# Labeler record read-modify-write routability

Run on 2026-12-21 with Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1,
Verilator 5.046 and Icarus Verilog 13.0. The labeler was taken from f6461ca
(before) to the commit of this record (after), every other file at f6461ca.
Outputs are under build/route_labeler/.

The stripe channel was synthesized and placed in the box of tiles that holds
about its share of the full image, with

```
yosys -q -p "read_slang --top stripe_channel <rtl files> $(yosys-config --datdir)/ecp5/cells_bb.v; \
  synth_ecp5 -nowidelut -top stripe_channel -json stripe_channel.json"
REGION="37 40 88 59" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --placer heap --seed <N> --freq 120 --timing-allow-fail --json stripe_channel.json \
  --pre-place flow/region.py --router router2 --router2-heatmap heat --report report.json \
  --log nextpnr.log --quiet
```

where the RTL files are rtl/pkg/readout_pkg.sv and every other rtl/**/*.sv
outside rtl/sim/ and rtl/variant/, sorted. The box holds 7,488 LUT sites, of
which the channel takes 6,454 (86.2%) before and 6,467 (86.4%) after.

## Placer

The static placer did not finish in the box. On seed 1 its overlap of
TRELLIS_COMB fell to 25.6% and then rose again to 33.3% over about 11,000
iterations in 17 minutes, and seed 2 stood at 32.1% after about 7,000. Both
runs were stopped. HeAP placed most netlists in 2.5 to 6 minutes, so every
figure below is from HeAP. HeAP also stopped progressing in legalization on
some netlists and seeds, and those runs were stopped and give no figures.

## Cause

The heatmaps of the before netlist put most of the labeler's overuse on the
record memory output. Each of its 288 bits fed up to four register groups
spread over the channel: the accumulator's load multiplexer, the merge addend
(exec_addend, 288 bits), the fragment serializer's copy (252 bits) and the
walk's estimator moments (147 bits used). The selects of the accumulator
(rmw1_new, the load decision and the clock enable, about 285 loads each) came
next. The following lines are from the congestion-by-net heatmap of seed 2 at
router iteration 1, summed over the bits of each net.

```
3129  record_q
1857  labeler.rmw1_hold          (load decision, enable and multiplexer nets)
1213  labeler.accumulator
 393  labeler.exec_addend
 201  labeler.serializer_record
```

## Fix

- The merge addend and the fragment serializer share one register. A merge
  starts its read-modify-write only when no fragment's MOMENT beats are still
  waiting, so a held record is never overwritten.
- A merge's victim and a completed blob reach that register through the
  accumulator, which is free whenever the executor runs. The victim is loaded
  in the merge's first step and moved across as the survivor is loaded, and a
  completed blob is loaded in its latch state and moved across in its check
  state. The record memory output then feeds the accumulator and the walk only.
- The accumulator stands in for the memory only in the cycle of its own
  write, because it now also carries executor records. Before, it stood in for
  every later read of the last label written, which gave the same data.

The channel went from 5,494 to 5,247 TRELLIS_FF and from 6,454 to 6,467
TRELLIS_COMB. The record memory output went from 1,044 to 515 loads in the
synthesized netlist.

The Executor section of the labeling specification says that the record of a
fragment goes from the record memory straight into the moment serializer, and
that only a fragment COMPLETION waits while the previous record is sent. The
record now passes the accumulator, and a MERGE whose join comes in that time
waits as well. That text and the MERGE rows of its cycle table were not
changed here.

## Result

The following table gives router2's course in the box for each seed. Overuse
is router2's own figure, and the labeler and channel columns are the sums of
the congestion-by-net heatmap at iteration 1.

| Seed | State | Overuse, iter 1 | Overuse, iter 7 | Converged at | Router2 (s) | Fmax in box (MHz) | Heatmap labeler / channel, iter 1 |
|---|---|---|---|---|---|---|---|
| 1 | before | no placement | | | | | |
| 1 | after | 11,710 | 1,227 | iteration 65 | 73 | 96.54 | 15,261 / 27,840 |
| 2 | before | 11,923 | 1,619 | iteration 72 | 110 | 83.70 | 15,012 / 29,210 |
| 2 | after | 12,005 | 1,697 | iteration 127 | 145 | 94.49 | 15,864 / 28,872 |
| 3 | before | 13,132 | 2,949 | diverged, 1,394 at iteration 65 | stopped | | 16,199 / 32,272 |
| 3 | after | 12,188 | 1,829 | 54 left at iteration 190 | stopped | | 16,065 / 29,380 |
| 4 | before | 12,251 | 1,775 | iteration 121 | 134 | 70.39 | 15,945 / 30,148 |
| 4 | after | 11,768 | 1,570 | iteration 70 | 77 | 90.75 | 15,991 / 28,864 |
| 5 | before | no placement | | | | | |
| 5 | after | 11,617 | 1,462 | iteration 84 | 98 | 92.70 | 15,239 / 27,916 |
| 6 | before | 12,379 | 1,894 | iteration 98 | 114 | 75.10 | 16,275 / 29,966 |
| 6 | after | 12,044 | 1,904 | 367 left at iteration 314 | stopped | | 15,703 / 29,040 |

The record memory output's own share of the heatmap fell on every seed, and
the nets of the record path together (record_q, serializer copy, addend
register, accumulator) fell from 4,850, 6,460 and 4,876 to 3,803, 4,135 and
4,200 on seeds 2, 3 and 4, but stayed at 3,916 and 3,963 on seed 6. The
channel's total at iteration 1 was lower after on all four seeds that placed
both states. Convergence did not follow it. The after state converged sooner
on seed 4 and later on seed 2, and on seed 2 its estimator share rose from
7,796 to 8,589. Seed 3 is the case closest to the full image, where router2
diverged: before, the overuse grew again from iteration 40 and the wires used
rose from 119,620 to 161,213; after, it stayed between 14 and 83 from
iteration 120 on, and the run was stopped at iteration 190 without
converging. On seed 6 the after state diverged slowly (9 overused wires at
iteration 120, 367 at 314) where the before state converged. HeAP did not
place the before netlist on seeds 1 and 5 (stopped in legalization after 6
and 10 minutes) and placed the after netlist on all six seeds. The bench
therefore shows less demand on the record path and no settled gain in
convergence.

Seeds 1 to 4 of the after state were run on a copy of the labeler that lacks
one comment of the committed file, and seeds 5 and 6 on the committed file.
Both synthesize to the same cell counts.

## Out-of-context timing

The channel was placed and routed without a box on seeds 1 and 2 with

```
flow/ooc.sh stripe_channel 120 <outdir> <N> rtl/pkg/readout_pkg.sv \
    rtl/stripe/stripe_sdp_ram.sv rtl/stripe/stripe_tdp_ram.sv rtl/stripe/stripe_correction.sv \
    rtl/stripe/stripe_labeler.sv rtl/stripe/stripe_walk.sv rtl/stripe/stripe_channel.sv \
    rtl/stripe/estimator_core.sv
```

and gave the following clocks.

| State | TRELLIS_COMB | TRELLIS_FF | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|
| before | 6,454 | 5,494 | 128.67 | 126.71 |
| after | 6,467 | 5,247 | 114.68 | 124.98 |

Seed 2 meets 120 MHz and seed 1 misses it. Its worst path is the label
table's output addressing the record memory, the path that also ends the
before state on seed 1, now placed with more routing:

```
before, seed 1: 7.77 ns, routing 3.14 ns, 7 steps, from labeler.label_ram.memory.0.0 to labeler.record_ram.memory.0.7
after,  seed 1: 8.72 ns, routing 4.09 ns, 7 steps, from labeler.label_ram.memory.0.0 to labeler.record_ram.memory.0.6
```

## Behaviour

`make -C tests/unit/stripe run` gave 17 passed, 0 failed. The testbench's
record, fragment and pixel ports were compared with those of f6461ca by a
copy of tests/unit/stripe/compare.sh that takes two source folders, and were
identical cycle for cycle in both configurations (15,531 and 15,516
transfers). A probe, not committed, showed that no case of the testbench
has a merge waiting on a held record, so that wait is not exercised.
`tests/unit/stripe/mutants.sh`, run on a copy of the tree with this labeler,
caught 8 of 8. Its accumulator_never_held fault fails 6 of the 12 cases of
the full testbench both before and after, although the accumulator now
stands in for the memory in fewer cycles.

Four simulation checks were added outside synthesis. Each stops a
simulation with `$fatal`, and each was seen to fire on a broken copy, not
committed, with the stripe testbench:

| Check | Broken copy | Message |
|---|---|---|
| run and executor reads of the record memory never meet | executor also enabled in PHASE_POST | run and executor reads of the record memory in one cycle |
| pixel_on matches its column test in every label step | first column loaded as on | pixel_on differs from window_this at column 0 |
| the registered prefetch head matches the queue head | head refreshed only from an empty queue | registered prefetch head differs from the queue |
| an executor record never replaces an accumulator in a read-modify-write | accumulator also loaded in the merge's sum step | executor record loaded during a read-modify-write |

## Tried and not kept

- Copies of the accumulator selects with `(* keep *)`, one per record block
  memory. Yosys merged them back into one register of each kind (5 drivers for
  40 copies), because keep marks the wire and not the register.
- Four copies per select that differ in stored polarity and power-up value,
  which yosys keeps apart (TRELLIS_COMB 6,489), on top of the committed
  change. Seed 2 converged at iteration 66 in 88 s, but seed 4 diverged (729
  overused at iteration 52) and HeAP stopped in legalization on seed 3, so the
  copies were not committed.
- The shared register alone, loaded from the record memory output instead of
  the accumulator (TRELLIS_COMB 6,451). Seed 4 converged only at iteration 233
  and seed 2 still had 167 overused wires at iteration 132.

## Not done

Seeds 1 and 5 have no before figure, and no seed was repeated. The intermediate
variants below were run on two or three seeds only. The walk
still captures 252 bits of the record memory output, of which the estimator
uses 147; that capture lies outside the labeler. No full-size run was made.

## Merge wait under test

A merge of two blobs now waits at its join while the previous fragment's
MOMENT beats are sent. No earlier testbench case reached that wait, so the
stripe testbench gained the case merge_wait (commit ff37152), written from the
specification apart from the labeler change. The case queues a one-label merge
right behind a fragment's COMPLETION, checks every output against the reference
as the other cases do, and fails unless the join is held at least once.

| Configuration | Merges at their join | Merges that waited | Wait cycles | Result |
|---|---|---|---|---|
| STRIPE 0 and STRIPE 7 | 215 | 6 | 18 | passed |

A copy of the labeler with the wait term removed from the join also passed
every case, because in each wait reached the merge loads the shared register
two cycles after its join, when the last beat has already been read. The wait
therefore holds a margin of zero cycles at the present timing rather than
preventing an observed error. A copy that clears the hold when the COMPLETE
message leaves, instead of after the fourth beat, failed merge_wait and the
edges and random cases. The wait is kept, because the margin depends on the
executor's step timing, which no check ties to the serializer.

## Area pass and the box bench

The area pass of commits c6899ee to 7a0e8af cut the channel from 6,467 to 5,893
TRELLIS_COMB. Its estimator core and walk put the independent sums of each
stage into one carry chain, with separator bits between the fields, which saves
the packer's feed-in and feed-out cells of every short chain. The channel was
placed in the same box as above (37 40 88 59, 7,488 LUT sites, HeAP, router2,
commands as above) on 2026-12-22, with the channel of 18c8a1e as the before
case and two mixed channels to find the cause.

| Channel | TRELLIS_COMB in the box | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 18c8a1e | 6,467 (86.4%) | converged at 65 | converged at 127 | 118 overused at 246, stopped | converged at 70 |
| 7a0e8af (new labeler, estimator and walk) | 5,893 (78.7%) | 1,687 overused at 81, stopped | 1,300 overused at 140, stopped | - | - |
| new estimator and walk, old labeler | 6,210 (82.9%) | 1,525 overused at 35, stopped | 1,347 overused at 41, stopped | - | - |
| new labeler, old estimator and walk (4776978) | 6,140 (82.0%) | 998 overused at 109, stopped | converged at 85 | converged at 76 | converged at 66 |

Iterations are router2's. A converged run took 236 to 370 s in all.

With the shared chains the channel used more wire in a less dense box (152,672
wires at iteration 81 of seed 1, against 127,377 for 18c8a1e at its end) and
its overuse stopped falling. The likely cause, not checked further, is that a
chain is placed as one column of slices, so the
fields of unrelated sums gather their sources and loads into one narrow strip.
The estimator core and the walk were therefore taken back to their structure at
18c8a1e in commit 4776978, which keeps the labeler's savings (6,467 to 6,140).
With the old estimator and walk the new labeler converged on three of four
seeds, as the channel of 18c8a1e did, so its changes are kept.
