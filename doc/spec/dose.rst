Dose and sizes
==============

The rated dose is the customer's 20,000 electrons per frame. Every stripe
channel is sized for twice its share of that dose, so that Poisson peaks and
moderately concentrated patterns fit. The sizes below follow from the rated dose,
the row timing and the dose study of the model.

Rated dose
----------

A frame has 1024 x 1024 = 2^20 pixels, so 20,000 electrons per frame are 0.01907
electrons per pixel. A round 0.02 per pixel would give 20,972 electrons, so the
customer's figure is kept and 0.0191 is only its rounded value. The following
table gives the dose per unit of the design.

==================================  ============  =============
Quantity                            Rated         Twice rated
==================================  ============  =============
electrons per frame                 20,000        40,000
electrons per pixel                 0.0191        0.0381
electrons per stripe and frame      2,500         5,000
electrons per stripe row            2.44          4.88
electrons per second (500.3 fps)    10.0 M        20.0 M
==================================  ============  =============

Row timing
----------

One row time is 78 words of 10 bits at 400 Mb/s, 1.95 us, which is 175.5
stripe_clk cycles at 90 MHz. The stripe sequencer starts rows at least 175
cycles apart. The following table divides a row time of the minimum spacing,
with the executor window as measured in section `Executor`_. The other 15
cycles fill and drain the pass pipeline.

=================================================  ======
Part                                               Cycles
=================================================  ======
row time at the minimum spacing                    175
labeler pass, one column per step                  129
executor start cycles per row                      31
=================================================  ======

An entry may start in any of the 31 cycles, and the cycles it runs past them
are taken from the next row's window. The list walk and the estimator are not
bound to the window. They run during the whole row time.

Derived sizes
-------------

The following table gives the sizes of the stripe channel and the receiver
that depend on the dose or the row timing, and the basis of each. The study
figures are the largest seen in 10,000 frames at each dose.

=========================  ===================  ==================================================
Item                       Size                 Basis
=========================  ===================  ==================================================
labels per stripe          512 (9 bits)         at most 64 runs per row, study: 25 in use at
                                                the rated dose, 37 at twice
previous-row run list      64 runs              128 columns hold at most 64 runs
row buffers per side       4                    one written, one waiting up to one row time for
                                                the other side, one read by the pass, one
                                                covering pointer synchronization
moment record              252 bits, seven      N up to 1024 in 11 bits; I, x and y below 2^10,
                           36-bit words         so S_I < 2^20, S_Ix < 2^30, S_Ixx < 2^40
work queue (QUEUE_DEPTH)   128 entries          study, section `Work queue depth`_
pixel ring                 1024 entries         the blob pixel limit, study: largest ring
                                                distance 471 at the rated dose, short at
                                                twice (section `Limits`_)
list walk queue            16 blobs             study: 10 at the rated dose, 16 at twice
=========================  ===================  ==================================================

Dose study
----------

The study drives a row-level model of each stripe's labeler with flood frames
and records the work it is asked to do. The labeler model follows section
`Labeling`_. Its run lists, label roots fixed for a pass, completion candidates
and row tags are exact. Work entries are executed in queue order at the
executor costs of section `Executor`_ (window of 31 start cycles, EDGE 1 or 4,
MERGE 3, 7 or 8 + 2(k − 1), COMPLETION 4 or 6, FRAME_END 1, release 2). An entry
starts while start cycles are left, and its overrun shortens the next window.
The member walk of a merge pauses between members.

The list walk takes a closed blob when it is idle and fewer than four releases
are owed, frees the blob's labels and queues its release. It then needs 6
cycles per blob and 2 per pixel, and the estimator adds 24 cycles per blob. The
24 cycles are the estimator's measured time beyond one cycle per pixel when the
next start is offered after the last pixel (section `Estimator`_), which is how
the walk offers it. A closing completion that finds 16 blobs waiting, a blob
above 1,024 pixels, or a blob whose oldest pixel is already overwritten is
closed at 6 cycles and freed without a walk. The ring distance of a blob is the
number of ring writes from its first pixel to the end of its walk. A sweep after
a lost completion takes 4 cycles per label and 2 per root, in executor cycles
that no entry can use, and the next FRAME_END waits for it.

Frames are those of section `Track model`_. Each electron is a track taken from
a library of 100,000 tracks drawn once (seeds 900,000 to 900,099) and placed at
a uniform position by an integer shift, which keeps its sub-pixel entry and its
shape. The number of electrons per frame is Poisson with a mean of 20,000 or
40,000, and the sensor noise, offsets and common mode are the track model's.
Frames are corrected by the model's correction with the offset table from the
pedestals and a threshold and hit level of 15. Each dose runs as four
continuous streams of 2,500 frames, so backlog carries from frame to frame.
Frame seeds are 400,000 + i at the rated dose and 500,000 + i at twice.

The following table gives the results, from the run recorded in
``runs/model/dose_study.md``.

