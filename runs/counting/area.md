# Counting core area

Run on 2026-12-22 with Yosys 0.69 and nextpnr-ecp5 0.11.1, LFE5U-85F-8
CABGA381. The figures before the change are from commit 18c8a1e, and those
after it are from the commit that last changed this record. Each unit is
synthesized alone with `synth_ecp5 -nowidelut` and packed by nextpnr, then
placed and routed out of context at 167 MHz on seeds 1 and 2. The variant core's out of
context run at 18c8a1e gave exactly the figures of runs/ooc/units.md (174.46
and 159.67 MHz), so the SRAM controller with the core is compared with that
record.

```
rtl="rtl/pkg/readout_pkg.sv $(find rtl -name '*.sv' -not -path 'rtl/sim/*' -not -path 'rtl/variant/*' -not -name readout_pkg.sv | sort | tr '\n' ' ')"
counting="$(ls rtl/variant/counting/*.sv | tr '\n' ' ')"
yosys -q -p "read_slang --top variant_core $rtl $counting $(yosys-config --datdir)/ecp5/cells_bb.v; synth_ecp5 -nowidelut -top variant_core -json vc.json; tee -q -o vc.stat stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json vc.json
flow/ooc.sh variant_core 167 build/g4/ooc/variant_core/seedN N $rtl $counting
flow/ooc.sh sram_accumulator 167 build/g4/ooc/sram_accumulator/seedN N \
  $(sed 's# rtl/sram/sram_pads.sv##' <<< "$rtl") tests/unit/sram/ooc_pads.sv $counting flow/ooc/sram_accumulator.sv
make -C tests/unit/counting run BUILD=$PWD/build/g4/counting
make -C tests/unit/counting mutants BUILD=$PWD/build/g4/mutants
make -C tests/unit/sram run BUILD=$PWD/build/g4/sram
make -C tests/tb smoke BUILD=$PWD/build/g4/tb BUILD_JOBS=2
```

The planted faults and the smoke case were run from an export of the commit
with the changed files copied in, so that edits elsewhere in the checkout could
not reach them.

## Cause

Synthesized alone, the accumulator took 2,129 TRELLIS_COMB, the packetizer
with its sweep buffer 1,021, and the rest of the core (marker buffer, counters
and register window) about 1,140. Three structures held most of the sites that
could go without a change of function.

The coalescing path had one 10-bit adder, one clamp and one 36-bit merge
multiplexer for each of the eight table entries, although live addresses are
unique and at most one entry hits. The marker buffer kept all nine words in
registers, and the packetizer read them through a 9 to 1 multiplexer of 36 bits.
Words 1, 2 and 8 had a second source for the frame end. The bank clear had its
own 21-bit pointer beside the sweep's clear pointer, although the two never run
at the same time. Smaller items were the lane losses of a write, formed by four
10-bit subtractions, the 8 to 1 select of the head's address, a words-left
register in the packetizer that is the fraction size less the offset, and two
saturating +1 counters built as a 33-bit add and a clamp.

## Fix

One adder now serves the whole table. The hit lane's increment is selected at
intake beside the address compare and registered as four partial ORs of two
entries each. The lookup cycle then holds one OR of four, the adder and the
clamp, and the clamped value is written into the hit entry's lane. Selecting
the increment in one stage, in either cycle, missed 167 MHz (section Variants
left out). The capture vector of the
read responses is registered a cycle ahead from the tag line, which took the
tag-to-head-writing path (6.71 ns on one seed) below the others.

Marker words 0 and 3 to 7 are kept in a 16 x 36 distributed RAM written at the
word's index, and words 1, 2 and 8 in registers filled at the frame end, so the
packetizer reads one RAM port and a 4 to 1 select. The bank clear steps the
sweep's clear pointer, and the sweep reads from that pointer's bank. The head's
address is read from an 8 x 20 distributed RAM written at the tail in the same
way as the free entry. A lane over 511 loses its low nine bits plus one, so the
loss stage gates the nine bits and adds the ones as carries and with the
coalescing loss. The packetizer derives the last-packet flag, the packet size
and the end from the offset alone, and one adder advances the sequence number
of the packet type that starts. The request data register takes the zero of a
read or clear write through its synchronous reset instead of a select, and the
two +1 saturating counters hold at all ones instead of clamping.

Every change keeps the core cycle-identical at its ports. No stall rule, grant
or latency moved, so the read-modify-write timing and the frame-end bound in the
counting section of the specification are unchanged.

## Results

The following table gives the figures before and after. The sites row counts
TRELLIS_COMB plus two for each TRELLIS_RAMW, because nextpnr reserves two LUT
positions of the slice for each write port (28 RAMW LUTs in its report).

