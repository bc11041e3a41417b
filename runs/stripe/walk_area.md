# Stripe walk and correction area

Run on 2026-12-21 with Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1,
Verilator 5.046 and Icarus Verilog 13.0. The walk and the correction were taken
from e7a0004 (before) to 649c6ec and 7b40da1 (after). The labeler, the memories
and estimator_core.sv were those of b332bf5 on both sides, so the channel
figures differ only in these two units.

Units were counted alone and flattened, and the channel after packing, with

```
yosys -p "read_slang --top <unit> -G STRIPE=<S> rtl/pkg/readout_pkg.sv \
    rtl/stripe/stripe_sdp_ram.sv rtl/stripe/stripe_tdp_ram.sv <unit files>; \
  synth_ecp5 -nowidelut -top <unit> -json <unit>.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json <unit>.json
```

and the channel was placed and routed on seeds 1 and 2, side by side, with

```
flow/ooc.sh stripe_channel 120 <outdir> <N> -G STRIPE=<S> \
    rtl/pkg/readout_pkg.sv rtl/stripe/stripe_sdp_ram.sv rtl/stripe/stripe_tdp_ram.sv \
    rtl/stripe/stripe_correction.sv rtl/stripe/stripe_labeler.sv rtl/stripe/stripe_walk.sv \
    rtl/stripe/stripe_channel.sv rtl/stripe/estimator_core.sv
```

## Cause

Most of the walk's logic was carry chains and their multiplexers. After
packing, a 12-bit increment takes 18 TRELLIS_COMB (six CCU2C and the chain's
ends), so the eight loss counts, the queue counts and the ring age cost more
than their width suggests. Each loss count still passed a clear multiplexer in
front of its adder. The pixel port was assigned in four places of the walk's
state machine with the fragment-end queue first, so its 48-bit register sat
behind a priority multiplexer. The walk queue (16 x 26) and the frame-end
frames (4 x 12) took 10 of the walk's 19 TRELLIS_DPR16X4.

The correction shared one EBR between the arrival (offset reads on even
columns, delay writes), the pass (delay reads) and the offset writes. The pass
therefore read up to four words ahead into a 4 x 22 buffer in distributed
memory, and both ports needed address and data multiplexers and a pending
offset write. The pass step counter was offset from the delay column by a
subtraction, the divider kept a 5-bit step counter, and the trial comparison
and the trial subtraction were two chains.

## Fix

- The loss counts are cleared by the token itself through the flip-flops'
  synchronous reset. A loss of that parity in the token's own cycle was dropped
  before as well, because the clear came one cycle later and discarded it.
- The ring count limits its 2-bit amount near all ones instead of saturating
  after the adder.
- Closed-blob entries without their label, and the frame numbers of frame
  ends, share one block memory that the walk reads while idle. Its held output
  is the blob being walked or the frame of the token. The label stays in
  distributed memory (see below).
- The pixel-port register is loaded every cycle from the walk's own message or
  the head of the fragment-end queue, with no hold and no priority chain.
- The record data takes the estimator's record when it is valid and the token
  word otherwise, because a token is never sent beside a record.
- The ring age is tested on its top six bits, and the frame-end tag is the
  walk queue's write pointer. The labeler's executor sets walk_push and
  marker_push in separate branches, so they are never high together, and the
  shared write port relies on this.
- The correction has an offset EBR (128 x 10, one offset per word) read by
  every arriving pixel, and a delay EBR (256 x 11, one difference per word)
  read one step ahead of the output. The buffer, the read-ahead logic and the
  port multiplexers are gone. An offset write now applies at the next edge.
- The hit sums are cleared through the reset while column 0 is one stage ahead.
- The pass step starts at -2, so it is the delay column itself.
- The divider loads a marker bit into the quotient and stops when it reaches
  bit 16, and it takes the comparison from the sign of its subtraction.

## Result

The following table gives the figures before and after. Fmax is from the
out-of-context runs of the after state, seeds 1 and 2.

| Unit | STRIPE | TRELLIS_COMB before | after | DPR16X4 before | after | DP16KD before | after | FF before | after |
|---|---|---|---|---|---|---|---|---|---|
| stripe_walk | 0 | 835 | 638 | 19 | 12 | 0 | 1 | 662 | 632 |
| stripe_walk | 7 | 833 | 641 | 19 | 12 | 0 | 1 | 662 | 632 |
| stripe_correction | | 451 | 269 | 9 | 3 | 1 | 2 | 348 | 284 |
| stripe_channel | 0 | 7,121 | 6,729 | 64 | 51 | 18 | 20 | 5,752 | 5,658 |
| stripe_channel | 7 | 7,304 | 6,947 | 64 | 51 | 18 | 20 | 5,790 | 5,696 |

The walk and the correction together went from 1,286 to 907 TRELLIS_COMB at
STRIPE 0 (379 less) and from 1,284 to 910 at STRIPE 7 (374 less). The channel
went down by 392 and 357. MULT18X18D stays at 13 per channel. The channel met
120 MHz on all four runs:

