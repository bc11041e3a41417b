# Counting image: first full-size place and route

Run on 2026-12-21 from commit 6d44968 in a clean worktree, with Yosys 0.69 and
nextpnr-ecp5 0.11.1, by `make synth` followed by
`ALLOW_FAIL=1 flow/place_route.sh counting build/counting SEED` for seeds 1 and 2
side by side. `ALLOW_FAIL=1` adds `--timing-allow-fail`, because this first run
was not expected to meet timing. A release run never sets it.

## Result

Synthesis took 13 minutes. Both placements stopped after 15 minutes of the static
placer with the same error, so no routing, timing or bitstream came from this run.

```
Info:         TRELLIS_FF:   62197/  83640    74%
Info:       TRELLIS_COMB:   96030/  83640   114%
Info:       TRELLIS_RAMW:    1160/  10455    11%
Info:             DP16KD:     142/    208    68%
Info:         MULT18X18D:     100/    156    64%
Info:         TRELLIS_IO:     119/    365    32%
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

## Cause

The logic needs 114% of the device's LUT sites. A separate synthesis of each
partition (same commit) gives the following cells, where each CCU2C takes two
LUT sites and each TRELLIS_DPR16X4 takes a slice pair and a write-port slice.

| Unit | Count | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| stripe_channel (with estimator_core) | 8 | 5,602 | 1,048 | 159 | 6,419 | 14 | 11 |
| estimator_core (inside the channel) | 8 | 1,815 | 474 | 0 | 1,885 | 0 | 5 |
| merge_unit (without seam estimator) | 1 | 3,401 | 411 | 217 | 2,157 | 5 | 4 |
| event_sort | 1 | 3,514 | 258 | 0 | 2,845 | 2 | 0 |
| variant_core (counting) | 1 | 2,789 | 588 | 0 | 2,990 | 2 | 0 |
| interface_shell | 1 | 5,812 | 542 | 140 | 7,317 | 13 | 0 |

The eight stripe channels take about 72,000 LUT sites against the 40,000 of the
size estimate (correction, labeler and estimator at 5,000 LUTs each). The
distributed RAMs of the labeler and merge unit (1,160 in all) cost about 13,000
LUT sites, and the carry chains about 22,000.

## Next run

The stripe channel's tables move from distributed RAM to block RAM where a
registered read fits the label loop, and the channel's area is reduced at its
cause before the next full-size run. The EBR count (142 of 208) leaves room for
that.
