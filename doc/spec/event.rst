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
rated 10 M events/s. It has FRACTION_LINES x 512 entries, so a testbench that
reduces FRACTION_LINES gets a smaller ring. Its write and read pointers are reset with sys_clk, so a sys
reset empties the ring.

A record of multiplicity k is expanded into k event words, each with the record's
position, intensity and frame number and the scan position of its frame in bits
15:0. Marker words are written with their timestamp, scan position and word 8
filled in.

Marker reserve
--------------

A reserve of 64 ring entries is kept for markers. A record is written only
while more than 64 entries are free and is otherwise dropped. A marker is
written once nine entries are free, reserve included. Its nine entries are
allocated together, so a marker is always written whole and never cut. An entry
counts as free once both of its SRAM reads have been issued. The free count lags
the ring by one cycle, so it can only be too low.

A record takes at most seven entries, so at least 58 entries are free after the
last record written, enough for six markers. A marker therefore finds fewer than
nine free entries only when at least six markers have been written since the
last record and the reads have not freed room for another, for example when the
link has stopped for six frames or more with the ring full. Such a marker is
held until nine entries are free.

Words are handled in stream order. A record behind a marker that fits waits
until the marker has been written. A record behind a held marker is dropped.
The next marker's words wait until the held marker has been written, so the
intake stops at the next marker and the stripe-to-sys FIFO fills behind it,
where the event sort drops and counts further records (section `Event sort`_).

The events (sum of k) of dropped records are counted per frame in 16 bits,
saturating at 65,535. The count is closed when word 8 of the frame's marker is
taken, stays with that marker while it waits or is held, and is written into
word 8 as variant drops. Variant saturations read 0 in the event image. A
record dropped behind a held marker belongs to the next frame and is counted in
that frame's marker.

Link pacing
-----------

Event packets are read from the ring in order. At the rated dose, 10 M events/s
of 8 bytes are 84.6 MB/s on the wire with 1440-byte payloads, 68% of the link. The
link carries at most about 14.8 M events/s, so a burst above that rate fills the
ring, at 20 M events/s in about 0.2 s.

Packet output
-------------

The packet port is driven from a two-entry output stage, so packet_valid,
packet_data and packet_last come from flip-flops and packet_ready moves only
that stage. The serializer behind it sees only whether the stage's spare
register is free. A packet starts once the last byte of the one before has
left the stage, which keeps packet_length stable from the first byte of a
packet to its last. This adds one sys_clk cycle per packet, far less than the
preamble, headers and gap that the MAC adds to each packet on the wire.

Scan position and timestamp
---------------------------

The scan-sync inputs (strobe, line and frame) are synchronized into sys_clk by
two-flop synchronizers and edge detection. The scan position is a 16-bit linear
probe index that counts strobes and is cleared by the scan frame input. The
scan line count counts line strobes in the same way.

A pixel or line strobe whose rising edge is seen in the same sys_clk cycle as
the frame strobe's, or in the next cycle, belongs to the new scan frame and is
not counted. A generator may therefore raise the frame strobe together with
the strobe of its first probe or line. The two pins are synchronized by
separate flip-flops, so two edges that rise together can be resolved one cycle
apart in either order. A strobe that rises less than 7 ns after the frame
strobe, or at any time before it, is never counted in the new scan frame, and
a strobe that rises 17 ns or more after it is always counted, so the second
probe and line strobes of a scan frame must rise at least 17 ns after the
frame strobe.

The timestamp is a 48-bit count of sys_clk ticks.

The stripe frame counter crosses into sys_clk as a Gray count. At each advance,
the control unit latches the timestamp and the scan position into a 64-entry
frame table in block RAM, indexed by the low 6 bits of the new frame number and
tagged with bits 11:6. The variant core looks up each record's and marker's
frame in the table, so records of a frame's last rows that arrive after the
next strobe still get their own frame's position. A lookup of a frame whose
entry holds another frame returns zeros. An entry is overwritten 64 frame
starts later, and frames start at least two row times (3.9 us) apart, so a
lookup is in time when it comes within 63 frame starts of its frame's start.

