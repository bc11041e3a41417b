Counting variant
================

The counting variant core adds every electron record to a 2048 x 2048 fraction
of 9-bit counts held in the external SRAM, and sends each finished fraction and
every frame marker to the host. The SRAM holds two fraction banks. One bank
accumulates while the other is read, sent and cleared by the sweep. The core runs
in sys_clk behind the shell port list of the interface document.

Fractions and banks
-------------------

A fraction is FRAMES_PER_FRACTION consecutive frames (25 after reset, 50 ms at
500 frames/s). Frames are counted by their markers, so a dropped frame counts
like any other. The swap falls at a frame end, which is the moment the core has
taken word 8 of a frame's marker and every increment of that frame has been
written (its write has been accepted by the SRAM controller). At the frame end
that completes a fraction, the accumulating bank becomes the sweep bank and the
other bank starts the next fraction.

The swap needs the other bank swept and cleared, and the last packet of its
fraction sent. A swap that finds the sweep unfinished is held. The fraction then
goes on accumulating into the same bank, and the swap is tried again at every
following frame end. No record is lost by a held swap, but the fraction holds
more frames than set. SWAPS_HELD counts each held swap once. The sweep of a full
fraction takes about 40 ms of link time (section `SRAM load`_), so swaps are held
only when the link has been stopped for about 10 ms within one fraction, or when
FRAMES_PER_FRACTION is set below 21.

The fraction number, sent in every fraction packet, is the 32-bit frame number of
the fraction's first frame. A host finds the frames of fraction n between its
number and the next fraction's number, including fractions lengthened by a held
swap. A new FRAMES_PER_FRACTION value applies to the fraction in progress from the
next frame end on. A fraction that already holds as many frames as the new value
ends at that frame end. The value 0 acts as 1.

Record intake
-------------

The core takes one word from the stripe-to-sys FIFO at most every second cycle.
A word with intensity 0 is a marker word and every other word is a record. The
super-resolution position of a record is X = x[11:1] and Y = y[11:1], its SRAM
word is {bank, Y, X[10:2]} and its count is lane X[1:0] of that word.

A record is added when the core is accumulating and Y is inside the fraction.
Otherwise its k electrons are counted as variant drops of its frame. The
following table lists what happens to each kind of word. The first row that
matches a word applies.

========================================  ===========================================
Word                                      Action
========================================  ===========================================
record with k = 0                         ignored, counted in MALFORMED
record while the banks are being cleared  dropped, k counted as variant drops
record after the clear, in a frame that   dropped, k counted as variant drops
had begun before the clear ended
(section `Bank clear`_)
record with Y >= FRACTION_LINES           dropped, k counted as variant drops
marker word 0 to 7                        stored in the marker buffer
marker word 8                             stored, then the frame end (section `Frame
                                          markers`_)
marker word with index above 8            ignored, counted in MALFORMED
========================================  ===========================================

FRACTION_LINES is a build parameter (2048 in both images) that lets a testbench
run a fraction of a few lines. Records arrive in frame order with the marker
after the frame's last record, so a record belongs to the frame of the next
marker the core takes. When the stripe domain is reset alone, the records of the
interrupted frame are therefore counted with the next frame that has a marker.

Read-modify-write pipeline
--------------------------

Each record is a read-modify-write of one SRAM word. The SRAM controller accepts
one request per cycle while its ready is high and returns read data exactly
SRAM_READ_LATENCY (L, a build parameter from 2 to 15) cycles after the read was
accepted. The core relies on the controller executing requests in the order it
accepted them, so a read accepted after a write to the same word returns the
written data.

Every request leaves the core from a request register, which takes a new
request whenever it is empty or its request is accepted in that cycle. The
controller's ready depends on the direction of the presented request, so a
request chosen in the same cycle would put the controller's turnaround logic
between two parts of the core's table update. The register costs one cycle on
the read and none on the throughput.

Words in flight are kept in an in-flight table of eight entries, allocated and
retired in order. The addresses are also written into an 8 x 20 distributed
RAM in allocation order, and the write address of the oldest entry is read
from it. The following table gives an entry.

