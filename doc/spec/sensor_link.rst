Sensor link
===========

Lanes and columns
-----------------

The sensor sends 10-bit words over 16 LVDS lanes at 400 Mb/s, eight lanes and
one forwarded clock on each side. The forwarded clock runs at 200 MHz and data
is sent on both edges. Each word is sent most significant bit first. Every lane
of a side sends its words at the same time, so word boundaries are common to the
eight lanes at the sensor.

Lane l (0 to 7) of the left side carries columns 64l to 64l+63, and lane l of the
right side carries columns 512+64l to 512+64l+63. Pixel word w (0 to 63) of a
row carries column 64l+w (left) or 512+64l+w (right). Stripe s therefore takes
side lanes 2s and 2s+1 (left, s < 4) or 2(s-4) and 2(s-4)+1 (right).

Pixel words carry values 4 to 1019. The sensor clips its output to this range,
so the codes 0x000 to 0x003 and 0x3FC to 0x3FF appear only in the row overhead.

Row format
----------

One row time is 78 word times (1.95 us). Every lane sends the same 14 overhead
words, followed by its 64 pixel words. The following table gives the row format.

======  ======================  ===================================================
Word    Value                   Meaning
======  ======================  ===================================================
0       0x3FF                   sync, first word
1       0x000                   sync, second word
2       0x000                   sync, third word
3       0x0F0 or 0x30F          code: 0x0F0 starts a pixel row, 0x30F is a frame sync
4       0x200 + row[9:5]        row number, high half
5       0x200 + row[4:0]        row number, low half
6-13    0x155                   training pattern
14-77   pixel                   pixel words 0 to 63
======  ======================  ===================================================

The 30-bit sequence of ten ones followed by twenty zeros appears only at the sync,
because twenty consecutive zeros need one whole word of 0x000, which no pixel
carries. The receiver finds the word boundary of each lane from this sequence.
The training pattern is a continuous 0101 bit stream, used to centre each lane's
input delay in its eye.

A frame sync row carries code 0x30F, row number 0 and the training pattern in
words 6 to 77. It carries no pixels.

Frame format
------------

A frame is one frame sync row followed by its pixel rows, 1025 row times in all
for a full frame (2.0 ms, 500.3 frames/s). Pixel rows carry their sensor row
number (0 to 1023) and are sent in increasing order. The receiver does not count
rows: a frame contains the pixel rows between its frame sync and the next, so
shortened test frames with any row numbers, for example rows 500 to 531, are
processed like full ones.

Receiver
--------

Each side is received by one IDDRX2F per lane, clocked by ECLKSYNCB at 200 MHz
and CLKDIVF dividing by 2 to the 100 MHz side clock (rx_left_clk or
rx_right_clk). IDDRX2F delivers four bits per side clock cycle, Q0 earliest. A
DELAYF on each lane sets the lane's input delay from a sys shadow register. The
receiver of each side then does the following.

1. Deserializes 4 bits per cycle into 10-bit words at each lane's own bit offset.
2. Finds the word boundary of each lane from the sync sequence, and declares the
   lane locked after three consecutive rows with the sync at the same offset.
3. Aligns the eight lanes on their sync words, so words of one row time leave
   together. Lane-to-lane skew of up to two word times is absorbed.
4. Checks that all eight lanes carry the same code and row number, and writes the
   pixel words into the side's four row buffers by column address.

A side is trained when every lane is locked and aligned. A side that loses
lock, or whose clock stops, drops out of training and is retrained from the
training pattern and syncs of the following rows.
