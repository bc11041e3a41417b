Correction
==========

Each stripe channel removes the column offsets and the row common mode from its
128 columns and thresholds the result. The common mode is the mean of the
row's offset-corrected pixels that are not hits, so a row can only be corrected
once all of it has arrived. The row is kept in a one-row delay while its common
mode is formed, and is corrected as it is read out into the labeler's pass.

Arithmetic
----------

For every row and every column c of the stripe, with raw the 10-bit pixel and
offset[c] the 10-bit unsigned offset of the column, the following is computed.
Division is integer division rounded down, and >>> is an arithmetic shift.

=================  ===========================================================
Quantity           Definition
=================  ===========================================================
d                  raw − offset[c], signed, −1023 to 1023
H                  the columns with d < hit_level (HIT_LEVEL, signed 12 bits)
n                  number of columns in H, 0 to 128
S                  sum of d over H
R[n]               (65536 + n / 2) / n, for n = 1 to 128
cm                 0 if n = 0, otherwise (S · R[n] + 32768) >>> 16
c                  d − cm
foreground         c ≥ max(threshold, 1), threshold (THRESHOLD) unsigned 12 bits
intensity          min(c, 1023) for a foreground pixel
=================  ===========================================================

R[n] is formed by a 17-step restoring division once per row, which gives the
table value exactly, and S · R[n] by one 18 x 18 multiplier. cm lies between
−1023 and 1023, so c fits 12 bits.

Timing
------

A row's pixels arrive in a burst of 128 cycles. Each is offset-corrected on
arrival, added to n and S when it is not a hit, and written into the delay. The
common mode is ready 25 cycles after the last pixel of the burst, and the row's
pass is then requested. When the labeler takes the request, the delay is read, c
is formed and the foreground decision goes to the labeler at one column per
cycle, 6 cycles after the request is taken. A row is therefore corrected and
labeled while the next row arrives, and the last row of a frame needs no flush.
A frame end is passed on after the last row's request. Rows are taken only
between frame_start and frame_end, so rows that reach a channel after its reset
and before the next frame are ignored. The delay holds two rows, so a pass may
start up to one row time late without loss.

Memory
------

The offsets and the delay are kept in two EBRs, each with one read and one
write port, so the arrival, the pass and the offset writes never wait for one
another. The following table gives their organization.

=============  ============  ===================================================
Memory         Words x bits  Content
=============  ============  ===================================================
offsets        128 x 10      offset of column c in word c
delay          256 x 11      d of column c in word c of row bank 0, word
                             128 + c of row bank 1
=============  ============  ===================================================

An arriving pixel reads its own offset in its arrival cycle, and its d is
written into its row's bank three cycles later. The pass reads the delay word
of each column one cycle before that column's output. An offset write is
accepted on any cycle and applied at the next clock edge. Stripe s takes the
writes to columns 128s to 128s+127.

Both EBRs are used at 18 bits, 1024 words deep, so 896 words of the offset EBR
stay free for a later hot-pixel list of up to 256 pixels, one entry of 17 bits
(row and column) per word, in raster order. The offset read port is busy during
a burst but idle for about 40 cycles before the next one, so the entries of the
next row would be read there, one per cycle, into a 128 x 1 column mask in
distributed memory that the arriving row reads and clears. A row could then
hold up to 40 listed pixels.

Settings
--------

The following table gives the inputs of the correction, all static copies in
stripe_clk.

==================  ======  ====================================================
Input               Bits    Meaning
==================  ======  ====================================================
threshold           12      THRESHOLD, unsigned
hit_level           12      HIT_LEVEL, two's complement
offset_write        1       one-cycle pulse, writes offset_value to offset_column
offset_column       10      global column, 0 to 1023
offset_value        10      unsigned offset
==================  ======  ====================================================

Offsets are not cleared by a reset. After configuration they are 0.
