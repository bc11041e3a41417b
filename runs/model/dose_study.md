# Dose study: work queue, labels and pixel ring

The study sizes the labeler's work queue and checks labels, pixel ring and list
walk at the rated dose and at twice it. Its method is in the specification's
section Dose and sizes.

## Runs

The figures of the specification come from this run, started
2026-12-21T07:36Z on 4 threads from commit 0462f13, about 19 minutes. Its full
report is `dose_study.txt` beside this file.

```
make -C model tools
build/model/dose_study --frames 10000 --jobs 4 --streams 4
```

The lost-completion runs were made on 2026-12-21T08:10Z from commit 97594af,
for D = 64 and 128 and M = 1 and 2.

```
build/model/dose_study --frames 200 --jobs 1 --streams 1 --depth D --inject 20 --multiples M
```

## Cause and fix

The first full run (commit 17c0b83) fitted the tail of the largest backlog per
frame. Only backlogs 11 to 13 qualified, and the fit put one loss in 10^8 frames
at 19.7 entries, while one frame of 10,000 had already reached 18. The labeler
model now counts the backlog of every stripe row after its entries are queued,
and the fit uses those 8.2 x 10^7 samples scaled by the 8 x 1025 stripe rows of
a frame (commit 8d2e11e).

The second run (commit 8d2e11e) seeded the track library from 500,000, which
are also the seeds of the first 100 frames at twice the rated dose. Its
rated-dose fit gave 20.2, with two single stripe rows at backlogs 15 and 18
above the fit, and at twice the rated dose 53 frames had a ring overflow
(largest distance 1401). The library now starts at seed 900,000 (commit
0462f13), and the third run gives the figures below.

The unbounded queue never drops an entry, so the FRAME_END sweep that follows a
lost completion was never exercised. With one completion lost on purpose, a
queue of 64 did not recover at twice the rated dose. QUEUE_DEPTH was therefore
raised from the labeling section's 64 to 128.

## Results

These lines are from `dose_study.txt`.

```
== dose 1.0 x rated (0.01907 electrons per pixel), 10000 frames, 4 streams, seeds 400000 to 409999
executor cycles per row           10.96 of 37
largest queue backlog                14
largest ring distance               449 of 1024
row tail fit log10 P(>=q) = 2.9782 -0.7419 q over q = 8..13; P = 1.22e-12 (1e-8 per frame) at q = 20.1
== dose 2.0 x rated (0.03815 electrons per pixel), 10000 frames, 4 streams, seeds 500000 to 509999
executor cycles per row           16.98 of 37
largest queue backlog                19
largest ring distance              1288 of 1024
largest walk queue                   14 of 16
ring overflows                       63
row tail fit log10 P(>=q) = 3.3857 -0.5850 q over q = 11..17; P = 1.22e-12 (1e-8 per frame) at q = 26.2
```

The lost-completion runs gave the following lines (queue overflows in frames 20
to 29).

```
depth 64  x1: largest queue backlog 50   queue overflows 0     0 0 0 0 0 0 0 0 0 0
depth 64  x2: largest queue backlog 64   queue overflows 4894  0 39 41 37 27 18 28 23 33 30
depth 128 x1: largest queue backlog 50   queue overflows 0     0 0 0 0 0 0 0 0 0 0
depth 128 x2: largest queue backlog 103  queue overflows 0     0 0 0 0 0 0 0 0 0 0
```

The following table compares the estimates before and after the fixes.

| Item | Before | After |
|---|---|---|
| depth for 1e-8 lossy frames at the rated dose | 19.7, frame fit on 3 points | 20.1, stripe-row fit on 6 points |
| largest backlog at twice the rated dose | 24 (overlapping seeds) | 19 |
| QUEUE_DEPTH | 64 | 128 |
| track library seeds | 500,000 on | 900,000 on |

## Not met or not checked

- The pixel ring of 1024 entries overflows at twice the rated dose in 63 of
  10,000 frames (one blob each). It holds the rated dose with a largest
  distance of 449. A ring of 2048 entries would be needed at twice the rated dose.
- The list walk queue reaches 14 of its 16 entries at twice the rated dose.
- No 10,000-frame run was made with QUEUE_DEPTH at 128. A queue that never
  fills behaves exactly as the unbounded one, whose largest backlog is 19.
- The model does not include the estimator's acceptance of walked blobs, the
  merge unit or the seam messages. It charges the label release when a blob
  closes rather than when the walk reads it, and it places every ring write of
  a row before that row time's walk.
- The study uses a threshold and hit level of 15, as the track studies do,
  rather than the reset value of 20, which gives more foreground and more work.
