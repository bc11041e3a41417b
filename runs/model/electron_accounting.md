# Electron accounting at the rated dose

The accounting study (`model/studies/accounting.cpp`) runs full 1024 x 1024
frames through the model's own pipeline (`process_frame`, with its correction,
common mode, threshold, labeling across stripe edges, estimator k and oversized
blob count) and gives every placed electron one outcome. An electron belongs
to the blob that holds the largest part of its noiseless signal, provided that
part is at least half its signal inside the frame, which is the truth rule of
the touching-track study. A blob of m electrons and estimate k counts min(k, m)
of them, and the m − k it misses are those with the smallest part. The
electrons that belong to no blob are split by cause, and every event beyond the
counted electrons is listed. The tool checks in every frame that the outcomes
add up to the placed electrons and that the counted electrons, the excess k and
the k of blobs without an electron add up to the sum of k of the model's
records. It also checks the oversized count against marker word 7. A failed
check makes it exit with status 1.

Two sources were run. The first is `tests/cases/sustained_event.case` itself,
frame N built as the long-run bench builds it (seed N). Its electrons come from
the case's `dose 0.0191` line on the plain sensor, so each is a point with an
energy uniform in 150 to 450 ADU shared bilinearly over at most four pixels.
They are not tracks of the track model. The second is the flood generator of
the track model (`flood_frame`, Poisson count), the same frames as the
touching-track study, with the offset table loaded from the pedestals. Case
frames keep the electrons they place for this purpose (`CaseFrame::electrons`,
3910bb7).

## 1 Runs

Every figure below was made at commit 6f3b1c6 on 2026-12-24 with 2 threads.
`make accounting` in `model/studies` runs the sixteen runs and writes their
full reports to `electron_accounting.txt` beside this file (about 10 minutes).
Since the fix of section 4 the model rounds the common mode down by default,
and the runs without the fix name `--round-down-common-mode off`. The sixteen
runs were repeated so at commit f21b576 from a fresh clone (the reports in
`electron_accounting.txt` are those), and every figure equals that of 6f3b1c6;
only the command lines differ.

```
make -C model/studies accounting BUILD=$PWD/build/studies
accounting case ../../tests/cases/sustained_event.case 0 100 [switches] --jobs 2   # frames 0 to 99, seeds 0 to 99
accounting flood 1000000 100 [switches] --jobs 2                                  # seeds 1,000,000 to 1,000,099
accounting flood 1000000 20 [switches] --jobs 2                                   # the touching study's 20 seeds
```

The switches are register values (`--threshold`, `--hit-level`), the model's
switch `--round-down-common-mode on|off` (on by default since f21b576), and two
side computations:
`--common-mode signal-free` forms each stripe row's common mode only from
pixels that hold no true signal, and `--k true` replaces k by m. Every run
ended with its checks passed, for example:

    accounting: every electron has one outcome and the events equal the model's, 100 frames

## 2 Outcomes

The following table gives the outcomes over 100 frames for the sustained case
as it stands, for the track model at the register reset values (THRESHOLD and
HIT_LEVEL 20) and for the track model with the fix of section 4.

| Outcome                                                   | Sustained case        | Track model, reset    | Track model, fixed    |
|-----------------------------------------------------------|----------------------:|----------------------:|----------------------:|
| counted, alone in its blob, k = 1                         | 1,358,756  67.843%    | 1,058,466  52.916%    | 984,778  49.232%      |
| counted, alone in its blob, k > 1                         | 0                     | 23,078  1.154%        | 33,224  1.661%        |
| counted, blob of m > 1, k = m                             | 173,470  8.661%       | 584,489  29.220%      | 682,162  34.103%      |
| counted, blob of m > 1, k > m                             | 0                     | 37,930  1.896%        | 75,320  3.765%        |
| counted, blob of m > 1, k < m                             | 266,526  13.308%      | 188,441  9.421%       | 146,961  7.347%       |
| not counted, blob of m > 1, k < m                         | 204,048  10.188%      | 107,505  5.374%       | 77,631  3.881%        |
| not counted, oversized blob (marker word 7)               | 0                     | 0                     | 0                     |
| not counted, under half its signal in one blob            | 0                     | 51  0.003%            | 24  0.001%            |
| not counted, no pixel over threshold, own peak below it   | 0                     | 295  0.015%           | 168  0.008%           |
| not counted, no pixel over threshold, own peak above it   | 0                     | 34  0.002%            | 21  0.001%            |
| not counted, no signal in the frame                       | 0                     | 0                     | 0                     |
| placed                                                    | 2,002,800             | 2,000,289             | 2,000,289             |

