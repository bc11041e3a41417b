# Control unit: out-of-context timing at 167 MHz

Run on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381.

```
yosys -p "read_slang --top control rtl/common/reset_sync.sv rtl/common/sync_2ff.sv \
  rtl/common/gray_sync.sv rtl/control/*.sv; synth_ecp5 -nowidelut -top control -json control.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --seed N --freq 167 --timing-allow-fail --json control.json --report reportN.json
```

`--timing-allow-fail` was used only so that the failing first runs still wrote
their reports; the last runs pass without it.

## Cause and fix

The first run missed sys_clk at 167 MHz on both seeds (109.65 and 108.31 MHz).
Every worst path was in the flash controller. Its 64-word buffer had been
mapped to a DP16KD, whose unregistered output (4.26 ns clock to output) fed a
32-to-1 bit select and the MOSI register.

The buffer was moved to distributed RAM, and the next output bit is now
prepared over three registered steps (bit index, buffer word, bit), which is
allowed because a bit lasts at least four sys_clk cycles. The received-bit
position, the end-of-bit decision and the host buffer writes were registered
in the same way, and the frame table writes one cycle after it detects a
frame start. The control testbench passes unchanged after each step, and the
flash read-back cases check the ordering.

The following table gives sys_clk for each step, on two seeds.

| Step | Seed 1 | Seed 2 | Worst path after the step |
|---|---|---|---|
| buffer in DP16KD | 109.65 MHz | 108.31 MHz | buffer output to MOSI |
| next bit registered | 115.77 MHz | 120.00 MHz | buffer output to next bit |
| buffer in distributed RAM | 143.72 MHz | 143.99 MHz | bit index to buffer word |
| bit index registered ahead | 156.01 MHz | 158.93 MHz | frame count to frame table write |
| sample, last bit, host writes and table writes registered | 183.52 MHz | 182.05 MHz | header bit select, state to header |

## Result

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| sys_clk | 167 MHz | 183.52 MHz | 182.05 MHz |
| ref_clk | 33 MHz (167 MHz applied) | 216.92 MHz | 232.67 MHz |
| stripe_clk, rx and rgmii domains | (167 MHz applied) | above 630 MHz | above 630 MHz |

Utilization: 972 LUT4, 142 CCU2C, 83 TRELLIS_DPR16X4, 887 flip-flops, no
EBR. The architecture estimate for control is 1,800 LUTs and 4 EBR.

Not covered: the crossing paths between the domains are not constrained by
nextpnr and are not part of this run.
