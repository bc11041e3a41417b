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

## Second pass: sort regions of 64, and the intake left in distributed RAM

Run on 2026-12-22 with Yosys 0.69 and nextpnr-ecp5 0.11.1 from commit e7a0004.
Cell counts come from the packer after a hierarchical synthesis, Fmax from
`flow/ooc.sh` at 120 MHz.

```
yosys -p "read_slang --keep-hierarchy --top TOP FILES cells_bb.v; synth_ecp5 -nowidelut -noflatten -top TOP -json TOP.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json TOP.json
flow/ooc.sh event_sort 120 build/merge4/ooc/sort_sN N rtl/pkg/readout_pkg.sv rtl/merge/event_sort.sv
make -C tests/unit/merge run
```

The sort's source regions grew from 56 to 64 entries, so the record buffer is
addressed by the source number above the region pointer. The two base adders,
the two wrap compares per source and the 9-bit address sum on the release path
are gone. The buffer needs 576 entries and now takes three EBR instead of two.
A region holds more than before, so a source can only lose fewer records, and
the drop rule (a record that finds its source full is dropped and counted) is
unchanged. The testbenches passed with 2,880 checks and all five planted faults
were caught.

The following table compares the two units before and after.

| Unit | State | TRELLIS_COMB | FF | DPR16X4 | DP16KD | MULT18X18D | Fmax, seed 1 / 2 |
|---|---|---|---|---|---|---|---|
| merge_unit | e7a0004 | 5,836 | 2,249 | 217 | 5 | 4 | 112.1 / 113.0 MHz (earlier run) |
| merge_unit | this pass | 5,836 | 2,249 | 217 | 5 | 4 | not run again, RTL unchanged |
| event_sort | e7a0004 | 3,698 | 2,073 | 40 | 2 | 0 | 116.2 / 115.1 MHz (earlier run) |
| event_sort | regions of 64 | 3,623 | 2,071 | 40 | 3 | 0 | 118.53 / 115.89 MHz |

```
event_sort seed 1  8.44 ns, routing 5.71 ns, 37 steps
    from release_frame_TRELLIS_FF_Q
    to   stage_data[0]_TRELLIS_FF_Q_509
event_sort seed 2  8.63 ns, routing 5.72 ns, 39 steps
    from release_frame_TRELLIS_FF_Q
    to   stage_full[6]_TRELLIS_FF_Q
```

The saving is 75 TRELLIS_COMB against an aim of 3,000 for the two units, so
the aim is missed by far.

### Why the intake FIFOs were not moved into block RAM

The sixteen intake FIFOs and their two 8-way head selects cost about 1,900
TRELLIS_COMB (144 DPR16X4 at six sites each, 16 x 29 cells of control, and
about 480 LUT4 for the 41-bit and 28-bit selects), which made them the first
candidate. A shared block RAM has one write port, so every source needs a stage
in flip-flops that holds its messages until its turn. The labeling
specification bounds the traffic as follows. The eight channels send EDGE in
the same cycle after every pass, a fragment COMPLETE is three kept messages in
five cycles, and the executor can start entries in 31 cycles of every row. Eight
channels completing fragments in the same window therefore offer up to 4.8
messages a cycle for about 31 cycles, about 150 messages against the 31 that
one write port takes in that time. The distributed-RAM FIFOs accept all of them
as long as no source holds more than 16, while a block RAM written in turn needs
a stage of about 15 entries per source to drop nothing more. Such a stage costs
more than the FIFO it replaces, because its read side is a 120-way select. The
pixel port is no better, because the walks send a message every two cycles
each, four a cycle together, and the pixel path drains one a cycle whatever
stores it. Any smaller stage drops messages for a reason other than a full
region, which the drop rule does not allow.

### Why the sort's stage was left as it is

The staged records cost about 520 LUT4 in their 18-way AND-OR select and 738
flip-flops. One record per source would halve both, and it would drop nothing
if every source's records were at least nine cycles apart. The estimator
specification gives that spacing only through its fit stage of 18 cycles that
holds one blob, and that core is being changed inside by other work, so the
sort would rest on a property of another unit's interior. The stage was
therefore kept at two records, which holds any source whose records are at
least five cycles apart.

### Not done or not checked

- The 3,000 TRELLIS_COMB aim is not met (75 saved). No other structural change
  was made within this pass.
- Neither unit meets 120 MHz. The merge unit was not placed again because its
  RTL did not change.
- The seam testbench compiled estimator_core from the working tree, which held
  uncommitted changes to that file during this run.
