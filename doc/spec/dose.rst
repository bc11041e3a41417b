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
cycles apart. The following table divides a row time of the minimum spacing.

=================================================  ======
Part                                               Cycles
=================================================  ======
labeler pass, one column per cycle                 128
free after the pass                                47
executor start after the pass (last moment write)  6
executor stop before the next pass                 4
executor window                                    37
=================================================  ======

The list walk and the estimator are not bound to the window. They run during
the whole row time.

Derived sizes
-------------

The following table gives the sizes of the stripe channel and the receiver
that depend on the dose or the row timing, and the basis of each. The study
figures are the largest seen in 10,000 frames at each dose.

=========================  ===================  ==================================================
Item                       Size                 Basis
=========================  ===================  ==================================================
labels per stripe          512 (9 bits)         at most 64 runs per row, study: 23 in use at
                                                the rated dose, 34 at twice
previous-row run list      64 runs              128 columns hold at most 64 runs
row buffers per side       4                    one written, one waiting up to one row time for
                                                the other side, one read by the pass, one
                                                covering pointer synchronization
moment record              252 bits, seven      N up to 1024 in 11 bits; I, x and y below 2^10,
                           36-bit words         so S_I < 2^20, S_Ix < 2^30, S_Ixx < 2^40
work queue (QUEUE_DEPTH)   128 entries          study, section `Work queue depth`_
pixel ring                 1024 entries         the blob pixel limit, study: largest ring
                                                distance 449 at the rated dose
list walk queue            16 blobs             study: 10 at the rated dose, 14 at twice
=========================  ===================  ==================================================

Dose study
----------

The study drives a row-level model of each stripe's labeler with flood frames
and records the work it is asked to do. The labeler model follows section
`Labeling`_. Its run lists, label roots fixed for a pass, completion candidates
and row tags are exact. Work entries are executed in queue order in the 37-cycle
window at the executor costs of that section. An entry starts only when its
cycles fit the rest of the window, except that the member walk of a merge pauses
between members. A closed blob releases its labels at once and queues its
2-cycle label release. The list walk takes 2 cycles per pixel and 4 per blob, a
closing completion waits while 16 blobs wait for the walk, and the ring distance
of a blob is the number of ring writes from its first pixel to the end of its
walk.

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
executor cycles used per row (of 37)        11.0          17.0
rows ending with work left                  0.07%         1.5%
largest work queue backlog                  14            19
largest labels in use                       23            34
largest ring distance                       449           1288
largest list walk queue                     10            14
work queue and label overflows              0             0
frames with a ring overflow                 0             63
==========================================  ============  =============

Work queue depth
----------------

A MERGE or COMPLETION is lost only when it finds QUEUE_DEPTH entries waiting,
and the backlog is largest just after a row's entries have been queued. The
study therefore counts, for every stripe row, the backlog at that moment, 8.2 x
10^7 stripe rows per dose. A frame has 8 x 1025 stripe rows, so one loss in 10^8
frames is a stripe-row rate of 1.22 x 10^-12. A log-linear fit of the rated-dose
tail over backlogs of 8 to 13 reaches that rate at 20.1 entries. At twice the
rated dose the largest backlog in 10,000 frames is 19.

A single lost completion sets a larger bound. The FRAME_END of that frame then
sweeps for 1,024 cycles, about 28 windows, while new entries keep arriving. The
following table gives the largest backlog after one completion is lost at frame
20 of a 200-frame run, and the overflows that follow.

=============  ============  ==============  =============================
QUEUE_DEPTH    Dose          Largest         Overflows in the next 180
                             backlog         frames
=============  ============  ==============  =============================
64             rated         50              0
64             twice rated   64              4,894, every frame
128            rated         50              0
128            twice rated   103             0
=============  ============  ==============  =============================

At 64 entries one loss at twice the rated dose overflows the queue during the
sweep, which loses further completions and sweeps again in every frame after
it. QUEUE_DEPTH is therefore 128. The queue's EBR holds 512 entries, so the
depth costs no memory.

Limits
------

A blob loses pixels to the ring when 1024 pixels are written in its stripe
between its first pixel and the end of its walk. At twice the rated dose the
stripe writes 22.6 pixels per row, so a blob that stays open for about 45 rows
overflows. The study finds this in 63 of 10,000 frames at twice the rated dose,
with a largest ring distance of 1288, and in none at the rated dose, where the
largest distance is 449. A ring of 2048 entries (four EBR per channel) would be
needed for no loss at twice the rated dose.

The study does not model the estimator's acceptance of walked blobs, the seam
messages of fragments or the merge unit, and it places every write of a row's
pass before the walk of that row time.
