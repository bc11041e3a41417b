# Full-size runs at 3caa0b8 and 97c5a80

Runs of 2026-12-22/23 with Yosys 0.69 (`read_slang`) and nextpnr-ecp5 0.11.1,
static placer, router1, by flow/synth_joined.sh and flow/place_route.sh
(`make full` steps), shell free (no map committed). Each run's inputs were a
copy of the tree at the commit named (3caa0b8 and 97c5a80 with only a
document change beside). Routing runs ran side by side, seven to eleven at a
time on the 15-core machine.

## What changed since b6ac4f2, and why

The routed runs of b6ac4f2 (runs/full/closure_b6ac4f2.md) were read again in
full with the new flow/path_list.py, which lists the 40 worst endpoints of a
clock from nextpnr's routed net delays (flow/net_delays.py; nextpnr's own
report holds 59,980 of the counting image's nets and one critical path per
clock). Its worst endpoint matched nextpnr's on both clocks (10.21 and 11.36
ns, counting seed 1). The changes, each at the cause of a listed path:

| Path at b6ac4f2 (counting seed 1 unless named) | ns | Change | Commit |
|---|---|---|---|
| right receiver's read slot into the sequencer's column enable, 12 LUT levels | 11.36 | row buffer head (available, kind, number) registered from the next read slot | 3caa0b8 |
| MAC hold flag into the counting packetizer's unit-end flag, 10 LUT levels | 10.21 | packetizer flags worked out per case, the link's ready only selects | 3caa0b8 |
| channel 7's hit level into channels 2 to 4, one register for all eight | 10.27 | one hit level register per channel, kept through synthesis (`own_register`) | 3caa0b8 |
| record stage's data into the counting core's marker logic and its own enable | 9.17 | marker flag decoded ahead of the record stage (record_marker port) | 97c5a80 |
| register file's write data into the flash controller's enables | 9.21 | write data to the flash and to the variant core as own registers | 97c5a80 |
| stripe reset into channel 0 and 1 logic | 10.22 | each channel's reset through its own register | 97c5a80 |
| FIFO read pointer (synchronized) into the sort's writes, 10 LUT levels (event) | 10.65 | FIFO full flag and binary read pointer registered on the write side | 97c5a80 |
| sort's release frame into the stage registers' enable | 10.41 | stage registers loaded whenever the stage is open | 97c5a80 |
| MAC hold into the event core's buffer reservation (event) | 8.17 | reservation summed ahead, word_popped only selects | 97c5a80 |

A registered copy of sys_reset inside each variant core was tried and taken
back: the core then left reset a cycle after the shell, and the unit benches
of both cores failed on their checks that the ports are idle during reset
(counting bench: 45 case runs failed, "port active during reset"; event
bench: 39 of 40 failed, "record_ready high during sys_reset"). The paths from
shell.sys_reset into the cores (8.16 and 8.20 ns) stay.

Every unit bench, both top-level benches and lint passed at 97c5a80 (unit
tests 30,879 passed, 0 failed; benches 33 and 12 passed); the CI trial at
28ff7d2 passed 31,003, 0 failed, in 1,082 s.

## Placement

| Image, commit, floorplan | Seeds | Placement |
|---|---|---|
| counting 3caa0b8, channel boxes | 1, 2, 3, 4 | 1 and 3 not legalised after 45 min, 2 and 4 stopped after 25 min to free the machine |
| counting 3caa0b8, channel and sys boxes, HeAP | 1 | stopped by HeAP's legaliser on an estimator LUT after 10,001 attempts (three runs, `--placer-heap-cell-placement-timeout` 200,000 and 100 alike) |
| event 3caa0b8, channel boxes | 1, 3 | 1,201 and 1,170 s |
| counting 97c5a80, channel boxes | 1, 2, 3, 4 | seed 2 in 1,157 s; 1, 3 and 4 not legalised after about 55 min, stopped |
| counting 97c5a80, channels free (`FLOORPLAN=0`) | 1, 2, 3, 4 | 914, 839, 1,165 and 976 s |
| event 97c5a80, channel boxes | 1, 3 | 1,193 and 1,278 s |

