# Stripe channel area reduction

Run on 2026-12-21 with Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1 and
Verilator 5.046, from b467335 (before) to fd00ef6 (after). Cells were counted
after packing with

```
yosys -p "read_slang --top stripe_channel -G STRIPE=<S> rtl/pkg/readout_pkg.sv rtl/stripe/*.sv; \
  synth_ecp5 -nowidelut -top stripe_channel -json channel.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json channel.json
```

and each committed step was placed and routed on seeds 1 and 2 with

```
flow/ooc.sh stripe_channel 120 build/stripe2/<step>_s<N> <N> [-G STRIPE=7] \
    rtl/pkg/readout_pkg.sv rtl/stripe/stripe_sdp_ram.sv rtl/stripe/stripe_tdp_ram.sv \
    rtl/stripe/stripe_correction.sv rtl/stripe/stripe_labeler.sv rtl/stripe/stripe_walk.sv \
    rtl/stripe/stripe_channel.sv rtl/stripe/estimator_core.sv
```

Every step passed `make -C tests/unit/stripe run` (17 passed) and
`tests/unit/stripe/mutants.sh` (4 of 4 caught), and
`tests/unit/stripe/compare.sh b467335` found the record, fragment and pixel
ports identical cycle for cycle on every case of the testbench in both
configurations (15,531 and 15,516 transfers). The comparison was seen to fail
on a copy in which the executor starts one cycle later after each pass, which
every test still passed:

```
stripe7: DIFFERENT, first difference:
< 1641 fragment 101400000000000000
```

## Cause

The labeler held its previous-row run list (128 x 23) and its completion
candidates (128 x 9) in distributed RAM, 72 TRELLIS_DPR16X4 behind 8-way read
multiplexers. A DPR16X4 costs about eight TRELLIS_COMB after packing. The record
read-modify-write selected between a new record and the sums after its adders,
and the conversion of each run to global coordinates took three chains of
constant multiplications by STRIPE, so channels 1 to 7 were larger than the
out-of-context figure, which is taken at STRIPE 0.

## Fix

- Run lists and candidates are two block memories. The prefetch already
  registered its read, and the drain addresses the candidate memory with the
  index of its next cycle, so the registered output holds the current one.
  Writes and reads are always in opposite banks.
- A new label adds its run to zero, so the gating merges with the forwarding
  multiplexer in front of the adders and no multiplexer follows them.
- The message queue no longer stores bits 29:0, which are zero in every
  message, and the fix-up queue no longer stores the pass row, which holds
  until that queue is empty.
- The per-pixel multiplier forms I·c·x instead of I·c², so ΣI·x² = ΣI·c·x +
  128·STRIPE·ΣI·x and ΣI·x·y comes from the shared multiplier as y·ΣI·x. One
  constant multiplication per run remains.

## Result

The following table gives TRELLIS_COMB after packing and the out-of-context
clock on seeds 1 and 2.

| Unit | STRIPE | Before | After | Fmax before (MHz) | Fmax after (MHz) |
|---|---|---|---|---|---|
| stripe_labeler | 0 | 4,965 | 3,985 | | |
| stripe_labeler | 7 | 5,387 | 4,185 | | |
| stripe_channel | 0 | 8,708 | 7,724 | not run | 122.14, 115.30 |
| stripe_channel | 7 | 9,137 | 7,938 | not run | 125.14, 122.96 |

The labeler went from 115 to 34 TRELLIS_DPR16X4 and from 13 to 15 DP16KD, and
its LUT4 count from 3,257 to 2,759 at STRIPE 0. The intermediate step c8642bf
gave 7,731 TRELLIS_COMB at 123.82 and 123.46 MHz. Seed 2 of the final step
missed 120 MHz at STRIPE 0 on a slot-window path of the label step with 6.66 ns
of routing:

```
posedge stripe_clk -> posedge stripe_clk:   8.67 ns, routing  6.66 ns, 21 steps
    from labeler.label_running_TRELLIS_FF_Q
    to   labeler.b_same_TRELLIS_FF_Q
```

Over eight channels the saving is about 8 x 1,100 = 8,800 LUT sites, an
estimate from STRIPE 0 and 7 only. That is less than half of the 20,000 the
first full-size run needs.

