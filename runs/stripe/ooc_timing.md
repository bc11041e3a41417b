# Stripe channel: out-of-context timing

Run on 2026-12-21 with Yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381,
target 120 MHz (stripe_clk 90 MHz and a third).

```
yosys -p "read_slang <files> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --seed N --freq 120 --json <unit>.json --report report.json
```

The files are rtl/pkg/readout_pkg.sv and the unit's files in rtl/stripe; the
channel run includes the committed rtl/stripe/estimator_core.sv.

## Result

The following table gives the final runs (labeler at commit b467335, the others
at bbc182c, whose RTL is the same for them).

| Unit | Seed | Achieved | TRELLIS_COMB | FF | EBR | MULT18X18D | Worst path |
|---|---|---|---|---|---|---|---|
| stripe_correction | 1 | 134.37 MHz | 457 | 348 | 1 | 1 | arrive2_d to mode_sum, 7.44 ns |
| stripe_labeler | 1 | 122.47 MHz | 4,965 | 3,804 | 13 | 5 | record memory output to complete_match, 8.16 ns |
| stripe_labeler | 2 | 124.61 MHz | 4,965 | 3,804 | 13 | 5 | queue head to work_count, 8.02 ns |
| stripe_walk | 1 | 147.21 MHz | 904 | 656 | 0 | 0 | ring_count to ring_count, 6.79 ns |
| stripe_channel | 1 | 122.06 MHz | 8,708 | 6,289 | 14 | 13 | prefetch pop to a_in, 8.19 ns |
| stripe_channel | 2 | 120.73 MHz | 8,708 | 6,289 | 14 | 13 | prefetch pop to a_in, 8.28 ns |
| stripe_channel (1b2f4db) | 3 | 121.94 MHz | | | 14 | 13 | |

The channel's 13 multipliers are 5 of the labeler, 1 of the correction and 7
of the estimator. Its 14 EBR are 8 record, 1 label, 1 member, 1 work queue and
2 pixel ring in the labeler, and 1 in the correction.

## Closure

The first run of the labeler, on the functional RTL, reached 74.12 MHz. Every
failing path then began at a block-RAM output: the EBR clock-to-output of this
part is 4.10 ns, so half the period is gone before any logic. The fix was to
register every block-memory output before a decision (the executor got a latch
step in completions, merges, EDGE and the sweep) and to let an address that was
just read pass a single multiplexer, selected by a register, on its way to the
next table. The remaining paths were in the label step and the record sums.

The following table gives the steps that changed the worst path, labeler alone
on seed 1 unless stated.

| Step | Achieved | Worst path after the step |
|---|---|---|
| functional RTL | 74.12 MHz | record memory output through the completion decision to the label table |
| block-memory outputs registered in the executor | 90.87 MHz | label table output through the address multiplexers |
| registered select for addresses read from a table | 106.71 MHz | candidate room at the pass end |
| room taken one cycle earlier, run list read registered | 105.31 MHz | oversized select behind the 40-bit sums |
| oversized decided at T1 from the memory output | 103.99 MHz | memory output through the N adder (reverted) |
| oversized sticky beside the adders, sums unspecified | 108.13 MHz | window compare in front of the label logic |
| window flags computed one column ahead | 100.46 MHz | fragment serializer state into the record address |
| fragment messages through a FIFO | 109.28 MHz | label step enable in front of the label logic |
| label step from a register | 114.74 MHz | multiplexer in front of the shared multiplier |
| shared multiplier operand always a register | 114.13 MHz | member table output into the state register |
| merge decisions from registered compares | 121.65 MHz | passes |
| record address from the label table through one multiplexer | 123.14 MHz, seed 2 127.63 MHz | passes |

The channel with the estimator then failed at 112.51 and 119.36 MHz on seeds 1
and 2. Its paths were the column queue's distributed-memory read in front of the
label logic, the frame-end token decision through the loss counters, the
distributed-memory prefetch queue in front of the window compare, and the pass
row register driving the multipliers across the die (2.09 ns of routing). The
columns now enter the label step from two registers filled one step ahead, the
counts are cleared a cycle after the token, the prefetch and work-queue heads
are flip-flops, and the row is copied beside the multipliers. A last labeler run
failed at 118.82 MHz on seed 2 through the single-label flag of a merge, which
is now a flip-flop loaded straight from the member table.

## Not checked

The runs are out of context: no pads, no other channel, no placement constraint.
Seed 3 of the channel was run one commit before the final labeler change and not
repeated. Hold is not reported by these runs.
