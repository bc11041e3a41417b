# Estimator core routability

Run on 2026-12-21 with Yosys 0.69 (read_slang), nextpnr-ecp5 0.11.1 and
Verilator 5.046, starting from commit f6461ca. Every variant of the core was a
copy of `rtl/stripe/estimator_core.sv` in `build/route_estimator/<variant>/`.
The core was synthesized alone and inside the stripe channel with

```
yosys -q -p "read_slang --top estimator_core rtl/pkg/readout_pkg.sv <core> \
  $(yosys-config --datdir)/ecp5/cells_bb.v; synth_ecp5 -nowidelut -top estimator_core -json <out>.json"
yosys -q -p "read_slang --top stripe_channel <rtl files, the core replaced> \
  $(yosys-config --datdir)/ecp5/cells_bb.v; synth_ecp5 -nowidelut -top stripe_channel -json <out>.json"
```

and placed and routed in a box with

```
REGION="<box>" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap \
  --seed <N> --freq 120 --timing-allow-fail --json <out>.json --pre-place flow/region.py \
  --router router2 --router2-heatmap <dir>/heat --report <dir>/report.json --log <dir>/nextpnr.log --quiet
```

Every variant passed `make -C tests/unit/estimator_core run` with
`25633 passed, 0 failed` and the throughput lines of the area record
(27.3 and 34.9 cycles per blob).

## Bench

The core box is `50 45 73 58`. It holds 2,304 LUT sites, 10 DP16KD and
10 MULT18X18D, and the core fills 2,047 of the LUT sites (88.8%), about the
image's 88.6%. The channel box is `37 40 88 59`, where the channel fills 6,454
of 7,488 LUT sites (86.2%).

The static placer did not finish in the core box. On seeds 1 and 2 its logic
overlap stayed between 21% and 32% from iteration 1,000 to iteration 7,120
(8 minutes), against its exit condition of 10%, and both runs were stopped.
Every figure below therefore comes from the HeAP placer with the same region.
The HeAP placer also stalled in strict legalisation on two channel runs (the
baseline on seed 1 for 18 minutes, variant D on seed 2 for 12 minutes), and
both were stopped.

## Baseline

router2 converges in the core box on all six seeds. The first and last lines
of seed 1 are

```
Info:     iter=1 wires=33324 overused=2788 overuse=3382 archfail=NA
Info:     iter=27 wires=36187 overused=0 overuse=0 archfail=0
```

and in the channel box on seed 2

```
Info:     iter=1 wires=116384 overused=9786 overuse=11923 archfail=NA
Info:     iter=72 wires=131315 overused=0 overuse=0 archfail=0
```

The channel did not converge on seed 3: its overuse fell to 733 at iteration
50 and rose again to 1,611 at iteration 68, where the run was stopped after
21 minutes. In the channel run of seed 2, the core's nets carry 21,594 of the
92,888 heatmap overuse counts summed over all iterations. The largest groups
are `setup_operand_2b` (2,627), `setup_operand_2a` (1,941),
`setup_product_1` (679), `bin_reached` (543) and `setup_product_2` (529),
which matches the full-size run.

In the core box the overuse is spread evenly over the box. In the first
iteration of seed 1 every row from y = 47 to 56 holds between 428 and 609
counts, and the DSP row (y = 58) holds 86, so there is no hot spot at the
multipliers. The operand and product nets carry about a quarter of the core's
overuse (4,872 of 19,642 on average over six seeds).

## Reading of the core

The two setup multipliers are loaded at 13 of the 23 setup steps. Each
operand register has the following sources, selected by a decode of the 5-bit
`setup_step` register, with a clock enable for the steps in which it holds.

| Operand | Sources | LUT4 / CCU2C in its input cone |
|---|---|---|
| 1a | x min, sx - sy, second-moment difference, VARIANCE, high and low magnitude of a, larger scaled value, centroid x | 130 / 9 |
| 1b | S_I (twice), wrap x, Siy, sx + sy, scale factor, four tangents, direction x | 115 / 25 |
| 2a | y min (twice), COUNT_WEIGHT, sy, Sixy - P1 - P2, high and low magnitude of b, larger scaled value, centroid y | 165 / 10 |
| 2b | S_I (twice), N, wrap y, sx (twice), scale factor, three tangents, direction y | 107 / 17 |

Five of the sources are adders, fed by the products (wrap x and y, and
Sixy - P1 - P2) or by registers (sx + sy and sx - sy). The cones overlap where
operands share a source. A probe copy in which each operand took the XOR of
its sources instead of a selection (not a working core, and without the two
adders of sx and sy) gave 1,005 LUT4 and 326 CCU2C, so the selection costs
about 180 LUT4 more than a plain combination of the same sources.

Each operand net has one load, the multiplier pin. Each product bit has 10 or
11 loads (505 over the 64 bits), because the products feed the moment sums,
the score, the fold, the scale OR, the tangent tests and the axis offset.

## Changes tried

