# Locked-shell flow on a small design

Run on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5 0.11.1 by
`flow/shell_lock_demo.sh`, which CI runs as `make shell-demo`. The design is
tests/cases/shell_lock_demo: a 49-cell stand-in shell inside a small variant,
placed out of context on the LFE5U-85F.

The steps are those of flow/shell_lock.sh. The shell is synthesized alone, the
rest is synthesized around its black box, and the two netlists are joined
without re-synthesis. The first placement is free (seed 1). Its shell sites are
exported and applied to a second placement (seed 7) by
flow/apply_shell_placement.py, which binds the shell cells after packing,
because the packer splits a carry cell into two halves that a BEL attribute set
before packing would give one site. A third placement (seed 9) is free again.

```
export_shell_placement: 49 cells
apply_shell_placement: 49 cells fixed
compare_shell_placement: 49 shell cells, 0 differ
compare_shell_placement: 49 shell cells, 49 differ
compare_shell_placement: self-test with u_shell.a_LUT4_D and u_shell.a_LUT4_D_Z_CCU2C_S1$CCU2_COMB0 swapped, 2 differ
shell_lock_demo: 3 passed, 0 failed
```

The compare passes on the fixed placement, fails on the free one (every shell
cell moved) and fails on a copy with two shell cells swapped. The flow has not
yet run on the full counting image, which does not fit the device
(runs/full/counting_first_run.md). A first attempt also showed that nextpnr's
static placer did not converge on this 49-cell design, so the demo uses the
default placer.

## Run at 28ff7d2, 2026-12-23: partners by relation

The map now holds the shell's own cells by name and, separately, the cells
without the shell prefix that the packer groups with a shell cell, each by its
relation to that shell cell (flow/shell_netlist.py): the one flip-flop whose
DI a shell LUT drives, the LUT that drives a shell flip-flop's DI, and the
cells that the packer adds to a shell carry chain. `make shell-demo` printed:

```
export_shell_placement: 49 shell cells, 4 partners by relation
apply_shell_placement: 49 shell cells and 4 partners fixed (4 from the map, 0 beside their shell cell), 53 bound
compare_shell_placement: 49 shell cells, 0 differ
compare_shell_placement: 49 shell cells, 49 differ
compare_shell_placement: self-test with u_shell.a_LUT4_D and u_shell.a_LUT4_D_Z_CCU2C_S1$CCU2_COMB0 swapped, 2 differ
compare_shell_placement: 49 shell cells, 0 differ
compare_shell_placement: 49 shell cells, 49 differ
shell_lock_demo: 5 passed, 0 failed
```

The full-size runs of the new map are in runs/full/shell_map_relations.md.
