# Stripe channel: unit testbench

Run on 2026-12-21 with Verilator 5.046 and g++ 12 (C++17, -O2).

```
make -C tests/unit/stripe run BUILD=build/unit/stripe
tests/unit/stripe/mutants.sh build/unit/stripe_mutants
```

The testbench builds the channel twice, stripe 7 with QUEUE_DEPTH 128 (every
case) and stripe 0 with QUEUE_DEPTH 64 (the first five), with a stand-in
estimator that recomputes the moment record from the walked pixels. Build and
run take 43 s on two cores.

## Result

The run at commit bbc182c gave `stripe: 17 passed, 0 failed`. The following
table gives the stripe 7 cases. Window is the fewest executor cycles, outside
the hold, between two row requests 175 cycles apart.

| Case | Frames | Records and tokens | Fragment messages | Queue peak | Window |
|---|---|---|---|---|---|
| shapes | 3 | 30 | 195 | 16 | 32 |
| edges | 2 | 2 | 202 | 8 | 31 |
| queued merge | 2 | 182 | 82 | 29 | 31 |
| queued merge, mirror | 2 | 182 | 82 | 29 | 31 |
| members | 2 | 64 | 82 | 29 | 32 |
| random | 8 | 354 | 242 | 6 | 31 |
| correction | 4 | 197 | 154 | 7 | 31 |
| oversized | 2 | 3 | 667 | 2 | 31 |
| dose, twice rated | 2 | 6,801 | 3,009 | 12 | 28 |
| overflow | 2 | 97 | 617 | 8 | 27 |
| flood | 3 | 205 | 518 | 128 | 26 |
| reset | 1 | 43 | 41 | 4 | 32 |

Windows below 31 are rows whose hold began while an entry was in progress; the
entry's remaining cycles are executor work too.

## Executor costs

The costs in the labeling section were read from waveforms of a debug build
with tracing, at commit 9a8003e, by the cycles from a queue entry's pop to the
executor's next idle cycle. The following table gives what was seen in five
cases.

| Entry | Cycles | shapes | edges | queued merge | members | oversized |
|---|---|---|---|---|---|---|
| EDGE, no edge pixel | 1 | 192 | 68 | 80 | 80 | 620 |
| EDGE, edge pixel | 4 | | 28 | | | 40 |
| COMPLETION | 4 | 135 | 32 | 192 | 70 | 1 |
| COMPLETION, fragment behind a COMPLETE still sent | 7 | | 4 | | | |
| COMPLETION, lost blob freed | 6 | | | | | 3 |
| MERGE, same blob | 3 | | | | 2 | |
| MERGE, one-label victim | 7 | 57 | 12 | 6 | 4 | |
| MERGE, two-label victim | 10 | | | | 2 | |
| FRAME_END | 1 | 3 | 2 | 2 | 2 | 2 |

## Planted faults

`mutants.sh` copies the RTL, plants one fault, rebuilds and runs the cases
named for it. The following table gives the result.

| Fault | Cases | Result |
|---|---|---|
| completion ignores the row tag | queued merge | caught, 2 failed |
| the up-right neighbour is not a touch | shapes | caught, 1 failed |
| common mode truncated instead of floored | correction | caught, 1 failed |
| a walked pixel's row one too low | shapes | caught, 1 failed |

The first version of the queued-merge case let the merged blob end in row r+1,
so a completion closing it early still gave the right record and the first
fault was missed. B now continues for four rows, and the fault is caught.

## Not covered

The stand-in estimator, not estimator_core, is used, so the channel's records
are checked for their pixel lists and moments but not for head positions. The
label overflow count is only checked to be nonzero in the flood case. Hold
timing, the full 1024-row frame at the rated dose over many frames, and a
stripe reset during the frame-end sweep were not run.
