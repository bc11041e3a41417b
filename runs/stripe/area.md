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

# Third pass: labeler record read-modify-write and serializer

Run on 2026-12-21 with the same tools, from e7a0004 (before). Unit figures
are from

```
yosys -p "read_slang --keep-hierarchy --top stripe_labeler -G STRIPE=<S> rtl/pkg/readout_pkg.sv \
  rtl/stripe/*.sv $(yosys-config --datdir)/ecp5/cells_bb.v; synth_ecp5 -nowidelut -top stripe_labeler \
  -json labeler.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json labeler.json
```

and the channel was placed and routed on seeds 1 and 2 with flow/ooc.sh at
120 MHz as in the first pass, outputs under build/labeler4/. Every figure was
taken in a copy of e7a0004 that holds only the labeler changes, because the
walk and the estimator were being changed in the working tree at the same
time.

## Cause

The read-modify-write kept the record read from memory (rmw2_old, 288
flip-flops) beside its result register (written_record, 288), and chose
between them in front of the adders when the previous operation was on the same
label. The completion step kept the whole moment record (complete_record,
252) only to copy it into the moment serializer (252) one cycle later.

## Fix

- One accumulator register replaces both record registers. It is loaded from
  the memory at T2, or cleared for a new label, and summed into itself at T3.
  When the previous operation was on the same label the load is skipped, so the
  newer value stays in place. The hold decision is registered at T1.
- A fragment's record goes from the record memory straight into the serializer
  in the latch cycle of its COMPLETION, which waits there while the previous
  record is being sent. Only the row box, the oversized flag and the oldest
  write count are kept for the completion decision, and the oversized bit of
  the serializer is set when the COMPLETE message is queued.

## Result

The following table gives the packed cells before and after.

| Unit | STRIPE | TRELLIS_COMB before | after | TRELLIS_FF before | after | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| stripe_labeler | 0 | 3,937 | 3,906 | 3,770 | 3,252 | 34, 34 | 15, 15 | 5, 5 |
| stripe_labeler | 7 | 4,188 | 4,131 | 3,808 | 3,290 | 34, 34 | 15, 15 | 5, 5 |

The channel placed and routed as follows.

| STRIPE | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|---|
| 0 | 7,607 | 5,743 | 125.93 | 126.01 |
| 7 | 7,843 | 5,781 | 113.97 | 126.63 |

```
stripe0 seed 1: 7.94 ns, routing 6.11 ns, from labeler.exec_hold to labeler.exec_message_data
stripe0 seed 2: 7.94 ns, routing 2.95 ns, from labeler.label_ram.memory to labeler.merge_same
stripe7 seed 1: 8.77 ns, routing 4.18 ns, 41 steps, from labeler.ring_pixel_data to labeler.t3_iyy
stripe7 seed 2: 7.90 ns, routing 5.88 ns, from estimator.tangent_passed to estimator.setup_operand_1b
```

Seed 1 at STRIPE 7 missed 120 MHz on the shared run multiplier, whose row
operand yosys merged with the ring pixel register that holds the same bits, so
the copy of the row beside the multipliers is not kept. That path was not
changed in this pass, and the second pass missed 120 MHz on seed 2 at STRIPE 7
as well (114.55 MHz). The channel before this pass gave 7,655 and 7,889
TRELLIS_COMB at STRIPE 0 and 7 in the second pass, from an earlier walk.

`make -C tests/unit/stripe run` gave 17 passed, 0 failed, and
`tests/unit/stripe/compare.sh --order e7a0004` found the record, fragment and
pixel ports identical in order (15,531 and 15,516 transfers), with no change in
any case's queue peak or executor window. No executor cycle cost changed. The
order mode was seen to fail on a copy of e7a0004 that sends the four moment
beats in reverse order:

```
stripe7: DIFFERENT, first difference:
8378,8380d8377
< fragment 40d6d80e01f0dc000f
```

`tests/unit/stripe/mutants.sh` caught 6 of 6. The new row skips every
accumulator hold (accumulator_never_held) and failed 1 of the 3 cases it runs.
The labeler compiles in Verilator lint (-Wall), Icarus Verilog 13 (-g2012) and
yosys read_slang.

