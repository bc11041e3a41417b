# Full-size runs at c7e2073

Both images of commit c7e2073 were synthesized with `flow/synth_joined.sh`
(the shell synthesized alone, the rest around its black box, both joined
without resynthesis) and placed with `flow/place_route.sh` at 5a43c82, with
nextpnr-ecp5 0.11.1, the static placer, router1 and the clock targets, and
without `--timing-allow-fail`. The floorplan was off (`FLOORPLAN=0`), because
no placement with regions has finished on the netlists since 5785bf4 (below).
No shell map was applied, since none is committed. The three runs shared the
machine with the unit timing run and the CI trial.

    FLOORPLAN=0 flow/place_route.sh counting RUNS/counting 1
    FLOORPLAN=0 flow/place_route.sh counting RUNS/counting 2
    FLOORPLAN=0 flow/place_route.sh event RUNS/event 1

The RTL is that of the register stages asked for by the previous routed runs:
the event sort's inputs registered and a register stage between the
stripe-to-sys FIFO and the variant's record port (5785bf4), the stripe
channel's stages (bc64de6), the counting core's intake register (fba205c), the
register file's decode stage (a071355), and the registered hit level per
channel (a220429), which is placed here for the first time.

## Synthesis and utilization

| Image | LUT4 | TRELLIS_FF | DP16KD | MULT18X18D | TRELLIS_COMB after packing | Synthesis |
|---|---|---|---|---|---|---|
| counting | 43,932 | 57,219 | 189 | 115 | 69,847 of 83,640 (83%) | 10 min |
| event | 42,647 | 55,838 | 189 | 115 | 67,802 of 83,640 (81%) | 10 min |

Both images use 119 of 365 I/O, 189 of 208 EBR and 115 of 156 multipliers.

## Placement

The following table gives the placer's timing estimate at the end of
placement, in MHz. On the floorplanned placement of 4776978, seed 1, the
routed figures were 41% (stripe_clk) and 32% (sys_clk) above the estimate.

| Image, seed | Placement | stripe_clk (90) | sys_clk (125) | rx_left_clk (100) | rx_right_clk (100) | rgmii_rx_clk (125) | ref_clk (25) |
|---|---|---|---|---|---|---|---|
| counting, 1 | 781 s | 69.30 | 68.37 | 71.95 | 73.93 | 188.01 | 207.04 |
| counting, 2 | 759 s | 58.92 | 67.93 | 87.57 | 85.38 | 171.97 | 158.28 |
| event, 1 | 819 s | 62.15 | 74.31 | 81.95 | 87.75 | 141.28 | 142.88 |

Without regions the placer spreads every unit over the die. The picture of
counting seed 1 (counting_c7e2073_placed.png, from placed.json, replaced by the pictures of the record of b6ac4f2) showed the
channels (dark green) over most of the die, the rest of the pipeline (light
green) in patches across the upper half and down the centre, the variant (red)
in the top right corner by the SRAM pins, and the shell (blue) along the top
and right edges. The event image
(event_c7e2073_placed.png) looked the same. Against the floorplanned placement
of 4776978 (estimates stripe 59 and sys 77.6 MHz, routed 83.22 and 102.27 MHz)
the sys estimate fell by 9 MHz, and the receive clocks, which met 100 MHz
routed at 4776978, now miss in the estimate. Both receive domains lie in the
shell, whose logic did not change, so the loss comes from the placement
without regions or from the shell synthesized alone, not from the register
stages. The runs do not tell these two apart. The joined netlist of 5785bf4, placed
without regions on seed 1 last session, had estimates of 62 (stripe_clk),
80.7 (sys_clk) and 77 to 79 MHz (receive clocks); its log was lost with its
machine.

## Routing

router1 started on the three placements at about 13:15 UTC. None had
finished when this record was written, at 15:31 UTC. The last lines of the
logs gave the following state of the router (arcs routed, overused wires and
elapsed seconds of the router's own count).

| Image, seed | Arcs routed | Overused wires | Router seconds |
|---|---|---|---|
| counting, 1 | 1,106,000 | 38,430 | 9,573 |
| counting, 2 | 673,000 | 98,922 | 10,108 |
| event, 1 | 799,000 | 57,669 | 9,776 |

The runs of 4776978 with the floorplan finished in 3,824 to 5,827 s. These
placements spread each unit over the die, and the router has needed twice as
long without converging. No routed figure, hold check, crossing check or
bitstream exists from these runs.

## Placement with regions

At 5785bf4 and later, with the joined netlist and with the flat one, the
static placer's strict legaliser ran for more than an hour without finishing
whenever regions were given, with the channel boxes alone as well as with the
sys regions, before and after the carry-chain change of bbcce6b. The HeAP
placer stopped with "Unable to find legal placement for
$nextpnr_CCU2C_1100". The logs of those runs were lost with their machine.
The same joined netlist without regions placed in 1,563 s. The demand of
each box against its sites is in floorplan_legaliser.md. Every bottom box
needs all 13 of its multiplier sites, and three DSP blocks straddle a cut, so
the probable cause is a DSP block that must hold multipliers of two channels
with more control nets than one block takes.

Two placements of the same counting netlist (seed 1, SYS_FLOORPLAN=0,
`--timing-allow-fail`, exploratory) tested this:

| Boxes | Strict legaliser | Placer estimate stripe_clk / sys_clk / rx_left_clk / rx_right_clk (MHz) |
|---|---|---|
| channels 0 to 3 only, bottom channels free | finished | 58.69 / 71.09 / 91.74 / 120.55 |
| all eight, bottom boxes raised to y 30 so they overlap the top boxes and reach the multiplier row at y 34 | finished | 66.30 / 71.87 / 73.35 / 131.13 |

Both legalised, where every run with bottom boxes of exactly 13 multiplier
sites had not, which supports the cause. flow/floorplan.py now has the raised
bottom boxes. The sys regions were not tried with them, and neither placement
was routed. The estimates are no better than without regions, so the boxes
alone do not close timing.

## Next run

The clocks miss by 20 to 45%, far more than the routed runs of 4776978, so
the next run needs the regions back with the raised bottom boxes, the sys
regions added to them, and the worst placed paths read from those runs. The shell map is exported only from a run that meets every
clock or from the best run of three attempts, so none is committed yet.