| STRIPE | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|
| 0 | 121.83 | 121.85 |
| 7 | 125.25 | 123.61 |

The worst paths are all in the labeler:

```
STRIPE 0 seed 1: 8.21 ns, routing 3.21 ns, from labeler.record_ram.memory.0.1 to labeler.complete_match
STRIPE 0 seed 2: 8.21 ns, routing 6.01 ns, from labeler.prefetch_pop to labeler.b_in
STRIPE 7 seed 1: 7.98 ns, routing 5.47 ns, from labeler.prefetch_pop to labeler.b_in
STRIPE 7 seed 2: 8.09 ns, routing 6.07 ns, from labeler.label_column to labeler.a_same
```

Over eight channels the saving is about 8 x 375 = 3,000 LUT sites, an estimate
from STRIPE 0 and 7 only, for 16 more DP16KD.

## Behaviour

Both configurations of the stripe testbench (STRIPE 7 and STRIPE 0, every
case in each) were built from the after tree and from the same tree with the
walk and correction of e7a0004. Every transfer of the record, fragment and
pixel ports and every printed figure were identical cycle for cycle (15,531 and
15,516 transfers, 12 passed in each configuration), and
`make -C tests/unit/stripe run` gave 17 passed, 0 failed, at 7b40da1. The walk's cycle costs in
the labeling specification are therefore unchanged. The same comparison was
seen to fail when a later labeler, whose executor cycles moved after e7a0004,
was on one side only:

```
stripe7: DIFFERENT, first difference:
< 1983 fragment 310101000000000000
```

`tests/unit/stripe/mutants.sh` on the after tree caught 5 of 6 planted faults,
among them all three in these files (common_mode_truncated,
ring_row_off_by_one, marker_tag_not_taken). The missed one,
no_up_right_neighbour in the labeler, is missed at b332bf5 without these
changes too.

## Tried and dropped

The first shared memory also held the label. Its output then addressed the
labeler's record memory in the cycle after the pop, after the EBR's 4.1 ns
clock-to-output, and the channel missed 120 MHz on three of four runs (107.37
and 113.73 MHz at STRIPE 0, 121.42 and 105.80 at STRIPE 7):

```
posedge stripe_clk -> posedge stripe_clk: 9.45 ns, routing 4.47 ns, 9 steps
    from walk.queue_memory.0.0
    to   labeler.record_ram.memory.0.3
```

Keeping the label in distributed memory gives up 17 TRELLIS_COMB of the
saving and closes the path.

A later step kept the two common-mode values in flip-flops and dropped the
n = 0 case of the rounding, whose sum and product are 0 anyway. It gave
stripe_correction 269 to 250 TRELLIS_COMB and 0 TRELLIS_DPR16X4, and its ports
were identical cycle for cycle, with `tests/unit/stripe/mutants.sh` catching 8
of 8 at f204456. At that commit, whose labeler had changed meanwhile, the
channel at STRIPE 7 missed 120 MHz on both seeds (117.15 and 108.50 MHz,
worst paths in the labeler), against 117.77 and 122.06 MHz without the step,
so the step was left out. At STRIPE 0 it gave 113.17 and 120.24 MHz.

## Not checked

STRIPE 1 to 6 were not synthesized, and no full-size run was made. No
testbench asserts that walk_push and marker_push are never high together. The
labeling specification's resource table does not yet list the walk's EBR. The
top-level lint was not clean at b332bf5 because of two warnings in
rtl/merge/event_sort.sv and rtl/control/flash_controller.sv, and the walk and
correction lint clean alone (`verilator --lint-only -Wall`) and compile with
`iverilog -g2012`.

# Shared carry chains in the walk

Run on 2026-12-22 with Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1 and
Verilator 5.046, from commit b98f61c. The walk was counted alone as above,
at STRIPE 0 and 7, and the channel after packing with the committed rtl of
c6899ee (before) and of b98f61c with the new walk (after).

## Cause

