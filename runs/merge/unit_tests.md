# Merge unit and event sort testbenches

Run on 2026-12-21 on the working tree after commit 3827a85, with Verilator
5.046 and g++ 12.

```
make -C tests/unit/merge run
```

The target first builds five copies of the RTL, each with one planted fault,
and requires every copy to fail its testbench. It then runs three testbenches.

| Testbench | DUT | Result |
|---|---|---|
| tb_merge | merge_unit with channel and estimator stand-ins | 585 passed, 0 failed |
| tb_sort | event_sort | 2,287 passed, 0 failed |
| tb_seam | merge_unit with estimator_core, records against the model's estimate_blob | 8 passed, 0 failed |

```
fault diagonal_seam_ignored: caught
fault merge_counted_once: caught
fault cross_moment_dropped: caught
fault multiple_blobs_missed: caught
fault last_pixel_late: caught
faults: 5 passed, 0 failed
merge_sort: 2880 passed, 0 failed
```

The channel stand-in labels each stripe with provisional labels, merges and
generation tags, sends EDGE for every row, COMPLETE with four MOMENT beats and
FRAME_END, and walks each closed fragment at two cycles per pixel in closing
order. tb_merge checks that every blob with a pixel in an edge column is
measured exactly once with all its pixels, and that the moment record sent to
the estimator equals the exact sums of those pixels. Its cases are a seam blob
whose second half arrives 3,000 cycles late (seam_estimator_busy), a blob over
the stripes 3 and 4 seam (seam_stripes_3_4), a blob over three stripes, U shapes
joined only below across a seam and inside a stripe, diagonal contacts at rows
r-1 and r+1, four dense frames with every freed label taken again at once, an
oversized fragment, a burst beyond a fragment FIFO, a lost END, and a stripe
reset in the middle of a frame after which the next frame starts in the first
cycle (reset_mid_traffic: one token, for the new frame, no loss counted, and
its seam blobs measured once). tb_seam
compares every seam record of the required cases and of three dense frames
with the model's estimate of the whole blob.

tb_sort covers three plain frames, a seam source a frame behind the channels,
dropped and partial frames, a source with back-to-back records, and a stalled
sys side (marker_reserve), where it checks that every marker is written whole
and that released plus dropped records equal the records sent.

## Not covered

The testbenches drive the seam ports from stand-ins, not from stripe_channel,
and the pipeline as a whole is not simulated here. The event sort's reset in
mid-traffic is not exercised, and sys_reset alone is left to the stripe-to-sys
FIFO's own tests.
