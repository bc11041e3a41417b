# Estimator core area reduction

Run on 2026-12-21 with Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1 and
Verilator 5.046. Cells were counted with

```
yosys -p "read_slang --top estimator_core rtl/pkg/readout_pkg.sv rtl/stripe/estimator_core.sv \
  $(yosys-config --datdir)/ecp5/cells_bb.v; synth_ecp5 -nowidelut -top estimator_core; stat"
```

and each committed step was placed and routed on seeds 1 and 2 with

```
flow/ooc.sh estimator_core 120 build/estimator3/<step>/ooc<N> <N> \
    rtl/pkg/readout_pkg.sv rtl/stripe/estimator_core.sv
```

Every step also passed `make -C tests/unit/estimator_core run` and failed
`make -C tests/unit/estimator_core break` as it must.

## Cause

The core was 1,815 LUT4, 474 CCU2C, 1,885 FF and 5 MULT18X18D, about 2,770 LUT
sites, and it is placed nine times. Grouping the cells by source line before LUT
mapping showed where they went. The largest items were the setup operand
multiplexers, the 16 x 12-bit profile held in registers behind a 16-way read
multiplexer, the 32-bit axis fold through a four-way multiplexer after two
negations, the 32-bit swap and compare, 34-bit tangent compares, the c^2 and
c^3 tables, a third-moment accumulator built as an adder, a subtractor and a
multiplexer, and head, clamp and search arithmetic at 20 to 36 bits where the
values need 11 to 23.

## Fix

Each change keeps the arithmetic of the estimator section and its 19, 6 and 18
cycle stage timing, so the cycles per blob did not change.

- Profile bins are 8-bit sums in distributed RAM (two TRELLIS_DPR16X4) with one
  written flag per bin. Only the edge flags leave the pass, the edge level is 8
  bits, and a sum that passes 255 has already passed it, so its flag stays set.
- The pass computes I c and c^2, then I c^2 and I c^3, on four multipliers.
  The tables and the signed add-or-subtract are gone, and the third moment is
  one 30-bit adder (|S3| < 2047 x 63^3 < 2^29). Only its sign goes to the fit.
- The fold takes the magnitudes of a (below 2^28) and of b / 2 (below 2^28),
  compares them once at full width, shifts both and swaps them at 16 bits. A
  tangent test is a 17-bit compare of the smaller value against the high half
  of the product, with the low half reduced to one bit.
- Score limits use a saturation flag instead of a saturated score. The mode test
  uses one subtraction per axis. The divider keeps 11-bit remainders (Sx < 8 S_I)
  with one borrow chain per step.
- The fit takes the spread with one subtraction, holds 16 L at 2^23 (63^2 S_I is
  below it) so the search is 23 bits wide, and builds the head in quarter pixels
  as 4 min + 2 + floor((4 c + reach u / 16) / 64). Clamps use sign and high bits.
- Setup operands are loaded from the captured record one step after the start,
  paired so that an operand repeats, and the axis offset is taken at the
  handover instead of one step before it.

## Defect found

The old core kept the moment coordinate floor(t / 32) in 7 bits before its clamp
to -32 .. 31. A pixel more than 8 pixels along the axis from the centroid, which
an 8 x 8 box allows on its diagonal, wrapped to the wrong sign. The new core keeps
9 bits. The testbench now adds four blobs with a heavy end and a faint diagonal
tail. The old core fails all four in each of the three passes:

```
FAIL core: diagonal tail 0 record 4ad7ce7d03630004, model 4bf7de7d03630004
25621 passed, 12 failed
```

## Result

The following table gives the figures of each committed step. TRELLIS_COMB and
Fmax come from nextpnr on seeds 1 and 2, the rest from Yosys. The first row is
the record in `ooc.rst` and its Yosys count.

