Estimator
=========

Every stripe channel and the seam unit contain one estimator core
(``estimator_core``). It takes a completed blob's moment record and then its
pixels, and emits one electron record with the head position, the summed
intensity and the multiplicity k. The result does not depend on the order of
the pixels, because every quantity taken from them is a sum. The bit-exact
definition is ``estimate_blob`` in the model, and the rules below restate it.

Operation
---------

The core is a pipeline of three stages, each holding one blob.

1. Setup takes the moment record, finds the blob's mode, multiplicity, centroid
   and principal axis, and passes them on after 23 cycles.
2. Pass takes one pixel per cycle, projects it onto the axis and adds it to the
   profile. It hands over 6 cycles after the last pixel.
3. Fit decides the entry end, places the entry point on the axis and presents the
   record after 16 cycles. It holds the record until it is taken.

The setup stage keeps the axis directions in one block RAM, read once per
blob, and shifts the folded axis pair on its two multipliers, as a product of
its high and low parts with 2^(13 - s). It compares the score with one limit per
cycle, and forms VARIANCE S_I on a multiplier that is idle at that point, so the
fit starts from the spread R as the pass hands over.

The pass stage takes the projection terms ((x - x0) mod 8) ux and
((y - y0) mod 8) uy from a second block RAM, one port for each axis, addressed
by the sector and the 3-bit offset. Its 1,024 entries of 13 bits are computed
from the direction table when the core is elaborated. The read starts as the
pixel is accepted, so the pass keeps its five stages.

A start is accepted whenever the setup stage is empty, which includes the time
in which the previous blob's pixels stream. A source that offers the next start
early therefore hides the setup time. The settings in force when a start is
accepted apply to that blob throughout.

The following table gives the throughput measured by the unit testbench on its
7,810 blobs (10.9 pixels each on average, no stalls) in run
``runs/estimator_core/area.md``.

==========================================  ==================  ==========================
Source behaviour                            Cycles per blob     Beyond one cycle per pixel
==========================================  ==================  ==========================
next start offered while pixels stream      27.3                16.4
next start offered after the last pixel     34.9                24.0
==========================================  ==================  ==========================

At twice the rated dose a stripe completes about 5,000 blobs in a frame of about
180,000 cycles, which these figures fill to 76% and 97%. A source that offers
the next start only after the last pixel therefore leaves little margin, and the
stripe channel should offer it early.

Ports
~~~~~

The following table gives the port list. Every signal is in stripe_clk, and
start, pixel and record transfers take place when valid and ready are both high.

====================  ======  =====  ===================================================
Signal                Dir     Width  Meaning
====================  ======  =====  ===================================================
stripe_clk            in      1
stripe_reset          in      1      synchronous, active high
estimator_settings    in      192    ESTIMATOR registers, word 0 in bits 31:0
start_valid           in      1
start_moments         in      252    moment record (section `Moment record`_)
start_frame           in      12     frame number, low 12 bits
start_ready           out     1      low while the setup stage is busy or in reset
pixel_valid           in      1      pixels of the blob whose start was taken last
pixel_x               in      10     sensor column
pixel_y               in      10     sensor row
pixel_intensity       in      10     corrected value
pixel_last            in      1      last pixel of the blob
pixel_ready           out     1      high while the pass stage waits for pixels
record_valid          out     1
record_data           out     64     electron record (section `Electron record`_)
record_ready          in      1
====================  ======  =====  ===================================================

Every blob must be followed by at least one pixel, and its pixels must be those
its moment record was built from. A reset empties all three stages, so blobs in
flight give no record, and no port is ready while reset is asserted.

Modes
-----

A blob is estimated in one of three modes. The profile mode applies when the
blob is not oversized, its summed intensity S_I is 1 to 2,047, its box is at
most 8 pixels wide and 8 pixels high, and its pixel count N is at least
MIN_PIXELS. The centroid mode applies when only the last condition fails, which
under the reset values includes single pixels and pairs. Every other blob,
including oversized blobs and merged blobs of many electrons, is in box mode.

The following table gives the head position of each mode.