- The unit testbenches compare records and counts in any order, not cycle by
  cycle, so no separate order-only comparison against e7a0004 was added.

## Third pass: one staged record per source, and a free-slot queue

Run on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5 0.11.1, from commit a5cb386
(start). Cell counts come from the packer after a hierarchical synthesis, Fmax
from `flow/ooc.sh` at 120 MHz, seeds 1 and 2 run side by side.

```
yosys -p "read_slang --keep-hierarchy --top TOP FILES cells_bb.v; synth_ecp5 -nowidelut -noflatten -top TOP -json TOP.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json TOP.json --write packed.json
flow/ooc.sh TOP 120 build/merge5/ooc/NAME_sN N FILES
make -C tests/unit/merge run
```

The sort's stage held two records per source so that a source could deliver
every five cycles. Every source is an estimator core, and its fit stage takes
the next blob only after its record is taken and then needs 18 cycles, so one
record per source is enough. The round robin reaches a staged record within
nine grants, and a record arriving in its source's grant cycle is now staged at
once, which sets the least spacing at ten cycles. The 18-way record select
became a 9-way one and 375 flip-flops went. The assumption is checked in
simulation by a SPACING_CHECK parameter of the sort (set in the pipeline) that
stops on a closer record, and by a seam testbench check on the seam records.
The sort check stopped the unit testbench at its burst case when it was built
with the parameter set, and the seam check failed with its bound raised to 200
cycles (closest seam records 54 cycles apart).

In the merge unit the 64-bit slot-used bitmap, with its 64-way first-free
search, its two 64-way read selects and its per-bit set and clear decode, was
replaced by a counter for slots never taken since reset, a 64-entry queue of
freed slots and one 64 x 1 used memory in distributed RAM with one read port
shared by the map lookup and the abandon walk. A slot above the counter reads
as unused, so no memory is cleared at reset. A stack in place of the queue
split seam blobs in the dense-frame case (115 checks failed), so the queue
reuses the oldest freed slot. The failure was later traced to a stale shadow
link that a reused slot closes into a loop, which the bitmap of the start
commit shows as well. Its cause, fix and test are in runs/merge/slot_reuse.md.

The following table compares the units before and after.

| Unit | State | TRELLIS_COMB | LUT4 (LOGIC) | CCU2 COMB | DPR16X4 | FF | DP16KD | Fmax, seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|
| event_sort | a5cb386 | 3,623 | 2,467 | 916 | 40 | 2,071 | 3 | 118.53 / 115.89 MHz |
| event_sort | one staged record (795327e) | 3,308 | 2,152 | 916 | 40 | 1,666 | 3 | 124.75 / 127.13 MHz |
| merge_unit | a5cb386 | 5,836 | 3,460 | 1,074 | 217 | 2,249 | 5 | 112.1 / 113.0 MHz (earlier run) |
| merge_unit | free queue, two used copies | 5,708 | 3,184 | 1,126 | 233 | 2,223 | 5 | not run |
| merge_unit | free queue, one used copy | 5,665 | 3,175 | 1,116 | 229 | 2,210 | 5 | 113.66 / 103.68 MHz |

Together the two units gave up 486 TRELLIS_COMB, against an aim of 1,000. The
multipliers (4 and 0) are unchanged. The sort now meets 120 MHz on both seeds.
The merge unit's best seed is at the level of the start, and seed 2 fell to
103.68 MHz on the path that limited it before.

```
event_sort seed 1  8.02 ns, routing 5.88 ns, 43 steps
    from token_TRELLIS_FF_Q_27
    to   count_memory.0.11$DPRAM_COMB1
merge_unit seed 1  8.80 ns, routing 5.86 ns, 31 steps
    from head_fresh_TRELLIS_FF_Q
    to   g_input[0].fragment_fifo.count_TRELLIS_FF_Q_4
merge_unit seed 2  9.65 ns, routing 6.71 ns, 31 steps
    from head_fresh_TRELLIS_FF_Q
    to   g_input[4].fragment_fifo.count_TRELLIS_FF_Q_4
```

`make -C tests/unit/merge run` gave 3,986 checks passed and caught all five
planted faults. Two sort cases were added (all nine sources in step at exactly
ten cycles, no drop, and at nine cycles, drops counted) and one seam check
(records at least ten cycles apart).

### Not done or not checked

- The 1,000 TRELLIS_COMB aim is missed (486 saved).
- The ready FIFOs, the end and free FIFOs in block RAM, and the intake FIFO
  control were not changed in this pass.