| Step | LUT4 | CCU2C | DPR16X4 | FF | MULT18X18D | TRELLIS_COMB | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|---|
| before | 1,815 | 474 | 0 | 1,885 | 5 | 2,977 | 126.86 / 128.75 |
| profile RAM, pass multipliers, fold | 1,495 | 419 | 2 | 1,594 | 7 | 2,543 | 125.33 / 129.92 |
| fit widths | 1,469 | 409 | 2 | 1,586 | 7 | 2,501 | 129.42 / 128.82 |
| coordinate width, clamps, divider | 1,469 | 402 | 2 | 1,578 | 7 | 2,479 | 138.70 / 135.04 |
| setup operands | 1,422 | 406 | 2 | 1,568 | 7 | 2,448 | 137.91 / 141.54 |
| record clamp as assigns | 1,423 | 406 | 2 | 1,568 | 7 | 2,449 | 139.28 / 147.51 |

Over nine cores this saves about 4,700 LUT sites and 2,850 FF, and costs 18
more MULT18X18D and 18 TRELLIS_RAMW. The unit testbench ends with
`25633 passed, 0 failed` on 7,810 blobs, and the planted fault gives
`25432 passed, 201 failed`. Cycles per blob are 23.9 with the next start
offered early and 30.9 with it offered late, as before.

## Not done

The estimate of about 2,000 LUTs per core is still exceeded, by about a fifth,
and stays a listed miss. The setup operand multiplexers (four 18-bit registers
with five to seven sources), the six 16-bit score compares (about 100 LUT sites)
and the two 16-bit barrel shifters of the fold are the largest items left. A
shared datapath for setup and fit was not tried, because both run at once when
the next start is offered late and their 37 cycles would not fit in 32 per
blob. The stripe channel, the merge unit and the full image were not
synthesized again, so the saving in the full design is inferred from the
count of cores. No Icarus simulation was run.

# Second area pass: direction table, limits and axis shift

Run on 2026-12-21 with the same tools, starting from commit e7a0004. Cells were
counted after packing with

```
yosys -q -p "read_slang --top estimator_core rtl/pkg/readout_pkg.sv rtl/stripe/estimator_core.sv \
  $(yosys-config --datdir)/ecp5/cells_bb.v; synth_ecp5 -nowidelut -top estimator_core -json e.json; tee -q -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json e.json
```

and each step was placed and routed on seeds 1 and 2 with
`flow/ooc.sh estimator_core 120 build/estimator4/<step>/ooc<N> <N> rtl/pkg/readout_pkg.sv <copy of the core>`.
Every step passed `make -C tests/unit/estimator_core run` (`25633 passed, 0 failed`)
and failed `make -C tests/unit/estimator_core break` (`25432 passed, 201 failed`).

## Cause

The packed core was 2,449 TRELLIS_COMB. Removing one function at a time from a
copy of the core and packing it again gave the cost of the largest setup items:
the two 28-to-16-bit barrel shifters of the axis fold (222 TRELLIS_COMB), the
direction table with its sector sum (up to 215, part of it from simpler logic
behind it) and the six score compares (152). The names of the packed cells put
another 470 in the setup operand multiplexers and the adders that feed them.

## Fix

- The 64 directions are a ROM in one DP16KD, addressed by quadrant, mirror and
  tangent step, so the sector sum is folded into its contents. The read is
  registered, which adds one setup cycle. Yosys evaluated the table from a
  function with a case statement to all zeros, so the table is a packed
  constant, and the ROM contents in the Yosys netlist were compared entry by
  entry with round(256 cos t), round(256 sin t) (64 of 64 equal).
- The six limits are compared with the score one per step (steps 8 to 13) on
  one comparator, through a six-way multiplexer.
- The folded pair is shifted right by s on the two setup multipliers. Each
  magnitude is split at bit 15 and both parts are multiplied by 2^(13 - s). The
  high product times 4 has 15 - s low zeros, and the low part shifted right by s
  is below 2^(15 - s), so the two are joined by an OR. This adds three setup
  cycles (23 in all).
- The fit computes the head's x at step 16 and y at step 17 on one pair of
  adders.

## Result

The following table gives the figures of each step. TRELLIS_COMB and Fmax come
from nextpnr, the rest from Yosys.

