# Merge unit and event sort: area and timing steps

Run on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381,
from commit 3d1ea38 (start) to commit 7be39bf (end). Each step was measured with

```
yosys -p "read_slang --top TOP FILES; synth_ecp5 -nowidelut -top TOP; stat"
flow/ooc.sh TOP 120 OUTDIR SEED FILES
make -C tests/unit/merge run
```

and kept only when the testbenches passed (2,880 checks) and all five planted
faults were caught. The first full-size placement needed 114% of the LUT sites,
so the aim was fewer TRELLIS_COMB cells with ports and behaviour unchanged, and
120 MHz out of context.

## Result

The following table compares the start and the end. LUT4 and CCU2C are from
`stat`, TRELLIS_COMB and Fmax from nextpnr at 120 MHz.

| Unit | State | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB | Fmax, seeds 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|
| merge_unit | start | 3,400 | 411 | 217 | 2,158 | 5,844 | 103.3 / 104.1 / 104.1 MHz |
| merge_unit | end | 3,413 | 390 | 217 | 2,237 | 5,791 | 112.1 / 113.0 / 111.6 MHz |
| event_sort | start | 3,092 | 333 | 0 | 2,284 | 4,012 | 94.4 / 94.9 / 92.0 MHz |
| event_sort | end | 2,538 | 333 | 40 | 2,073 | 3,698 | 116.2 / 115.1 / 117.8 MHz |

EBR (5 and 2) and multipliers (4 and 0) are unchanged. Together the two units
gave up 367 TRELLIS_COMB, about 3.7%. Neither meets 120 MHz.

```
merge_unit seed 1  8.92 ns, routing 6.90 ns, 23 steps
    from find_id_TRELLIS_FF_Q_3
    to   pending_memory.0.11$DPRAM_COMB1
merge_unit seed 2  8.85 ns, routing 6.33 ns, 23 steps
    from head_TRELLIS_FF_Q_38
    to   g_input[5].fragment_fifo.count_TRELLIS_FF_Q_4
event_sort seed 2  8.69 ns
    from release_frame_TRELLIS_FF_Q_1
    to   stage_data[0]_TRELLIS_FF_Q_255
```

## Steps

The sort's worst path ran from the grant through the nine-way token select into
the lane adders. The granted token is now registered first, which took seed 1
from 94.4 to 103.0 MHz. Its five 16-bit token counts per lane (320 flip-flops,
each with a lane select on the read side and a clear on the write side) moved
into distributed RAM, one copy per read port. A lane cleared by its marker is
flagged fresh and its first token adds to zero, so a clear never competes with
a token for the write port. The region full and occupied flags are decoded
from the count and only selected by the push and pop, and the per-lane record
drops are summed into a register before the saturating count. Last, the grant
registers one select bit per staged entry. The granted record then reaches the
buffer through an AND-OR instead of an 18-way mux, and the next grant's test for
a repeat of the same source is one gate, which took the sort to 115 to 118 MHz.

In the merge unit the worst paths were pops decided from the head view that ran
on through the FIFO counters. The FIFO flags are now decoded from the registered
level. The row-load participant and the frame-step pops come from flags
registered beside the head view, which is exact because row_last and
row_current hold still over a row load and no head is popped for three cycles
before a frame step. The abandon walk takes a step cycle per slot so that the
64-way used-bit select is registered. The moment unit registers its input, and
the 20 x 10 products keep their 12-bit high partial beside the multiplier
output until the accumulation.

The following table gives each step on seed 1 (seed 2 where noted).

| Step | Unit | LUT4 | CCU2C | TRELLIS_COMB | Fmax |
|---|---|---|---|---|---|
| token registered | event_sort | 3,090 | 335 | 4,018 | 103.0 MHz |
| lane counts in distributed RAM | event_sort | 2,710 | 335 | 3,878 | 106.4 MHz |
| region flags from the count | event_sort | 2,668 | 333 | 3,828 | 108.5 MHz |
| lane drops registered | event_sort | 2,665 | 333 | 3,825 | 106.4, seed 2 108.1 MHz |
| AND-OR record select | event_sort | 2,560 | 333 | 3,720 | 108.1, seed 2 104.1 MHz |
| grant select replaces grant index | event_sort | 2,538 | 333 | 3,698 | 116.2, seed 2 115.1 MHz |
| FIFO flags from the level | merge_unit | 3,372 | 395 | 5,752 | 108.0 MHz |
| high partial split, abandon step | merge_unit | 3,347 | 377 | 5,691 | 100.2 MHz |
| registered participant, frame-end pops, moment input | merge_unit | 3,445 | 372 | 5,775 | 107.1, seed 2 107.2 MHz |
| high partial added at accumulation | merge_unit | 3,413 | 390 | 5,791 | 112.1, seed 2 113.0 MHz |

Five variants were measured and dropped. Buffer addresses held in the sort's
region pointers, instead of a base added on the access path, cost 66
TRELLIS_COMB and gave no gain (106.1 and 108.7 MHz). A reach test of arriving
words from two equality tests saved 69 TRELLIS_COMB but fell to 109.3 and
104.2 MHz. The same AND-OR select for the sort's token and the merge unit's
pixel stage saved nothing (46 LUT4 more and 9 fewer). A thermometer fill level
in the merge FIFOs removed the counter's carry chain but cost 187 LUT4 more.

## Why the large blocks stay

The sixteen input FIFOs take 144 of the 217 DPR16X4 cells. Synthesized alone, a
fragment FIFO is 24 LUT4, 5 CCU2C and 11 DPR16X4, and a pixel FIFO 24, 5 and 7,
about 1,400 LUT sites for all sixteen. The eight stripe channels run in
lockstep and send their EDGE messages in the same cycle after every row burst,
and a channel sends a COMPLETE with its MOMENT beats back to back. A block RAM
written in turn by all sources would need a holding stage per stripe in front
of its single write port, and it would drop messages that the 16-entry FIFOs
accept, which changes the intake's drop rule. One block RAM per FIFO keeps the
rule, but its registered read needs two prefetch registers per FIFO to present
the head as the engine expects, which costs about what it saves. The FIFOs are
therefore left in distributed RAM.

The sort's two-record stage per source stays in flip-flops. Tying its 18-way
select to one entry in a trial synthesis removed 624 LUT4, and the one-hot
AND-OR recovers only 105 of them. The records cannot be written straight into
the block-RAM record buffer, because up to nine sources deliver in the same
cycle and the buffer has one write port for them. A different staging would
change which records of a burst are dropped, so it was not made.

A DPR16X4 cell costs about six TRELLIS_COMB in nextpnr's count (the 40 cells of
the lane counts replaced 380 LUT4 and saved 140 TRELLIS_COMB), so distributed
RAM pays only where it replaces wide selects.

## Not met or not checked

- 120 MHz is still missed by both units (best 113.0 MHz for the merge unit
  and 117.8 MHz for the sort). The sort's worst path is the reach test of an
  arriving word against the release frame, and then its grant round robin. The
  merge unit's remaining paths run from the find compare into the
  pending-count write and from the head view into the FIFO counters.
- The area cut is small against the 114% of the first full-size run. The
  whole image was not placed again here.
- Hold was not reported separately. Only seeds 1 to 3 were run.
- The testbenches drive the units from stand-ins, and the pipeline as a whole
  was not simulated. pipeline.sv was not changed.
