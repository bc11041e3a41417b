Correction
==========

Each stripe channel removes the column offsets and the row common mode from its
128 columns and thresholds the result. The common mode is the mean of the
row's offset-corrected pixels that are not hits, so a row can only be corrected
once all of it has arrived. The row is kept in a one-row delay while its common
mode is formed, and is corrected as it is read out into the labeler's pass.
Pixels on the stripe's hot-pixel list are background and stay out of the common
mode (section `Hot-pixel list`_).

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
                   whose pixel is not listed
n                  number of columns in H, 0 to 128
S                  sum of d over H
R[n]               (65536 + n / 2) / n, for n = 1 to 128
cm                 0 if n = 0, otherwise (S · R[n]) >>> 16, that is
                   floor(S · R[n] / 65536)
c                  d − cm
foreground         c ≥ max(threshold, 1), threshold (THRESHOLD) unsigned 12
                   bits, and the pixel not listed
intensity          min(c, 1023) for a foreground pixel
=================  ===========================================================

R[n] is formed by a 17-step restoring division once per row, which gives the
table value exactly, and S · R[n] by one 18 x 18 multiplier. cm lies between
−1024 and 1023, so c fits 12 bits.

The common mode is rounded down and no rounding constant is added to the
product. The count limits of the estimator's reset values were tuned on a
common mode rounded down, and rounding to nearest lowers the blob scores
against them (section `Electron count`_).

Timing
------

A row's pixels arrive in a burst of 128 cycles. Each is offset-corrected on
arrival, compared with the hot-pixel list, added to n and S when it is neither
a hit nor listed, and written into the delay. The common mode is ready 25
cycles after the last pixel of the burst, and the row's pass is then requested.
When the labeler takes the request, the delay is read, c is formed and the
foreground decision goes to the labeler at one column per cycle, 6 cycles after
the request is taken. A row is therefore corrected and labeled while the next
row arrives, and the last row of a frame needs no flush. A frame end is passed
on after the last row's request. Rows are taken only between frame_start and
frame_end, so rows that reach a channel after its reset and before the next
frame are ignored. The delay holds two rows, so a pass may start up to one row
time late without loss.

Memory
------

The tables and the delay are kept in two EBRs, so the arrival, the hot-pixel
walk and the pass never wait for one another. The following table gives their
organization.

=============  ============  ===================================================
Memory         Words x bits  Content
=============  ============  ===================================================
tables         1024 x 18     offset of column c in bits 9:0 of word c (bits
                             17:10 zero), word w of list half h at word
                             512 + 256h + w, words 128 to 511 unused
delay          256 x 12      d of column c in bits 10:0 and its listed flag in
                             bit 11, word c of row bank 0, word 128 + c of row
                             bank 1
=============  ============  ===================================================

Port B of the tables EBR takes its address from the ten column wires of the
stripe bus (column_address). It reads the offset of an arriving pixel in its
arrival cycle and takes the table writes, which the pipeline puts on the column
wires only in other cycles. Port A only reads, for the hot-pixel walk. Neither
port is gated by the channel reset. An arriving pixel's d and listed flag are
written into its row's bank three cycles after arrival. The pass reads the
delay word of each column one cycle before that column's output.

Table writes
------------

Offset and hot-pixel writes from the shell pass through one table hold in the
pipeline, shared by the eight channels, because the shell does not wait for the
stripe domain and port B is busy for the whole of a burst. The shell's request
register carries both kinds in the same bits (address in bits 28:18, data in
bits 17:0, the kind in bit 29), so the hold needs no multiplexer at its input.
The hold has two entries, late and early. The following table gives its steps.

=======  ============================================  =========================================
Step     Condition                                     Action
=======  ============================================  =========================================
load     a request arrives (offset_write or            late takes the request register, with the
         hot_pixel_write)                              stripe taken from address bits 10:8 of a
                                                       hot-pixel write or 9:7 of an offset write
move     late full, early empty or issuing             early takes late
issue    early full, the stripe bus carries neither a  the tables word of the write on
         pixel nor a frame_start                       column_address, its data on table_data,
                                                       table_write with table_stripe, no write
                                                       for a commit
=======  ============================================  =========================================

The tables word of an offset write is the column within the stripe, with bits
9:7 zero. The tables word of a list word is 512 + 256 · (1 − list_half) + w,
where w is HOT_PIXEL_ADDRESS[7:0]. Stripe s writes port B when table_write is
asserted and table_stripe is s.

Table writes reach the pipeline at least 145 sys_clk cycles (1.16 us, 104
stripe_clk cycles) apart, because each needs a register command of its own and
the frame parser holds the receive FIFO until the reply's FCS has been sent. A
write waits at most for one burst and the two cycles around it (131 cycles, 1.5
us), so at most two writes are held at once. The gap of at least 47 cycles after
a burst issues both, one a cycle.