==========================================  ============  =============
Result                                      Rated         Twice rated
==========================================  ============  =============
frames                                      10,000        10,000
blobs per frame                             14,286        19,614
foreground pixels per stripe row            11.9          22.6
merges per stripe row                       0.077         0.289
completions per stripe row                  1.89          2.94
executor cycles used per row (of 31)        13.1          20.5
rows using all 31 start cycles              1.1%          13.4%
rows ending with work left                  0.38%         8.4%
largest work queue backlog                  14            24
largest labels in use                       25            37
largest ring distance (1024 entries)        471           1,095
largest list walk queue (16 entries)        10            16
work queue and label overflows              0             0
walk queue full losses                      0             0
frames with a ring overflow                 0             78
==========================================  ============  =============

Work queue depth
----------------

A MERGE or COMPLETION is lost only when it finds QUEUE_DEPTH entries waiting,
and the backlog is largest just after a row's entries have been queued. The
study therefore counts, for every stripe row, the backlog at that moment, 8.2 x
10^7 stripe rows per dose. A frame has 8 x 1025 stripe rows, so one loss in 10^8
frames is a stripe-row rate of 1.22 x 10^-12. The following table gives the
tail at the rated dose.

=======  ============  ==============
Backlog  Stripe rows   P(>= backlog)
=======  ============  ==============
9        14,693        2.24 x 10^-4
10       2,987         4.47 x 10^-5
11       558           8.28 x 10^-6
12       95            1.47 x 10^-6
13       23            3.05 x 10^-7
14       2             2.44 x 10^-8
=======  ============  ==============

A log-linear fit over backlogs of 9 to 13 reaches 1.22 x 10^-12 at 20.5
entries. At twice the rated dose the largest backlog in 10,000 frames is 24,
and a queue of 128 entries loses nothing. The same fit there, over backlogs of
12 to 20, reaches that rate at 32.0 entries.

A single lost completion makes the FRAME_END of its frame sweep 512 labels at
4 cycles each, plus 2 per root it closes. The sweep uses only executor cycles
that no entry can use, so it does not hold the queue. The following table gives
the largest backlog when one completion is lost at frame 20 of a 200-frame run,
and the overflows that follow.

=============  ============  ==============  =============================
QUEUE_DEPTH    Dose          Largest         Overflows in the next 180
                             backlog         frames
=============  ============  ==============  =============================
64             rated         13              0
64             twice rated   17              0
128            rated         13              0
128            twice rated   17              0
=============  ============  ==============  =============================

A lost completion therefore needs no more depth than normal operation.
QUEUE_DEPTH stays at 128, because the queue's EBR holds 512 entries and the
depth costs no memory.

Limits
------

A blob loses pixels to the ring when 1024 pixels are written in its stripe
between its first pixel and the end of its walk. The pixel ring of 1024 entries
is short at twice the rated dose. The study finds 79 such blobs in 78 of 10,000
frames there, with a largest ring distance of 1,095, and none at the rated dose,
where the largest distance is 471. The following table gives the same frames
with both ring sizes at twice the rated dose.

=============  =====================  ===========================
Ring entries   Largest ring distance  Frames with a ring overflow
=============  =====================  ===========================
1024           1,095                  78
2048           1,303                  0
=============  =====================  ===========================

A ring of 2048 entries (four EBR per channel) holds twice the rated dose. The
largest distance with it is 1,303, which leaves 36% of the ring.

The list walk queue reaches all 16 of its entries at twice the rated dose and
10 at the rated dose, and no blob is lost to it in either run. At twice the
rated dose it has no margin, which is too little to rely on beyond these
frames. The walk offers the estimator its next start only after the last
pixel, and an earlier offer would hide most of the 24 cycles. The executor is busy in 20.5 of its 31 start cycles per row at
twice the rated dose, and in 13.4% of rows it uses all 31.

The study does not model the estimator's acceptance of walked blobs beyond its
fixed 24 cycles per blob, the seam messages of fragments or the merge unit, or
blobs taller than 512 rows. It places every ring write of a row's pass before
the walk of that row time.

Electron count
--------------

At the rated dose about a quarter of the blobs hold more than one electron, so
the count of a frame is the sum of the estimator's multiplicity k. The count
limits of the ESTIMATOR reset values were tuned with THRESHOLD and HIT_LEVEL at
15 and a common mode rounded down, as in the studies' chain of section `Track
model`_. The correction therefore rounds the common mode down (section
`Correction`_). The registers reset to 20, so blob scores are lower than the
tuning saw and touching blobs read too low a k more often. The following table
gives the sum of k per placed electron on 100 flood frames of the track model
(seeds 1,000,000 to 1,000,099), from the electron accounting run (record
Electron accounting at the rated dose, sections 3 and 4).

===================================================  ====================
Settings                                             Events per electron
===================================================  ====================
THRESHOLD and HIT_LEVEL 20 (reset), cm to nearest    0.9650
20 (reset), cm rounded down                          0.9689
15, cm to nearest                                    0.9870
15, cm rounded down                                  0.9919
k equal to the true electron count                   0.9998
===================================================  ====================

The host should write 15 to THRESHOLD and HIT_LEVEL, because the reset values
are parameters of the locked shell. Rounding the common mode down recovers 0.4%
at the reset values and 0.5% at 15, and the remaining 0.8% is the spread of k
for touching tracks. Overflows, stripe edges and electrons whose deposit stays
below the threshold cost less than 0.03% of the electrons. The point electrons
of the plain sensor in the test cases are smaller than tracks, and at the rated
dose they count 0.898 events per electron with the same limits, and 0.899 with
the common mode rounded down.
