# Seam overload and track dose cases

Seven cases were added for two faults of the merge unit. Four overload every
seam with THRESHOLD 0 between one-row dark frames, and three send full frames
of track-model tracks at 0.0180 and 0.0191 electrons per pixel with THRESHOLD
and HIT_LEVEL 20. Each was run on the design of e697992, which has both
faults, and fails there as the table below gives. None is marked as a known
miss, because each is meant to pass once the merge unit is mended.

Commands, run on 2026-12-25 on the branch's own checkout, one case a process:

    make -C tests/tb build BUILD=$PWD/build/tb VARIANT=event
    make -C tests/tb build BUILD=$PWD/build/tb_counting VARIANT=counting
    (cd build/runs && build/tb/obj/Vtb_top tests/cases/CASE.txt)
    make -C tests/tb sustained-build VARIANT=event BUILD=$PWD/build/tb BUILD_JOBS=1
    make -C tests/tb sustained VARIANT=event BUILD=$PWD/build/tb \
         SUSTAINED_CASE=$PWD/tests/cases/sustained_event_tracks_0180.case
    make -C tests/tb sustained VARIANT=event BUILD=$PWD/build/tb \
         SUSTAINED_CASE=$PWD/tests/cases/sustained_event_tracks_0191.case

## Results at e697992

The following table gives every case with its first failure.

| Case                            | Where   | Simulated | Wall    | First FAIL line |
|---------------------------------|---------|-----------|---------|-----------------|
| event_seam_overload             | CI      | 4.77 ms   | 43 s    | frame 27: records differ from the model (2 records, model 4) |
| seam_overload                   | CI      | 5.21 ms   | 49 s    | frame 27: records differ from the model (2 records, model 4) |
| event_seam_overload_7_10        | CI      | 7.78 ms   | 67 s    | timed out waiting for the marker packets of the case |
| seam_overload_7_10              | CI      | 7.78 ms   | 76 s    | timed out waiting for the marker packets of the case |
| event_tracks_dose               | CI      | 8.22 ms   | 85 s    | frame 1: records differ from the model (13880 records, model 13882) |
| sustained_event_tracks_0180     | release | 16.38 ms  | 2 min 50 s | frame 1 marker counts a loss: fragment overflows 7 |
| sustained_event_tracks_0191     | release | 24.35 ms  | 4 min 17 s | frame 0 marker counts a loss: fragment overflows 3 |

In the first two overload cases the dark frames right after the second
overloaded frame carry its late fragment table counts (42 to 1,050 a frame),
which the rule of the seam token allows, and three of them are reported not
held. The two frames sent after the 60-row dark frame then lose two of their
four and one of their three seam records, each counted as a fragment table
overflow, about 120 us after the last overloaded frame. In both 7_10 cases the
sort stops: no marker leaves after frame 28, and the event image's 60-row dark
frame carries two seam records although no pixel of it is lit.

The first overloaded frame of each case (9 and 12 rows, and 7 rows) loses its
blob as the model's oversized blob or to counted fragment table overflows, as
it should. A fifth pattern tried on the way (overloaded frames of 2 and 12
rows) passed at e697992, so the fault depends on the pattern, and it was not
committed.

At full size the losses are more frequent than at the top-level bench. The
following table gives the marker counts of the release cases.

| Dose   | Frames with a loss | Fragment table overflows a frame | Sort and stripe-to-sys FIFO overflows |
|--------|--------------------|----------------------------------|---------------------------------------|
| 0.0180 | 7 of 8             | 0 to 28                          | in 6 frames, 49 to 133 and 65 to 94   |
| 0.0191 | 12 of 12           | 0 to 21                          | in 7 frames, 105 to 134 and 79 to 109 |

The sort and stripe-to-sys FIFO overflows came only with tracks. The recorded
runs of sustained_event, with point electrons at the same dose, show none
(runs/tb/sustained_event.md). Whether they follow
from the merge unit's waits, which keep the sort holding the other sources'
records, or are a fault of their own is not known until the merge unit is
mended. The cases require every count to stay 0 either way.

## Checks seen to fail

Every case above fails on the design of e697992. One check is new in the
harness: a frame that may lose blobs but was not held by the sort is compared
as a frame not held, records and every marker field included. A copy of the
harness, built outside the tree with one expected pixel ring count of such a
frame changed, failed event_seam_overload at frames 17 to 19:

    FAIL   4771.117 us: frame 17: pipeline marker word 4 4000000000110000, model 4000000000110010

## Other runs on the same checkout

Both full case lists ran with two cases at a time. The counting image gave
`tb: 53 passed, 2 failed, 1 known misses` and the event image `tb: 32 passed,
3 failed, 1 known misses`, the failures being the new cases and the misses
hot_pixel_reset_queued_write of each image. `make faults` caught 12 of 12
plants on the counting image and 11 of 11 on the event image. The unchanged
sustained_event case still judges the rate and fails on it as before:

    FAIL  48165.045 us: 72.11 MB/s of events, the stated rate is 80

## Not checked

The cases were not run on a mended design, so they are not yet seen to pass.
Whether the dark frames after an overloaded frame are held or not depends on
how far the mended merge unit falls behind. The bench accepts either outcome by
the sort's rule, but the frames sent after the 60-row dark frame must be held.
