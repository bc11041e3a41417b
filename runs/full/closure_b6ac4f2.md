# Full-size runs at b6ac4f2 and 6328e94

Both images were synthesized with `flow/synth_joined.sh` (the shell alone, the
rest around its black box, joined without resynthesis) and placed and routed
with `flow/place_route.sh`, with nextpnr-ecp5 0.11.1, the static placer,
router1, the clock targets and without `--timing-allow-fail`. Up to ten runs
shared the 15 cores of the machine with a CI-size testbench run, so the times
below are those of a loaded machine. The RTL of b6ac4f2 is that of c7e2073
(runs/full/closure_c7e2073.md). 6328e94 adds the two register changes that the
first routed event image asked for (section "Changes from the routed paths").

    flow/synth_joined.sh VARIANT RUNS/VARIANT
    FLOORPLAN=1 SYS_FLOORPLAN=0 flow/place_route.sh VARIANT RUNS/VARIANT SEED
    python3 flow/crossings.py RUNS/VARIANT/seedN/report.json RUNS/VARIANT/camera_top.json

`FLOORPLAN=1 SYS_FLOORPLAN=0` holds each stripe channel in its box, with the
bottom boxes raised to row 30 (flow/floorplan.py), and leaves the sys units
free. This is now the default of `make full`.

## Synthesis

| Commit | Image | LUT4 | TRELLIS_FF | DP16KD | MULT18X18D | Synthesis |
|---|---|---|---|---|---|---|
| b6ac4f2 | counting | 43,932 | 57,219 | 189 | 115 | about 4 min |
| b6ac4f2 | event | 42,647 | 55,838 | 189 | 115 | about 4 min |
| 6328e94 | counting | 44,366 | 57,219 | 189 | 115 | about 4 min |
| 6328e94 | event | 43,147 | 55,839 | 189 | 115 | about 4 min |

The shell netlist had the same SHA-256 in all four (0be7d74f...).

## Placement with the sys boxes

No placement with the sys boxes finished.

| Floorplan | Image, seeds | Strict legaliser |
|---|---|---|
| channel boxes and sys boxes, every cell kind bound (b6ac4f2) | counting 1 to 4, event 1 | not finished; counting seed 1 stopped after 80 min, the others after 15 to 25 min |
| channel boxes and sys boxes, sys block RAM and multipliers left free (6328e94) | counting 2 and 3, event 1 | not finished; stopped after 14 to 56 min |
| channel boxes only | counting 1, 3, 4; event 1, 3 | finished, 3 to 5 min |
| channel boxes only | counting 2 | not finished after 56 min, stopped |

The second row tested the guess that the channels took the block RAM sites
inside the sys boxes before the sys block RAMs were placed; it did not help.
The source of the static placer in the public nextpnr repository (a later
revision than 0.11.1, read for this record) shows the cause more directly: its
global phase spreads every cell over the whole die and does not see regions
(a comment there leaves dark nodes for placement regions to future work), and only the strict
legaliser tests a site against the cell's region. A bound cell far from its
box is legalised by a random search around its global position whose radius
grows until it reaches the box, and beyond a growing radius it rips up other
cells, which are queued again. With boxes that overlap and are full to 60%,
cells of different boxes can rip each other up without end. The channel
boxes alone probably legalise on most seeds because the channels' global
positions already lie mostly in their boxes; this was not measured. The sys boxes stay in flow/floorplan.py,
selected with `SYS_FLOORPLAN=1`.

## Placement estimates

The placer's estimate at the end of placement, in MHz (targets stripe_clk 90,
sys_clk 125, receive clocks 100, rgmii_rx_clk 125, ref_clk 25).