| Figure                           | 18c8a1e         | after           |
|----------------------------------|-----------------|-----------------|
| variant_core TRELLIS_COMB        | 4,291           | 3,734           |
| variant_core TRELLIS_RAMW        | 0               | 14              |
| variant_core sites               | 4,291           | 3,762           |
| variant_core TRELLIS_FF          | 3,052           | 2,714           |
| variant_core LUT4 / CCU2C        | 2,793 / 588     | 2,380 / 498     |
| variant_core DPR16X4             | 0               | 14              |
| variant_core DP16KD / MULT18X18D | 2 / 0           | 2 / 0           |
| variant_core Fmax, seeds 1 / 2   | 174.46 / 159.67 | 175.13 / 173.88 |
| sram_accumulator TRELLIS_COMB    | 4,305           | 3,737           |
| sram_accumulator Fmax, 1 / 2     | 169.35 / 164.66 | 170.50 / 173.94 |

Lines from the reports after the change:

```
variant_core seed 1      sys_clk 175.13 MHz  target 167.00 MHz  PASS
  5.71 ns, routing 3.90 ns, 27 steps
  from accumulator.pair_increment[3] to accumulator.entry_increment[0]
variant_core seed 2      sys_clk 173.88 MHz  target 167.00 MHz  PASS
sram_accumulator seed 1  sys_clk 170.50 MHz  target 167.00 MHz  PASS
  5.87 ns, routing 4.17 ns, 21 steps
  from variant.accumulator.pair_increment[3] to variant.accumulator.entry_increment[1]
sram_accumulator seed 2  sys_clk 173.94 MHz  target 167.00 MHz  PASS
```

The limiting path on every run is now the coalescing adder, from the partial
ORs through the adder and clamp into the table, with about 70% of its delay in
routing.

The unit testbench passed 45 of 45 tests, 15 at each of SRAM_READ_LATENCY 2,
5 and 15. The build at 15, the largest latency of the specification, was added
because the in-flight table fills only at long latencies. At 2 and 5 a write
retires before eight reads can be issued, so the full-table path was never
reached. All 12 planted faults were caught, and six faults were added for the
new structures, all caught. The following table gives them.

| Fault                                                 | Latency | Tests failed                                                                                       |
|-------------------------------------------------------|---------|----------------------------------------------------------------------------------------------------|
| coalescing increment of even entries dropped          | 2       | counting_coalesce_same_count, counting_merge_into_write, counting_marker_drain, random traffic (3) |
| the one of lane 0 left out of the write loss          | 2       | saturation_flood                                                                                   |
| head address RAM written while the table is full      | 15      | random_traffic_ready                                                                               |
| frame counts sent as marker word 7                    | 2       | 14 of 15                                                                                           |
| marker frame number taken from word 1                 | 2       | 14 of 15                                                                                           |
| fraction sequence number advanced from the marker one | 2       | 13 of 15                                                                                           |

The fault of the head address RAM survives at latency 2, where the table never
fills, and is therefore planted at 15.

The SRAM controller is unchanged, and its testbench passed 17 of 17 with every
fault caught. The controller adds almost no site to the core (4,305 against
4,291 before, 3,737 against 3,734 after), so no area could be taken from it.

## Variants left out

The following table gives the variants that were measured and not kept.

| Variant                                                   | TRELLIS_COMB | Fmax, seeds 1 / 2 |
|-----------------------------------------------------------|--------------|-------------------|
| hit lane selected in the lookup cycle from the hit vector | 4,137        | 149.59 / 146.31   |
| hit lane selected at intake in one OR of eight            | 3,908        | 164.77 / 166.56   |
| one set of lane values for new entries and merges         | 3,631        | 167.76 / 177.46   |
| the same with its select written gate by gate             | 3,674        | 156.71 / 171.32   |
| offset frame counter for the swap compare                 | 3,771        | not run           |
| level counter in the sweep buffer                         | 3,794        | not run           |
| register window as an indexed array                       | 3,799        | not run           |
| four lanes of an entry sum in one padded carry chain      | 3,659        | not run           |

The shared lane values would save 103 more cells, but the SRAM controller with
an earlier form of that core reached only 152.95 MHz on seed 2, and the core
alone kept 0.76 MHz of margin on seed 1. The last four rows were measured
against earlier steps of this work and grew the core by 7 to 35 cells.

## Not checked

The pipeline model was not rerun, because the core's timing at its ports is
unchanged. Of the top-level suite only the smoke case was run, and it passed
(1 passed, 0 failed, 7 min 21 s with the build). The full-size fraction of 2048
lines is built for timing only and is not simulated.