- The merge unit misses 120 MHz, and seed 2 is 9.3 MHz below its start figure.
  Seed 3 was not run.
- The top-level testbench, which now runs the sort with its spacing check on,
  was not run here. The pipeline was linted with Verilator and read by Icarus.
- The event sort figures were taken before the disabled spacing check was added,
  and its packed count was taken again after it (3,308, unchanged). Placement
  was not run again.

## Fourth pass: count and ready memories in block RAM, a sequential row scan

Run on 2026-12-22 with Yosys 0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046,
from commit 18c8a1e (start). The packed counts come from a flat synthesis, as
in `flow/ooc.sh`, and Fmax from `flow/ooc.sh` at 120 MHz with seeds 1 and 2 run
side by side.

```
yosys -p "read_slang --top TOP FILES cells_bb.v; synth_ecp5 -nowidelut -top TOP -json TOP.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json TOP.json
flow/ooc.sh TOP 120 build/g3/ooc/NAME_sN N FILES
make -C tests/unit/merge run
make -C tests/tb smoke
```

The whole image needs about 7,500 fewer TRELLIS_COMB to route, and the two
units were asked for 1,500 of them without a change at their ports.

### Event sort

The token counts of the four lanes were two 80-bit copies in 40 DPR16X4, one
per read port, with five saturating adders. They are now three 32-bit words
per lane in one DP16KD. A granted token is held in its register, and its three
words are read, added to and written back one a cycle with two adders. No
other token is granted until the last word is written, which only delays the
marker. The marker reads the words two cycles before it sends them. An update
does not start while a marker is due or being written, and a marker does not
start while an update runs, so the read port is never shared. A new planted fault (count_word_misread) reads the wrong
word for marker word 5 and is caught.

The per-source region count was removed. Full and occupied are set from the
pointers when a push fills or a pop empties the region. The lane frame numbers,
flags and lost rows moved into distributed RAM, which needs no reset because a
lane is read only after its frame has started. The 18 per-source pointer
incrementers became one per side. The first form compared the incremented
pointer after the nine-way select and missed 120 MHz on both seeds (118.86 and
117.76 MHz, from grant_source to region_full). Each pointer now keeps its value
before the last step, so the flags compare the selected pointer with that value
and no adder follows the select.

### Merge unit

The seam edge memories were read at two addresses each, so Yosys kept two
copies. One address multiplexer per side, the current pair in SEAM_CURRENT and
the previous one in SEAM_PREVIOUS, leaves one copy. The two 64-entry ready
FIFOs share one DP16KD. The head of the measured parity is read ahead into the
RAM's output registers, and it is held invalid for two cycles after a pop, a
parity change, a queue reset or a push into an empty queue. A planted fault
that drops the hold (ready_head_unsettled) is caught. In the moment unit I x x
and I x y share one adder. The two sums swap places at each add, so the adder
always takes the front one, and they are back in order after I x y. The
cross-moment fault now stops the I x y product from reaching the adder and is
still caught. The 12-bit high partial of each split product, two bits of the
wide factor times the narrow one, was two conditional adds in LUTs and now
comes from a multiplier of its own, two MULT18X18D more. Synthesized alone the
moment unit went from 403 to 333 TRELLIS_COMB with this change.

The lowest row was found by a tree of eight magnitude compares against the last
row and seven more between the heads. The engine now reads the eight heads in
turn through its own head view in a ROW_SCAN state before the row load. The
heads cannot change meanwhile, because the barrier holds, no work head exists
and only the engine pops. A row step takes nine cycles more, 23 instead of 14,
which raises the engine load at twice the rated dose from about 75 to about 84
of the 175 cycles in a row time. The scan also keeps a flag per stripe whose
head shows the lowest row found so far, cleared when a lower row turns up, so
the load needs no compare per stripe. This and the multiplier change were
measured together (176 TRELLIS_COMB), and the moment unit alone accounts for 70
of them.

### Result

The following table gives each step. TRELLIS_COMB and FF are from the packer.

