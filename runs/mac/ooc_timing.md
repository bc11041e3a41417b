# MAC: out-of-context timing at 167 MHz

Run on 2026-12-21 with Yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381.

`mac_core` is everything in `mac_shell` except the pad registers of `rgmii_io`,
which need package pins. Every clock of the unit (sys_clk, rgmii_rx_clk,
stripe_clk and both receive clocks) was held to the 167 MHz target.

```
flow/ooc.sh mac_core 167 build/mac/ooc/<step>_seed<N> <N> rtl/common/*.sv rtl/mac/*.sv
```

## Cause and fix

The first run reached 109 MHz on sys_clk. An EBR read takes 4.26 ns from clock
to output at speed grade 8, and the parser decoded the receive FIFO output in
the same cycle:

```
clk-to-q  4.26 receive_fifo.memory.0.0
...       15 steps to parser.arp_fixed_ok, 9.16 ns
```

Every block RAM output was then registered before any logic (parser input, the
register read-back, the loss totals), and the long decodes were split into
registered steps: the parser decodes each byte's field one cycle ahead of the
check, the transmitter picks the header and reply bytes in two levels, the
arbiter's choice and the frame lengths are computed in separate cycles, the
register file decodes each address in its first stage, and the receive length
and FCS checks became flags updated per byte. Each step was chosen from the
worst path of the run before it. The following table gives the achieved
frequency and the comb cells of each run.

| Run | Seed | sys_clk | rgmii_rx_clk | TRELLIS_COMB | Worst sys_clk path |
|---|---|---|---|---|---|
| before | 1 | 109.22 MHz | 187.55 MHz | 3708 | receive FIFO EBR into parser checks |
| step2 | 1 | 107.24 MHz | 177.59 MHz | 3379 | parser position decode, 12 levels |
| step4 | 1 / 2 | 162.42 / 160.23 MHz | 188.22 / 177.84 MHz | 3308 | register file estimator decode / reply byte mux |
| step6 | 1 / 2 | 164.58 / 162.10 MHz | 204.50 / 203.25 MHz | 3177 | IP length check / payload fetch compare |
| step8 | 1 / 2 | 165.56 / 158.10 MHz | 205.59 / 200.60 MHz | not recorded | checksum adder / register write enable |
| step9 | 1 | 164.99 MHz | 198.37 MHz | 3230 | gray_sync decode (receiver count) |
| step9 | 2 | 171.29 MHz | 196.46 MHz | 3230 | met |
| step9 | 3 | 166.31 MHz | 192.42 MHz | 3230 | gray_sync decode (receiver count) |
| step9 | 4 | 160.23 MHz | 187.93 MHz | 3230 | gray_sync decode (receiver count) |

The stripe and receive clocks met the target in every run (244 MHz or more).

## Result and what is not met

rgmii_rx_clk meets 167 MHz on all four seeds. sys_clk meets it on seed 2 only.
On seeds 1, 3 and 4 the worst path lies inside `rtl/common/gray_sync.sv`, whose
Gray-to-binary decode of a 16-bit receiver count synthesizes to a chain of six
to seven LUTs:

```
clk-to-q  0.40 count_sync[0].left_count.gray_stable_TRELLIS_FF_Q_14
logic     0.18 count_sync[0].left_count.binary_LUT4_Z_9  ... 7 LUT levels
setup     0.00 count_sync[0].left_count.destination_count_TRELLIS_FF_Q_2
```

To see whether any MAC path is behind it, a copy of `mac_core` in
build/mac/exp, with the six receiver-count crossings replaced by plain
synchronizers, was placed on seeds 1 and 3. It is a measurement only and was not
committed.

| Run | Seed | sys_clk | rgmii_rx_clk |
|---|---|---|---|
| without count crossings | 1 | 170.15 MHz | 187.20 MHz |
| without count crossings | 3 | 177.37 MHz | 189.79 MHz |

The MAC's own logic therefore meets 167 MHz on these seeds, and the sys_clk
target stays unmet on three of four seeds until `gray_sync` decodes in fewer
levels. The pad registers of `rgmii_io` and the RGMII pin timing were not
checked, because they need the full design on its pins.

## Resources

Yosys on `mac_core` (step 9) gives 2,622 LUT4, 224 CCU2C, 3 TRELLIS_DPR16X4,
4,022 flip-flops and 5 DP16KD. nextpnr counts 3,230 comb cells against the
estimate of 3,000 LUTs, and 5 EBR against 8. The EBRs are the receive FIFO, the
data packet ring (two), the loss totals and the register read-back mirror.
