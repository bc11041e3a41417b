# Counting image: first routed run at full size

The counting image of commit cc5a4aa was routed at full size on the
LFE5U-85F-8 CABGA381 for the first time, with nextpnr-ecp5 0.11.1 (router1)
on 2026-12-21 and 2026-12-22. The RTL of cc5a4aa is the same as at 18c8a1e.
Timing is not met. The image was routed without `--timing-allow-fail` being
needed to finish, but the run set it, as every exploratory run does.

## Flow

The netlist of cc5a4aa (synthesized in 662 s, runs/full/counting_routing.md)
was placed by the static placer, seed 1, with one box per stripe channel
(`flow/floorplan.py`), in 30 min 41 s, and written with `--no-route`. It was
routed from the written placement in a separate run:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json placed.json \
  --lpf constraints/camera_top.lpf --no-pack --no-place --router router1 \
  --timing-allow-fail --report report.json --detailed-timing-report \
  --write routed.json --textcfg camera_top.config --log nextpnr.log
ecppack --compress camera_top.config camera_top.bit
python3 flow/timing_report.py report.json nextpnr.log --allow-fail-used
python3 flow/crossings.py report.json camera_top.json
```

router1 needed 9,795 s (2 h 43 min) on a machine shared with other jobs. The
following table gives its queue of arcs.

| Routing time | Arcs remaining |
|---|---|
| 9 s | 330,260 |
| 1,802 s | 130,598 |
| 3,602 s | 70,842 |
| 5,408 s | 50,620 |
| 7,205 s | 33,370 |
| 9,009 s | 12,085 |
| 9,795 s | 0 |

A run resumed from a written placement applies the LPF frequencies to the nets
that feed the global buffers, while the analysis times the buffered nets
(`$glbnet$...`), so every clock of this run had nextpnr's default target of
12 MHz. The router therefore worked without timing weight, and the report
marks every clock as passing against 12 MHz. The figures below are the routed
delays, compared here with the specified targets. `flow/route_clocks.py`
(commit 3cf5cb8) now puts the placement's targets back before routing, and
`make full` uses it.

## Results

The following table gives the device use after packing.

| Resource | Used | Share |
|---|---|---|
| TRELLIS_COMB | 74,411 of 83,640 | 89.0% |
| TRELLIS_FF | 57,081 of 83,640 | 68.2% |
| DP16KD | 187 of 208 | 89.9% |
| MULT18X18D | 115 of 156 | 73.7% |
| TRELLIS_IO | 119 of 365 | 32.6% |
| IOLOGIC, SIOLOGIC | 32 of 224, 55 of 141 | |
| EHXPLLL, ECLKSYNCB, CLKDIVF, DCCA | 2, 2, 2, 6 | |

The following table gives each clock's routed frequency.

| Clock | Target | Routed | Result |
|---|---|---|---|
| stripe_clk | 90 MHz | 82.32 MHz | missed |
| sys_clk | 125 MHz | 95.04 MHz | missed |
| rx_left_clk | 100 MHz | 104.46 MHz | met |
| rx_right_clk | 100 MHz | 120.34 MHz | met |
| rgmii_rx_clk | 125 MHz | 158.45 MHz | met |
| ref_clk | 25 MHz | 180.93 MHz | met |

The worst paths of the two missed clocks:

```
posedge $glbnet$stripe_clk -> posedge $glbnet$stripe_clk:  12.15 ns, routing  8.50 ns, 49 steps
    from shell.mac.core.settings.stripe_copy.crossing.destination_data_TRELLIS_FF_Q_163
    to   pipeline.g_stripe[3].channel.correction.hit_sum_TRELLIS_FF_Q_14
posedge $glbnet$sys_clk -> posedge $glbnet$sys_clk:  10.52 ns, routing  8.51 ns, 21 steps
    from shell.mac.core.registers.address_0_TRELLIS_FF_Q_2
    to   shell.mac.core.registers.mask_1_TRELLIS_FF_Q_5
```

The stripe path starts at the stripe-domain copy of the settings in the shell
and spends 3.47 ns on its first net to channel 3's threshold compare. The sys
path is internal to the register file of the MAC, with two nets of 3.07 and
2.28 ns. nextpnr reports no hold violation in the final analysis, but it models
no delay on the global clock nets (known issue in README.md).

The routed crossing check ran on the report and the synthesized netlist. Its
first pass failed 16 endpoints, all of the same kind:

```
crossings: FAIL shell.left_receiver.clock_start.gearing_reset_TRELLIS_FF_Q -> left_sensor_lane[7]$tr_io$IOL: crossing posedge $glbnet$reference_clock$TRELLIS_IO_IN to posedge $glbnet$shell.rx_left_clk through no synchronizer
crossings: 606 passed, 16 failed
```

These are the gearing-start resets of the sixteen lane input primitives, which
the check already bounds by one ref_clk period. nextpnr merges each lane's
DELAYF and IDDRX2F into an IOLOGIC cell named after the pad, which carries no
source line, so the rule did not find them. With the cell name matched
(commit 3cf5cb8) the check gave `crossings: 622 passed, 0 failed` (the gearing
starts at 2.57 and 1.71 ns against 40 ns), and its self-test `2 passed,
0 failed` on the same report.

ecppack wrote a compressed bitstream of 1,942,351 bytes. It was not loaded
into a device. The placement picture is runs/full/counting_routed.png, one pixel
per tile coloured by partition (green the stripe channels, light green the rest
of the pipeline, blue the shell, red the variant core, grey other cells).

## Next run

The run at commit 4776978 carries the area pass of this session (the image
packs into 69,533 TRELLIS_COMB, 83.1%; runs/full/counting_routing.md) and is
routed with the clock targets applied. The stripe-domain settings reach all
eight channels from one register in the shell, so a register stage in each
channel would take the first net of the stripe path above off the cycle. The
register file's read-back path was restructured in the area pass and has not
been routed since.

## Not checked

No other seed or placement of cc5a4aa was routed to the end, so the spread of
these figures is unknown. Hold with real clock skew, the bitstream on a board
and the netlist after routing in simulation were not checked.
