# Interface shell: area pass

Run on 2026-12-21 from commit e7a0004 (before) and the commit that adds this
record (after), with Yosys 0.69 and nextpnr-ecp5 0.11.1. The shell was
synthesized alone with its hierarchy kept and packed out of context. The pad
files of the SRAM, sensor and RGMII interfaces were replaced by their fabric
stand-ins, because nextpnr packs DELAYF, IDDRX2F and the DDR output registers
only next to a package pin. The stand-ins hold no LUTs, like the files they
replace.

```
FILES="rtl/pkg/readout_pkg.sv rtl/common/*.sv rtl/rx/*.sv (without rx_io.sv)
       tests/unit/rx/ooc_rx_io.sv rtl/mac/*.sv (without rgmii_io.sv)
       tests/unit/mac/ooc_rgmii_io.sv rtl/control/*.sv rtl/sram/sram_config_pkg.sv
       rtl/sram/sram_controller.sv tests/unit/sram/ooc_pads.sv rtl/shell/*.sv"
yosys -p "read_slang --keep-hierarchy --top interface_shell $FILES cells_bb.v;
          synth_ecp5 -nowidelut -noflatten -top interface_shell -json shell.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json shell.json
flow/ooc.sh control 167 ... and flow/ooc.sh mac_core 167 ..., seeds 1 and 2
```

## Cause

At e7a0004 the 140 TRELLIS_DPR16X4 of the shell sat in the flash controller
buffer (64), the receiver lane FIFOs (2 x 24), the frame table (19), the row
buffer slot tables (2 x 3) and the transmit length queue (3). The flash buffer
was a 64-word distributed RAM read by two ports, so it was built twice, each
copy with a four-way read multiplexer. The stripe frame counter also crossed
into sys_clk twice, once for the frame table and once more for the FRAME_COUNT
register (decoded from Gray in stripe_clk, re-encoded, synchronized and decoded
again). The six receiver counts were each decoded from Gray in their own
synchronizer, although the register file reads one at a time.

## Fix

The flash buffer is now two EBR copies that take the same writes, one read by
the register window and one by the shift engine. The host copy keeps yosys's
collision bypass, so a DATA read while a word is stored still returns the old
word. The engine copy has none (`no_rw_check`): while the engine shifts, a word
is stored after its last bit, when the engine already reads a later word. The
control testbench asserts this on every write, and a planted fault that stores
mid-word (`store_mid_word`) trips the assertion. The first version read the
engine copy straight into the bit select and reached only 130.75 MHz (seed 1):

```
posedge sys_clk -> posedge sys_clk:   7.65 ns, routing  2.65 ns, 13 steps
    from flash.engine_buffer.0.0
```

The engine copy is now read with the index one cycle earlier and registered
once more, so the three-cycle bit preparation is unchanged and the EBR output
meets a flip-flop directly (5.12 ns on seed 1).

The FRAME_COUNT register now reads the frame table's synchronized count, and
the second crossing and the stripe_clk decode are removed. The value is the same
count one sys_clk cycle later. The receiver counts stay Gray-coded through their
synchronizers (`gray_sync` with `DECODE` cleared), and the register file decodes
the selected one in the read stage that only copied the local data before, so
the reply latency is unchanged.

## Result

The following table gives the packer's figures for the whole shell.

| State | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| e7a0004 | 8,814 | 6,378 | 563 | 140 | 7,497 | 13 |
| flash buffer in EBR, one frame-count crossing (not kept, control at 130 MHz) | 8,090 | 6,074 | 563 | 76 | 7,374 | 15 |
| final, with the registered engine read and the shared count decode | 7,965 | 5,949 | 563 | 76 | 7,416 | 15 |

The following table gives the out-of-context timing of the changed units at
167 MHz, before from runs/ooc/units.md.

| Unit | Before comb | After comb | Before sys_clk (seeds 1, 2) | After sys_clk (seeds 1, 2) |
|---|---|---|---|---|
| control | 1,887 | 1,275 | 200.16, 197.47 MHz | 195.50, 173.16 MHz |
| mac_core | 3,271 | 3,075 | 181.69, 181.46 MHz | 177.49, 175.62 MHz |

