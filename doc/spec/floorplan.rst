Floorplan
=========

The LFE5U-85F fabric is a grid of tiles from column 0 to 126 and row 0 to 95,
with the SRAM pins along the top edge, the sensor sides on the left and right
edges and the PHY low on the right. Both images are placed by nextpnr's static
placer with three kinds of constraint: boxes that hold the block RAMs and
multipliers of a unit, the shell map that fixes every shell cell to one site,
and nothing else. Logic is free to follow the cells it connects to. The boxes
are set by ``flow/floorplan.py`` and the map is applied by
``flow/apply_shell_placement.py``, both run by nextpnr before placement
(``--pre-place``).

Boxes
-----

The following table gives the boxes of ``make full`` and ``make release``, in
tile columns (x) and rows (y), both inclusive. Only the cell types listed are
held. The eight channel boxes follow the stripes, 0 to 3 left to right along
the top half and 4 to 7 right to left along the bottom half, so that
neighbouring stripes share an edge for the seams. The lower boxes reach up to
row 30 and take the multiplier row at y 34, because the lower half has one
multiplier row of 13 blocks of four, three of which straddle the column cuts.
The variant memory box is the block RAM row nearest the SRAM pins, right of
centre.

=================  ==================  ===================  ============================================
Box                x0, y0 to x1, y1    Cells held           Content
=================  ==================  ===================  ============================================
channel 0          2, 2 to 31, 47      MULT18X18D, DP16KD   stripe channel 0
channel 1          32, 2 to 61, 47     MULT18X18D, DP16KD   stripe channel 1
channel 2          62, 2 to 91, 47     MULT18X18D, DP16KD   stripe channel 2
channel 3          92, 2 to 124, 47    MULT18X18D, DP16KD   stripe channel 3
channel 4          92, 30 to 124, 93   MULT18X18D, DP16KD   stripe channel 4
channel 5          62, 30 to 91, 93    MULT18X18D, DP16KD   stripe channel 5
channel 6          32, 30 to 61, 93    MULT18X18D, DP16KD   stripe channel 6
channel 7          2, 30 to 31, 93     MULT18X18D, DP16KD   stripe channel 7
merge multipliers  40, 50 to 86, 93    MULT18X18D           merge unit's moments and seam estimator (11)
variant memory     80, 20 to 124, 24   DP16KD               variant core's packet buffer (2 block RAMs)
=================  ==================  ===================  ============================================

The merge and variant boxes were each added against a routed path that
crossed much of the die. Left free, the merge multipliers went to whatever sites the channel boxes left,
up to 50 columns from the merge logic, and a moment register into its
multiplier took 11.2 to 11.9 ns of wire in stripe_clk. The variant core's block
RAMs went as far as row 70, and the packet buffer's fill count into its read
pointer took 8.69 ns in sys_clk. A carry chain whose cells name two boxes, and a
flip-flop paired with a LUT of another box, are left free, because a box cannot
hold half of a chain or of a slice pair.

Boxes that never legalise
~~~~~~~~~~~~~~~~~~~~~~~~~

Three further sets of boxes exist in ``flow/floorplan.py`` and are off by
default. None is needed for closure.

=====================  ====================================================================
Setting                Outcome
=====================  ====================================================================
``FLOORPLAN_KINDS=``   every cell of a channel held in its box: legalised on 1 of 4 seeds at
                       97c5a80, 0 of 1 at cd13f53 and 3 of 4 at b6ac4f2
``SYS_FLOORPLAN=1``    SRAM controller, variant core and record stage under the SRAM pins,
                       MAC by the PHY pins, event sort at the centre: no placement legalised
                       on any of 8 seeds
``SHELL_FLOORPLAN=1``  the MAC's block RAMs by the PHY pins, used only for the placement a
                       new shell map is taken from
=====================  ====================================================================

The static placer's global phase does not see regions. Only its strict
legaliser tests a site against a cell's region, by a growing random search that
rips up other cells, so a box that must take most of a unit's logic, or boxes
that overlap (the upper and lower channel boxes share rows 30 to 47), leave
the legaliser without a free site. Holding only the block RAMs and multipliers,
whose sites are few and fixed, has legalised on every placement tried since
f302668.

Shell map
---------

The shell (sensor receivers, SRAM controller, MAC with register bridge,
control and clocking) is placed identically in both images.
``constraints/shell_placement.json`` gives the site of each of its 14,278
cells, and 312 partner cells that the packer ties to shell cells (the
flip-flop a shell LUT feeds, the LUT that feeds a shell flip-flop, the carry
cells of a shell chain) by their relation to a shell cell, since their names
differ between netlists. The map was exported from the placement of the
counting image at 70fd7d4, seed 3, with the channel boxes on and the shell
free. Four shell-free placements were made (seeds 2 and 3 as above, seeds 5
and 6 with the MAC's block RAMs held by the PHY pins). For each, the placer's
delay estimate of every net was written out (``flow/net_delays.py``) and the
paths that start and end in the shell were listed (``flow/path_list.py``). Seed
3 had the fewest shell paths over the sys_clk period (30 against 39 to 97) and
the least excess over it (37.5 ns in all against 48.8 to 146.0 ns). Its worst
sys_clk path, the stripe settings copy's handshake pulse into its toggle's
enable, was estimated at 11.49 ns, and its worst rx_right_clk path at 10.62 ns.
The estimate is not a routed delay.

A change of the shell's RTL renames cells far from the change, because the
shell is mapped to LUTs as one netlist, and a cell that keeps its name can
change its clock, set/reset or enable. The map is therefore made again from a
shell-free placement after any shell change rather than carried over.

Every run applies the map before placement and compares the routed shell with
it afterwards (``flow/compare_shell_placement.py``). A run with any shell cell
moved fails. The map holds only for the shell netlist it was taken from, whose
SHA-256 the Makefile gives (``SHELL_SHA256``) and ``make release`` checks in
both images. The shell's 70 flip-flops with a constant data input take it on
M from the design's constant net, and the map holds them where that net pulled
them in the source placement. Image flip-flops with a constant data input take
it from a LUT of their own (``flow/local_constants.py``).

A change of the shell needs a new map. It is made in three steps:

1. Place the counting image with the shell free on four seeds and list each
   placement's shell paths by estimated delay (``make shell-map-candidates``,
   results in ``build/shell_map/shell_paths.txt``).
2. Choose the placement whose shell paths have the least excess over their
   clock periods and write its map (``make shell-map
   RUN=build/shell_map/counting/seedN NOTE="..."``).
3. Set ``SHELL_SHA256`` to the new shell netlist's hash and close both images
   with the new map.