| Step | Unit | TRELLIS_COMB | FF | DPR16X4 | DP16KD | Fmax, seed 1 / 2 |
|---|---|---|---|---|---|---|
| start 18c8a1e | event_sort | 3,308 | 1,666 | 40 | 3 | 124.75 / 127.13 MHz (earlier run) |
| counts in block RAM | event_sort | 2,939 | 1,778 | 0 | 4 | 126.60 MHz, seed 1 only |
| region flags from the pointers (fb57896) | event_sort | 2,824 | 1,715 | 0 | 4 | 123.78 / 120.00 MHz |
| lane memories in distributed RAM | event_sort | 2,729 | 1,531 | 12 | 4 | not run |
| one incrementer per side, adder after the select | event_sort | 2,582 | 1,531 | 12 | 4 | 118.86 / 117.76 MHz, not kept |
| one incrementer per side, last pointer values (252bfc9) | event_sort | 2,595 | 1,639 | 12 | 4 | 125.28 / 129.03 MHz |
| start 18c8a1e | merge_unit | 5,591 | 2,131 | 229 | 5 | 121.74 / 123.23 MHz (earlier run) |
| one read port per edge memory | merge_unit | 5,541 | 2,131 | 221 | 5 | not run |
| ready queues in block RAM | merge_unit | 5,424 | 2,149 | 205 | 6 | not run |
| one adder for I x x and I x y | merge_unit | 5,345 | 2,109 | 205 | 6 | not run |
| sequential row scan, a compare per stripe for the load | merge_unit | 5,059 | 2,008 | 205 | 6 | 119.02 / 132.38 MHz |
| row flags from the scan, high partials in multipliers (d139eb2) | merge_unit | 4,883 | 2,000 | 205 | 6 | 125.53 / 124.53 MHz |

Together the two units gave up 1,421 TRELLIS_COMB (8,899 to 7,478), 713 in the
sort and 708 in the merge unit, against an aim of 1,500. They use two more
DP16KD, one each, and the merge unit two more MULT18X18D (6 and 0).

```
event_sort seed 1  7.98 ns, routing 5.67 ns, 31 steps
    from release_frame_TRELLIS_FF_Q_2
    to   token_data[0]_TRELLIS_FF_Q_35
merge_unit seed 1  7.97 ns, routing 6.13 ns, 19 steps
    from engine_state_TRELLIS_FF_Q_5
    to   head_TRELLIS_FF_Q_38
merge_unit seed 2  8.03 ns, routing 6.19 ns, 19 steps
    from engine_state_TRELLIS_FF_Q_3
    to   head_TRELLIS_FF_Q_26
```

`make -C tests/unit/merge run` on the final tree gave the following.

```
faults: 8 passed, 0 failed
merge_sort: 4102 passed, 0 failed
```

A token now holds the count update for eight cycles from its grant to the next
token's grant, so the nine tokens of a frame take up to 72 cycles, where one a
cycle was possible before. Only the marker waits for them.

### Dropped variants

Four further changes were measured after d139eb2 and not kept.

| Variant | Unit | TRELLIS_COMB | Fmax, seed 1 / 2 | Reason |
|---|---|---|---|---|
| free-slot queue in a third DP16KD | merge_unit | 4,847 (-36) | 117.08 / 112.28 MHz | misses 120 MHz on both seeds |
| electron sum saturated from its carry | event_sort | 2,584 (-11) | 113.24 / 121.52 MHz | seed 1 falls from 125.28 MHz |
| pending and height compares decoded from bits | merge_unit | -1 | not run | no gain, Yosys already reduces them |
| work test from the registered pick | merge_unit | 4,925 (+42) | not run | larger, stopped before placement |

Both failing variants fail on paths they do not touch (a fragment FIFO read
pointer into work_ready_q, the grant round robin into grant_token), which
points to a changed placement rather than a longer path. This was not
checked further. The free-slot queue reaches the pick
two cycles after its read, which is safe only because a lookup reads the pick
at least three cycles after the queue changes. A simulation check of that
spacing was written with it and passed the unit testbench. Widened to four
cycles it stopped the testbench, so the closest spacing there is exactly four.

### Not done or not checked

- The aim of 1,500 TRELLIS_COMB is missed by 79 (1,421 saved).
- The sixteen intake FIFOs with their head selects, the sort's record stage
  and its token registers with their nine-way selects are unchanged, for the
  reasons given in the earlier passes. Together they remain the largest blocks
  of the two units.
- The merge unit is no longer identical at its ports cycle for cycle. The ready
  head is valid two cycles later after a pop, and a row step takes nine cycles
  more. The record contents and counts are compared by the unit testbenches in
  any order.
- `make -C tests/tb smoke` passed on d139eb2 (pass smoke, 1 passed, 0
  failed). The rest of the top-level suite was not run.
- Only seeds 1 and 2 were placed. Hold was read from the summary's count (0 on
  every run). The whole image was not placed again.
