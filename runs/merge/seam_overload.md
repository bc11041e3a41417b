# Merge unit: frames after a seam overload, seam pixels at the rated dose

Run on 2026-12-25 with Verilator 5.046, Yosys 0.69 and nextpnr-ecp5 0.11.1,
LFE5U-85F-8 CABGA381, on the merge unit of e697992 (before) and of cb34a2a
(after). The top-level testbench figures before are those recorded at e697992.

```
make -C tests/unit/merge run
flow/ooc.sh merge_unit 120 OUT SEED <sources of flow/ooc_units.sh>   # seeds 1 and 2
```

## Cause and fix

An END carries no frame. When its lookup missed, it took a slot counted in the
frame the engine was working on, and an END can arrive before the frame step of
the frame ahead of its own. The next frame's seam pairs then joined that slot to
slots counted in the next frame, the blob was measured with the wrong frame, and
its slots were freed with the measured frame's count, which wrapped to 127. That
frame's token never left and the event sort waited for it. A FRAME_END dropped at
a full fragment FIFO gave the same mixing, because the next frame's rows of that
stripe were stepped with the open frame. A slot taken by an END is now unframed
until a fragment message finds it, every free counts down the slot's own frame, a
framed slot of the other frame is never joined, and a FRAME_END that finds its
FIFO full is owed and written once there is room.

The pixel stage took free store entries from a linked list and had to read the
next link before the following allocation, and returning a list needed a cycle
without a pixel write. A pixel waited up to 37 cycles for an entry while the
stripe's list walk kept filling its 16-entry pixel FIFO. Free entries now come
from a queue of indices in one block RAM, read ahead into a 4-entry buffer and
filled by a walk of each returned list, and the pixel FIFOs hold 32 entries.

## Result

The following table gives the testbench and out-of-context figures.

| Figure | Before (e697992) | After (cb34a2a) |
|---|---|---|
| late_fragment_next_frame | 0 of 4 tokens, used count 127, 12 failed checks | 35 passed, 0 failed |
| frame_end_behind_burst | 4 of 5 tokens, 7 failed checks | 15 passed, 0 failed |
| seam_load, 0.0180, 8 frames | 54 fragment table overflows | 0 |
| seam_load, 0.0191, 8 frames | 101 fragment table overflows | 0 |
| merge and sort testbenches, all cases | not run | 60,657 passed, 0 failed, 28 of 28 faults caught |
| top-level testbench, counting | 53 passed, 1 known miss | 53 passed, 0 failed, 1 known miss |
| top-level testbench, event | 32 passed, 1 known miss | 32 passed, 0 failed, 1 known miss |
| Fmax seed 1 | 128.24 MHz | 127.34 MHz |
| Fmax seed 2 | 119.42 MHz (missed) | 129.79 MHz |
| TRELLIS_COMB | 5,374 | 6,639 |
| TRELLIS_FF | 1,960 | 2,132 |
| DP16KD | 6 | 7 |

```
seed 1  posedge clk -> posedge clk:   7.85 ns, routing  5.84 ns, 23 steps
            from engine_state_TRELLIS_FF_Q_2
            to   pending_memory.0.2$DPRAM_COMB2
seed 2  posedge clk -> posedge clk:   7.71 ns, routing  5.69 ns, 21 steps
            from g_input[1].fragment_fifo.read_pointer_TRELLIS_FF_Q_1_DI_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
            to   work_ready_q_TRELLIS_FF_Q
```

The placements of the steps on the way gave the following figures on seeds 1
and 2. The pending word's write enable was first taken from its own read, and
the store-exhausted test sat in the pixel stage. The write in the framing step
is now unconditional and the exhausted flag is registered.

| RTL | Seed 1 | Seed 2 |
|---|---|---|
| both mends, first form | 126.82 MHz | 124.29 MHz |
| unconditional pending write | 121.04 MHz | 124.86 MHz |
| registered exhausted flag (8754ddf) | 134.52 MHz | 122.67 MHz |
| owed FRAME_END count checked (cb34a2a) | 127.34 MHz | 129.79 MHz |

Seed 1 moves by up to 13 MHz between placements of nearly the same netlist, so
its loss of 0.9 MHz against e697992 is within that spread.

The synthesis report of seed 1 gives 4,057 LUT4 against 3,480, 356 CCU2C
against 248 and 261 TRELLIS_DPR16X4 against 205, the 56 more distributed RAM
cells being those of the doubled pixel FIFOs. The added block RAM is the free
index queue.

## Not checked

Eight frames per dose give no tail estimate of the pixel FIFO depth. An unframed
slot whose COMPLETE lies behind two or more unstepped FRAME_ENDs is abandoned
with the frame in which its END arrived, and its blob is lost and counted; this
needs the merge unit two frames behind its channels. The top-level testbench has
no case of its own for either defect.
