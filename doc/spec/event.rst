Event variant
=============

The event variant writes one 64-bit entry per event into a ring in the external
SRAM and streams the ring to the host in event packets. The SRAM absorbs dose
bursts that exceed the link for a short time.

Event ring
----------

An entry is one event word or one marker word, stored as two consecutive 36-bit
SRAM words (bits 63:32 in the first word's bits 31:0, bits 31:0 in the second's).
The ring occupies the whole SRAM, 2^20 entries, which is about 100 ms at the
rated 10 M events/s. Its write and read pointers are reset with sys_clk, so a sys
reset empties the ring.

A record of multiplicity k is expanded into k event words, each with the record's
position, intensity and frame number and the scan position of its frame in bits
15:0. Marker words are written with their timestamp, scan position and word 8
filled in.

Marker reserve
--------------

Records stop being accepted into the ring while fewer than 64 entries are free.
The reserve is kept for markers only, so a marker is always written whole. A
record that finds the ring at or below the reserve is dropped, its k events are
counted as variant drops of its frame, and the count goes into word 8 of that
frame's marker. A marker that finds fewer than nine free entries (possible only
when the link has stopped with several markers pending) is held, with its counts,
until nine entries are free. Records arriving meanwhile are dropped and counted
for their own frames.

The event sort and the stripe-to-sys FIFO keep the same kind of reserve for
their own markers (section `Event sort`_).

Link pacing
-----------

Event packets are read from the ring in order. At the rated dose, 10 M events/s
of 8 bytes are 84.6 MB/s on the wire with 1440-byte payloads, 68% of the link. The
link carries at most about 14.8 M events/s, so a burst above that rate fills the
ring, at 20 M events/s in about 0.2 s.

Scan position and timestamp
---------------------------

The scan-sync inputs (strobe, line and frame) are synchronized into sys_clk by
two-flop synchronizers and edge detection. The scan position is a 16-bit linear
probe index that counts strobes and is cleared by the scan frame input. The
timestamp is a 48-bit count of sys_clk ticks.

The stripe frame counter crosses into sys_clk as a Gray count. At each advance,
the control unit latches the timestamp and the scan position into a 16-entry
frame table indexed by the low 4 bits of the new frame number. The variant core
looks up each record's and marker's frame in the table, so records of a frame's
last rows that arrive after the next strobe still get their own frame's
position. An entry is overwritten 16 frames later (32 ms). A record spends at most a few
row times in the pipeline and the stripe-to-sys FIFO, so the entry it reads is
always its own frame's.