## Not met

The goal of 1,000 TRELLIS_COMB fewer per labeler was not reached. The pass
saved 31 at STRIPE 0 and 57 at STRIPE 7, and 518 flip-flops at both. The
removed registers had no logic of their own, and the accumulator's load
multiplexer costs the same lookup tables as the forwarding multiplexer it
replaces. An adder bit and a two-input multiplexer bit each take one lookup
table, so sharing one half-width adder over two cycles needs a multiplexer on
each shared operand and saves nothing, unless both operands already arrive half
by half. The record memory could deliver its halves that way, but the run
record and the merge addend would each need a half multiplexer, and the walk
and the completion would need two reads of the record port. That was not
tried. Traced from each lookup table of the STRIPE 0 netlist to the
flip-flops it feeds (an estimate, made with a script that is not part of the
project), the largest remaining users are the accumulator (about 590 with its carry chains), the fragment
port output and its message format (about 410), and the address and data
multiplexers of the label and member tables (about 390). The distributed-memory
queues (34 TRELLIS_DPR16X4) were not moved to block memory.

# Fourth pass: labeler slots, ring lanes and table ports

Run on 2026-12-21 with the same tools, from e37c9e1 (before) to cbcb6d3
(after), in a private copy of the repository that held only the labeler
changes. Unit figures are from the commands of the third pass (packer after
`synth_ecp5 -nowidelut`, out of context), outputs under build/labeler5/. The
channel was placed and routed with flow/ooc.sh at 120 MHz on seeds 1 and 2.

## Cause

Tracing each lookup table of the STRIPE 0 netlist to the flip-flops and memory
ports it feeds (the same kind of estimate as in the third pass) gave the
accumulator about 900, the fragment port 225 and the message register 120, the
two previous-run slots 225, and the label, member and ring memory ports about
660. The slots recomputed their window flags from six full comparisons of the
column with the first and last column of slot A, slot B and the prefetch head,
at the current column and at the next. The ring took a whole 36-bit entry from
three sources although a link changes only bits 35:26. The label table data
had a separate latched word for each of edge, completion and sweep, and
several ports took zeros in lanes that their write enables leave alone.

## Fix

- A slot that holds a run follows the column by two equalities: its in flag
  rises when the column plus two equals the first column and falls after its
  end flag, and its end flag is the column equal to the last column. Only a
  run loaded from the prefetch queue is compared in full.
- The pixel ring is written in four 9-bit lanes. Links and merge joins write
  lanes 3 and 2 only, so the link queue drops I and y (37 to 27 bits), the
  join keeps 8 bits of the word it reads, and lanes 1 and 0 have one source.
  The join address and link are taken once per merge and held, instead of
  being copied for the write.
- Edge, completion and sweep share one latched label word. The completion root
  and its label info go into the victim registers, so the record port and the
  COMPLETE and MERGE messages share their sources. A FRAME_END entry carries
  its frame in bits 29:18, where EDGE carries its row.
- Write data that a write's byte lanes ignore takes the common source of that
  port. The x box compares only its column bits, because every x of a record
  is in the stripe.
- Queue counts add one signed step (one carry chain instead of two), the
  allocator's two ready slots are flip-flops, and comparisons with a constant
  power of two are bit tests, because yosys builds a carry chain for every
  comparison with a constant. STRIPE multiples are formed in signed digits,
  so 7 costs one subtraction.

## Result

The following table gives the packed labeler before and after.

| STRIPE | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 0, before | 3,906 | 3,252 | 34 | 15 | 5 |
| 0, after | 3,500 | 3,059 | 27 | 15 | 5 |
| 7, before | 4,131 | 3,290 | 34 | 15 | 5 |
| 7, after | 3,659 | 3,099 | 27 | 15 | 5 |

