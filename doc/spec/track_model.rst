Track model
===========

The model's synthetic tracks stand in for 300 keV electrons in a thin silicon
sensor. They are used to tune the head estimator and to measure its accuracy
and its multiplicity. The generator is ``model/src/tracks.cpp``. It draws every
random value from its own xoshiro256** generator seeded through splitmix64, so a
seed gives the same frame on every host.

Coordinates
-----------

Sensor coordinates are in pixels. Pixel (c, r) covers columns c to c+1 and rows
r to r+1, so its centre is (c + 0.5, r + 0.5). A record's x and y (unsigned 10.2)
name a quarter-pixel cell, and the cell's centre ((x + 0.5)/4, (y + 0.5)/4) is
the position that the studies score.

Track physics
-------------

An electron enters at a point drawn uniformly in its pixel and travels a path of
projected length L in a random direction. The path is divided into steps of at
most 1/32 pixel. Along the path the energy deposit per unit length rises as the
electron slows, following

    g(s) = (1 - f s / L)^(-1/2)

where s is the distance from the entry, so the deposit at the track end is 2.6
times that at the entry for f = 0.85. Each step deposits g(s) ds times a gamma
variate of unit mean with shape 8 ds, which clumps the deposit as delta rays do.
After each step the direction turns by a normal angle of standard deviation
0.15 g(s) sqrt(ds) radians, so the path wanders more toward its end.

The total deposit E of a track is

    E = 300 ADU x (0.6 + 0.2 L) x (1 + 0.12 lambda)

where lambda follows the Moyal approximation of the Landau distribution
(lambda = -ln z^2 with z standard normal), limited to -3 to 12. The step deposits
are scaled to add up to E.

Every step's charge spreads laterally as a two-dimensional Gaussian of 0.30
pixel standard deviation per axis and is integrated exactly over each pixel
within four standard deviations. Charge that falls outside the 1024 x 1024
sensor is lost.

The following table gives the track parameters.

==================  ================  =============================================
Parameter           Value             Meaning
==================  ================  =============================================
L                   0.5 to 4.0 px     projected path length, uniform
direction           0 to 2 pi         uniform
step                1/32 px           largest path step
f                   0.85              deposit rise along the path
clump shape         8 per px          gamma shape of the step deposit
scatter             0.15 rad/sqrt px  direction change at the entry
E scale             300 ADU           most probable deposit at L = 2
E base, E slope     0.6, 0.2 per px   length dependence of E
Landau width        0.12              relative width of the Moyal term
lambda limits       -3 to 12
diffusion           0.30 px           lateral charge spread per axis
==================  ================  =============================================

Sensor and noise
----------------

The raw value of a pixel is the sum of the dark level, its column offset, its
row's common mode, its signal and its read noise, rounded to an integer and
clipped to 4 to 1019 as the link carries it. The signal of a pixel is the sum of
the deposits of every track in it. Shot noise is applied by drawing a Poisson
number of carriers at 25 carriers per ADU. Column offsets are fixed for the
sensor (calibration seed 1), and the common mode is drawn for each row of each
frame. A Poisson draw uses the product of uniforms below a mean of 64 and a
rounded normal approximation above it.

The following table gives the sensor parameters.

==================  ================  =============================================
Parameter           Value             Meaning
==================  ================  =============================================
dark level          100 ADU
column offset       10 ADU rms        fixed per column
row common mode     4 ADU rms         per row and frame
read noise          3 ADU rms         per pixel and frame
carriers            25 per ADU        Poisson shot noise on the signal
clip                4 to 1019         link range
==================  ================  =============================================

Generators
----------

The isolated-track generator places one track in a window of 128 columns by 32
rows that covers one stripe. The stripe and the first row of the window are
drawn uniformly, and the entry point is drawn uniformly at least 16 columns and
10 rows inside the window, so no charge reaches its border.

The flood generator fills the full sensor for a dose d in electrons per pixel per
frame. The number of electrons is Poisson with mean d x 2^20, and each entry
point is uniform over the sensor. The rated dose of 20,000 electrons per frame is
d = 0.0191.

Both generators return the raw pixels, and for every track its entry point,
direction, length, deposited energy and noiseless signal per pixel.

Seeds
-----

Every study names its seeds. Seeds 1 to 999,999 are used for tuning and seeds
1,000,000 to 1,999,999 for evaluation. No evaluation seed is used while the
estimator or its settings are chosen. The isolated and flood generators and the
column offsets mix their own constant into the seed, so equal seeds give
unrelated frames.

Study chain
-----------

The studies correct a frame the way the stripe channel does, with the rules
below, and label it with 8-connectivity.

1. The column offset table holds each column's dark level plus offset, rounded
   to an integer, as a calibration would load it.
2. The corrected value is the raw value minus the column's table entry.
3. The row common mode is the mean of the corrected values of the row's 128
   stripe pixels that are below the hit level, rounded toward minus infinity.
4. A pixel is foreground when its corrected value minus the common mode is at
   least the threshold. Its intensity is that difference, limited to 1023.

The threshold and the hit level are both 15 ADU (five times the read noise) in
every study.

Truth and scoring
-----------------

An electron belongs to the blob that receives the largest part of its noiseless
signal, provided that part is at least half of its deposited energy. The true
multiplicity of a blob is the number of electrons that belong to it.

A head estimate is a hit when the centre of its quarter-pixel cell lies within
0.5 pixel (Euclidean distance) of the true entry point. In the isolated-track
study every track counts, and a track that belongs to no blob is a miss.
