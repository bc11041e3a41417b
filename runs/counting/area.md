# Counting core area

Run on 2026-12-22 with Yosys 0.69 and nextpnr-ecp5 0.11.1, LFE5U-85F-8
CABGA381. The figures before the change are from commit 18c8a1e, and those
after it are from the commit that adds this record. Each unit is synthesized
alone with `synth_ecp5 -nowidelut` and packed by nextpnr, then placed and
routed out of context at 167 MHz on seeds 1 and 2. The variant core's out of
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
```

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
clamp, and the clamped value is written into the hit entry's lane. A first
version selected the increment in the lookup cycle from the registered hit
vector (149.59 and 146.31 MHz), and a second one registered the full OR at
intake (164.77 and 166.56 MHz), so the split was kept. The capture vector of the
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
and the end from the offset alone, and the two +1 saturating counters hold at
all ones instead of clamping.

Every change keeps the core cycle-identical at its ports. No stall rule, grant
or latency moved, so the read-modify-write timing and the frame-end bound in the
counting section of the specification are unchanged.

## Results

The following table gives the figures before and after. The sites row counts
TRELLIS_COMB plus two for each TRELLIS_RAMW, whose slice leaves two logic cells
unused.

| Figure                          | 18c8a1e        | after           |
|---------------------------------|----------------|-----------------|
| variant_core TRELLIS_COMB       | 4,291          | 3,764           |
| variant_core TRELLIS_RAMW       | 0              | 14              |
| variant_core sites              | 4,291          | 3,792           |
| variant_core TRELLIS_FF         | 3,052          | 2,714           |
| variant_core LUT4 / CCU2C       | 2,793 / 588    | 2,376 / 513     |
| variant_core DPR16X4            | 0              | 14              |
| variant_core DP16KD / MULT18X18D| 2 / 0          | 2 / 0           |
| variant_core Fmax, seeds 1 / 2  | 174.46 / 159.67| 181.46 / 176.15 |
| sram_accumulator TRELLIS_COMB   | 4,305          | 3,761           |
| sram_accumulator Fmax, 1 / 2    | 169.35 / 164.66| 177.18 / 178.67 |

Lines from the reports after the change:

```
variant_core seed 1      sys_clk 181.46 MHz  target 167.00 MHz  PASS
  5.51 ns, routing 1.07 ns, from packetizer.buffer.memory.0.1 to packetizer.buffer.head_data
variant_core seed 2      sys_clk 176.15 MHz  target 167.00 MHz  PASS
  5.68 ns, routing 4.20 ns, from accumulator.entry_address[0] to accumulator.pair_increment[1]
sram_accumulator seed 1  sys_clk 177.18 MHz  target 167.00 MHz  PASS
  5.64 ns, routing 4.35 ns, from variant.accumulator.lookup_valid to variant.accumulator.table_full
```

The unit testbench passed 30 of 30 tests at SRAM_READ_LATENCY 2 and 5, and all
12 planted faults were caught. The SRAM controller is unchanged, and its
testbench passed 17 of 17 with every fault caught. The controller adds no site
to the core (4,305 against 4,291 before, 3,761 against 3,764 after), so no area
was taken from it.

Three changes were tried and left out because they grew the core: an offset
frame counter for the swap compare (7 sites more), a level counter in the sweep
buffer in place of its sum (30 more), and the register window as an indexed
array instead of a case (35 more).

## Not checked

The pipeline model was not rerun, because the core's timing at its ports is
unchanged. The top-level suite was not run here, only its smoke case (see the
commit message). The full-size fraction of 2048 lines is built for timing only
and is not simulated.