| Commit, image, seed | Place | stripe_clk | sys_clk | rx_left_clk | rx_right_clk | rgmii_rx_clk | ref_clk |
|---|---|---|---|---|---|---|---|
| b6ac4f2 counting 1 | 749 s | 66.30 | 71.87 | 73.35 | 131.13 | 165.26 | 153.61 |
| b6ac4f2 counting 3 | 681 s | 57.64 | 71.12 | 84.98 | 126.10 | 137.97 | 137.02 |
| b6ac4f2 counting 4 | 950 s | 62.59 | 68.22 | 81.54 | 105.99 | 155.11 | 151.15 |
| b6ac4f2 event 1 | 874 s | 64.36 | 84.13 | 87.57 | 120.21 | 179.63 | 204.42 |
| b6ac4f2 event 3 | 688 s | 58.48 | 89.09 | 90.52 | 118.69 | 177.43 | 175.87 |
| b6ac4f2 event 1, shell map of event 1 | 926 s | 61.86 | 87.62 | 87.57 | 120.21 | 179.63 | 204.42 |
| 6328e94 event 1 | 1,069 s | 63.17 | 91.60 | 85.26 | 122.29 | 129.13 | 231.37 |

The estimate is far below the routed result on these runs: counting seed 1
went from 66.30 to 88.04 MHz for stripe_clk and from 73.35 to 113.40 MHz for
rx_left_clk, event seed 1 from 64.36 to 82.01 MHz and from 84.13 to
113.82 MHz for sys_clk (next section). It ranks runs only roughly.

## Routed results

Four placements of b6ac4f2 finished routing. Every clock other than
stripe_clk and sys_clk met its target, and nextpnr reported no hold violation
in the final analysis of any of them (it models no delay on the global clock
nets, README known issues). In MHz:

| Run | Route | stripe_clk (90) | sys_clk (125) | rx_left_clk (100) | rx_right_clk (100) | rgmii_rx_clk (125) | ref_clk (25) | Crossings |
|---|---|---|---|---|---|---|---|---|
| counting, seed 1 | 12,202 s | **88.04** | **97.99** | 113.40 | 129.28 | 155.93 | 217.20 | 682 passed, 2 failed |
| counting, seed 3 | 11,894 s | **82.86** | **96.07** | 122.10 | 136.09 | 160.67 | 174.67 | 684 passed, 0 failed |
| event, seed 1 | 2,916 s | **82.01** | **113.82** | 134.16 | 138.08 | 170.59 | 236.85 | 684 passed, 0 failed |
| event, seed 3 | 8,422 s | **80.18** | **112.18** | 126.09 | 136.37 | 162.60 | 220.90 | 684 passed, 0 failed |

Utilization after packing: counting 69,847 TRELLIS_COMB of 83,640 (83.5%),
57,088 TRELLIS_FF (68.3%); event 67,802 (81.1%) and 55,707 (66.6%); both 189 of
208 DP16KD, 115 of 156 MULT18X18D, 119 of 365 I/O, 32 IOLOGIC, 55 SIOLOGIC,
2 PLLs, 6 DCCA. ecppack wrote a bitstream of none of them, since each run
ended with nextpnr's timing error; no bitstream was loaded into a device.

The counting image's stripe_clk of 88.04 MHz is the best routed figure of
that clock so far (83.22 MHz at 4776978); its sys_clk is worse than the
108.06 MHz of 4776978. Routing took 3 h 18 min to 3 h 23 min, four times the
event image of seed 1. The counting placement of seed 4 was stopped in
routing with 120,451 arcs left after 4,020 s, to free the machine, and seed 2
did not legalise (above).

### Worst paths