===========  ===========================================================
Mode         Head position
===========  ===========================================================
profile      entry point on the principal axis, from the profile fit
centroid     intensity centroid
box          centre of the bounding box, 2 (x_min + x_max + 1) in 10.2
===========  ===========================================================

Arithmetic
----------

Every value below is an integer. floor() rounds toward minus infinity, and a
clamp limits a value to the range given.

Sums about the box corner
~~~~~~~~~~~~~~~~~~~~~~~~~

With x0 = x_min and y0 = y_min the sums about the box corner are

::

    Sx  = S_Ix  - x0 S_I                 Sy  = S_Iy  - y0 S_I
    Sxx = S_Ixx - x0 (S_Ix + Sx)         Syy = S_Iyy - y0 (S_Iy + Sy)
    Sxy = S_Ixy - x0 S_Iy - y0 Sx

In the centroid and profile modes Sx and Sy are below 2^14 and the second-order
sums below 2^17, so the core takes them modulo 2^15 and 2^18 from the low bits of
the moment record. The centroid from the corner is unsigned 3.6 pixels,
cx = floor(64 Sx / S_I) and cy = floor(64 Sy / S_I).

Principal axis
~~~~~~~~~~~~~~

The axis angle is half of atan2(b, a), where

::

    a = S_I (Sxx - Syy) - (Sx - Sy)(Sx + Sy)
    b = 2 (S_I Sxy - Sx Sy)

are S_I^2 times the difference of the central second moments and twice their
covariance. The pair is first folded into the first quadrant as the following
table gives.

===================  ==============  ======
Condition            Folded pair     Base
===================  ==============  ======
b >= 0, a >= 0       (a, b)          0
b >= 0, a < 0        (b, -a)         16
b < 0, a <= 0        (-a, -b)        32
b < 0, a > 0         (-b, a)         48
===================  ==============  ======

When the second member of the folded pair exceeds the first, the two are swapped
and the blob is mirrored. Both are then shifted right by max(0, L - 16), where L
is the bit length of the larger. The step is the number of j from 1 to 7 for
which smaller x 2^16 >= larger x T_j, with T_j = round(2^16 tan(j pi / 32)), and
the sector is base + step, or base + 15 - step when mirrored. The axis direction
of sector s is

    (ux, uy) = (round(256 cos t), round(256 sin t)),  t = (s + 0.5) pi / 64

so the axis is found to within 1.4 degrees. A round blob (a = b = 0) takes
sector 7.

Profile
~~~~~~~

The centroid's position along the axis gives the offset
t0 = -floor((cx ux + cy uy) / 64). Each pixel then contributes with

::

    t    = ((x - x0) mod 8) ux + ((y - y0) mod 8) uy + t0      1/256 pixel
    bin  = clamp(floor(t / 128) + 8, 0, 15)                    half-pixel bins
    c    = 2 clamp(floor(t / 32), -32, 31) + 1                 1/16 pixel, odd
    P[bin] += I,   S2 += I c^2,   S3 += I c^3

where P holds 12 bits per bin, S2 24 bits and S3 31 bits, each modulo its size.
The moment sums use eighth-pixel steps because half-pixel bins lose the sign of
the third moment on short tracks.

Entry point
~~~~~~~~~~~

Energy deposition rises toward the end of a track, so the entry is at the end
with the lighter tail. The entry lies toward low t when S3 <= 0 and toward high
t otherwise. Its distance from the centroid is built in 1/16 pixel.

1. The axis spread is R = max(S2 - VARIANCE S_I, 0) and L = GAIN floor(R / 256).
   The moment distance d is the largest integer from 0 to 63 with
   d^2 S_I <= 16 L, which is about sqrt(GAIN / 16) times the standard deviation
   along the axis once VARIANCE has removed the blur.
2. The edge distance e is 8 (8 - b) for the lowest bin b from 0 to 7 with
   P[b] >= EDGE_LEVEL when the entry is low, and 8 (b - 7) for the highest bin b
   from 8 to 15 with P[b] >= EDGE_LEVEL when it is high, or 0 when there is no
   such bin.
