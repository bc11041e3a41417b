# Full-size runs at cd13f53

Runs of 2026-12-23 with Yosys 0.69 (`read_slang`) and nextpnr-ecp5 0.11.1,
static placer, router1, without `--timing-allow-fail`, by
flow/synth_joined.sh and flow/place_route.sh (`make full` steps), shell free
unless a map is named. The inputs were a copy of the tree at cd13f53. Commit
11b0215 changes the shell's RTL in comments only, line for line, and the
rest in a comment of camera_top.sv and testbench files.

## What changed since 97c5a80, and why

The routed event image of 97c5a80, seed 1 (runs/full/closure_97c5a80.md),
met stripe_clk and missed sys_clk at 113.62 MHz. Its paths.txt gives the
worst endpoints, and each of the following was changed at its cause.

| Path at 97c5a80 (event, seed 1) | ns | Change |
|---|---|---|
| channel 7's arrive2_column into the correction enables of channels 0, 1, 3, 4, 6 and 7 (synthesis shared the column registers of the eight channels) | 10.64 | row's first and last column flagged in an own register of each channel; the threshold kept per channel the same way (it had also been shared) |
| flash controller state through the start decode (opcode checks, primary-region compare) into its own enable | 8.81 | engine started a cycle after the command write, from start and refusal registered with it; busy covers that cycle |
| MAC loss job flag through packet_ready into the event packetizer, 8 LUT levels | 8.58 | two-entry register stage on the packet port between the variant core and the MAC, in camera_top |
| sys_reset (1,559 loads across the die) into the register file's lane delays | 8.05 | last stage of the sys reset synchronizer repeated for the pipeline and variant core, the MAC, the SRAM controller and the control unit (reset_sync_copies), all released on one edge |
| frame table's Gray count decode, 9 LUT levels | 7.76 | suffix parities of each half registered, one cycle more latency on a status count |

The own_register attribute is now also put on the flip-flops, which are
counted by it: a copy's output net can take the name of a port (three of the
four reset copies, three bits of the flash write data), which the count by
net name had missed. The synthesis asserts 68 such flip-flops in the shell,
216 in the rest and 284 in the whole image.