| Step | Commit | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | TRELLIS_COMB | Fmax seed 1 / 2 (MHz) | Cycles per blob early / late |
|---|---|---|---|---|---|---|---|---|---|
| before | e7a0004 | 1,423 | 406 | 1,568 | 0 | 7 | 2,449 | 139.28 / 147.51 | 23.9 / 30.9 |
| direction ROM, limits in turn | 7c9f3d5 | 1,381 | 366 | 1,549 | 1 | 7 | 2,307 | 141.04 / 133.83 | 24.7 / 31.9 |
| axis shift on the multipliers | 3490cba | 1,291 | 364 | 1,577 | 1 | 7 | 2,209 | 137.25 / 142.09 | 27.3 / 34.9 |
| head adders shared | 942415e | 1,304 | 353 | 1,577 | 1 | 7 | 2,196 | 135.19 / 136.46 | 27.3 / 34.9 |

The worst paths now run from the setup step counter and the product registers
into the operand registers, for example

```
stripe_clk   135.19 MHz  target  120.00 MHz  PASS
  from setup_product_2_TRELLIS_FF_Q
  to   setup_operand_2b_TRELLIS_FF_Q_6
```

Over nine cores the pass saves about 2,280 TRELLIS_COMB and costs nine DP16KD.
No multiplier was added. The throughput lines of the last step are

```
pass 1 (next start early): 7810 blobs, 85251 pixels, 213188 cycles, 27.3 cycles per blob, 16.4 beyond one per pixel
pass 2 (next start late): 7810 blobs, 85251 pixels, 272716 cycles, 34.9 cycles per blob, 24.0 beyond one per pixel
```

## Not done

The goal of 600 TRELLIS_COMB fewer per core is not met. The saving is 253
(2,449 to 2,196), and the core stays about a tenth above the estimate of 2,000.
The late-start case now takes 34.9 of the 36 cycles per blob allowed, so any
further setup cycle would break that limit. The next candidates are the setup
operand multiplexers, the two tangent comparators with their flags (about 190
TRELLIS_COMB by cell name), the three subtractions of the second-moment
difference and the fit's search adders. A shared microprogrammed datapath for
setup and fit was not tried, for the reason given in the first pass. The stripe
channel, the merge unit and the full image were not synthesized again, and no
Icarus simulation was run (Icarus compiles the core without messages).

# Third area pass: projection table, blur term and carry outputs

Run on 2026-12-21 with the same tools, starting from commit d7d73e0. Cells were
counted after packing as in the second pass, and the modes of the packed cells
were counted from `nextpnr-ecp5 ... --pack-only --write packed.json`. Each
committed step was placed and routed on seeds 1 and 2 with
`flow/ooc.sh estimator_core 120 build/estimator5/<step>/ooc<N> <N> rtl/pkg/readout_pkg.sv <copy of the core>`,
and passed `make -C tests/unit/estimator_core run` (`25633 passed, 0 failed`)
and failed `make -C tests/unit/estimator_core break` (`25432 passed, 201 failed`).

## Cause

The core was 2,196 TRELLIS_COMB: 1,306 LUT4 in logic mode, 878 in carry cells
(172 of them inserted by the packer) and 12 for the profile RAM. Each LUT4 and
CCU2C of the Yosys netlist was charged to the registers its output reaches,
shared equally where it reaches several. The largest groups were the four setup
operand registers (465 with the adders that feed them), the limit compare into
the multiplicity (88), the fit's second operand (87), the search step (150 over
four registers) and the two shift-and-add products of the pass (100).

## Fix

- The pass products ((x - x0) mod 8) ux and ((y - y0) mod 8) uy are read from
  a 1,024 x 13-bit ROM in one DP16KD, ux in the first half and uy in the second,
  addressed by sector and offset. Both ports are used. The first placement with
  the ROM output feeding the adders reached 110.68 / 110.35 MHz, because the
  block RAM's clock-to-output is 4.26 ns. The read now starts from the pixel
  port and its output is registered in fabric, so the pass timing is unchanged.
  The contents in the Yosys netlist were compared entry by entry with
  offset x round(256 cos t) and offset x round(256 sin t) (1,024 of 1,024 equal).