```
counting 1  stripe_clk  11.36 ns, routing 8.80 ns, 27 steps
    from shell.right_receiver.core.buffer.read_slot_TRELLIS_FF_Q_2      (64, 48)
    to   pipeline.sequencer.column_TRELLIS_FF_Q_5                      (15, 52)
counting 1  sys_clk     10.21 ns, routing 8.01 ns, 23 steps
    from shell.mac.core.loss.clearing_TRELLIS_FF_Q                      (96, 54)
    to   variant.packetizer.at_unit_end_TRELLIS_FF_Q                    (124, 60)
counting 3  stripe_clk  12.07 ns, routing 7.98 ns, 65 steps
    from pipeline.g_stripe[7].channel.correction.hit_level_q_TRELLIS_FF_Q_3
    to   pipeline.g_stripe[3].channel.correction.hit_sum_TRELLIS_FF_Q_17
counting 3  sys_clk     10.41 ns, routing 8.47 ns, 17 steps
    from shell.mac.core.loss.clearing_TRELLIS_FF_Q
    to   variant.packetizer.shift_TRELLIS_FF_Q_44
event 1     stripe_clk  12.19 ns, routing 10.36 ns, 19 steps
    from pipeline.merge.engine_state_TRELLIS_FF_Q_5                    (19, 91)
    to   pipeline.merge.head_TRELLIS_FF_Q_11                           (61, 76)
event 1     sys_clk      8.79 ns, routing 7.13 ns, 17 steps
    from variant.write_entry_TRELLIS_FF_Q_18                           (42, 2)
    to   variant.variant_register_read_data_TRELLIS_FF_Q               (97, 37)
event 3     stripe_clk  12.47 ns, routing 10.64 ns, 19 steps
    from pipeline.merge.engine_state_TRELLIS_FF_Q_4
    to   pipeline.merge.head_TRELLIS_FF_Q_35
event 3     sys_clk      8.91 ns, routing 7.26 ns, 17 steps
    from variant.read_entry_TRELLIS_FF_Q_1
    to   variant.variant_register_read_data_TRELLIS_FF_Q
```

Routing is 66 to 85% of each worst path. In the event image the merge
unit's state decode (engine_state to engine_stripe, four LUT levels, 5.2 ns
with the nets) comes before the 8-to-1 selection of the fragment FIFO heads,
which lie across the die (nets of 3.32 and 2.53 ns from (53, 87) to (62, 33)
and back to (61, 76)). The sys path is the ring-empty compare of the two ring
pointers (six LUT levels by the core at the SRAM pins) before two nets of
2.27 and 2.36 ns to the read-data register, which the placer put by the MAC.
Both event seeds show the same two paths. The counting image's stripe path
leaves the right receiver's buffer in the shell and crosses half the die
(1.86 ns) into the sequencer's row logic, eight LUT levels. Its sys path runs
from the MAC's loss-clear flag through the shell's packet-ready logic into
the counting core's packetizer, ten LUT levels, with the packetizer spread
down the right edge from row 60 to row 85; seed 3 shows the same sys path.
Seed 3's stripe path starts at the registered hit level of channel 7 and ends
in channel 3: the hit level registers of the eight channels (a220429) hold
the same value, and synthesis merged them into one register that drives all
eight channels across the die, which undoes the register stage. Keeping one
register per channel through synthesis is the next change for it.

### Crossing check

The routed crossing check (`flow/crossings.py`) passed on both event runs and
on counting seed 3, and failed two endpoints of counting seed 1:

```
crossings: FAIL shell.mac.core.settings.left_copy.crossing.handshake.destination_hold_TRELLIS_FF_Q: reset synchronizer 8.55 ns over its bound 8.00 ns
crossings: FAIL shell.mac.core.settings.left_copy.crossing.handshake.destination_hold_TRELLIS_FF_Q: reset synchronizer 8.93 ns over its bound 8.00 ns
```

The reset of the left receiver's domain, released by its synchronizer in the
control block, reaches the settings copy of the MAC across the die (the
receiver sits at the left edge, the MAC at the right). The bound is one period
of the faster of the two clocks. In the other runs it stayed within the bound
(event seed 1: 6.14 and 7.14 ns). The shell was free in all three runs; a locked shell fixes this
delay for every image, so the shell map must come from a run that passes it.

### Placement pictures

