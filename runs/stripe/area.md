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