A reading of the diff against the specification and the benches found five
defects, mended in 11b0215: the field
mutant of the flash header no longer found its pattern, the bench forced the
sys reset on its chain only (its copies then asserted on the next edge), the
MARKERS count is now taken when the core hands the byte on (Specification,
Event image), the core side of the packet stage had no bench monitor, and
the copy check's planted fault did not reach reset_sync_copies. The new
monitor was seen to fail on a mutant (event packetizer valid not gated by
reset, case event_sys_reset_mid_burst: "packet byte taken from the variant
core during sys_reset"); the copy check fails on a copy released an edge
early (control bench, 1 test failed).

Out of context at cd13f53 (flow/ooc.sh, seeds 1 and 2): stripe channel 121.92
and 124.61 MHz against 120 (97c5a80: 111.46 and 130.12), control 195.69 and
195.50 MHz against 167.

## Placement

| Image, floorplan, shell | Seeds | Placement |
|---|---|---|
| event, channel boxes, shell free | 1 | 1,066 s |
| counting, channels free (`FLOORPLAN=0`), shell free | 1, 2, 3 | 1,257, 1,098 and about 1,200 s (seeds 1 and 3 stopped in routing, below) |
| counting, channel boxes, shell free | 2 | not legalised after 37 min, stopped |
| counting, channels free, event map | 1, 3 | 1,088 and 1,020 s, then nextpnr's post-placement validity check failed at X58/Y3 on both seeds |
| event, channel boxes, event map | 3 | stopped while legalising, to free the machine |
| counting, channels free, counting map | 1, 3 | 1,252 and 1,167 s, 14,182 shell cells, 0 differ |
| event, channel boxes, counting map | 3 | not legalised after 43 min, stopped |
| event, channels free, counting map | 3 | 961 s, 14,182 shell cells, 0 differ |

The maps were written by flow/export_shell_placement.py from the placed
netlists of event seed 1 and counting seed 2 (both 14,182 shell cells and 368
partners by relation); routing does not move a placed cell, so a placement's
map is its routed run's map.

The event map failed in the counting image at one slice. There the shell's
frame-table LUT (frame_table_timestamp bit 11) and a shell flip-flop without
clock enable (table_of_frames.write_value bit 32) share slice X58/Y3/SLICEC
with the flip-flop that the LUT drives. In the event image that flip-flop is
lookup_timestamp, without enable; in the counting image it is
marker_timestamp, with an enable, and the two flip-flops of a slice share one
enable, so the slice is invalid. The placer does not check a free cell against
a fixed cell's control set, and nextpnr logged the failure and exited 0, after
which place_route.sh went on to routing (it now stops on an error in the
placement log, 1b3090e). Of the 368 partners, 144 are core flip-flops driven by a shell LUT (the rest
are carry-chain cells), and each of them can differ in control set between
the images. A map is therefore safe only for the image it came from until the
shell's outputs that leave through a LUT are registered in the shell.

## Routing

Routing ran three to five runs side by side, against seven to eleven at
97c5a80. router1 then went through 250 to 400 iterations a second early in
each run, against about 100 at 97c5a80 on the same kind of placement, so the
slower routing of the earlier runs came mostly from the sharing of the
machine (memory bandwidth) rather than from the netlists. Near the end of a
run, batches of 1,000 iterations took up to 300 s whatever the load.

### Event image, seed 1, channel boxes, shell free

Placed in 1,066 s and routed in 9,249 s, nextpnr ended with status 0 without
`--timing-allow-fail` and the bitstream was written. Every clock is met and
the final analysis reports no hold violation; it is the first image of the
project that meets all its clocks.

| Clock | Target | Achieved |
|---|---|---|
| stripe_clk | 90 MHz | 96.39 MHz |
| sys_clk | 125 MHz | 126.06 MHz |
| rx_left_clk | 100 MHz | 108.66 MHz |
| rx_right_clk | 100 MHz | 122.44 MHz |
| RGMII receive clock | 125 MHz | 156.72 MHz |
| reference clock | 25 MHz | 217.06 MHz |

68,458 TRELLIS_COMB (81.8%), 56,074 TRELLIS_FF, 189 of 208 EBR, 115 of 156
multipliers, 119 I/O. Routed crossing check: 687 passed, 0 failed. Placement
picture: runs/full/event_cd13f53_routed.png (replaced by runs/full/event_60157c3_routed.png). Worst endpoints (paths.txt):

```
path_list: $glbnet$stripe_clk, 109111 endpoints, worst 10.38 ns
   10.38 ns  10 LUT  pipeline.merge.pick_stripe  ->  pipeline.merge.g_input[2].pixel_fifo.read_valid.DI
   10.06 ns   9 LUT  pipeline.merge.pick_stripe  ->  pipeline.merge.g_input[2].pixel_fifo.read_more.CE
   10.01 ns   1 LUT  pipeline.g_stripe[4].channel.labeler.operand_p1  ->  pipeline.g_stripe[4].channel.labeler.product_low.M
    9.67 ns  11 LUT  shell.left_receiver.core.buffer.head_info  ->  pipeline.sequencer.column.CE
path_list: $glbnet$sys_clk, 13206 endpoints, worst 7.94 ns
    7.94 ns   9 LUT  shell.mac.core.bridge.access_address  ->  shell.mac.core.registers.known_0.LSR
    7.57 ns   6 LUT  shell.sys_reset  ->  variant.lookup_match.DI
    7.49 ns   1 LUT  shell.control.sys_reset_sync.copy[1].last  ->  shell.mac.core.registers.lane_delays[0].CE
    7.49 ns   7 LUT  variant.lookup_match  ->  variant.generator_word.DI
```

The sys_clk margin is 0.06 ns. Its worst path is the MAC register file's
address decode, the path that misses out of context on seed 2 (known issue
4). The MAC's reset copy still reaches the lane-delay enables in 7.49 ns with
one LUT, so the MAC's copy drives a net across the MAC that is still long.
The stripe_clk worst path is the merge unit's input pick into the fragment
FIFOs' read flags, ten LUT levels.

### Counting image, seed 2, channels free, shell free

Placed in 1,098 s and routed in 10,796 s. stripe_clk meets its target for
the first time in the counting image, and sys_clk reaches 116.31 MHz, the
best counting figure so far (b6ac4f2: 97.99; 4776978: 108.06), against 125.
nextpnr ended with status 1 on the sys_clk miss, so no bitstream was written.

| Clock | Target | Achieved |
|---|---|---|
| stripe_clk | 90 MHz | 90.20 MHz |
| sys_clk | 125 MHz | **116.31 MHz** |
| rx_left_clk | 100 MHz | 112.18 MHz |
| rx_right_clk | 100 MHz | 120.13 MHz |
| RGMII receive clock | 125 MHz | 148.68 MHz |
| reference clock | 25 MHz | 214.27 MHz |

No hold violation; 70,392 TRELLIS_COMB (84.2%), 57,436 TRELLIS_FF, 189 EBR,
115 multipliers, 119 I/O. Routed crossing check: 687 passed, 0 failed.
Placement picture: runs/full/counting_cd13f53_routed.png (replaced by runs/full/counting_f302668_routed.png, itself replaced by runs/full/counting_e393b63_routed.png). Worst endpoints:

```
path_list: $glbnet$sys_clk, 15946 endpoints, worst 8.60 ns
    8.60 ns   4 LUT  shell.mac.core.registers.index_1  ->  shell.mac.core.registers.lane_invert.CE
    8.15 ns   4 LUT  shell.mac.core.registers.index_1  ->  shell.mac.core.registers.threshold.CE
    8.05 ns   5 LUT  variant.accumulator.capture_vector  ->  variant.accumulator.head_writing.DI
    7.84 ns   1 LUT  shell.mac.core.settings.stripe_copy.crossing.handshake.toggle  ->  shell.mac.core.settings.stripe_copy.crossing.held.CE
    7.58 ns   7 LUT  shell.control.sys_reset_sync.copy[2].last  ->  variant.accumulator.entry_count.DI
path_list: $glbnet$stripe_clk, 109111 endpoints, worst 11.09 ns
   11.09 ns   4 LUT  shell.stripe_reset  ->  pipeline.merge.ready_head_valid.DI
   10.90 ns  10 LUT  pipeline.g_stripe[4].channel.estimator.setup_step  ->  pipeline.g_stripe[4].channel.estimator.setup_operand_1b.DI
```

Both sys_clk paths above 8 ns start in the MAC register file: the decoded
register index of stage 1 enables the local registers (lane_invert,
threshold) through four LUT levels, across the MAC and the die's right half.
Next come the counting accumulator's capture vector into its head-write flag
and the SRAM controller's reset copy, through the controller's request-ready
logic, into the accumulator. stripe_clk meets by 0.02 ns; its worst path is
stripe_reset into the merge unit, where the stripe reset has one net for the
whole pipeline as sys_reset had before.

The shell map of this placement (the counting map above) was not committed:
the limiting sys_clk path of both images lies in the shell's register file,
which has to change before the shell is locked.

### Runs not finished at landing

| Image, floorplan, shell, seed | Routing time at 09:55 | Arcs left |
|---|---|---|
| counting, channels free, counting map, 1 | 5,478 s | 201,362 |
| counting, channels free, counting map, 3 | 5,156 s | 213,560 |
| event, channels free, counting map, 3 | 2,037 s | 173,728 |
| counting, channels free, shell free, 1 and 3 | stopped after about 60 and 20 min, to make room for the map runs | |
| counting 97c5a80, channels free, 2 (placement of the earlier record) | stopped after 5,400 s with 50,265 left | |

No routed run with a shell map applied has finished.

## Register file change after these runs

Commit 08fe4ee decodes each local register's write into a flip-flop of its
own in the register file's stage 1, so a register's enable is one LUT from
its strobe instead of four from the shared index (the counting image's
sys_clk worst paths above). The MAC core out of context then reached 171.91
and 169.98 MHz against 167 on seeds 1 and 2 (97c5a80: 181.46 and 159.01),
the MAC unit testbench passed 21 of 21 and the CI trial at 08fe4ee passed
31,004 checks, 0 failed, in 983 s. It has not been placed or routed at full
size, so the figures above are those of cd13f53.

## Next

Route 08fe4ee on both images; change the register file's address decode into
known_0 (the event image's sys_clk worst path) and repeat the stripe reset's
last stage as was done for sys_reset; register the shell's outputs that leave through a LUT, so
one map serves both images; then route the counting image on four seeds,
export the map of a run that meets every clock, and route both images with
it applied.