runs/full/counting_b6ac4f2_routed.png (replaced by runs/full/counting_cd13f53_routed.png) and runs/full/event_b6ac4f2_routed.png (the event picture was replaced by runs/full/event_97c5a80_routed.png)
(from routed.json, one pixel per tile: dark green the channels, light green
the rest of the pipeline, blue the shell, red the variant core, grey other
cells; the black frames are the channel boxes). The channels fill their boxes.
The shell, which no box holds, lies in the band where the top and bottom
boxes overlap (rows 30 to 47) and along the edges. In the counting image the
variant is split between the SRAM pins at the top right and a second patch at
rows 45 to 60 on the right, which lengthens its sys paths.

## Changes from the routed paths

Commit 6328e94 changes the two event paths without changing the behaviour at
any port but one status bit:

- the merge unit forms three head views in parallel, one for each source of
  engine_stripe (the work pick, the row scan step, the work stripe), and the
  engine state picks among them at the head register, so the state decode no
  longer precedes the long nets (the unit and both top-level testbenches pass
  unchanged: merge_sort 4,102 passed, counting bench 33 passed, event bench
  12 passed);
- the event core registers its ring-empty flag, so bit 0 of variant_status
  shows the ring one sys_clk cycle earlier than the other bits (Specification,
  Event image, registers; event unit 40 passed).

The synthesized images grew by 434 (counting) and 500 (event) LUT4. The event
image of 6328e94, seed 1, placed with estimates of 63.17 (stripe_clk) and
91.60 MHz (sys_clk), against 64.36 and 84.13 at b6ac4f2 seed 1, but router1
had not finished it at landing (117,986 arcs left after 5,838 s). The
counting image of 6328e94, seed 1, did not legalise within 47 min. The
counting image's own paths (the receiver buffer into the sequencer, the MAC
into the packetizer) are not yet changed.

## Shell map

The shell's cell-to-site map was exported twice with
`flow/export_shell_placement.py` (prefix `shell.`): from the routed event image
of seed 1, and from the placed counting image of seed 1 (its routing had not
ended then; routing moves no cell). Each map fixes the shell's 14,052 cells and
also every cell that the packer or the placer put into a slice with a shell
cell, because nextpnr stops when part of such a group is fixed. In the event
image's map these are 6,112 cells outside the shell: 4,859 of the pipeline,
856 carry cells named by the packer (`$nextpnr_CCU2C_...`), 376 of the
variant and a few joined LUTs. Their names depend on the whole netlist.

| Netlist | Map | Cells fixed, map cells absent | Result |
|---|---|---|---|
| event b6ac4f2, seed 1 | event b6ac4f2 seed 1 | 20,164, 0 | placed in 926 s, routed in 10,912 s: stripe_clk 80.31, sys_clk 110.72 MHz, other clocks met, hold 0, crossings 684 passed, 0 failed; shell compare `14052 shell cells, 0 differ` |
| counting b6ac4f2, seed 1 | event b6ac4f2 seed 1 | 18,017, 2,147 | nextpnr stopped in the refinement after legalisation: `Assertion failure: index < length (common/kernel/relptr.h:56)` |
| counting b6ac4f2, seed 3 | event b6ac4f2 seed 1 | 18,017, 2,147 | strict legaliser not finished after 47 min, stopped |
| event 6328e94, seed 1 | event b6ac4f2 seed 1 | 18,195, 1,969 | same assertion as above |
| counting 6328e94, seed 1 | event b6ac4f2 seed 1 | 17,849, 2,315 | strict legaliser not finished after 27 min, stopped |
| counting b6ac4f2, seeds 1, 3, 4 | counting b6ac4f2 seed 1 | 20,426, 0 | strict legaliser not finished after 25 to 50 min, stopped |

So a map is usable only on the netlist it came from, and even there only the
event image placed with it. The event run with its map kept every shell cell
on its site through routing and gave figures close to the free runs; its
stripe_clk worst path (12.45 ns) runs from channel 7's hit level register into
channel 3, as on counting seed 3. A map for both images and for later changes must
hold the shell's own cells, with the cells packed beside them matched by their
connection to a shell cell rather than by name, or the shell must be kept out
of slices shared with other logic. Neither is built. No map is committed, and
`make full` runs with the shell free until one is.
