# Merge unit and event sort out of context at 120 MHz

Run on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381,
on the RTL of commit c4d2913 (merge_unit, merge_fifo, merge_moments, event_sort);
the earlier figures in the step tables come from the commits before it.

```
flow/ooc.sh merge_unit 120 build/merge/ooc/merge_unit SEED rtl/pkg/readout_pkg.sv \
  rtl/merge/merge_fifo.sv rtl/merge/merge_moments.sv rtl/merge/merge_unit.sv
flow/ooc.sh event_sort 120 build/merge/ooc/event_sort SEED rtl/pkg/readout_pkg.sv \
  rtl/merge/event_sort.sv
```

`flow/ooc.sh` runs `synth_ecp5 -nowidelut` and nextpnr with `--out-of-context
--placer static --freq 120 --timing-allow-fail`; the option only lets the
report be written, and the summary fails every clock below its target.

## Result

Neither unit meets the 120 MHz target, a third above stripe_clk. Both pass
90 MHz out of context.

| Unit | Seed | Fmax | LUT4 and carry cells | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| merge_unit | 1 | 103.27 MHz | 5,844 | 2,158 | 5 | 4 |
| merge_unit | 2 | 104.11 MHz | 5,844 | 2,158 | 5 | 4 |
| merge_unit | 3 | 104.12 MHz | 5,844 | 2,158 | 5 | 4 |
| event_sort | 1 | 94.35 MHz | 4,012 | 2,284 | 2 | 0 |
| event_sort | 2 | 94.91 MHz | 4,012 | 2,284 | 2 | 0 |
| event_sort | 3 | 92.04 MHz | 4,012 | 2,284 | 2 | 0 |

Worst paths on seed 1:

```
merge_unit  9.68 ns, routing 6.84 ns, 27 steps
    from head_TRELLIS_FF_Q_28
    to   g_input[5].fragment_fifo.read_valid_TRELLIS_FF_Q
event_sort 10.60 ns, routing 7.75 ns, 47 steps
    from grant_source_TRELLIS_FF_Q_1
    to   lane_work[0]_TRELLIS_FF_Q_14
```

The seam estimator is a separate estimator_core instance and is timed in its
own run record. The stripe-to-sys FIFO is the common async_fifo and is not in
these runs.

## Cause and fixes

The first complete merge unit ran at 44 MHz with 7,555 cells. Its slot table
sat behind an unregistered EBR output (4.3 ns clock-to-output) and fed long
decisions, the MOMENT beats were buffered 67 bits wide in sixteen FIFOs, and a
200-bit adder summed moment records. The moment beats were dropped in favour of
moments recomputed from the pixels, the slot table moved into an EBR with a
registered output and flat roots, and every RAM output was registered before
logic. The remaining steps each removed the path that then led:

| Step | merge_unit Fmax | Leading path afterwards |
|---|---|---|
| first complete version | 44.0 MHz | slot EBR output into the find decision |
| slot table in EBR, moments from pixels | 59.7 MHz | EBR output chain |
| registered RAM outputs, faster engine | 35.0 MHz | serial eight-way minimum of the row heads |
| two-stage minimum tree, barrier pipelined alike | 65.4 MHz | hit decision into the pending RAM address |
| addresses from registers only | 81.4 MHz | pending RAM read into the ready queue write |
| decrement split, ready push registered | 82.3 MHz | 18 loss flags summed into the counters |
| loss flags registered before counting | 87.4 MHz | state decode into the pending RAM address |
| pending RAM address loaded a cycle ahead | 95.0 MHz | 64-way used-bit select into the allocation |
| used bit of the looked-up slot registered, FIFO flags registered, frame-end flags registered | 103.0 MHz | pixel store allocation into the pixel FIFO pick |
| single-entry free-list flag registered | 103.3 MHz | row participant of a head into the fragment FIFO flags |

The event sort first ran at 36 MHz with 5,437 cells and two multipliers: its
round robins used a modulo by nine, the region base a multiplication, and every
frame lane had its own adders. After rewriting those, deciding grants a cycle
ahead and staging 41-bit entries (the frame number restored on release), it
reached 83 MHz with 4,029 cells, and 94.4 MHz once the release frame number
was registered. Its remaining paths run from the grant through the token counts
and the nine stage and region updates, and routing is about 70% of each.

## Not met or not checked

- 120 MHz is missed by both units (best 104.1 and 94.9 MHz); listed as a known
  miss. The next steps would be a registered pop between the engine's head view
  and the fragment FIFOs, and splitting the sort's token counts and stage and
  region updates over two cycles.
- The cell counts exceed the size estimate of 2,500 LUTs for merge and sort
  together (9,856 cells), and the EBR count (7) exceeds its estimate of 6. The
  sixteen input FIFOs (144 distributed RAM cells), the sort's staged records and
  the slot table are the main shares; the estimate was not padded or cut to.
- Hold was not reported separately; nextpnr checks it in the same run.