The steps gave, at STRIPE 0 and 7: slots 3,801 and 4,036 (af7e3aa), ring
lanes 3,722 and 3,943 (31a8035), shared registers and port data 3,627 and
3,833 (e32080a), the rest 3,500 and 3,659 (cbcb6d3). The packer-inserted
carry cells went from 244 to 196 COMB at STRIPE 0. Synthesis noise between
otherwise equal netlists was about 30 COMB, so single items below that are
not resolved. Over eight channels the saving is about 8 x 440 = 3,500 sites,
an estimate from STRIPE 0 and 7 only.

The channel was placed and routed twice: with the walk and correction of
e37c9e1, and at 8eaef57, which also holds the walk and correction changes
committed in the meantime (7b40da1, 649c6ec).

| Tree | STRIPE | TRELLIS_COMB | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|---|
| e37c9e1 walk and correction | 0 | 6,807 | 127.88 | 117.56 |
| e37c9e1 walk and correction | 7 | 7,009 | 124.83 | 128.78 |
| 8eaef57 | 0 | 6,398 | 124.02 | 116.69 |
| 8eaef57 | 7 | 6,575 | 117.77 | 122.06 |

```
e37c9e1 stripe0 seed 2: 8.51 ns, routing 6.16 ns, 33 steps, from labeler.complete_rows to labeler.exec_state
e37c9e1 stripe7 seed 1: 8.01 ns, routing 5.48 ns, 37 steps, from labeler.complete_rows to labeler.exec_state
8eaef57 stripe0 seed 1: 8.06 ns, routing 4.79 ns, 55 steps, from correction.arrive2_d to correction.hit_sum
8eaef57 stripe0 seed 2: 8.57 ns, routing 6.12 ns, 31 steps, from labeler.rmw2_merge to labeler.accumulator
8eaef57 stripe7 seed 1: 8.49 ns, routing 6.48 ns, 21 steps, from labeler.label_column to labeler.b_same
8eaef57 stripe7 seed 2: 8.19 ns, routing 5.42 ns, 31 steps, from labeler.prefetch_read to labeler.a_in
```

Each configuration meets 120 MHz on one of the two seeds and misses it on the
other, by up to 3.3 MHz. The misses are on the completion decision (blob
height through a subtraction, then the oversized, lost and room terms into the
executor state), the accumulator's addend selection and the slot flags, all
with more than 70% of the delay in routing. None of them was changed in this
pass. At 8eaef57 the stripe testbench gave 17 passed, 0 failed.

`make -C tests/unit/stripe run` gave 17 passed, 0 failed after every step,
and `tests/unit/stripe/compare.sh --order e7a0004` found the record, fragment
and pixel ports identical in order (15,531 and 15,516 transfers) with no
change in any case's queue peak or executor window. No executor cycle cost
changed. The signed-digit multiple was checked against a plain product for
every constant from 0 to 255 on 200 random 36-bit values each in Icarus
Verilog (STRIPE 1 to 6 are not synthesized or simulated otherwise).

`tests/unit/stripe/mutants.sh` caught 5 of 6 at first: no_up_right_neighbour
was missed, because its line now only serves a run loaded from the prefetch
queue. The fault follows the rewritten line into the slot's column advance and
is caught there. Two rows were added: slot_end_early (the end flag one column
early, caught by shapes) and join_lane_two_kept (a join that leaves lane 2
alone, caught by members and queued_merge). A first candidate that kept the in
flag set after the end flag passed every test. It is equivalent, because slot
A retires at its end flag and slot B never reaches its end while A is held,
so it was replaced before it was committed. The final table caught 8 of 8.

## Not done

The accumulator still takes three lookup tables per sum bit (load multiplexer,
addend multiplexer, adder). The fragment port's four-beat multiplexer, the
message queue (8 x 42 in distributed memory) and the request, column and link
queues were not changed, and no queue was moved to block memory. STRIPE 1 to
6 were not synthesized, and no full-size run was made.

# Fifth pass: labeler run sums, messages and table ports

Run on 2026-12-22 with Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1,
Verilator 5.046 and Icarus Verilog 13.0, from 18c8a1e (before) to c91fd98
(after). Only the labeler changed. Every figure was taken in a copy of the
tree that holds the other stripe files of 18c8a1e, because the walk and the
estimator were being changed in the working tree at the same time. Outputs
are under build/g1/. Units were counted with