=============  ======  ===================================================================
Field          Bits    Content
=============  ======  ===================================================================
live           1       read issued, write not yet in the request register
address        20      word within the accumulating bank
increment      4 x 9   electrons to add to each lane, saturating at 511
data           36      read data
data valid     1       read data has arrived
sum            4 x 10  data + increment of each lane, registered
=============  ======  ===================================================================

A record that finds its word in the table is coalesced: its k is added to the
entry's increment for its lane, and no SRAM access is made. A record that misses
allocates a new entry and issues a read. Live addresses are unique, so at most
one entry hits.

A record is first taken into an intake register and compared from there, so the
compare does not share a cycle with the route from the record port. It moves on
only into an empty lookup register. No merge or allocation can then change the
table in the cycle of the compare, and until the lookup ends only a retirement
changes it, which clears the retired entry's hit. Beside the compare, every
entry adds k to its own increment of the record's lane. The hit entry's sum is
registered with the hits and held while the lookup waits, because only the
lookup's own merge can change it. The following table gives the cycles of a
record that misses, counted from its intake.

=========  ==========  ===============================================================
Cycle      Stage       Action
=========  ==========  ===============================================================
0          intake      word taken into the intake register
1          compare     address compared with every live entry, the hits and the
                       hit entry's sum registered into the lookup register
2          lookup      entry allocated and read granted into the request register
3          read        read presented to the controller, accepted at the end of
                       the cycle when ready
3 + L      capture     read data written into the entry
4 + L      sum         data + increment registered
5 + L      write       oldest entry's clamped sum on every lane granted into the
                       request register, entry retired at the grant
6 + L      write       write presented to the controller, held until accepted
=========  ==========  ===============================================================

With L = 5 the write is accepted 11 cycles after intake at the earliest. Responses
come back in request order, so the oldest live entry always has its data first
and writes leave in allocation order. Read data is routed by a tag that travels
with each read accepted by the controller through an L-stage delay line
(increment or sweep).

The sum is registered so that the write path is a multiplexer and a clamp. An
entry therefore presents its write only when its data has arrived and neither
its data nor its increment changed in the previous cycle. The following rules
are the only stalls and the only bypass of the pipeline.

#. A record that hits any entry waits while a write is presented. Only a hit on
   the writing entry needs the wait, because adding to it in that cycle would
   change data already granted into the request register. The wider rule keeps
   the head selection out of the coalescing path. When the entry it hit retires
   meanwhile, the record misses and issues a fresh read, which the controller
   executes after the write.
#. A record that misses waits while the table is full, while a write is
   presented or while the request register is held by a request the controller
   has not accepted.
#. Intake stops while the intake register is full and during a frame end. A
   marker word also waits while the marker buffer is busy or the lookup
   register is full, so a frame end never waits for a record that is itself
   waiting for a free entry.
#. Coalescing is the only bypass. No read data is forwarded from one entry to
   another.

A count saturates at 511. The electrons that do not fit are counted as variant
saturations of the record's frame. At the write the loss of each lane is data +
increment - 511 when that sum exceeds 511. An increment that would pass 511 while
coalescing is held at 511 and the excess is counted as well. The sum of counts
sent and saturations reported is therefore exactly the number of electrons added.
Losses reach the counters four cycles after their write or coalescing.

Arbitration
-----------

One request is granted into the request register per cycle, chosen by fixed
priority. The bank clear and the sweep take a slot only while the lookup
register is empty, which keeps the lookup's outcome out of their grants.

#. write of the oldest table entry
#. read of a record that missed
#. bank clear write
#. sweep clear write
#. sweep read

Increments come first, so records never wait behind the sweep. The sweep is held
back only while records arrive at the full intake rate, which uses every slot.
At the rated dose increments use 16% of the slots (section `SRAM load`_).

Sweep
-----