nextpnr 0.11.1 puts a feed-in and a feed-out CCU2C around every carry chain,
so each chain costs 4 TRELLIS_COMB beyond its own cells (section "Fourth area
pass" of the estimator area record). The walk had 15 chains for 73 CCU2C: the
eight loss counts, the ring age, the row lag and the held row, the record
count and the queue count and pointers.

## Fix

- The six loss counts that stop below all ones (label, ring and oversized, for
  both parities) never carry out of their fields, so they are one addition of
  concatenated fields without separators.
- The two queue-loss sums, the record count and the walk queue's count, read
  and write pointers are a second addition. A field that can carry out is
  closed by a pair of reset and 0, because Yosys splits an adder at every bit
  pair it can prove constant, and every one of these registers is cleared by
  reset. The top bit of each queue-loss field is its carry, as before.
- The held row is y_max less its lag modulo 512, so its low nine bits are the
  ring's row itself and bit 9 is y_max[9] flipped when the row is above y_max
  modulo 512. One 9-bit compare replaces the lag and the held-row subtractions.
  It sits at the bottom of the ring chain, so the pixel port is exact in every
  cycle, and the ring age above it is separated by a pair that is high exactly
  in the two states that test it.

## Result

The following table gives the figures before and after. The walk's DP16KD (1),
TRELLIS_DPR16X4 (12) and FF (632) did not change.

| Unit | STRIPE | TRELLIS_COMB before | after | LUT4 before | after | CCU2C before | after | Chains before | after |
|---|---|---|---|---|---|---|---|---|---|
| stripe_walk | 0 | 638 | 565 | 358 | 345 | 73 | 67 | 15 | 3 |
| stripe_walk | 7 | 641 | 567 | 361 | 347 | 73 | 67 | 15 | 3 |
| stripe_channel, labeler of c6899ee, estimator of fc43ce8 | 0 | 6,354 | 6,106 | | | | | | |

The channel row keeps the labeler, correction and channel files of c6899ee on
both sides. With the estimator of fc43ce8 and the old walk it packs to 6,161
TRELLIS_COMB, so the estimator's share in the channel is 193 and the walk's
55, against 174 and 73 counted alone. Over eight channels the walk saves
about 440 to 590 TRELLIS_COMB.

The channel of b98f61c used for the timing below also holds the labeler
commits ea27e1e, d69b904 and 2df5ac0, so its count (5,898 with the new walk,
5,964 with the old one) is not a before-and-after of this change. A first
version of this record compared it with c6899ee and charged the labeler's
saving to the estimator.

The channel of b98f61c with the new walk was placed and routed on seeds 1 and
2, side by side, with the command of the first section (STRIPE 0). The channel
of 18c8a1e reached 114.68 and 124.98 MHz. The worst paths stay in the
labeler:

```
stripe_clk   119.53 MHz  target  120.00 MHz  FAIL
  from labeler.label_column_TRELLIS_FF_Q_4
  to   labeler.fresh_TRELLIS_FF_Q_4
stripe_clk   123.24 MHz  target  120.00 MHz  PASS
  from labeler.ring_pixel_data_TRELLIS_FF_Q_20
  to   labeler.t3_iyy_TRELLIS_FF_Q_36
```

## Behaviour

The stripe testbench was built from the committed rtl of b98f61c with and
without the new walk (every case in both configurations, as `compare.sh`
does), because the working tree held other uncommitted changes. Every
transfer and every printed figure was identical cycle for cycle (15,931
transfers at STRIPE 7 and 15,916 at STRIPE 0, 13 passed, 0 failed in each).

`tests/unit/stripe/mutants.sh` was run on a copy of that tree. Its mutant
ring_row_off_by_one names the held-row line that this change replaces, so the
copy used the same fault on the new line (`held[18:10] - 9'd1`), and it was
caught. Seven of eight were caught. accumulator_never_held does not build in
the copy or in the committed tree, because its original text holds `||`, which
the script's field separator splits. Four faults in the new chains were run
the same way:

| Fault | Result |
|---|---|
| record count carries into the write pointer | caught (1 passed, 2 failed) |
| top bit of a queue-loss field forced | caught (0 passed, 5 failed) |
| walk count carries into the read pointer | caught (0 passed, 3 failed) |
| ring-age pair held low | missed (2 passed, 0 failed) |

The missed one moves the ring age by one only when the held row is above
y_max modulo 512, and only a ring age of exactly 1,024 would then change the
overflow test. No case reaches it, and no check was added for it.

## Not checked

STRIPE 1 to 6 were not counted, and no full-size run was made. The walk lints
clean alone (`verilator --lint-only -Wall`) and compiles with `iverilog -g2012`,
which notes for three lines of always_comb blocks that it will be sensitive to
whole vectors.

The top-level smoke case was run on a clean archive of d7522a3, which holds
both the new core and the new walk, with
`make -C tests/tb smoke BUILD=build/g2/tb JOBS=2 BUILD_JOBS=2`:
`tb: 1 passed, 0 failed`. The rest of the top-level suite was not run.

The channel of 48fa718, with the last estimator step and the labeler of
c91fd98, packs to 5,893 TRELLIS_COMB and 5,129 TRELLIS_FF, and reached 127.63
and 128.63 MHz on seeds
1 and 2 (`flow/ooc.sh stripe_channel 120`, STRIPE 0). Both worst paths are
between labeler memories, for example
`from labeler.label_ram.memory.0.0 to labeler.record_ram.memory.0.7`.

## Taken back

The shared carry chains of this pass routed worse than the structure they
replaced. The stripe channel with them, placed alone in a box of the image's
density, did not converge in router2 where the channel of 18c8a1e did
(runs/stripe/routability.md, section Area pass and the box bench). Commit
4776978 therefore restores the estimator core and the walk of 18c8a1e, with
the separator check that belonged to them. The figures above stay as the record
of what the shared chains saved.