The hold and the list state are not cleared by a reset, so a write that the
shell has reported done (status 2 in OFFSET_STATUS or HOT_PIXEL_STATUS) is
always applied. The late entry copies the request register in its arrival
cycle, because a stripe reset clears that register at the next edge. A write
that reached the pipeline in the cycles before a reset is applied too, although
the shell may report it cancelled (status 3). Writes are issued whenever the
stripe bus is free, also while the stripe domain is in reset, because the table
ports ignore the reset. The hold's flags, list_half and pending are 0 after
configuration.

Hot-pixel list
--------------

Each stripe has a list of up to 256 pixels that are never foreground and never
enter the common mode, meant for pixels that read high in every frame. A list is
kept in raster order in the tables EBR and is walked once a frame, in step with
the arriving pixels, with one compare a cycle. Every list has two halves. The
walk reads the active half while the host writes the other half (the shadow),
and one commit makes the shadow lists of all eight stripes active at the next
frame start.

List format
~~~~~~~~~~~

A list is the sequence of entries 0, 1, 2 and so on of a half, up to the first
end word or up to entry 255. The pixel entries must be in strictly increasing
raster order of the key 128 · row + column, where row is the sensor row (0 to
1023) and column the column within the stripe (0 to 127). The following table
gives the layout of a word, which is the layout of HOT_PIXEL_DATA.

===========  ===========  ======================================================
Bits 17:16   Word         Fields and effect
===========  ===========  ======================================================
1x           pixel entry  [16:7] row, [6:0] column within the stripe, that is
                          the key in [16:0], stored at the word named by
                          HOT_PIXEL_ADDRESS[7:0] in the stripe's shadow half
00           end word     [15:0] ignored, stored like an entry, ends the list
01           commit       [0] the half to make active, [15:1] and
                          HOT_PIXEL_ADDRESS ignored, not stored, requests the
                          swap of all eight stripes (section `List updates`_)
===========  ===========  ======================================================

Entry n of a list is stored at word a(n) of the half, not at word n, because
the walk steps its word address as a shift register. a(0) is 0, and a(n + 1) is
a(n) shifted left by one bit, with bit 0 set to the XOR of bits 7, 5, 4 and 3 of
a(n), inverted when bits 6:0 of a(n) are all 0. The sequence visits all 256
words and returns to 0 after a(255) = 0x80. The following table gives its first
words.

=========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
n          0     1     2     3     4     5     6     7     8     9     255
a(n)       0x00  0x01  0x02  0x04  0x08  0x11  0x23  0x47  0x8E  0x1C  0x80
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

An all-zero word is an end word, so every list is empty after configuration. A
list of 256 entries has no end word. The entry address has eight bits, so no
list can be longer, and words after an end word are never read.

Hot-pixel walk
~~~~~~~~~~~~~~

The walk keeps the index p of its head entry as the word address a(p + 1) of
the entry after it, and the head itself is held at port A's output, so no other
buffer is needed. In the cycle after frame_start, port A reads word a(0) of the
active half, which a swap at that frame_start has already made active. From
then on, each pixel that the unit takes is compared with the head in the cycle
after its arrival. When they match, the pixel is listed, port A reads the next
entry in the same cycle and the address steps, so the next pixel meets the next
entry. The following table gives the cycles of one pixel, counted from its
pixel_valid cycle.

=====  ====================================================================
Cycle  Step
=====  ====================================================================
0      pixel on the stripe bus, port B reads its offset
1      head compared with {row, column} of the pixel (18-bit equality, bit 17
       of the head must be 1), on a match port A reads entry p + 1 and the
       address steps
2      the next pixel meets the new head, the listed flag is registered
3      d and the listed flag are written into the delay
4      hit flag registered, cleared for a listed pixel, so n and S skip it
=====  ====================================================================

A match needs exactly one port A read, at most one pixel arrives a cycle and
port A has no other user, so the walk keeps up with any distribution of
entries. 128 listed pixels in one row of one stripe take 128 reads in the 128
cycles of the burst, and 256 pixels in one column take one read in each of 256
rows. Between bursts the walk does nothing.

The walk is defined exactly as follows, and the model follows it bit for bit.
W[0] to W[255] are the entries of the
half that is active at the frame's frame_start, entry n being word a(n).

1. At frame_start, p is 0.
2. Each pixel that the unit takes, in arrival order, has the key
   k = 128 · row + column. The pixel is listed when p ≤ 255, W[p][17] is 1 and
   W[p][16:0] equals k. Then p becomes p + 1. Otherwise the pixel is not listed
   and p is unchanged.
3. At frame_end the list flag of the stripe (list_open) is 1 when p ≤ 255 and
   W[p][17] is 1. It is 0 otherwise.

After entry 255 has matched, port A reads entry 0 again and a flag records that
p has passed 255. Entry 0 can never match again in the frame, because its key is
below every key still to come, so rule 2 holds. An entry whose key has already
passed stops the walk, and the rest of the list is not applied in that frame
(section `List errors`_).

The loop from port A's output through the compare to port A's clock enable and
the walk address is the unit's critical path. The compare is kept as nine LUTs
of two key bits each and two ANDs of four, held apart by keep attributes, three
LUT levels in all.

