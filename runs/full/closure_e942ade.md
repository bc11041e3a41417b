# Full-size runs at e942ade

Runs of 2026-12-23 with Yosys 0.69 (`read_slang`) and nextpnr-ecp5 0.11.1,
static placer, router1, without `--timing-allow-fail`, by
flow/synth_joined.sh and flow/place_route.sh (`make full` steps), channels
free (`FLOORPLAN=0`). The inputs were a copy of the tree at e942ade, the first
routed runs of the changes of 5de2dae and 72c9496 (stripe reset copies,
accumulator write readiness, register file kind decode). Five runs went side
by side: the counting image on seed 2 with the shell free, and, once seed 2
was placed, the counting image on seeds 1, 3 and 4 and the event image on
seed 1 with the map of that placement applied.

## Placement

| Image, shell, seed | Placement | Wire length estimate | Shell compare |
|---|---|---|---|
| counting, shell free, seed 2 | 961 s | 740,297 | map source |
| counting, map of seed 2, seed 1 | 796 s | 676,528 | 14,182 shell cells, 0 differ |
| counting, map of seed 2, seed 3 | 852 s | 686,608 | 14,182 shell cells, 0 differ |
| counting, map of seed 2, seed 4 | 710 s | 675,190 | 14,182 shell cells, 0 differ |
| event, map of seed 2, seed 1 | 672 s | 669,946 | 14,182 shell cells, 0 differ |

The map was written by flow/export_shell_placement.py from the placed netlist
of counting seed 2 (14,182 shell cells, 368 partners by relation). In the
event run flow/apply_shell_placement.py moved 2 flip-flop data inputs from DI
to M (5ee8fdb); check_lut_pairs.py found 0 flip-flops apart from the LUT that
feeds their DI in every run (22,656 in the counting runs, 21,973 in the event
run). Unlike at 5de2dae, the placer's final wire length estimate is lower with
the map than with the shell free.

## Routing and timing

| Run | Routing | stripe_clk (90) | sys_clk (125) | rx left / right (100) | RGMII rx (125) | reference (25) |
|---|---|---|---|---|---|---|
| counting, map, seed 1 | 3,616 s | **84.27** | **101.81** | 113.46 / 110.20 | 168.01 | 262.81 |
| counting, map, seed 3 | 6,763 s | **84.06** | **103.00** | 113.46 / 107.90 | 160.88 | 262.33 |
| counting, map, seed 4 | 2,694 s | 95.79 | **99.78** | 113.46 / 104.37 | 161.55 | 254.39 |
| event, map, seed 1 | 4,286 s | **83.83** | **108.54** | 113.29 / 112.70 | 162.50 | 259.94 |
| counting, shell free, seed 2 | stopped at 7,563 s with 75,760 arcs left, to free the machine for the next runs | | | | | |

MHz; bold is a miss. No run meets every clock; nextpnr ended with status 1
on each. No hold violation in the final analysis of any of the four routed
runs. Routed crossing check: 709 passed, 0 failed in each. Counting: 70,369
TRELLIS_COMB (84.1%), 57,463 TRELLIS_FF, 189 of 208 EBR, 115 of 156
multipliers; event: 68,377 (81.8%), 56,101 FF, 189 EBR, 115 multipliers.

flow/check_ff_inputs.py (f56b275), run by hand on the routed netlists and
text configurations: every flip-flop's SD in the configuration matches the
port its data net uses, 57,463 of 57,463 in each counting run and 56,101 of
56,101 in the event run, whose two moved inputs are among them. So the moves
of 5ee8fdb reach the bitstream as intended.

## Worst paths

sys_clk, from paths.txt of each run:

```
counting seed 1   9.83 ns  6 LUT  shell.control.sys_reset_sync.copy[2].last -> variant.accumulator.clear_offset.CE
counting seed 3   9.71 ns  7 LUT  shell.control.sys_reset_sync.copy[2].last -> variant.accumulator.entry_count.DI
                  9.05 ns  5 LUT  packet_slice.spare_valid -> variant.packetizer.shift.LSR
counting seed 4  10.03 ns  6 LUT  shell.control.sys_reset_sync.copy[2].last -> variant.accumulator.clear_offset.CE
                  9.03 ns  5 LUT  packet_slice.spare_valid -> variant.packetizer.shift.LSR
event seed 1      9.22 ns  3 LUT  shell.control.sys_reset_sync.copy[2].last -> variant.spare_valid.LSR
                  8.38 ns  6 LUT  shell.sys_reset -> variant.lookup_match.DI
```

copy[2] is the SRAM controller's copy of the sys reset. Its path runs through
the controller's request ready (low in reset and in the turnaround cycle,
which depends on the core's request_write) into the variant core's request
logic, and with the shell fixed it crosses from the controller's place to the
core and back. In the shell-free run of cd13f53 the same path was 7.58 ns.
The packet stage in camera_top sits between the core and the MAC, whose place
the map fixes, so its spare flag (the core's ready) reaches the packetizer
from far away. Shell-internal paths come next in every run at 7.84 to 8.09 ns:
the settings crossing's stripe_in_reset through the table-write readiness
into the register file's table registers (4 to 5 LUT), and the left copy's
dirty flag into its own enable (1 LUT, a long route).

stripe_clk: every miss is a labeler multiplier whose MULT18X18D was placed far
from its channel. On counting seed 1, channel 4's operand mux at x 110 feeds
the MULT18X18D at x 9 through 4.60 ns of routing, and the product returns
through 1.79 ns (11.87 ns in nextpnr's report, 3.07 ns of it in the
multiplier). Seed 3: ring_pixel_data to s3_ic through the multiplier, 11.63
ns; event seed 1: s5_ix to product_high, 11.67 ns. With the channels free,
the placer spreads the 115 multipliers over the die's rows without keeping
them by their channel.

## Changed for the next runs

- f302668: the variant core and the packet stages take sys_reset through a
  register of the image, so no shell reset net fans out into the core;
  camera_top keeps the controller's turnaround rule from the image's own
  flip-flops and gives that ready to the core (a simulation assertion checks
  that it equals the controller's whenever the core requests outside reset;
  with the rule left out of the image's copy, the smoke and SRAM latency cases
  both stop on it); a second packet stage, so one can sit by the core and one
  by the MAC; the register bridge's 64-bit replay compare split into
  registered 16-bit compares (the MAC core's out-of-context miss on seed 1).
- 4e2c108: `FLOORPLAN_KINDS` holds only a channel's multipliers (and block
  RAMs) in its box, so the channel's logic follows them.
