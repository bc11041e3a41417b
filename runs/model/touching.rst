Touching-track study
====================

Flood frames at the rated dose (0.0191 electrons per pixel, 20,000 per frame)
were corrected, labeled and estimated with the reset values. The multiplicity
limits and the count weight were chosen on tuning frames and measured on
evaluation frames. Run on 2026-12-21.

Commands
--------

The following commands were run from ``model/studies`` after ``make all``.

::

    ../../build/estimator/touching tune 1 8                          # tuning seeds
    ../../build/estimator/touching evaluate 1000000 1000019 DATE     # evaluation seeds

Their outputs are ``touching_tuning.txt`` and ``touching_evaluation.rst`` beside
this record.

Tuning
------

The tuning program sets the six limits one after the other, each to the best
split of the blobs left above the previous limit, for count weights from 0 to
255 in steps of 5. The share of blobs with the right k rose from 89.2% with no
count weight to a flat maximum of 90.3% near 165, which was kept.

Result
------

On 20 evaluation frames (399,478 electrons, 280,176 blobs) 90.24% of blobs get
k equal to their true electron count, and the sum of k is 0.9918 of the
electrons in blobs. The following lines are from the evaluation report.

::

    True   k=1       k=2       k=3       k=4       k=5       k=6       k=7
    1      196960    6577      0         0         0         0         0
    2      7565      39595     3273      11        0         0         0
    3      3         4061      11100     1219      24        0         0

Single electrons read as two (3.2%) come from the Landau tail of the deposit,
and pairs read as one (15%) are pairs with small deposits. No limit removes
both, because the summed intensity of one and two electrons overlaps.

At the rated dose 27% of blobs (76,622) hold more than one electron, which is
more than the third of 2 x 2 clusters given in the design, because the tracks of
the model are up to 4 pixels long and widened by diffusion. 43 electrons
belonged to no blob.