The sweep reads the words of its bank in address order, from 0 to
512 x FRACTION_LINES - 1, and writes 0 to each word after its read has been
accepted. Because the controller keeps order, the read returns the count before
the clear. A clear write is presented whenever a read has been accepted whose
word is not yet cleared, and a read only while the sweep buffer has room for its
data.

The sweep buffer is a block-RAM FIFO of 512 word pairs (1024 words). A word
occupies it from the acceptance of its read until its pair has been sent. The
link takes about 26 M words/s at most and the SRAM gives the sweep far more, so
the sweep runs at link pace.

The sweep is finished when its last clear has been accepted and the last packet
of its fraction has been sent.

Bank clear
----------

After every sys reset, including the one that ends configuration, the core
writes 0 to every word of both banks before it accumulates (2^21 writes, 16.8
ms). The request register leaves reset holding the first of these writes, so
the SRAM port carries a request in the first cycle after the reset ends. Records
taken meanwhile are dropped and counted. Markers pass and are sent as usual.
The bank clear steps the clear pointer of the sweep, which is free because no
sweep can start before the bank clear has ended.

A frame has begun once the core has taken any word of it since the last frame
end or the reset. Records, words with k = 0 and marker words all count. When the
clear ends before the frame in progress has begun, accumulation starts at
once in bank 0, and that frame is the first of the fraction. When the frame in
progress has begun, records of it may have been dropped, so accumulation starts
at its frame end instead and a frame is never counted in part. A word taken in
the last cycle of the clear counts as taken during it. The first fraction is
numbered by its first frame like every other.

CONTROL[0] is cleared by the same reset, so no frame starts during the clear
unless the host sets acquire within 16.8 ms of the reset. The first frame
acquired after the clear is therefore the first frame of the first fraction.
Frames whose records reach the core during the clear, including those of a
frame that was in the pipeline when a sys reset came, are dropped whole and
their electrons counted as variant drops.

Frame markers
-------------

The nine words of a marker are kept in a marker buffer. Words 0 and 3 to 7 are
held in a 16 x 36 distributed RAM written at the word's index, and words 1, 2
and 8, which the core fills at the frame end, in registers. While a marker is
collected, frame_table_frame carries its frame number, and the timestamp and
scan position are taken from the frame table at the frame end. The core takes
a marker only after the previous one has left, which bounds how late the
lookup comes (Event variant, Scan position and timestamp). At the frame end
the core fills word 1 with timestamp bits 35:0, word 2 with timestamp bits 47:36
and the scan position, and word 8 with its drops and saturations of the frame.
Both counts are in electrons and saturate at 65535. The per-frame counts then
restart from 0.

The frame end waits until the intake and lookup registers are empty, every entry
of the in-flight table has retired, no table write waits in the request register
and the last loss has reached the counters. A sweep request in the register does
not hold the frame end. The table has drained at most L + 3 cycles after word 8
was taken, not counting cycles in which the controller holds a request back, and
the frame end follows at most five cycles later. The bound is one cycle longer
than the read path alone because a read can wait in the request register while
word 8 is taken. The last write leaves the request register while the losses are
counted, so it adds no cycle to the frame end. Records of the next frame wait in
the stripe-to-sys FIFO meanwhile, so no increment of two frames is ever
coalesced into one write.

The marker is sent as one packet. The buffer is free again once its packet has
been sent. A marker word 0 that finds the buffer still sending waits in the FIFO.

Packets
-------

Packets go to the MAC as a byte stream with packet_length valid from the first
byte and held to the last. Bytes are presented on every cycle from the
first to the last (packet_valid stays high), because a fraction packet starts
only when all of its words are in the sweep buffer. At a packet boundary a
waiting marker packet goes before the next fraction packet, and no fraction
packet starts while a marker is collected or its first word waits at the head
of the stripe-to-sys FIFO. The test is registered with the fraction packet's
readiness, so a fraction packet can still start in the cycle in which a marker
word first reaches the head. Markers that wait for the link therefore leave one
after the other, with at most one fraction packet before the first of them. A
marker packet takes 154 byte times (1.23 us) on the wire and frames start at least 3.9 us
apart, so the markers keep up with the frames while a sweep runs, and the
fraction packets take the rest of the link. The following table
gives the packets of the counting image.