```
yosys -q -p "read_slang --top stripe_labeler [-G STRIPE=7] rtl/pkg/readout_pkg.sv rtl/stripe/*.sv \
  $(yosys-config --datdir)/ecp5/cells_bb.v; synth_ecp5 -nowidelut -top stripe_labeler \
  -json stripe_labeler.json; tee -q -o stripe_labeler.stat stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json stripe_labeler.json
```

and the channel was placed and routed on seeds 1 and 2, side by side, with
flow/ooc.sh at 120 MHz as in the first pass.

## Cause

Traced from each lookup table of the STRIPE 0 netlist to the flip-flops and
memory ports it feeds (the estimate of the third pass, made with a script
that is not part of the project), the labeler's 3,184 lookup-table sites went
to the accumulator (920), the fragment port register (252), the label and
member table ports (280), the message register (126), the run sums (141) and
a long tail of counters and queues. The accumulator takes three lookup tables
per sum bit (addend multiplexer, adder, load multiplexer), which this pass
did not change. The other items had more sources or enables than their
function needs:

- Each run sum chose between its first pixel and the running sum, although
  every run is followed by a background pixel.
- The moment beat was selected by a shift of the whole record, and each bit of
  the message half of the port register chose among five sources.
- Each message field was loaded under the condition that sends it, so its
  enable and multiplexer repeated the executor's decisions.
- Label port A took the left EDGE root from survivor and the merge victim
  from victim, and port B the other way round, so each port had both
  registers as sources. The member port had both the victim and the
  survivor besides the survivor's tail, which equals the survivor when the
  two differ in address only.

## Fix

- The run sums are cleared on the background pixel after each run and add
  every pixel, so each is a plain adder. The start fields of a run go down the
  pipeline from the run registers, which hold until the next run starts.
- The moment beats are an explicit four-way selection of the record. The
  message queue is a distributed memory of 16 words whose upper 8 are never
  written and read as zero, and its head is read from them while beats are
  sent, so a beat and a message are joined by an OR.
- The message register is loaded in every cycle by the state that can send
  it. It is only read in the cycle after exec_message, so the enable is gone.
- EDGE keeps its left root in victim and its right root in survivor, the
  release target takes the victim root with victim, and a join addresses the
  member table by the survivor's tail alone.
- The merge age test of the victim is made on the accumulator one cycle
  before the survivor's and registered (the write count holds while the
  executor runs), the hold decision compares one newest-label register,
  EDGE and FRAME_END drain entries share one register, the queue room is
  not saturated (the work count never exceeds the depth), and the pass
  counters are two bits wide.

## Result

The following table gives the labeler alone, packed.

| STRIPE | State | TRELLIS_COMB | TRELLIS_FF | LUT4 | CCU2C | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 0 | before | 3,552 | 2,866 | 2,494 | 345 | 27 | 15 | 5 |
| 0 | after | 3,233 | 2,746 | 2,207 | 333 | 27 | 15 | 5 |
| 7 | before | 3,710 | 2,906 | 2,484 | 417 | 27 | 15 | 5 |
| 7 | after | 3,383 | 2,786 | 2,189 | 405 | 27 | 15 | 5 |

The steps gave, at STRIPE 0: run sums, start fields and beat selection
3,435 (c6899ee), message register, table ports, age test, drain entry and
counters 3,264 (ea27e1e), hold comparison and queue room 3,251 (d69b904),
zero entries of the message queue 3,227 (2df5ac0). The renamed hold flag of
c91fd98 gave 3,233, which is within the synthesis noise of about 30 noted in
the fourth pass. In the same trace the fragment port register went from 252
lookup-table sites to 189, the message register from 126 to 63 and the two
label table addresses from 135 to 127.

The channel was placed and routed as follows.

| STRIPE | State | TRELLIS_COMB | TRELLIS_FF | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|---|---|
| 0 | before | 6,467 | 5,247 | 114.68 | 124.98 |
| 0 | 2df5ac0 | 6,123 | 5,127 | 124.80 | 124.30 |
| 0 | after | 6,140 | 5,127 | 112.61 | 128.53 |
| 7 | before | 6,638 | 5,287 | 121.14 | 121.55 |
| 7 | after | 6,309 | 5,167 | 120.41 | 123.75 |