- VARIANCE S_I is formed on the first setup multiplier at step 7, where it is
  idle, and carried with the blob. The fit takes R = S2 - VARIANCE S_I as the
  pass hands over and loads GAIN and R at once, so the fit needs 16 steps
  instead of 18 and its operands lose two sources.
- The tangent tests are the borrows of 18-bit subtractions, and the edge level
  is compared at 8 bits with the three high bits of the bin sum ORed in. Neither
  chain now ends in a carry output.

## Result

The following table gives the figures of each step. TRELLIS_COMB and Fmax come
from nextpnr, the rest from Yosys.

| Step | Commit | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | TRELLIS_COMB | Fmax seed 1 / 2 (MHz) | Cycles per blob early / late |
|---|---|---|---|---|---|---|---|---|---|
| before | d7d73e0 | 1,304 | 353 | 1,577 | 1 | 7 | 2,196 | 135.19 / 136.46 | 27.3 / 34.9 |
| projection ROM | 3c6ebe9 | 1,227 | 338 | 1,578 | 2 | 7 | 2,077 | 136.33 / 134.26 | 27.3 / 34.9 |
| blur term, borrows | 9e00e0a | 1,185 | 342 | 1,576 | 2 | 7 | 2,047 | 139.14 / 139.02 | 27.3 / 34.9 |

The blur term alone gave 2,070 TRELLIS_COMB, and the borrows took it to 2,047.
The packed core of the last step is

```
{'CCU2': 848, 'LOGIC': 1187, 'DPRAM': 8, 'RAMW_BLOCK': 4} 2047 inserted CCU2 COMB: 164
```

and both seeds now end on the reach, for example

```
stripe_clk   139.14 MHz  target  120.00 MHz  PASS
  from fit_product_TRELLIS_FF_Q_8
  to   signed_reach_TRELLIS_FF_Q_1
```

The shorter fit changes the early case by two cycles in 213,188
(`pass 1 (next start early): 7810 blobs, 85251 pixels, 213186 cycles, 27.3 cycles per blob`),
because the fit is rarely the stage that holds the pass. Over nine cores the
pass saves about 1,340 TRELLIS_COMB and costs nine DP16KD.

## Not done

The goal of 300 TRELLIS_COMB fewer per core is not met. The saving is 149
(2,196 to 2,047), and the core stays about a twentieth above the estimate of
2,000. The following were examined and left out.

- A fit search on the multiplier, testing (d + 2^k)^2 S_I against 16 L, would
  remove about 100 cells but needs two cycles per bit. Six more fit steps were
  measured on a copy (`FIT_DONE` 24) and raised the early case from 27.3 to
  29.1 cycles per blob, so no form that lengthens the fit was kept.
- A search with the subtrahend held as one register, updated by S / 2 + 3 Q or
  S / 2 - Q, needs two shifting registers instead of one and saves nothing.
- The six-way limit multiplexer cannot be replaced by shifting the captured
  limits, because every shifted flip-flop needs its own 2:1 multiplexer, nor by
  six comparators (about 108 cells).
- Conditional negation of a and b in the fold costs the same as its
  replacements (XOR with a carry-in, or a second subtraction with swapped
  operands). Taking the sign into the scaling multipliers would need exact
  magnitudes for the swap and the bit length anyway.
- About 25 carry chains in the Yosys netlist start from a constant carry-in of
  one, and the packer inserts 82 carry cells in all. A bare registered 16-bit
  subtraction and addition pair packs to 42 TRELLIS_COMB for its 16 CCU2C. Which
  chains draw the inserted cells, and why, was not found in this pass.

The stripe channel, the merge unit and the full image were not synthesized
again. No Icarus simulation was run (Icarus compiles the core without
messages).

# Fourth area pass: shared carry chains

