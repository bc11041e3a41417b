Head accuracy study
===================

The track model and its seed ranges were committed before any estimator code
(commit "Add the synthetic track model and its seed ranges, fixed before the
estimator is tuned") and have not changed since. The settings were chosen on
tuning seeds only, and the evaluation seeds were used once the estimator was
final. Run on 2026-12-21.

Commands
--------

The following commands were run from ``model/studies`` after ``make all``.

::

    ../../build/estimator/tune 20000                         # tuning seeds 1 to 20,000
    ../../build/estimator/accuracy 1000000 1099999 DATE      # evaluation seeds

Their outputs are ``accuracy_tuning.txt`` and ``accuracy_evaluation.rst`` beside
this record (``make reports`` writes the second).

Result
------

On 100,000 evaluation tracks 58.60% of heads lie within half a pixel of the true
entry point. The target of 90% is not met. The following lines are from the
evaluation report.

::

    100000      58601       58.60 %
    no blob                    0           0.00 %
    box or centroid mode       1424        1.42 %
    wrong end                  30707       30.71 %
    entry off the axis         1325        1.32 %
    error along the axis       7943        7.94 %

Wrong-end choices cause three quarters of the misses. Even with every one of
them turned into a hit the share would be 89.3%, below the target. Entries that
lie more than half a pixel from the axis through the centroid (1.3%) are out of
reach of any estimate on that axis.

Attempts
--------

The following table gives the versions that were measured on tuning seeds 1 to
20,000 with ``tune``.

=====================================================================  ==========
Estimator version                                                      Share
=====================================================================  ==========
third moment and axis variance from half-pixel bins, edge blend        53.85 %
moment terms in eighth-pixel steps, bins kept for the edge             58.90 %
profile mode narrowed to 8 x 8 pixels and 2,047 ADU for the hardware   58.90 %
=====================================================================  ==========

Other methods were tried in floating point on tuning seeds 1 to 40,000, with
programs under ``build/`` that are not part of the project. Taking the entry at
the extreme pixel of the profile instead of the moment distance gave at most
55.3%. A logistic combination of the third moment, the extent asymmetry, the
half-mass asymmetry and the brightest pixel chose the right end for 68.2% of
tracks, against 68.3% for the third moment alone. Shrinking the reach toward
the centroid when the third moment is weak lowered the share. None of these
reached the target, so the committed fit keeps the third moment for the end and
the axis variance with a small edge term for the reach.

Limit
-----

Over a track of a few pixels the deposit rise of the model (2.6 from entry to
end) is comparable with its clumping (gamma shape 8 per pixel of path), so the
lighter end is often not the entry end. Short tracks (0.5 to 1.5 pixels) reach
only 45% to 47%, because a wrong end there still moves the head by more than
half a pixel.

Unchecked
---------

An evaluation run of an earlier version (profile mode up to 4,095 ADU) finished
and its output was deleted unread when the profile mode was narrowed for the
hardware, and a touching-track evaluation of that version was stopped. Neither
influenced a setting.
