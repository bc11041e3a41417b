# Merge unit: growth since 17d689c and four cuts

Run on 2026-12-26 with Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046 and
Icarus Verilog 13, LFE5U-85F-8 CABGA381, from commit 67389c8 (start, the merge
unit of e5cf7a6) to commit 007d572 (end). Out-of-context seeds were run one
after the other.

```
yosys -p "read_slang --top merge_unit FILES cells_bb.v; proc; synth_ecp5 -nowidelut -top merge_unit -json merge_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json merge_unit.json
flow/cone_area.py merge_unit BEFORE.json AFTER.json
flow/ooc.sh merge_unit 120 OUT SEED <sources of flow/ooc_units.sh>      # seeds 1 and 2
tests/unit/merge/compare_ports.sh 67389c8
make -C tests/unit/merge run
make -C tests/tb run VARIANT=event|counting JOBS=2
make -C tests/fourstate run VARIANT=counting|event
```

## Growth

The counting image routes slowly at 88% of the LUT sites, and the merge unit
grew from 5,374 to 6,881 TRELLIS_COMB between 17d689c and e5cf7a6. Each
commit that changed the unit was synthesized alone, and the following table
gives the packer's counts.

| Commit | Change | TRELLIS_COMB | Step | TRELLIS_FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| 17d689c | start | 5,374 | | 1,960 | 205 | 6 |
| fc27c9a | slots counted per frame, FRAME_END owed at a full FIFO | 5,953 | +579 | 2,009 | 205 | 6 |
| 7e77597 | free index queue, pixel FIFOs of 32 entries | 6,660 | +707 | 2,131 | 261 | 7 |
| 8754ddf | unconditional pending write, registered exhaustion | 6,631 | -29 | 2,132 | 261 | 7 |
| cb34a2a | a 64th owed FRAME_END dropped and counted | 6,639 | +8 | 2,132 | 261 | 7 |
| be073ca | END owed at a full pixel FIFO | 6,914 | +275 | 2,252 | 261 | 7 |
| e5cf7a6 | lost blobs freed unread | 6,881 | -33 | 2,252 | 261 | 7 |

flow/cone_area.py charges every LUT4 and CCU2C to the registers and memories
its cone reaches, and a DPR16X4 to its memory at six sites. The following
table gives the sources of the growth from 17d689c to e5cf7a6, read from its
listing. They add up to about 1,300 of the 1,507. The rest is spread over the
engine, the slot state and register copies that Yosys names after nets, and
no source was given to it.

| Source | Commit | TRELLIS_COMB |
|---|---|---|
| pixel FIFOs of 32 entries: 56 more DPR16X4 (336), the half select ahead of the pixel stage's eight-way select (149), 5-bit pointers (26) | 7e77597 | about +510 |
| owed FRAME_END write data, a 41-bit select of the message and zeros in each fragment FIFO | fc27c9a | +334 |
| owed END write data, a three-way select on the 13 id bits and zeros on the 13 middle bits in each pixel FIFO | be073ca | +224 |
| owed FRAME_END counts (6 bits a stripe, 48 FF) and their drop tests | fc27c9a, cb34a2a | about +150 |
| free index queue (spare buffer 41 with 40 FF, return walk, queue pointers, index register) against the free list it replaced (-65) | 7e77597 | about +50 |
| owed END flag, lost bit and id (120 FF) | be073ca | +28 |

## Cuts

Four changes were made, each kept only when the merge unit's ports stayed
identical cycle for cycle against 67389c8 (compare_ports.sh, 67,494 port
events).

| Step | Commit | TRELLIS_COMB | Saved | TRELLIS_FF | Fmax, seeds 1 / 2 |
|---|---|---|---|---|---|
| start (RTL of e5cf7a6) | 67389c8 | 6,881 | | 2,252 | 125.94 / 133.07 MHz (runs/merge/owed_end.md) |
| owed FRAME_END writes its type alone | 4ea1c2c | 6,578 | 303 | 2,252 | not run |
| END entries keep the message's middle bits | 2fd3e81 | 6,489 | 89 | 2,252 | not run |
| owed FRAME_END count through one adder | 9d9bddb | 6,464 | 25 | 2,252 | 133.26 / 129.18 MHz |
| one head view selected by registers | 007d572 | 5,962 | 502 | 2,254 | 128.35 / 127.37 MHz |

LUT4 went from 4,299 to 3,380. CCU2C (356), DPR16X4 (261), DP16KD (7) and
MULT18X18D (6) are unchanged. The unit is now 588 TRELLIS_COMB above 17d689c,
where it was 1,507 above.

The counting image was synthesized whole and packed with `make synth pack
VARIANT=counting` on clean exports of both commits. The following table gives
the packer's counts. This flow synthesizes the shell with the image, so its
figures differ a little from those of the joined flow of `make full`.

| Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 67389c8 | 73,534 (87.9%) | 59,771 | 192 | 115 |
| 5b92ac2 | 72,604 (86.8%) | 59,773 | 192 | 115 |