==========  ==============  =============  ===================================================
Type        Payload bytes   Header arg0    Header arg1
==========  ==============  =============  ===================================================
fraction    1456, last      fraction       first word offset in bits 31:8
            1168            number
marker      88              frame number   0
==========  ==============  =============  ===================================================

A fraction of 2^20 words is 3276 packets of 320 words and a last packet of 256
words. A reduced fraction ends with a shorter packet of its remaining words. Flag
bit 0 marks the last packet of a fraction. The sequence numbers of both types
start at 0 after every sys reset.

SRAM load
---------

The controller gives about 87 M accesses/s, 70% of one access per 8 ns cycle.
The following table gives the load at 20 fractions/s and the rated 20,000
electrons per frame.

=================================================  ============  ===============
Source                                             Accesses/s    Share of 87.5 M
=================================================  ============  ===============
increments, 10 M records/s, read and write         20.0 M        23%
sweep, 2^20 words x 20 fractions/s, read and       41.9 M        48%
clear
total, averaged over a fraction                    61.9 M        71%
total while the sweep runs at full link pace       72.6 M        83%
=================================================  ============  ===============

At full link pace one 1456-byte payload takes 1522 byte times on the wire
(12.18 us), so the sweep reads 320 words in 12.18 us, 26.3 M words/s and 52.6 M
accesses/s. A fraction then takes 39.9 ms of the 50 ms fraction period, and the
25 marker packets of a fraction add 0.03 ms. Coalescing only lowers the
increment load.

The pipeline takes at most one record every second cycle, 62.5 M records/s,
which is six times the rated rate.

Registers
---------

The core decodes the register window 0x0400 to 0x04FC. Read data follows one
cycle after the read. Loss counters saturate and activity counters wrap. All
registers are cleared by a sys reset. The following table gives the registers.

=======  ====================  ====  ==================================================
Address  Name                  Acc   Content
=======  ====================  ====  ==================================================
0x0400   FRAMES_PER_FRACTION   RW    [15:0] frames per fraction, 25 after reset
0x0404   VARIANT_STATUS        RO    same as variant_status
0x0408   FRACTION              RO    number of the fraction being accumulated; the
                                     last ended frame's number plus one until the
                                     fraction's first frame has ended, 0 before the
                                     first frame end after a reset
0x040C   SWEEP_FRACTION        RO    number of the fraction being sent
0x0410   FRACTIONS_SENT        RO    fractions whose last packet has been sent
0x0414   SWAPS_HELD            RO    swaps held for an unfinished sweep
0x0418   DROPS                 RO    electrons dropped
0x041C   SATURATIONS           RO    electrons lost to saturation
0x0420   RECORDS               RO    records added
0x0424   ELECTRONS             RO    electrons added (sum of k)
0x0428   COALESCED             RO    records coalesced into a word in flight
0x042C   MARKERS               RO    marker packets sent
0x0430   MALFORMED             RO    words ignored (k = 0, marker index above 8)
0x0434   CONFIGURATION         RO    [11:0] FRACTION_LINES, [15:12] SRAM_READ_LATENCY,
                                     [23:16] in-flight table entries
=======  ====================  ====  ==================================================

The shell shows bits 15:0 of variant_status in STATUS bits 31:16. The following
table gives variant_status, whose bits 31:6 are 0.

=====  ==================================================================
Bit    Meaning
=====  ==================================================================
0      banks being cleared
1      accumulating
2      sweep running
3      swap held
4      marker waiting for the link
5      read response out of step with SRAM_READ_LATENCY, held until reset
=====  ==================================================================

Reset
-----

A sys reset stops the core at once. Packets in progress are cut, records and
words in flight are lost, and the banks are cleared again afterwards. record_ready
and the SRAM request are low during the reset and may be asserted in the first
cycle after it. A reset of any other domain does not reset the core.