The events of the same runs are given below. The sustained case reproduces the
17,990.1 events a frame of its 24-frame bench run exactly on frames 0 to 23,
and gives 17,987.5 over 100 frames.

| Events                                           | Sustained case | Track model, reset | Track model, fixed |
|--------------------------------------------------|---------------:|-------------------:|-------------------:|
| counted electrons                                | 1,798,752      | 1,892,404          | 1,922,445          |
| k above m                                        | 0              | 37,922             | 61,550             |
| blobs without an electron, some true signal      | 0              | 52                 | 14                 |
| blobs without an electron, no true signal        | 0              | 0                  | 84                 |
| events (sum of k, equal to the model's)          | 1,798,752      | 1,930,378          | 1,984,093          |
| events a frame                                   | 17,987.5       | 19,303.8           | 19,840.9           |
| events per placed electron                       | 0.8981         | 0.9650             | 0.9919             |

No electron is lost to an overflow, to a track that leaves the frame or to a
stripe edge. The track generator drops charge outside the sensor before the
study sees it, and no track was left without charge inside. The labeling joins
blobs across stripe edges as 8-connectivity demands, so no electron is split or
joined by an edge or seam, and blobs over an edge get k right as often as the
others (68.2% of multi-electron blobs against 67.2% elsewhere on the track
model, 28.7% against 29.9% in the sustained case). Electrons whose own deposit
stays below the threshold are 0.02% of the track model and none of the case.
A track broken by a pixel below the threshold (5,770 electrons with signal in
two blobs) keeps its count in the blob with its larger part, and its fragment
adds an event in 52 blobs that hold no electron of their own.

## 3 Comparison with the touching study and cause

The following table takes the touching study's figure to the sustained case
one change at a time. The first four rows use the touching study's 20
evaluation seeds and its measure, the sum of k over the electrons in blobs.

| Chain                                                                 | Sum of k per electron | Step    |
|-----------------------------------------------------------------------|----------------------:|--------:|
| touching study chain (threshold and hit level 15, common mode floored) | 0.9918               |         |
| model pipeline, 15 and 15, `--round-down-common-mode on`              | 0.9918                | 0.0000  |
| model pipeline, 15 and 15, common mode rounded to nearest (RTL)       | 0.9870                | −0.0048 |
| model pipeline, register reset values 20 and 20                       | 0.9655                | −0.0215 |
| sustained case, plain sensor electrons, 100 frames                    | 0.8981                | −0.0674 |

The second row reproduces the touching study's confusion table within a few
blobs a cell (196,946 against 196,960 single electrons read as one, 43 electrons
in no blob in both, 280,169 blobs against 280,176), so the two chains differ
only in the rounding of the common mode.

Most of the gap (0.067 of 0.094) lies in the sustained case's own electrons.
A point electron of 150 to 450 ADU covers at most four pixels, so its score
(S_I + COUNT_WEIGHT N / 4) averages 406 against 501 for a track, and a touching
pair averages 813, below K2 = 872. 63.9% of its pairs read as k = 1. The
count limits were tuned on track-model blobs, and the case places electrons of
another shape. With a true k the case counts every electron (1.0000), while the
signal-free common mode and threshold 15 each recover only 0.0022.

The rest (0.026) lies in the design and shows on the track model. The count
limits K2 to K7 and COUNT_WEIGHT were tuned on the study chain, which uses
threshold and hit level 15 and a common mode rounded toward minus infinity.
The design resets THRESHOLD and HIT_LEVEL to 20, which costs 0.022, and rounds
the common mode to nearest, which costs 0.005. Both lower a blob's score
against the same limits, so more touching blobs read k too low (5.37% of
electrons at the reset values against 3.88% when both are undone). The common
mode also carries signal in busy rows, because track tails below the hit level
enter the mean. The following table gives how far the design's common mode
lies above the mean of the signal-free pixels on the track model.

| Stripe rows by pixels with 1 ADU or more of signal | 0-9   | 10-19 | 20-39 | 40+   | all   |
|-----------------------------------------------------|------:|------:|------:|------:|------:|
| hit level 20, ADU                                   | 0.205 | 0.423 | 0.709 | 1.224 | 0.567 |
| hit level 15, ADU                                   | 0.148 | 0.299 | 0.498 | 0.869 | 0.400 |

The following table gives what each change closes over the 100 frames. A true
k leaves only the electrons outside every blob.

| Run (events per placed electron)          | Sustained case | Track model |
|-------------------------------------------|---------------:|------------:|
| as built                                  | 0.8981         | 0.9650      |
| common mode of the signal-free pixels     | 0.9003         | 0.9701      |
| common mode rounded down                  | 0.8993         | 0.9689      |
| threshold 15 (case: hit level 150 kept)   | 0.9003         |             |
| threshold and hit level 15                |                | 0.9870      |
| 15 and 15, signal-free common mode        |                | 0.9915      |
| 15 and 15, neighbours of hits out of the mean |            | 0.9909      |
| 15 and 15, common mode rounded down       |                | 0.9919      |
| true k                                    | 1.0000         | 0.9998      |

## 4 Fix

The fix makes the design's chain the one the count limits were tuned on.

1. Correction unit (`rtl/stripe/stripe_correction.sv`): the common mode
   becomes cm = (S · R[n]) >>> 16, the 36-bit product shifted without the
   rounding constant, so `12'(product >>> 16)` replaces
   `12'((product + 36'sd32768) >>> 16)`. The model gives it with
   `CorrectionSettings::round_down_common_mode` (4cffbd3, on by default since
   the RTL took the change at 043ca37). It removes the rounding adder.
2. Register reset values: THRESHOLD and HIT_LEVEL reset to 15 (12'h00F). They
   are the parameters DEFAULT_THRESHOLD and DEFAULT_HIT_LEVEL of `mac_core` and
   `register_file`, which lie in the locked shell, so until the shell is
   reopened the host writes 15 to both registers after every reset. The
   model's constants of the same names follow the RTL.

With both, the track model counts 0.9919 of its electrons at the rated dose
over the same 100 frames (19,840.9 events a frame, 9.93 M/s at 500.35 frames/s,
79.4 MB/s of event words), against 0.9650 as built. The first alone gives
0.9689. The remaining 0.8% is the k estimate of touching tracks, whose summed
intensities overlap, and no change of correction or threshold removes it. The
sustained case gains little from the fix (0.8993 with the first part), because
its shortfall belongs to its electron model, and its rate check keeps failing
until it places track-model electrons or sets ESTIMATOR limits for its own
electrons. The RTL was not changed.

Keeping pixels next to a hit, in the same row or the row above, out of the
mean was also tried (0.9909 at 15 and 15). It needs a row of hit flags and
gains less than the rounding, so it is not proposed.

## 5 Checks seen to fail

The two sums were each broken once on frames 0 and 1 of the sustained case.
`--plant electron` drops the outcome of one electron and `--plant event` adds
one event to a single-electron blob. Both runs exited with status 1:

    FAIL frame 0: outcomes sum to 20027, placed 20028
    FAIL frame 0: counted 17967 + excess 0 + blobs without an electron 0 = 17967, events 17968
    FAIL frame 0: counted 17968 + excess 0 + blobs without an electron 0 = 17968, events 17969
    FAIL frame 0: events 17969, model 17968

The model tests of `CaseFrame::electrons` and of the rounding switch failed
once on a planted fault each (deposits recorded at 0.9 of their signal, tracks
not recorded, the switch ignored) and pass as committed: 66 passed, 0 failed.

## 6 Not checked

- Head accuracy with the common mode rounded down. The accuracy figure was
  measured on the study chain, which already rounds down, but the RTL's
  rounding was not run through the isolated-track study.
- Retuning K2 to K7 and COUNT_WEIGHT for threshold 20, the other way to make
  the chain and the limits agree. It also needs the locked shell's parameters.
- The sustained case with track-model electrons (`sensor tracks`) through the
  RTL, and any dose other than the rated one.
- Shot noise and the common mode of the plain sensor beyond the case's own
  settings (noise 3, no column or row spread, offsets 0, hit level 150).
