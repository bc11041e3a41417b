# Receiver and stripe sequencer out of context, 2026-12-21

Commands, from the repository root (yosys 0.69, nextpnr-ecp5, LFE5U-85F,
CABGA381, speed 8, static placer), seeds 1, 2 and 3:

    flow/ooc.sh receiver_core 133 build/rx/ooc/receiver_sN N \
      rtl/pkg/readout_pkg.sv rtl/common/reset_sync.sv rtl/common/gray_sync.sv \
      rtl/common/sync_2ff.sv rtl/rx/receiver_core.sv rtl/rx/rx_lane.sv \
      rtl/rx/rx_deskew.sv rtl/rx/row_assembler.sv rtl/rx/row_buffer.sv \
      rtl/rx/delay_control.sv
    flow/ooc.sh stripe_sequencer 120 build/rx/ooc/sequencer_sN N \
      rtl/pkg/readout_pkg.sv rtl/pipeline/stripe_sequencer.sv

receiver_core is the receiver without its input primitives (rx_io) and
without the gearing start (rx_clock_start, ref_clk, four flops). Both of its
clocks are constrained to 133 MHz, which also covers the 120 MHz target of
its stripe_clk read side.

The following table gives the post-route results of the final sources.

| Unit | Seed | Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|---|---|
| receiver_core | 1 | rx_clk | 156.37 | 133 |
| receiver_core | 1 | stripe_clk | 302.94 | 133 |
| receiver_core | 2 | rx_clk | 154.25 | 133 |
| receiver_core | 2 | stripe_clk | 289.35 | 133 |
| receiver_core | 3 | rx_clk | 155.69 | 133 |
| receiver_core | 3 | stripe_clk | 260.69 | 133 |
| stripe_sequencer | 1 | stripe_clk | 192.83 | 120 |
| stripe_sequencer | 2 | stripe_clk | 201.41 | 120 |
| stripe_sequencer | 3 | stripe_clk | 206.65 | 120 |

The following table gives the resources, from yosys and nextpnr.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | nextpnr COMB cells |
|---|---|---|---|---|---|---|
| receiver_core | 1170 | 91 | 27 | 1018 | 4 | 1604 |
| stripe_sequencer | 181 | 44 | 0 | 232 | 0 | 303 |

Counting a CCU2C as two LUTs, the receiver is about 1,350 LUTs and 27
distributed RAMs against the estimate of 1,200 LUTs, so the estimate is not
met. The logic is eight lanes of sync search, word selector and lock counters,
eight lane FIFOs, the delay stepper, the row check and the buffer pointers. The
EBR count is the four of the unit table.

## Receiver size

The first version stepped each DELAYF up or down with its own tap counter and
searched the four sync windows of a lane with four full 30-bit comparisons.
The stepper now reloads every delay to tap 0 on any change and steps all lanes
up with one shared count, and the four windows test their shared bits once.

| Version | LUT4 | CCU2C | FF | COMB cells | rx_clk Fmax, seed 1 |
|---|---|---|---|---|---|
| per-lane up/down stepper, full windows | 1310 | 151 | 1075 | 1924 | 154.49 MHz |
| shared stepper, shared window bits | 1170 | 91 | 1018 | 1604 | 156.37 MHz |

## Lane alignment path

The first seed-1 run of the receiver reached 135.08 MHz. Its worst path ran
from a lane's word index through the lane FIFO write enable, the overflow
test and the flush into the enable of the aligned word register (19 steps,
7.40 ns, 5.57 ns of it routing). The flush now takes effect one cycle after
the fault and the word read in that cycle is dropped.

| Run | rx_clk Fmax, seed 1 | Worst rx_clk path |
|---|---|---|
| before | 135.08 MHz | lane word index to aligned words, 7.40 ns |
| after | 154.49 MHz | lane history to lane lock state, 6.47 ns |

## Pad-level probe

One receiver with its pads, its input primitives and the gearing start was
also placed and routed on the left sensor pins (bank 7, clock on PCLKT7_0):

    make -C tests/unit/rx probe BUILD=$(realpath -m build/rx/unit)

nextpnr accepts the ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F structure and
derives rx_clk at 100 MHz from the 200 MHz pad clock constraint. Lines from
its log (seed 1, final sources):

    Max frequency for clock '$glbnet$rx_clk': 159.18 MHz (PASS at 100.00 MHz)
    Max frequency for clock '$glbnet$stripe_clk$TRELLIS_IO_IN': 114.30 MHz (PASS at 90.00 MHz)

The stripe_clk path of the probe starts at a row buffer EBR output (clock to
output 4.10 ns, no output register) and ends in the probe's own parity logic.
The same EBR output feeds the column-half selector and the sequencer's pixel
register in the design, so that path must be kept short when the shell is
floorplanned.

## Not checked

The paths from the row buffer EBRs in the receiver to the sequencer's pixel
register cross the shell and pipeline partitions and are in neither run. The
crossing paths are reported by nextpnr (1.7 ns and 1.8 ns worst) but are not
yet compared with a bound. The slot table is read in stripe_clk at least two
stripe_clk cycles after its write is seen through the Gray pointer, so its
bound is two stripe_clk periods (22 ns).