```
before STRIPE 0 seed 1: 8.72 ns, routing 4.09 ns, 7 steps, from labeler.label_ram.memory.0.0 to labeler.record_ram.memory.0.6
after  STRIPE 0 seed 1: 8.88 ns, routing 4.25 ns, 7 steps, from labeler.label_ram.memory.0.0 to labeler.record_ram.memory.0.4
after  STRIPE 0 seed 2: 7.78 ns, routing 3.15 ns, 7 steps, from labeler.label_ram.memory.0.0 to labeler.record_ram.memory.0.6
after  STRIPE 7 seed 1: 8.31 ns, routing 3.77 ns, 39 steps, from labeler.shared_operand to labeler.t3_iyy
after  STRIPE 7 seed 2: 8.08 ns, routing 4.73 ns, 61 steps, from correction.arrive2_d to correction.hit_sum
```

The channel is 327 TRELLIS_COMB smaller at STRIPE 0 and 329 at STRIPE 7,
and 120 TRELLIS_FF smaller at both. Over eight channels that is about
2,600 sites, an estimate from STRIPE 0 and 7 only. Each configuration meets
120 MHz on at least one seed. STRIPE 0 seed 1 misses it as before, on the
same path from the label table output through the record address
multiplexer into the record memory, which this pass did not change. The
before runs repeat the figures of the routability record for the same
netlist, and 2df5ac0, which differs from c91fd98 only in the name of one
signal, met 120 MHz on both seeds, so the miss is a placement outcome of this
path rather than a longer path.

## Checks

After every step, `tests/unit/stripe/compare.sh` (in a copy that takes the
reference from the repository) found the record, fragment and pixel ports
identical cycle for cycle with the previous commit in both configurations
(15,931 and 15,916 transfers), so no executor cycle cost, queue peak or
window changed. At c91fd98 `make -C tests/unit/stripe run` gave 19 passed,
0 failed, and `tests/unit/stripe/mutants.sh` caught 8 of 8. The mutants run
at 2df5ac0 found that the accumulator_never_held row did not build, because
its rewritten line held `||` and `|` separates the fields of a row. The hold
flag was named in c91fd98 so that the row holds no `|`, and it then failed 1
of its 3 cases.

Three simulation checks were added outside synthesis. Each stops a
simulation with `$fatal`, and each was seen to fire on a broken copy, not
committed, with the stripe testbench at STRIPE 7:

| Check | Broken copy | Case | Message |
|---|---|---|---|
| the registered victim age flag equals its comparison in every merge | flag inverted | members | merge addend age flag differs from its comparison |
| the work count never exceeds the depth | room one entry larger | flood | work count 129 beyond the queue depth |
| no merge is accepted while the row's room is taken | merge also accepted in that cycle | shapes | merge accepted while the row's room is taken |

The labeler passes `verilator --lint-only -Wall`, Icarus Verilog 13
(`-g2012`) and yosys read_slang. The top-level smoke case,
`make -C tests/tb smoke` on a clean export of 99757d9, passed (1 passed,
0 failed, build and run 7 min 11 s).

## Tried and dropped

- The ring port A sources (pixel, join, link queue) cleared outside their
  turn and ORed, with the link queue read from never-written entries. It
  saved 2 TRELLIS_COMB and added 33 flip-flops, because the pixel registers
  no longer merged with the run pipeline registers that hold the same bits.

## Not done

The accumulator still takes three lookup tables per sum bit, about 630 of the
labeler's sites. An adder of half the width over two cycles needs a
multiplexer on each operand, or registers that rotate, whose loads cost the
same as the multiplexers saved. The global x conversion of a run (one
constant multiplication and one addition for ΣI·x, and for ΣI·x²) costs about
150 sites more at STRIPE 7 than at STRIPE 0 and was not changed. Whether a
merge of the testbench meets a wrapped write count was not checked. STRIPE 1
to 6 were not synthesized, and no full-size run was made.