The shell saves 849 TRELLIS_COMB and 64 RAMW sites for two more EBRs. Unit
tests after the change: control 18 passed (12 cases and 6 planted faults), mac
18 passed with the four-state run, mac mutants 0 not caught, crossing library
6 passed with 4 planted faults. The top-level testbench (`make tb JOBS=2
BUILD_JOBS=2`, in a clean worktree of commit 08d5475) passed all its cases:

```
pass  register_reset_values
pass  reset_each_domain
pass  rx_setting_survives_clock_loss
tb: 27 passed, 0 failed
```

## Not done

The frame table (19 DPR16X4) stays in distributed RAM. An EBR needs a bypass of
all 72 stored bits to keep the old entry on a lookup in the cycle of a write,
which costs about what it saves, and a lookup of a 16-frame-old entry in that
cycle cannot be excluded in the event image. The lane FIFOs (eight words of 11
bits per lane) are smaller than one DPR16X4 column and stay. The transmit header
multiplexers, the receiver lanes (about 97 LUTs each, 16 lanes) and the
register file's read-only multiplexer were not changed. The receiver core was
not re-timed, because no receiver file changed.

## Second pass: carry chains, reply multiplexers and the header select

Run on 2026-12-22 from commit 18c8a1e (before) and commits 23233f2, 679feae and
the receiver commit that adds this section (after), with the same tools. The
shell was measured as in the first pass. The units were synthesized alone and
placed and routed out of context on seeds 1 and 2, two runs side by side.

```
rtl="rtl/pkg/readout_pkg.sv rtl/common/*.sv rtl/rx/*.sv rtl/mac/*.sv rtl/control/*.sv"
yosys -p "read_slang --top TOP $rtl cells_bb.v; synth_ecp5 -nowidelut -top TOP -json TOP.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json TOP.json
flow/ooc.sh TOP MHZ OUTDIR SEED $rtl     (receiver_core 133, mac_core and control 167 MHz)
```

### Cause

The packer adds a cell at each end of a carry chain that starts or ends in
logic, so a short comparator chain costs about twice its length. The shell had
108 chains, and many of them compared a counter with a constant or with a
value that only ever steps by one: the eight step comparators of each input
delay control, the window limits of the three clock monitors, the ring space and
padding tests of the transmitter, the IP length limits of the frame parser, an
11-bit byte position in the loss totals of which three bits were used, and the
word counter of each of the 16 lanes. The power-up timer duplicated the low bits
of the LED heartbeat, which starts from zero with it.

The register file spent about 200 LUTs on muxing: a 15-way case that produced
the reset values for the mirror sweep, yosys's collision bypass on the mirror
(a write reads its own word, whose value the reply never uses), and a reply
multiplexer over five registered sources. The transmitter selected its 42
header bytes through six groups of eight positions, each built twice for ARP
and UDP, and added the payload length to three constants in three adders.

### Fix

The mirror EBR now holds the reset values in its upper half from configuration
on, and the sweep copies them to the lower half through one fabric register,
because the EBR output cannot reach its own write port in one cycle (the first
version of the copy failed at 156.47 MHz with the path `registers.mirror.0.0 ->
registers.mirror.0.0`, 6.39 ns). The sweep is two cycles longer, 130 cycles.
A case statement in an initial block is evaluated to zero by read_slang, so the
reset values are written with if statements. Every reply source except the loss
totals is cleared in its own register through the flip-flop reset when it does
not answer, and the reply is an OR of the five. The totals come from EBR
through the read bypass LUT of loss_totals, and cleared there they failed at
165.95 MHz on seed 1:

```
posedge sys_clk -> posedge sys_clk:   6.03 ns, routing  1.58 ns, 5 steps
    from loss.total_memory.0.0
    to   registers.totals_data_3_TRELLIS_FF_Q_7
```

so they are masked in the final OR instead, which costs no LUT.