Run on 2026-12-22 with the same tools, starting from commit 18c8a1e. Cells
were counted after packing as in the second pass, and each step was placed and
routed on seeds 1 and 2, side by side, with
`flow/ooc.sh estimator_core 120 build/g2/<step>/ooc<N> <N> rtl/pkg/readout_pkg.sv <copy of the core>`.

## Cause

The packed core of 18c8a1e had 848 TRELLIS_COMB in carry mode for its 342
CCU2C, so 164 were inserted by the packer. A registered 16-bit adder alone
packs to 22 TRELLIS_COMB for 8 CCU2C, and a 32-bit adder to 38 for 16. The
cells written by `nextpnr-ecp5 --pack-only --write` show why: nextpnr 0.11.1
puts a feed-in CCU2C in front of every chain, because a constant carry-in is
a net in this version, and a feed-out CCU2C after it. Every chain therefore
costs 4 TRELLIS_COMB on top of its own cells, whatever its length, and the
core had 41 chains (164 = 41 x 4).

## Fix

- Sums of one stage that do not depend on each other are written as one
  addition or one subtraction of concatenated fields. A bit pair between two
  fields stops the carry: 0 + 0 in an addition, 1 - 0 in a subtraction, where
  the sum bit of the pair is the lower field's carry or no-borrow, so a compare
  reads its result there. The setup stage has seven chains, the pass two and
  the fit three.
- Yosys (`opt_expr -fine` in `synth_ecp5`) splits an adder at every bit pair
  whose two bits it can prove constant, and a constant separator gave back the
  41 chains. The pairs are driven by setup_busy, pass_busy and fit_busy or
  their inverse instead. Every field is used only while its stage is busy, so
  it is exact whenever it is read.
- The pass subtracts t0 from the x projection in its first stage, so the second
  stage adds two terms and both are plain chain fields. The reach is
  d + BIAS (fit sum chain) plus the product (head chain).
- Fields fed by another chain sit at the top of their chain and fields whose
  inputs come late (the projection RAM) at the top of theirs, so a carry from
  below is not added to those paths. The first placement, with the corner
  differences below the magnitude compare, reached 116.06 / 120.57 MHz
  (`from setup_product_1 to b_greater`), and the projection subtraction at the
  bottom of its chain reached 119.33 / 115.71 MHz (`from projection_table.0.0
  to bin_reached`).
- The two step counters are LUT increments, and the limit and divider step
  ranges are decoded from the step's high and low bits instead of two
  5-bit compares, which Yosys had mapped as two more chains.
- fit_idle is a register of its own. As an inverter of fit_busy it took the
  search path to 126.74 / 128.16 MHz (`from fit_busy to remaining`).

## Result

The following table gives the figures of each step. TRELLIS_COMB and Fmax come
from nextpnr, the rest from Yosys. Cycles per blob are unchanged at 27.3 and
34.9 in every step.

| Step | LUT4 | CCU2C | FF | TRELLIS_COMB | Chains | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| before (18c8a1e) | 1,185 | 342 | 1,576 | 2,047 | 41 | 139.14 / 139.02 (third pass) |
| setup chains (first order) | 1,083 | 377 | 1,576 | 1,963 | 28 | 116.06 / 120.57 |
| pass and fit chains, counters, reordered | 1,034 | 388 | 1,577 | 1,896 | 18 | 139.08 / 133.44 |
| reach and head chain, fit_idle register | 1,014 | 394 | 1,578 | 1,884 | 17 | 130.53 / 131.29 |
| divider below record, negation below axis | 1,009 | 395 | 1,578 | 1,873 | 15 | 137.40 / 130.07 |

DP16KD (2), MULT18X18D (7) and TRELLIS_DPR16X4 (2) did not change. The third
step was committed as b98f61c. The last step places the divider and limit
fields above the record fields, and the axis differences above the
negations, in one chain each, and saves 174 TRELLIS_COMB per core against
18c8a1e, about 1,570 over nine cores. Its worst paths are

