# Shell map across images, partners by relation

Runs of 2026-12-23 with Yosys 0.69 and nextpnr-ecp5 0.11.1 (static placer),
placement only (`--no-route`), on netlists of flow/synth_joined.sh. The map was
written by flow/export_shell_placement.py from a placement of the event image
and applied by flow/apply_shell_placement.py after packing; the compare is
flow/compare_shell_placement.py `--map` on the written placement.

## Why the map of b6ac4f2 failed on another netlist

The map of the last session also fixed every cell without the shell prefix that
shared a slice with a shell cell (about 6,100), by name. Names of cells that the
packer makes differ between netlists, and a group that the packer ties together
(a LUT and the flip-flop its output feeds, a carry chain) was left part fixed
and part free, which stopped nextpnr's placers (runs/full/closure_b6ac4f2.md).

Read in the routed counting image of b6ac4f2 (flow/shell_netlist.py states
the rule): every LUT that drives the DI of exactly one flip-flop shares a slice
with it, K0 with FF0 and K1 with FF1 (22,574 of 22,574 such pairs, 2,812 of
them with other loads on the LUT's output), and carry chains run FCO to FCI.
The groups that cross the shell boundary are 144 shell LUTs paired with a
flip-flop of the variant core (the frame table's timestamp into the marker
register) and 56 shell carry chains to which the packer adds its own carry
cells, named by a count.

The map now holds the shell's cells by name, and those partners by relation to
a shell cell; apply finds each partner again in the netlist it runs on.

## Runs

| Map from | Applied to | Result |
|---|---|---|
| event image of 3caa0b8, seed 1 (pairs: single-load LUTs only; 14,059 shell cells, 368 partners) | event image of 3caa0b8, seed 5, channel boxes | placed; 1 of 14,059 shell cells differ: a receive-watch flip-flop moved from FF0 to FF1 of its slice, paired by the packer with its constant driver `$PACKER_GND`, which the map did not hold |
| event image of 3caa0b8, seed 1 (pairs: exactly one DI load; 369 partners) | counting image of 3caa0b8, seed 5, channel boxes | stopped in apply: `$PACKER_VCC` paired with a shell flip-flop whose LUT site holds another shell cell |
| event image of debd89b, seed 1, channel boxes (14,140 shell cells, 368 partners: 224 carry, 144 flip-flop) | event image of debd89b, seed 5, channel boxes | placed (SA 420 s); **0 of 14,140 shell cells differ** |
| same map | counting image of debd89b, seed 5, channel boxes | strict legaliser not finished after about 25 min; stopped (the counting image's boxed placements of 97c5a80 did not legalise either, runs/full/closure_97c5a80.md) |
| same map | counting image of debd89b, seed 5, channels free | placed (SA 473 s); **0 of 14,140 shell cells differ** |

nextpnr's packer moves a flip-flop's constant D from DI to M on all but one
flip-flop per constant, which it pairs with the constant driver cell; which
one depends on the whole netlist (in the event image of 3caa0b8 a receive-watch
flip-flop of the shell and a labeler flip-flop, in the counting image a clock
monitor flip-flop of the shell). Since debd89b, flow/constant_data_to_m.py does
the packer's move on all 69 shell flip-flops with a constant D before joining,
so no shell flip-flop is paired with a constant driver in either image.

The map is not committed: the images do not meet their clocks, and a map is to
come from a routed run that does (known issues 1 and 8). Not run yet: the
routing of a placement with the map applied, the counting image with the map
and the channel boxes, and a map from the counting image applied to the event
image.