The transmitter reads a table of the next position (14 bits, one for ARP and one
for UDP) into a register, selects one byte of each group of eight field bytes
in stage A and the group in stage B. A single 32-way select in stage B was
smaller by 18 cells but had six LUT levels and failed at 165.51 MHz on seed 1,
and reading the table from the incremented position put the carry chain in
front of it (157.46 MHz on seed 1). Ring space is tested as two pointer
equalities, because the ring never holds more than 4096 bytes, and the lengths
share one adder in the first three preamble cycles. The clock monitors set a
flag when the count equals each limit, the delay controls keep a reached flag
per lane, and the lane word counter is incremented in LUTs. The loss totals keep
a 4-bit position, which is enough because packets are closed at 2047 bytes, and
flag the last byte of a word one byte ahead to shorten the marker test.

### Result

The following table gives the packer's figures.

| Unit | TRELLIS_COMB before | after | TRELLIS_FF before | after | DP16KD |
|---|---|---|---|---|---|
| receiver_core | 1,604 | 1,475 | 1,018 | 1,026 | 4 |
| mac_core | 3,075 | 2,792 | 4,041 | 3,989 | 5 |
| control | 1,275 | 1,187 | 921 | 909 | 2 |
| interface_shell, hierarchy kept | 7,965 | 7,401 | 7,416 | 7,368 | 15 |

The shell saves 564 TRELLIS_COMB, with the same 76 DPR16X4 and 15 EBRs, and
holds 58 carry chains instead of 108. The
following table gives the out-of-context timing, before from runs/ooc/units.md
(commit a806f88, no file of these units changed until 18c8a1e).

| Unit | Target | Before (seeds 1, 2) | After (seeds 1, 2) |
|---|---|---|---|
| receiver_core, rx_clk | 133 MHz | 156.37, 154.25 MHz | 154.92, 158.98 MHz |
| mac_core, sys_clk | 167 MHz | 174.25, 175.62 MHz | 184.26, 182.12 MHz |
| control, sys_clk | 167 MHz | 195.50, 173.16 MHz | 178.64, 182.82 MHz |

The worst paths after the change are the EBR reads of the loss totals and the
mirror (5.43 and 5.49 ns), the flash controller's header load in control (5.60
ns) and a lane's sync search in the receiver (6.46 ns).

### Tests

MAC unit testbench 20 cases and the four-state run passed, and its 11 mutants
were caught, four of them new: the mirror sweep reading the lower half, the
ring space without the one-byte margin, the padding limit at 20 instead of 18
bytes, and the IP length limit at UDP length plus 16. The earlier cases caught
only the first. The three new cases (IP length one below and equal to the
limit, payloads of 15 to 20 bytes, 80 packets of 1400 bytes filling the ring)
were written for the other three and also pass on the design at 18c8a1e. The
control testbench passed 13 cases and caught its 8 planted faults, two of them
new (window upper limit never set, lower limit three edges late), after a case
that checks 110, 114, 142 and 146 edges a window. The receiver testbench passed
93 checks in its seven scenarios, and its 8 mutants were caught, with two new
ones (lane word counter that never advances bit 0, delay reached flag never
set) caught in a separate run of the same script. A first version of the LUT
word counter had exactly that fault and failed 36 of the 93 checks.

The top-level smoke case passed on a clean copy of commit 679feae with the
receiver files of this pass (`make -C tests/tb smoke`, 8 minutes 52 seconds):

```
pass  smoke
tb: 1 passed, 0 failed
```

The locked-shell demo (`flow/shell_lock_demo.sh`) passed 3 of 3. It places its
own small design, so it does not exercise these files.

### Not done

The row assembler (about 160 LUT-equivalents a side), the flash controller's
bit-index arithmetic, the receive FIFO and the Gray decoders of the crossing
library were not changed. A frame parser change that counts the command bytes
down to 8 instead of subtracting 8 first passed the MAC tests and its own
mutant, and saved 14 cells in mac_core alone (2,778, 179.50 and 179.86 MHz),
but the shell packed to 7,403 with it against 7,401 without, so it was left out. The full top-level suite, the receiver pad probe and
the other seeds of the release flow were not run.