## Not done

The walk (904 TRELLIS_COMB) and the correction (457) were not changed. The
record forwarding, addend and moment-beat multiplexers remain the largest
labeler items. STRIPE 1 to 6 were not synthesized, and no full-size run was made.

# Second pass: list walk and correction

Run on 2026-12-21 with the same tools and commands, from 090049d (before).
Unit figures are from `synth_ecp5 -nowidelut` of the unit alone, with the
sites estimated as LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4. Channel figures are
TRELLIS_COMB from the out-of-context runs, placed and routed on seeds 1 and 2
at STRIPE 0 and 7 with flow/ooc.sh as above, outputs under build/stripe3/.

## Cause

The walk kept four loss counts for each frame parity, and each passed a clear
multiplexer, a saturating adder with a multiplexer behind it and a parity
multiplexer. The ring count added its two sources in two chained saturating
adders. The coarse netlist showed 18 twelve-bit and 14 eight-bit multiplexers
and six 13-bit adders for them. The correction kept whole 36-bit delay words in
its stream buffer, of which 22 bits are read.

With the counts smaller, the placement exposed two walk paths. The pop
decision read the head frame-end tag from distributed memory before comparing
it with the walk queue pointer (105.63 MHz at STRIPE 7, seed 2), and the
labeler took the fragment-end full flag as a comparison on the walk's count.

## Fix

- The label and oversized counts are saturating increments whose all-ones
  test gates the increment, so no multiplexer follows their adders.
- The ring count adds both sources as one 2-bit amount, which saturates to the
  same value as the two chained additions.
- The stream buffer holds the two 11-bit differences of each word (4 x 22).
- The head frame-end tag is kept in a register. It takes the pushed tag
  whenever a push writes the slot that becomes the head, so a push into a full
  queue behaves as before.
- The fragment-end full flag is registered from the next count.

## Result

The following table gives the sites before and after.

| Unit | STRIPE | Before | After | Fmax after, seeds 1 and 2 (MHz) |
|---|---|---|---|---|
| stripe_walk (estimate) | 0 | 826 | 765 | |
| stripe_walk (estimate) | 7 | 824 | 763 | |
| stripe_correction (estimate) | | 393 | 387 | |
| stripe_channel | 0 | 7,724 | 7,655 | 122.28, 119.63 |
| stripe_channel | 7 | 7,938 | 7,889 | 120.82, 114.55 |

The walk went from 514 to 489 LUT4 and from 99 to 81 CCU2C, and gained 6
flip-flops. The correction went from 10 to 9 TRELLIS_DPR16X4. Over eight
channels the saving is about 8 x 60 = 480 LUT sites, an estimate from STRIPE 0
and 7. The worst paths are now in the labeler:

```
stripe0 seed 2: 8.36 ns, routing 5.52 ns, from labeler.write_count to labeler.exec_state
stripe7 seed 2: 8.73 ns, routing 3.75 ns, from labeler.candidate_ram to labeler.queue_ram
```

`tests/unit/stripe/compare.sh 090049d` found 15,531 and 15,516 transfers
identical, `make -C tests/unit/stripe run` gave 17 passed, 0 failed, and
`tests/unit/stripe/mutants.sh` caught 5 of 5. The new row drops the pushed
tag (marker_tag_not_taken) and failed 3 cases.

## Tried and dropped

- Forwarding the newer record into the T2 register of the labeler's record
  read-modify-write, cleared for a new label, instead of selecting it in front
  of the adders. It was identical at the ports but gave 7,863 TRELLIS_COMB at
  STRIPE 7 against 7,848 without it, and missed 120 MHz there on both seeds
  (118.06, 114.26).
- Rounding the common mode from product bits 27:15 and a single subtraction
  in the divider gave no saving.
- The counts and buffer alone, without the two registered flags, missed
  120 MHz on all four runs (116.08, 117.98, 114.93, 105.63).

## Not done

The labeler's small queues and its three wide multiplexers were not changed.
A block-memory queue read ahead needs a write bypass as wide as its entry,
which leaves little of the saving. STRIPE 1 to 6 were not synthesized, and no
full-size run was made. Fmax varies by about 7% between seeds here, so the
channel stays close to its 120 MHz target on either seed.
