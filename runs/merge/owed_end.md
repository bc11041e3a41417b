# Merge unit: owed END at a full pixel FIFO, lost blobs freed unread

Run on 2026-12-25 with Verilator 5.046, Yosys 0.69 and nextpnr-ecp5 0.11.1,
LFE5U-85F-8 CABGA381, on the merge unit of bd9a836 (before) and of e5cf7a6
(after).

```
make -C tests/unit/merge run
make -C tests/tb run VARIANT=counting|event
flow/ooc.sh merge_unit 120 OUT SEED <sources of flow/ooc_units.sh>   # seeds 1 and 2
```

## Cause and fix

An END that met a full pixel FIFO was dropped. Its pixels stayed in the pixel
stage's run of that stripe and its lost flag stayed set, so the next END of the
stripe, often frames later, took both into its own blob. In seam_overload, frame
27 came 120 us after the overload, and its two seam blobs were measured with 139
and 138 pixels, found lost and counted as two fragment table overflows. Such an
END is now owed and written when an entry is free, and the stripe's pixel
messages are dropped and counted until then.

In seam_overload_7_10, the overloaded frame's one blob was already marked lost,
but the streamer still read its pixels for 35 us before freeing it. The frame's
token left after twelve more frame starts, the event sort released the frame at
the lag limit without it, and the blob's loss was counted nowhere. A blob whose
slots mark it lost or oversized is now freed without a pass.

## Result

The following table gives the testbench and out-of-context figures.

| Figure | Before (bd9a836) | After (e5cf7a6) |
|---|---|---|
| seam_overload | frame 27, 2 records of 4 | pass |
| seam_overload_7_10 | frame 13, 1 blob lost, 0 counted | pass |
| event_seam_overload, event_seam_overload_7_10 | not run | pass |
| pixel_fifo_burst (unit) | frame 61 not whole | 9 passed, 0 failed |
| merge and sort testbenches, all cases | not run | 80,610 passed, 0 failed, 35 of 35 faults caught |
| Fmax seed 1 | 127.34 MHz | 125.94 MHz |
| Fmax seed 2 | 129.79 MHz | 133.07 MHz |
| TRELLIS_COMB | 6,639 | 6,881 |
| TRELLIS_FF | 2,132 | 2,252 |
| DP16KD | 7 | 7 |

```
seed 1  posedge clk -> posedge clk:   7.94 ns, routing  5.93 ns, 21 steps
            from seam_previous_left_TRELLIS_FF_Q_13
            to   engine_state_TRELLIS_FF_Q_5
seed 2  posedge clk -> posedge clk:   7.52 ns, routing  5.50 ns, 21 steps
            from pending_slot_TRELLIS_FF_Q_4_DI_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2
            to   engine_state_TRELLIS_FF_Q_3
```

The 120 added flip-flops are the owed END, its lost flag and its 13-bit id of
each stripe. Neither worst path passes through the added logic.

The top-level case lists were run after the mend only. The counting list gave
58 passed, 1 known miss (hot_pixel_reset_queued_write) and 2 failures,
partial_frame_numbers and held_marker_frame_table. The event list gave 39
passed, 1 known miss (event_hot_pixel_reset_queued_write) and 1 failure,
event_partial_frame_numbers. The three failures are of marker timestamps and
scan positions, whose causes lie outside the merge unit.

## Not checked

The pixel_fifo_burst case was seen to fail on the unit of bd9a836 and, for its
token check alone, on that of be073ca. A good blob of 1,024 pixels is still
read twice before its token leaves, so frames of two row times behind it can
still reach the event sort's lag limit.