The counting image's boxed placements legalised on 1 of 4 seeds at 97c5a80
(3 of 4 at b6ac4f2). The cause was not found; the channel boxes overlap in
rows 30 to 47 (known issue 21).

## Routing

The event image of 97c5a80, seed 1 (channel boxes), finished routing in
14,680 s, 15 min before landing; the other six runs had not finished and
were stopped at landing (router1's remaining arcs at 04:40 on 2026-12-23).

| Image, floorplan, seed | Routing time | stripe_clk (90) | sys_clk (125) | rx left / right (100) | RGMII rx (125) | reference (25) | Crossings |
|---|---|---|---|---|---|---|---|
| event, channel boxes, 1 | 14,680 s | **94.06, met** | **113.62** | 126.04 / 130.77 | 170.33 | 164.07 | 684 passed, 0 failed |

No hold violation in the final analysis; 68,395 TRELLIS_COMB (81.8%), 55,898
TRELLIS_FF, 189 EBR, 115 multipliers. It is the first routed image whose
stripe_clk meets its target (b6ac4f2: 82.01 and 80.18 MHz). Placement picture:
runs/full/event_97c5a80_routed.png (replaced by runs/full/event_cd13f53_routed.png). Worst endpoints (paths.txt of the run):

```
path_list: $glbnet$stripe_clk, 109023 endpoints, worst 10.64 ns
   10.64 ns   5 LUT  pipeline.g_stripe[7].channel.correction.arrive2_column  ->  pipeline.g_stripe[1].channel.correction.dividend.CE
   10.28 ns   8 LUT  pipeline.merge.g_input[4].pixel_fifo.read_valid  ->  pipeline.merge.pick_stripe.DI
path_list: $glbnet$sys_clk, 13089 endpoints, worst 8.81 ns
    8.81 ns   6 LUT  shell.control.flash.state  ->  shell.control.flash.state.CE
    8.58 ns   8 LUT  shell.mac.core.loss.job_active  ->  variant.packetizer.at_unit_end.DI
    8.24 ns   5 LUT  shell.mac.core.loss.job_active  ->  variant.buffer_reserved.DI
    8.05 ns   1 LUT  shell.sys_reset  ->  shell.mac.core.registers.lane_delays[0].CE
    7.76 ns   9 LUT  shell.control.table_of_frames.count_sync.gray_stable  ->  shell.control.table_of_frames.count_sync.destination_count.DI
```

The stripe_clk worst path is a merged register again: channel 7's
arrive2_column drives the correction of channels 0, 1, 3 and 7 (synthesis
merged equal registers of the eight channels). The sys_clk paths are the flash
controller's state decode, the MAC's loss job flag through the event
packetizer (8 LUT levels) and the frame table's Gray count.

| Image, floorplan, seed | Routing time at 04:40 | Arcs left |
|---|---|---|
| event, channel boxes, 3 | 12,927 s | 236,137 |
| counting, channel boxes, 2 | 13,449 s | 60,212 |
| counting, channels free, 1 | 11,556 s | 73,624 |
| counting, channels free, 2 | 9,650 s | 25,761 |
| counting, channels free, 3 | 11,836 s | 27,410 |
| counting, channels free, 4 | 9,511 s | 122,959 |

At b6ac4f2 the counting image routed in 11,894 to 12,202 s and the event image
in 2,916 to 8,422 s, with four to six runs side by side; these ran seven to
eleven at a time. Whether the slower routing comes from the sharing of the
machine or from the netlist was not measured. The event image of 3caa0b8,
seed 1, was stopped after about 1 h 25 min of routing with 83,571 arcs left, and seed 3 soon after its placement,
to free the machine for 97c5a80. No counting image of 3caa0b8 or 97c5a80 was
routed; its b6ac4f2 figures stand (runs/full/closure_b6ac4f2.md).

## Next

Route the counting placements of 97c5a80 again with fewer runs at a time and
read their paths (place_route now writes paths.txt and the crossing check);
keep the channels' arrive2_column registers apart; the paths not yet changed
are the MAC register file's address decode, the merge
unit's idle choice from timer_expired_q into the fragment FIFOs (event image,
11.54 ns at b6ac4f2) and sys_reset into the variant cores.
