# Counting image: routed runs at full size

The counting image of commit cc5a4aa was routed at full size on the
LFE5U-85F-8 CABGA381 for the first time, with nextpnr-ecp5 0.11.1 (router1)
on 2026-12-21 and 2026-12-22, and the image of commit 4776978 four times after
it. The RTL of cc5a4aa is the same as at 18c8a1e. Timing is not met. Every run
set `--timing-allow-fail`. The runs with clock targets needed it to finish,
because nextpnr stops with an error when a clock fails; a release run never
sets it.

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
into a device. The picture of the later run at 4776978 (runs/full/counting_routed.png, removed at the record of b6ac4f2, which keeps one picture per image)
(below).

## Second routed run, commit 4776978

The image after the area pass of 2026-12-22 packs into 69,533 TRELLIS_COMB
(83.1%) and 55,599 TRELLIS_FF, with 189 DP16KD and 115 MULT18X18D
(runs/full/counting_routing.md). It was placed in the same way (static placer,
seed 1, `flow/floorplan.py`, 1,214 s) and routed by router1 from the written
placement in 5,442 s, again without clock targets, because the run was started
before `flow/route_clocks.py` existed. The following table gives its queue.

| Routing time | Arcs remaining |
|---|---|
| 7 s | 314,206 |
| 901 s | 104,751 |
| 1,800 s | 68,775 |
| 2,705 s | 48,963 |
| 3,627 s | 36,914 |
| 4,506 s | 25,061 |
| 5,402 s | 1,882 |
| 5,442 s | 0 |

The following table compares the routed frequencies of the two runs.

| Clock | Target | cc5a4aa | 4776978 | Result at 4776978 |
|---|---|---|---|---|
| stripe_clk | 90 MHz | 82.32 MHz | 82.05 MHz | missed |
| sys_clk | 125 MHz | 95.04 MHz | 102.43 MHz | missed |
| rx_left_clk | 100 MHz | 104.46 MHz | 129.65 MHz | met |
| rx_right_clk | 100 MHz | 120.34 MHz | 112.51 MHz | met |
| rgmii_rx_clk | 125 MHz | 158.45 MHz | 169.55 MHz | met |
| ref_clk | 25 MHz | 180.93 MHz | 228.00 MHz | met |

```
posedge $glbnet$stripe_clk -> posedge $glbnet$stripe_clk:  12.19 ns, routing  9.38 ns, 35 steps
    from pipeline.sort.release_frame_TRELLIS_FF_Q_1
    to   pipeline.sort.stage_data[0]_TRELLIS_FF_Q_219
posedge $glbnet$sys_clk -> posedge $glbnet$sys_clk:   9.76 ns, routing  8.29 ns, 15 steps
    from pipeline.stripe_to_sys.read_data_TRELLIS_FF_Q_10
    to   variant.accumulator.pair_increment[1]_TRELLIS_FF_Q_7
```

The stripe path now runs from the event sort's release frame through a
comparison chain to the walk of channel 3 and back into the sort's stage
enable, with nets of 3.30, 2.20 and 1.67 ns, so the sort's handshake with the
channels crosses the die twice in one cycle. The sys path runs from the
stripe-to-sys FIFO output straight into the accumulator's hit vector, with two
nets of about 2.9 ns. The crossing check gave `crossings: 622 passed,
0 failed` (gearing starts 4.53 and 1.45 ns against 40 ns) and its self-test
`2 passed, 0 failed`. nextpnr reports no hold violation. ecppack wrote a
compressed bitstream of 1,894,020 bytes, not loaded into a device. The picture
runs/full/counting_routed.png (in the history before the record of b6ac4f2) showed this placement, one pixel per tile coloured
by partition (green the stripe channels, light green the rest of the pipeline,
blue the shell, red the variant core, grey other cells).

## Routed with the clock targets, commit 4776978

Three more router1 runs on placements of 4776978 applied the placement's clock
targets through `flow/route_clocks.py`, which is the flow of
`make full SEED=1 FLOORPLAN=1 ALLOW_FAIL=1`: the same floorplanned placement of
seed 1, and floorplanned placements of seeds 2 and 3 (1,294 and 1,308 s). The
following table gives all four runs of that commit.

| Run | Routing time | stripe_clk | sys_clk | rx_left_clk | rx_right_clk | rgmii_rx_clk | ref_clk |
|---|---|---|---|---|---|---|---|
| seed 1, no clock targets | 5,442 s | 82.05 | 102.43 | 129.65 | 112.51 | 169.55 | 228.00 |
| seed 1, clock targets | 5,827 s | 83.22 | 102.27 | 130.82 | 114.19 | 164.61 | 231.75 |
| seed 2, clock targets | 4,193 s | 79.40 | 108.06 | 123.29 | 124.81 | 161.50 | 225.58 |
| seed 3, clock targets | 3,824 s | 73.09 | 101.09 | 114.74 | 114.61 | 160.33 | 240.38 |

Frequencies are in MHz against targets of 90, 125, 100, 100, 125 and 25. The
timing weight gained 1.2 MHz on stripe_clk and nothing on sys_clk, and the worst
paths of every run are the two structures above (on seed 3 the stripe path is
13.68 ns with 10.93 ns of routing, from the sort's release frame to its stage
enable). All three gave `crossings: 622 passed, 0 failed`, no hold violation in
the final analysis, and a bitstream.

## Next run

Commit a220429 registers the hit level in each channel, which takes the first
net of the stripe path of cc5a4aa off the cycle; it has not been placed. The
next run needs a register between the event sort's release decision and the
channels' walk handshake, and one between the stripe-to-sys FIFO output and the
accumulator's lookup, because the clock targets alone did not move
them.

## Not checked

cc5a4aa was routed on one placement only. A router1 run without clock targets
on the seed-2 placement of 4776978 was stopped with 20,709 arcs queued after
4,423 s, once the run with targets had finished. Hold with real clock skew, the bitstream on a board
and the netlist after routing in simulation were not checked.