Each change kept the port behaviour and the step timing of the core. The
following table gives the Yosys cells of each variant and its figures in the
core box, as the mean over the seeds run. Overuse is the sum of router2's
`overuse` over all iterations, and operand heat is the heatmap overuse of the
setup operands and products summed over all iterations.

| Variant | LUT4 | FF | MULT18X18D | Seeds | Iterations | Overuse | Operand heat |
|---|---|---|---|---|---|---|---|
| baseline | 1,185 | 1,576 | 7 | 1 to 6 | 20 to 48 | 8,902 | 4,872 |
| A: one-hot load flags per operand, AND-OR | 1,218 | 1,615 | 7 | 1 to 3 | 27 to 34 | 8,876 | 3,716 |
| B: A with tangents and directions in one two-port table, scale factor registered | 1,203 | 1,618 | 7 | 1, 2 | 40, 53 | 10,070 | 4,158 |
| C: fold, tangent and axis products on two more multipliers | 1,183 | 1,698 | 9 | 1, 2 | 25, 38 | 9,492 | 5,456 |
| D: C with the table and scale factor of B | 1,165 | 1,711 | 9 | 1, 2 | 41, 76 | 9,318 | 5,140 |
| E: A with the flags taken from a one-hot step register | 1,202 | 1,635 | 7 | 1 to 6 | 28 to 56 | 8,944 | 4,099 |
| F: E with a second, kept copy of each product | 1,200 | 1,693 | 7 | 1, 2 | 42, 44 | 10,184 | 4,969 |
| G: E with the moment difference and scale factor cleared outside their step | 1,188 | 1,642 | 7 | 1 to 6 | 27 to 78 | 9,466 | 4,560 |

The copies in A, E, F and G are separate `(* keep *)` always_ff blocks. A
keep attribute on the variables alone did not stop Yosys from merging equal
flags, and in F the product copies merged until both blocks were marked. The
netlists were checked to hold the copies apart.

Variant H went the other way and gave every registered source a copy that
holds its value only in the step it is loaded and is zero otherwise, with a
synchronous reset, so 22 of the 38 operand inputs need no select. It passed the unit
testbench with 1,136 LUT4 (1,998 TRELLIS_COMB), but it has 1,827 FF, and the
HeAP placer could not legalise it in the core box on any of the six seeds
(`Unable to find legal placement for all cells, design is probably at
utilisation limit`). Each copy adds a control set, and at 79% of the FF sites
they no longer fit the slices.

Two more variants were synthesized and not placed, because they added logic.
A per-operand copy of `setup_step` with its own case statement gave 1,267
LUT4. Loading the larger magnitude into the first multiplier, so that the
scaled pair needs no swap, gave 1,194 LUT4.

The flags of A and E lower the overuse on the operand and product nets by a
sixth to a quarter, but the total stays within the spread between seeds
(standard deviation 639 for the baseline), and the iterations to converge
rise in E. The extra multipliers, the product copies and the cleared
registers are worse on the total.

The most promising variants were then run in the channel box. The following
table gives the outcome per seed. Core heat is the heatmap overuse of the
core's nets summed over all iterations.

| Variant | Seed | Outcome | Overuse | Core heat | Wall time |
|---|---|---|---|---|---|
| baseline | 1 | stopped in placement after 18 minutes | - | - | - |
| baseline | 2 | converged at iteration 72 | 42,676 | 21,594 | 439 s |
| baseline | 3 | stopped at iteration 68 with 1,611 overuse, rising | - | - | - |
| baseline | 4 | converged at iteration 121 | 47,218 | 22,206 | 307 s |
| A | 2 | converged at iteration 131 | 45,837 | 27,842 | 431 s |
| A | 4 | stopped at iteration 221 with 259 overuse, rising | - | - | - |
| D | 2 | stopped in placement after 12 minutes | - | - | - |
| E | 2 | stopped at iteration 147 with 115 overuse | - | - | - |
| E | 4 | stopped in placement to free a core | - | - | - |
| F | 2 | stopped at iteration 261 with 150 overuse | - | - | - |

On both seeds where the baseline converged, the variant with the lowest
operand heat in the core box (A) took longer or did not converge.

The probe copy described above, which is not a working core, was also run in
the core box on six seeds, to see what fewer LUTs would buy. At 1,827
TRELLIS_COMB (220 fewer) its overuse summed over all iterations was 6,820 on
average (6,409 to 7,097), 23% below the baseline.

## Result

No change was committed, because none lowered the overuse of the core or of
the channel on the bench. The core's overuse follows its density, and moving
the select logic only moved the congestion to other nets. The probe shows that
a cut of about 200 TRELLIS_COMB would lower it by about a fifth. The working
structures removed at most 20 LUT4 (D, with two more multipliers), or 49 LUT4
with 251 more FF (H), which no longer placed.

## Not done

Out-of-context timing without a region was not run, because no variant was
kept. The stripe channel testbench was not run, because it uses a stand-in for
the estimator. The channel box was run on one or two seeds per variant only,
and seven channel runs were stopped by hand as listed above. Operand
multiplexing in the MULT18X18D input registers was not tried, because the
multiplier is inferred and the primitive may be instantiated only in the I/O
and clocking files.