The event sort writes a frame's marker by the start of the twelfth frame after
it once nine stripe-to-sys FIFO entries are free, and the frame's records
before it (section `Frames in flight`_). The variant core takes a FIFO word
every one or two cycles, with three exceptions:

- The event core writes a record of k events as 2k SRAM words, and reads and
  writes share the SRAM in runs of up to 16 requests, so a record of seven
  events can take 32 cycles. The FIFO's 32 entries then drain in at most about
  8.2 us.
- The event core holds a marker until nine ring entries are free (section
  `Marker reserve`_). The reads of the next event packet free them within one
  packet's time on the wire (12.05 us for a 1440-byte payload) and nine
  entries, about 13 us. A marker is held only after six markers in a row with
  no record written, so no record is written between it and the markers ahead
  of it.
- The counting core holds a marker until the previous marker packet has left.
  No fraction packet starts while a marker is collected or waits at the head of
  the FIFO, so a waiting marker packet follows at most one fraction packet
  (12.18 us), and each marker packet takes 1.23 us on the wire.

The FIFO holds at most three markers, and a held marker has no written record
ahead of it, so a marker reaches its lookup within about 16 us of entering the
FIFO, and a marker that the lag limit releases
while the FIFO is full enters it within about 16 us as well. Every lookup
therefore comes within twelve frame starts and about 32 us, nine more frame
starts, of its frame's start, well inside the 63 that the table covers.

Registers
---------

The core decodes the register window 0x0400 to 0x04FC and has no writable
register. Writes anywhere in the window are ignored, FRAMES_PER_FRACTION of the
counting image included, and words not in the table read 0. Every access to the
window replies status 0. Read data follows one cycle after the read and gives
the value of the cycle in which the read reached the core. A counter changes in
the cycle after its event. DROPS and MALFORMED saturate at 0xFFFFFFFF and the
other counters wrap. After a sys reset every counter reads 0 and VARIANT_STATUS
reads 0x00010000. The following table gives the registers.

=======  ====================  ====  ==================================================
Address  Name                  Acc   Content
=======  ====================  ====  ==================================================
0x0404   VARIANT_STATUS        RO    same as variant_status
0x0418   DROPS                 RO    events dropped (sum of k of the records dropped
                                     at the reserve or behind a held marker)
0x0420   RECORDS               RO    records written into the ring
0x0424   ELECTRONS             RO    events written into the ring (sum of k)
0x042C   MARKERS               RO    markers sent, counted when the last byte of the
                                     packet that marker word 8 closes enters the
                                     output stage
0x0430   MALFORMED             RO    words ignored (k = 0, marker index above 8)
0x0434   CONFIGURATION         RO    [11:0] FRACTION_LINES, [15:12] SRAM_READ_LATENCY,
                                     [23:16] log2 of the ring entries, 0x00146800 in
                                     the full-size image
=======  ====================  ====  ==================================================

DROPS counts a drop when it happens. The variant drops total (LOSS_TOTALS index
13) is taken from word 8 of each marker as it leaves, where a frame's count
saturates at 65,535. The two agree once the markers of all dropped records have
been sent, provided no frame's count saturated.

The shell shows bits 15:0 of variant_status in STATUS bits 31:16. The following
table gives variant_status. Bits not listed are 0.

=====  ==================================================================
Bit    Meaning
=====  ==================================================================
0      ring not empty: an entry is being written or has not had both of
       its reads issued (words already in the packet buffer excluded),
       as it was one sys_clk cycle earlier than the other bits
1      64 or fewer ring entries free, so records are dropped
2      marker held for want of nine free entries, so records are dropped
5      read response out of step with SRAM_READ_LATENCY, held until reset
16     1, the event image (shown as VARIANT)
=====  ==================================================================