An owed FRAME_END was written as its type over 38 zero bits, so each fragment
FIFO's write data passed a 41-bit select. No state reads a FRAME_END's payload.
The row scan and the row load take a head only when it shows EDGE, the work
paths only when it shows a work type, and the frame step pops by type. The
owed write now sets the three type bits and keeps the payload of the message on
the port in that cycle.

An owed END wrote zeros into the entry's middle bits (25:13), which an END never
uses. The pixel stage reads only the id, the lost bit and the END flag of an
END entry, so the middle bits now come from the message in every write. The id
bits still take one of three sources (the END's id, a PIXEL's low bits, the
owed id).

The owed FRAME_END count added one and subtracted one through two adders. It
now steps only when exactly one of the two is asserted, adding one or all ones.

The engine's head register took one of three 42-bit views of the eight
fragment FIFO heads, one for each register that names the engine's stripe (the
work pick, the scan step and the work stripe), and a decode of the engine state
chose among the three at the register. That form kept the state decode off the
FIFOs' long nets (the stripe_clk worst path of the routed event image of
b6ac4f2). The class of the engine's next state is now registered
(stripe_source), from a variable that the engine block assigns wherever it
assigned the state, so the single view is selected by registers alone: a
three-way select of the 3-bit stripe numbers, its decode and one AND-OR. The
register equals the decode of the state in every cycle, because both are
written from the same value.

```
9d9bddb seed 1  7.50 ns, routing 5.67 ns, 19 steps
            from pick_stripe_TRELLIS_FF_Q
            to   pick_stripe_TRELLIS_FF_Q_2
9d9bddb seed 2  7.74 ns, routing 5.91 ns, 19 steps
            from pick_stripe_TRELLIS_FF_Q_2
            to   g_input[2].pixel_fifo.read_more_TRELLIS_FF_Q
007d572 seed 1  7.79 ns, routing 5.96 ns, 19 steps
            from union_gone_TRELLIS_FF_Q_1
            to   stripe_source_TRELLIS_FF_Q_1
007d572 seed 2  7.85 ns, routing 6.02 ns, 19 steps
            from pick_stripe_TRELLIS_FF_Q
            to   pick_stripe_TRELLIS_FF_Q_1
```

Seed 1 of 007d572 ends on the new register, through the engine's next-state
logic. Both seeds stay at least 7 MHz above the 120 MHz target, and no hold
violation was reported.

## Candidates not made

The following table gives the other reductions looked at, with their
estimated saving.

| Candidate | Estimate | Reason |
|---|---|---|
| pixel FIFOs in block RAM, 8 DP16KD | about 540, or none with the RAM's output register | Without the output register the RAM's 4.10 ns clock-to-output comes before the bypass select and the pixel stage's eight-way select in an 8.33 ns cycle. With it, two head registers per FIFO are needed to show the head in the same cycle as now, which costs what the RAM saves |
| owed END id, a three-way select on 13 bits of each pixel FIFO | about 100 | no exact form was found, because the END's id, a PIXEL's low bits and the owed id go to the same entry bits |
| the pixel stage's select and the FIFO half select as one sixteen-way AND-OR | about 40 | the registered select needs the next read pointer of every FIFO |
| one pixel round robin instead of the pair formed with and without a load | about 60 | the pair was made for the pixel stage's timing (runs/merge/timing.md), and its pick path is the worst path on three of the four runs above |

## Checks

- `compare_ports.sh 67389c8` gave `identical, 67,494 port events` on the end
  commit, and on each of the four steps against the one before. Its trace now
  carries the moments of every estimator start, and the seam_load cases (eight
  flood frames at 0.0180 and 0.0191) run traced after the standard cases. With
  the cross_moment_dropped fault planted in the working tree it reported a
  difference in the moments of a start line and exited 1.
- `make -C tests/unit/merge run` on 007d572 gave `merge_sort: 80610 passed, 0
  failed` and `faults: 35 passed, 0 failed`, in 10 min 6 s.
- `make lint` gave `lint: 3 passed, 0 failed`.
- The top-level lists on the RTL of 007d572 gave `tb: 39 passed, 0
  failed, 2 known misses` for the event image (6 min 22 s) and `tb: 60 passed,
  0 failed, 2 known misses` for the counting image (9 min 54 s). The misses are
  the known ones of 15a855d, hot_pixel_reset_queued_write and
  partial_frame_numbers, with the event_ prefix in the event list.
- `make -C tests/fourstate run` passed for both images, with the sensor clocks
  running and stopped.

## Not done or not checked

- Neither image was placed or routed, so it is not known how much faster
  router1 converges on the counting image at 86.8%. The event image was not
  synthesized.
- 4ea1c2c and 2fd3e81 were not placed alone, and seeds 3 and 4 were not run.
- The source table of the growth is read from names that Yosys derives, so its
  smaller rows are estimates.
