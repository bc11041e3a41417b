# SRAM controller: out-of-context timing and placement on its pins

Run on 2026-12-21 with Yosys 0.69, nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381.

## Out of context at 167 MHz

The controller cannot be placed out of context with its pad file, because
DELAYG, the I/O registers and the tristate buffers need package pins. The run
therefore replaces `sram_pads` by the fabric stand-in `tests/unit/sram/ooc_pads.sv`,
which keeps every register of the real pad file as a fabric flip-flop. The
I/O register paths are covered by the placement run below.

```
yosys -p "read_slang --top sram_controller rtl/sram/sram_config_pkg.sv \
  tests/unit/sram/ooc_pads.sv rtl/sram/sram_controller.sv; \
  synth_ecp5 -nowidelut -top sram_controller -json sram_controller.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --seed N --freq 167 --json sram_controller.json --report reportN.json
```

The following table gives the result of two seeds.

| Seed | sys_clk achieved | Target | Worst path |
|---|---|---|---|
| 1 | 540.25 MHz | 167 MHz | issue_write to write enable register, 1.85 ns |
| 2 | 482.63 MHz | 167 MHz | issue_write to write enable register, 2.07 ns |

Utilization is 8 LUTs and 272 flip-flops with the stand-in. The budget line
of 1,200 LUTs and 2 EBR for the controller is an estimate; the controller
holds no queue and needs neither.

## Placement on the pins at 125 MHz

`tests/unit/sram/pin_wrapper.sv` drives the real controller and pad file from
a pseudo-random request source and PLL A, with the SRAM lines of
`constraints/camera_top.lpf`.

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1 \
  --json pin_wrapper.json --lpf wrapper.lpf --report report.json --detailed-timing-report
```

Every register of the pad file is packed into an I/O cell: 60 I/O logic cells
(55 SIOLOGIC on banks 0 and 1, 5 IOLOGIC on bank 7), that is 23 output
registers for address and control, 36 data pins each with DELAYG, input
register and output register, and the ODDRX1F clock forward. nextpnr reports
sys_clk at 189.39 MHz against 125 MHz. The worst path is the issue register to
the write-enable output register, 5.28 ns of which 4.43 ns is routing, because
the output registers sit on pins spread across banks 0, 1 and 7.

A first placement warned "Trellis limitation: DRIVE can only be set on 3V3 IO
pins", so DRIVE was removed from the 2.5 V pins of the constraints.

## Not covered

nextpnr does not time pad-to-pad paths, so the interface itself (clock
forward, board flight, SRAM setup and hold, read capture) rests on the budget
of the memory interface section and on the corner testbench, not on these
runs.