```
stripe_clk   137.40 MHz  target  120.00 MHz  PASS
  from distance_TRELLIS_FF_Q
  to   signed_reach_TRELLIS_FF_Q_2
stripe_clk   130.07 MHz  target  120.00 MHz  PASS
  from distance_TRELLIS_FF_Q_3
  to   signed_reach_TRELLIS_FF_Q_4
```

The reach and head step saves 12 TRELLIS_COMB against the step before it for
about 5 MHz on the worse seed. Folding the negation of the reach into the fit
difference chain saved nothing (1,876 either way) and was left out.

## Checks

Every step passed `make -C tests/unit/estimator_core run`
(`25633 passed, 0 failed`) and failed `make -C tests/unit/estimator_core break`
(`25432 passed, 201 failed`). Separators were broken one at a time on copies of
the core, and the unit testbench caught three of four:

| Separator changed | Result |
|---|---|
| width_x above the operand difference, 1 - 0 to 0 - 0 | 25159 passed, 474 failed |
| bin total above the third moment, 0 + 0 to 1 + 0 | 25630 passed, 3 failed |
| search sum above the reach base, 0 + 0 to 1 + 0 | 10462 passed, 15171 failed |
| third moment above the second, 0 + 0 to 1 + 0 | 25633 passed, 0 failed |

The last one is missed because S2 only adds non-negative terms and stays far
below 2^24 on the testbench's blobs, so no carry leaves its field. The
separator is kept, so S2 stays exact modulo 2^24 as the estimator section
gives it. The core compiles with `iverilog -g2012` and lints clean with
`verilator --lint-only -Wall`.

The merge testbench, with the seam estimator, was run on the committed rtl of
18c8a1e with only this core replaced, because other units had uncommitted
changes in the working tree: `merge_sort: 4102 passed, 0 failed`, with every
planted fault of `plant_faults.sh` caught.

## Not done

The stripe channel testbench uses a stand-in for the core, so it does not
check this change. The two box-centre sums and the negation of the reach stay
chains of their own (three chains, 12 TRELLIS_COMB): merging the box sums
would make record_data differ from the present core while record_valid is low,
and the negation saved nothing. The score sums were not stacked below the wrap
sums, because the products would then reach the operand registers through 47
carry cells, and the path from the products to the operands was already the
worst one at 7.66 ns in the third step. The merge unit and the full image were
not synthesized again.

The separators of the first three rows are now planted by
`make -C tests/unit/estimator_core separators`, which fails when a planted core
passes the testbench. It gave `separators: 3 caught, 0 missed` at b98f61c and
`separators: 3 caught, 1 missed` with exit status 1 when the fourth row was
added to a copy of the script. The last step gave `25633 passed, 0 failed`,
`25432 passed, 201 failed` on the planted fault, `separators: 3 caught,
0 missed` and `merge_sort: 4102 passed, 0 failed` as above.

The top-level smoke case was run on a clean archive of d7522a3, which holds
both the new core and the new walk, with
`make -C tests/tb smoke BUILD=build/g2/tb JOBS=2 BUILD_JOBS=2`:
`tb: 1 passed, 0 failed`. The rest of the top-level suite was not run.

A further step computed the box centres x_min + x_max + 1 as two fields at the
bottom of the score chain, each with a 1 + 1 pair below it for the carry-in,
and carried them to the fit instead of x_max and y_max. It gave 1,868
TRELLIS_COMB and 1,582 FF, passed the unit testbench, and a lost carry-in was
caught (`21160 passed, 4473 failed`). It reached 124.86 / 127.00 MHz, worst on
the unchanged path from distance to signed_reach, so the 5 TRELLIS_COMB were
not worth the margin and the step was left out.

## Taken back

The shared carry chains of this pass routed worse than the structure they
replaced. The stripe channel with them, placed alone in a box of the image's
density, did not converge in router2 where the channel of 18c8a1e did
(runs/stripe/routability.md, section Area pass and the box bench). Commit
4776978 therefore restores the estimator core and the walk of 18c8a1e, with
the separator check that belonged to them. The figures above stay as the record
of what the shared chains saved.