3. The reach is r = clamp(d + floor(EDGE_WEIGHT (e - d) / 16) + BIAS, 0, 127), and
   the signed reach is -r toward low t and +r toward high t. It is 0 in centroid
   mode.

The head in 1/256 pixel is

::

    hx = 256 x0 + 128 + 4 cx + floor(reach ux / 16)
    hy = 256 y0 + 128 + 4 cy + floor(reach uy / 16)

and the record holds clamp(floor(hx / 64), 0, 4095) and the same for hy. The term
128 moves from a pixel's corner to its centre, so a single pixel in centroid
mode reports its centre, 4 x + 2.

Intensity and multiplicity
~~~~~~~~~~~~~~~~~~~~~~~~~~

The record's intensity is min(S_I, 4095). The multiplicity is one plus the
number of the six limits K2 to K7 that the score reaches, where

    score = min(S_I + floor(COUNT_WEIGHT N / 4), 65535)

so k is 1 to 7. Oversized blobs use the sums of their first 1,024 pixels.

Registers
---------

The estimator settings are the six ESTIMATOR registers. The following table
gives their fields. The reset values are those chosen on tuning seeds (section
`Track model`_).

=======  =======  ==============  ======  =============================================
Address  Bits     Field           Reset   Meaning
=======  =======  ==============  ======  =============================================
0x0048   15:0     K2              872     score limit for k of at least 2
0x0048   31:16    K3              1472    score limit for k of at least 3
0x004C   15:0     K4              2080
0x004C   31:16    K5              2632
0x0050   15:0     K6              3224
0x0050   31:16    K7              3888    score limit for k = 7
0x0054   7:0      COUNT_WEIGHT    165     score per pixel, in quarters of an ADU
0x0054   15:8     VARIANCE        33      blur removed from the axis spread, 1/256 px^2
0x0054   23:16    GAIN            69      16 times the square of the distance gain
0x0054   31:24    BIAS            0       reach offset, signed, 1/16 pixel
0x0058   4:0      EDGE_WEIGHT     2       weight of the edge distance, 1/16
0x0058   11:8     MIN_PIXELS      3       fewer pixels give the centroid mode
0x0058   23:16    EDGE_LEVEL      8       bin intensity that marks the profile edge
0x005C   31:0     none            0       not used by the estimator
=======  =======  ==============  ======  =============================================

The reset words are therefore 0x05C00368, 0x0A480820, 0x0F300C98, 0x004521A5,
0x00080302 and 0. Unlisted bits of 0x0058 are ignored. The limits need not
rise, because k counts every limit reached.

Accuracy
--------

The following table gives the results on evaluation seeds of the track model,
with the reset values, from the runs in ``runs/model/accuracy.rst`` and
``runs/model/touching.rst``.

===================================================  ==========  ==========
Quantity                                             Result      Target
===================================================  ==========  ==========
isolated tracks with the head within 0.5 pixel       58.60 %     90 %
blobs at the rated dose with k equal to the truth    90.24 %
sum of k over the true electrons in blobs            0.9918
===================================================  ==========  ==========

The head target is not met, and no method found reaches it on this track model.
Most misses (30.7% of tracks) put the head at the wrong end. Over a track of a
few pixels the deposit rise of the track model (2.6 from entry to end) is
comparable with its clumping (gamma shape 8 per pixel), so the lighter end is
often the exit. The following table gives the limits measured on tuning seeds 1 to 100,000
in the run ``runs/model/accuracy_attempts.rst``.

===========================================================  ==========
Quantity                                                     Share
===========================================================  ==========
right end, third moment                                      67.9 %
right end, maximum-likelihood fit of the track model         69.5 %
head within 0.5 pixel with the true end given                83.7 %
upper bound, every step's deposit known                      86.9 %
upper bound, deposits and the direction per pixel of path    89.6 %
===========================================================  ==========

A fit of the track model's own physics finds the end no better than the third
moment. An estimator that knew the deposit of every 1/32-pixel step and the
track's direction once per pixel of path would still fall short of 90%, while
the sensor samples the track at one pixel and spreads its charge by 0.30 px. The
estimator is therefore kept as it is.