The unit registers list_open in every cycle. It settles three cycles after the
frame's last pixel, and the sequencer sends frame_end at least four cycles
after the last pixel (its drain, settle and sample steps), so the event sort
reads the final value.

Listed pixels
~~~~~~~~~~~~~

A listed pixel is background. It is left out of H, so it adds nothing to n or
S, its foreground flag to the labeler is 0 and its intensity is that of any
background pixel (0 in the model's corrected row). It therefore never makes a
blob, adds nothing to the moment sums and never counts an electron, however
high it reads. Its c is formed but not used.

A blob that crosses a listed pixel is measured without it, as if the pixel had
received no charge. With 8-connectivity the blob stays whole when its other
pixels pass around the listed one, but a track one pixel wide that crosses it
along a row or a column is split into two blobs. The pixel is set to zero signal
rather than replaced by a neighbour, because its reading carries no information
on the deposit. A replacement would invent charge, which would enter the
intensity and the moments and shift the head fit, and could join two tracks that
do not touch.

List updates
~~~~~~~~~~~~

The active half is named by list_half, one bit held in the pipeline for all
eight stripes and sent to the channels. A list word (entry or end word) is
written into the half that list_half does not name. A commit names in its bit 0
the half it makes active. The following table gives the state and how it
changes. The state is not changed by a reset.

=====================================  =============================================
Event                                  Effect
=====================================  =============================================
list word issued by the hold           stored in the shadow half of its stripe,
                                       pending cleared
commit issued, bit 0 names the shadow  pending set
half
commit issued, bit 0 names the active  no effect
half
frame_start with pending set           list_half toggles, pending cleared
offset write                           no effect on the list state
=====================================  =============================================

The hold issues nothing in a frame_start cycle, so a swap and a write never
meet. Because the commit passes through the hold behind the words written
before it, the lists are complete in the EBR when they become active. A frame
uses one list from its first row to its last.

A write between a commit and the swap clears pending, so a list is never
applied half rewritten. The new lists then wait for another commit. A repeated
commit, a retransmitted one and a delayed copy whose swap has already happened
all name the half that is now active and have no effect, so the command replay
cases of the host link cannot swap an old list back after one swap. Only a copy
delayed over two swaps would name the shadow half again, which the host link's
rule of one command at a time on a link that does not reorder excludes. A commit
with no list word written since the last swap is valid and makes the previous
lists active again. Every commit swaps all eight stripes, and the shadow half
holds the list of two swaps earlier, so the host writes the list of every
stripe (at least an end word) before each commit.

Marker bits
~~~~~~~~~~~

The event sort takes list_half and the OR of the eight list_open flags when it
registers frame_end. It keeps them with the frame's flags and first lost row in
its lane end memory, and sends them in bits 0 (list half) and 1 (a list not
finished) of marker word 6 (section `Frame marker`_). list_half changes only at
a frame_start, and frame_start follows frame_end by at least one cycle, so at
the frame's frame_end it names the half that the walk used for the whole frame.
A frame whose walk read the new half therefore reports the new half in its own
marker.

A dropped frame brings no pixel, and its frame_end follows its frame_start by
one cycle, before the walk has read its first entry. Its bit 1 is therefore
0, and bit 0 names the half active from its frame_start. A frame with no row
ends at least three cycles after its frame_start, when list_open already holds
the first entry's bit 17.

List errors
~~~~~~~~~~~

A list that the walk does not finish in a frame sets marker word 6 bit 1. One
bit serves all eight stripes, and the host finds the list at fault by checking
the order of the lists it wrote. The walk stops at an entry whose key has
passed, which happens for an entry that is not above its predecessor (unsorted
or repeated), and for an entry in a row that the frame did not bring. The rest
of the list is ignored for that frame and the walk starts again at the next
frame_start.

A list with an entry in row 10, used with frames of rows 500 to 529, is
therefore not applied from that entry on, and the bit is set in every such
frame. Lists must hold only rows that every frame brings, which the interface
document states as a limit of the host interface. Skipping passed entries would
need a magnitude compare in the one-cycle loop, about 10 COMB a unit, which the
logic budget does not leave. With that limit kept, a set bit in a frame that is
neither dropped nor partial means that a list is not in strictly increasing
order. A list cannot be too long, and every word value is defined, so no other
error exists.

Settings
--------

The following table gives the inputs and outputs of the correction besides the
stripe bus. The settings are static copies in stripe_clk, and the table-write
signals come from the table hold.

==================  ======  ====================================================
Signal              Bits    Meaning
==================  ======  ====================================================
threshold           12      THRESHOLD, unsigned
hit_level           12      HIT_LEVEL, two's complement
table_write         1       writes table_data into the tables word on
                            column_address, never in a pixel_valid or
                            frame_start cycle
table_stripe        3       stripe of the table write
table_data          18      tables word, an offset in bits 9:0 with bits 17:10
                            zero
list_half           1       active half, toggles only at a frame_start
list_open           1       output, the head entry not yet matched (p ≤ 255 and
                            W[p][17] = 1), registered every cycle
==================  ======  ====================================================

Offsets and lists are not cleared by a reset. After configuration every offset
is 0 and every list is empty.
