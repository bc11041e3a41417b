=====================================================
Direct-Electron Camera Readout FPGA: Hot-Pixel List
=====================================================

This document is the design of the hot-pixel list of up to 256 pixels per
stripe that the requirements add to the correction units. It is not built in
release 1.0, whose correction, register map and frame markers are those of the
specification and the interface document. The design review of this document
found six faults (Design review, findings 21 to 26): the logic budget is missed
once the table queue in the pipeline is counted, the frame marker names the new
list half one frame late, a frame of fewer than 1,024 rows stops the walk at an
entry in a row it lacks, and three smaller faults around resets and delayed
host commands. They are to be fixed here before the RTL is written, and the
sections below will then replace the Correction section's memory paragraph and
the HOT_PIXEL rows of the register map.

Memory
------

The tables and the delay are kept in two EBRs, so the arrival, the hot-pixel
walk and the pass never wait for one another. The following table gives their
organization.

=============  ============  ===================================================
Memory         Words x bits  Content
=============  ============  ===================================================
tables         1024 x 18     offset of column c in bits 9:0 of word c (bits
                             17:10 zero), word i of list half h at word
                             512 + 256h + i, words 128 to 511 unused
delay          256 x 12      d of column c in bits 10:0 and its listed flag in
                             bit 11, word c of row bank 0, word 128 + c of row
                             bank 1
=============  ============  ===================================================

Port B of the tables EBR reads the offset of an arriving pixel in its arrival
cycle and takes the table writes, which the table queue issues only in other
cycles. Port A only reads, for the hot-pixel walk. An arriving pixel's d is
written into its row's bank three cycles after arrival. The pass reads the delay word of each
column one cycle before that column's output.

Table writes
------------

Offset and hot-pixel writes from the shell pass through one table queue in the
pipeline, shared by the eight channels, because the shell does not wait for the
stripe domain and port B is busy for the whole of a burst. The queue holds 16
writes in distributed RAM, in arrival order. It issues its oldest write in a
cycle in which the stripe bus carries neither a pixel nor a frame_start. It puts
the tables EBR word of the write on the column wires of the stripe bus
(column_address), its data on table_data and a pulse on the table_write bit of
the addressed channel. Stripe s takes the offset writes to columns 128s to 128s+127 and the
hot-pixel writes whose HOT_PIXEL_ADDRESS[10:8] is s.

Table writes reach the pipeline at least 65 sys_clk cycles (520 ns, 46
stripe_clk cycles) apart, because each needs a register command of its own and
the frame parser reads a command frame of at least 65 entries (64 bytes and the
terminator) at one entry a cycle. A write waits at most for one burst and the
two cycles around it (131 cycles, 1.5 us). At most three writes arrive during
one burst, and the gap of at least 47 cycles after it empties the queue, so the
queue never holds more than four.

The queue is not cleared by a reset, so a write that the shell has reported done
(status 2 in OFFSET_STATUS or HOT_PIXEL_STATUS) is always applied. A write
while stripe_reset is asserted is ignored, although the shell never sends one.
A write in the first cycle after the reset is queued like any other. Nothing is
issued while stripe_reset is asserted or in the first cycle after it, because
the channels leave reset one cycle after the pipeline. The queue's pointers and
the list state are 0 after configuration.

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

A list is the sequence of words 0, 1, 2 and so on of a half, up to the first end
word or up to word 255. The pixel entries must be in strictly increasing raster
order of the key 128 · row + column, where row is the sensor row (0 to 1023) and
column the column within the stripe (0 to 127). The following table gives the
layout of a word, which is the layout of HOT_PIXEL_DATA.

===========  ===========  ======================================================
Bits 17:16   Word         Fields and effect
===========  ===========  ======================================================
1x           pixel entry  [16:7] row, [6:0] column within the stripe, that is
                          the key in [16:0], stored at the word named by
                          HOT_PIXEL_ADDRESS[7:0] in the stripe's shadow half
00           end word     [15:0] ignored, stored like an entry, ends the list
01           commit       [15:0] and HOT_PIXEL_ADDRESS ignored, not stored,
                          requests the swap of all eight stripes (section
                          List updates)
===========  ===========  ======================================================

An all-zero word is an end word, so every list is empty after configuration. A
list of 256 entries has no end word. The entry address has eight bits, so no
list can be longer, and words after an end word are never read.

Hot-pixel walk
~~~~~~~~~~~~~~

The walk keeps the index p of its head entry, and the head itself is held at
port A's output, so no other buffer is needed. In the cycle after frame_start,
port A reads word 0 of the active half and p is 0. From then on, each pixel
that the unit takes is compared with the head in the cycle after its arrival.
When they match, the pixel is listed, port A reads word p + 1 in the same cycle
and p steps, so the next pixel meets the next entry. The following table gives
the cycles of one pixel, counted from its pixel_valid cycle.

=====  ====================================================================
Cycle  Step
=====  ====================================================================
0      pixel on the stripe bus, port B reads its offset
1      head compared with {row, column} of the pixel (18-bit equality, bit 17
       of the head must be 1), on a match port A reads word p + 1 and p steps
2      the next pixel meets the new head, the listed flag is registered
3      d and the listed flag are written into the delay
4      hit flag registered, cleared for a listed pixel, so n and S skip it
=====  ====================================================================

The walk makes one compare a cycle and looks one entry ahead, the head. A
match needs exactly one port A read, at most one pixel arrives a cycle and port
A has no other user, so the walk keeps up with any distribution of entries. 128
listed pixels in one row of one stripe take 128 reads in the 128 cycles of the
burst. 256 pixels in one column take one read in each of 256 rows. Between
bursts the walk does nothing.

The walk is defined exactly as follows, and the model follows it bit for bit.
W[0] to W[255] are the words of the half that is active at the frame's
frame_start.

1. At frame_start, p is 0.
2. Each pixel that the unit takes, in arrival order, has the key
   k = 128 · row + column. The pixel is listed when p ≤ 255, W[p][17] is 1 and
   W[p][16:0] equals k. Then p becomes p + 1. Otherwise the pixel is not listed
   and p is unchanged.
3. At frame_end the list flag of the frame (list_open) is 1 when the frame
   brought at least one pixel to the unit, p ≤ 255 and W[p][17] is 1. It is 0
   otherwise.

After entry 255 has matched, port A reads word 0 again. That entry can never
match again in the frame, because its key is below every key still to come, so
rule 2 holds. An entry whose key has already passed stops the walk, and the
rest of the list is not applied in that frame (section List errors).

The loop from port A's output through the compare to port A's clock enable is
the unit's new critical path. The compare is kept as two key bits per LUT and an
AND of the nine results with the pixel's valid flag, three LUT levels in all.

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

The active half is named by list_half, one bit held in the table queue for all
eight stripes and sent with the stripe bus. A list word (entry or end word) is
written into the half that list_half does not name. The following table gives
the state and how it changes. The state is not changed by a reset.

=====================================  =============================================
Event                                  Effect
=====================================  =============================================
list word issued by the queue          stored in the shadow half of its stripe,
                                       written set, pending cleared
commit issued by the queue             pending set if written is set, otherwise
                                       no effect
frame_start with pending set           list_half toggles, pending and written
                                       cleared
offset write                           no effect on the list state
=====================================  =============================================

The queue issues nothing in a frame_start cycle, so a swap and a write never
meet. Because the commit passes through the queue behind the words written
before it, the lists are complete in the EBR when they become active. A frame
uses one list from its first row to its last.

A write between a commit and the swap clears pending, so a list is never
applied half rewritten. The new lists then wait for another commit. A commit
repeated after its swap finds written cleared and has no effect, so the command
replay cases of the host link cannot swap an old list back. Every commit swaps
all eight stripes, and the shadow half holds the list of two swaps earlier, so
the host writes the list of every stripe (at least an end word) before each
commit. The half in force is reported in every frame marker.

List errors
~~~~~~~~~~~

A list that the walk does not finish in a frame is reported in that frame's
marker, one bit per stripe (list_open, rule 3). The walk stops at an entry whose
key has passed, which happens for an entry that is not above its predecessor
(unsorted or repeated), and for an entry in a row that the frame did not bring.
The rest of the list is ignored for that frame and the walk starts again at the
next frame_start. In a frame of rows 0 to 1023 a set bit therefore means that
the list is not in strictly increasing raster order. In a shorter or partial
frame it can also mean entries in rows that did not arrive. A list cannot be
too long, and every word value is defined, so no other error exists.

Cost
~~~~

The present unit's logic was measured with the out-of-context flow:
``flow/ooc.sh stripe_correction 120 build/ooc_stripe_correction_s1 1
rtl/pkg/readout_pkg.sv rtl/stripe/stripe_correction.sv`` (synthesis with
``synth_ecp5 -nowidelut``, then nextpnr). The figures with the list are an
estimate from a trial synthesis of the planned logic through the same command,
not from the final RTL. The following table gives both.

=====================  =========  =============  ===============================
Item                   Present    With the list  Change
=====================  =========  =============  ===============================
TRELLIS_COMB           270        300            +30, +11.1 %
of which LUT4, CCU2C   82, 61     98, 66         key compare 13 LUT4, walk index
                                                 5 CCU2C, flag and gating 3
                                                 LUT4, the other 4 COMB from
                                                 packing
TRELLIS_FF             323        338            +15
DP16KD                 2          2              0
tables EBR words used  128        640            two halves of 256 words
delay word             11 bits    12 bits        listed flag
OOC fmax, seeds 1, 2   160, 160   138, 140 MHz   target 120 MHz
=====================  =========  =============  ===============================

The estimate is 3 COMB above a tenth of the present unit. The half state, the
queue and the merge of the two write buses are in the pipeline once, about 120
COMB, 51 FF and 8 distributed RAM blocks, or 15 COMB per channel. A half state
in each unit, which would allow a commit per stripe, would add about 5 COMB to
each unit.

List verification
~~~~~~~~~~~~~~~~~

The unit testbench and the top-level testbench must pass these cases, each
compared with the model: an empty list, 256 entries at random, 128 entries in
one row of one stripe plus 128 elsewhere, 256 entries in one column, listed
pixels at columns 0 and 127 of a stripe beside a seam, listed pixels in the
first and last rows of a frame, a track crossing a listed pixel, a listed pixel
hot in every frame (no electron counted from it), an unsorted list and a
repeated entry (list_open set, the rest ignored), a list of 256 entries with no
end word, the lists rewritten and committed while acquiring (applied from one
frame start, the marker's half bit toggling there), a write between a commit and
its swap, a repeated commit, a table write while the stripe domain is in reset
(reply status 2, never applied) and a table write in the first cycle after that
reset, and table writes back to back during a burst (queued and applied after
it).

Host interface
--------------

Each stripe has a list of up to 256 hot pixels, kept in raster order. A listed
pixel is never foreground and is left out of the row common mode, so it never
counts an electron however high it reads (specification, section Hot-pixel
list). The host writes new lists into the shadow halves of all eight stripes and
then commits them, and they are used from the next frame start on. The following
table gives the registers.

=======  =================  ====  ============================================================
Address  Name               Acc   Content
=======  =================  ====  ============================================================
0x0110   HOT_PIXEL_ADDRESS  RW    [10:8] stripe, [7:0] entry (word of the list)
0x0114   HOT_PIXEL_DATA     WO    [17:0] list word, a write starts the table write, reads 0
0x0118   HOT_PIXEL_STATUS   RO    [1:0] 0 idle, 1 busy, 2 done, 3 cancelled
0x011C   reserved           RW    reads 0, writes ignored with status 0
=======  =================  ====  ============================================================

HOT_PIXEL_DATA takes three kinds of word, in the layout of the specification
(section List format). The following table gives them.

=============  =================================================================
DATA[17:16]    Word
=============  =================================================================
1x             pixel entry, row in [16:7] and column within the stripe in [6:0],
               written at the entry of the stripe's shadow list
00             end word, written at the entry, the list ends there
01             commit, the address is ignored and nothing is written
=============  =================================================================

A new set of lists is loaded in four steps.

1. For every stripe, write its entries in strictly increasing order of
   128 · row + column from entry 0, and an end word after the last one unless
   the list has 256 entries. A stripe with no hot pixel gets an end word at
   entry 0. Every stripe is written, because the shadow half still holds the
   list of two loads earlier.
2. Write a commit word.
3. Wait until a frame marker shows the other half (marker word 6 bit 0). The new
   lists are used from that frame on. Markers before it used the old lists, and
   no frame uses a mixture.
4. Check the list_open bits of the markers (word 4 bits 3:0 for stripes 3 to 0,
   word 5 bits 3:0 for stripes 7 to 4). A bit set in a frame that is neither
   dropped nor partial means that the stripe's list is not in strictly
   increasing order, or repeats an entry. That list was applied only up to the
   entry before the fault, in every frame, and must be written again.

The following table gives what the host sees while a write is on its way. The
status values are those of OFFSET_STATUS.

===========================================  ===================================================
Case                                         What the host sees
===========================================  ===================================================
write accepted                               reply status 0, HOT_PIXEL_STATUS 1 for the few
                                             cycles of the crossing, then 2
HOT_PIXEL_STATUS 2                           the stripe domain holds the write in its queue.
                                             A list word is in the shadow half within 1.5 us
                                             and before any later write. A commit swaps the
                                             lists at the first frame start after that, or
                                             never if a list word follows it first
write while the previous table write is      reply status 2, the write is not made, the
outstanding                                  outstanding one is unaffected
write while the stripe domain is in reset    reply status 2, HOT_PIXEL_STATUS unchanged, the
                                             write is never applied
stripe domain enters reset while a write     HOT_PIXEL_STATUS 3, the write may or may not have
is outstanding                               been taken and must be repeated
write in the first cycle after the reset     accepted and applied like any other
write acknowledged before a reset            applied, the queue and the lists keep their
                                             contents and the pending commit through a reset
acquisition stopped (CONTROL[0] clear)       a commit waits for the first frame started
                                             after acquisition is set again
===========================================  ===================================================

The shell's ports and registers set four limits on the list, which the design
keeps rather than change the shell.

- HOT_PIXEL_DATA has 18 bits and a pixel's key takes 17, so bit 17 alone marks
  an entry, and the end word and the commit share the codes left by bit 16. The
  commit's unused bits 15:0 could later carry a stripe mask for a commit per
  stripe, at about 5 COMB in each correction unit.
- HOT_PIXEL_ADDRESS gives eight entry bits, exactly 256 words per stripe, so a
  full list has no end word and ends after entry 255.
- HOT_PIXEL_STATUS tells only that the stripe domain has taken a write. Whether
  a commit has taken effect, and whether a list is unsorted, is seen only in the
  frame markers, and the loss totals do not count it.
- The shell does not wait for the pipeline, so the pipeline holds up to four
  writes in its table queue. The queue's depth rests on the register commands
  being at least 520 ns apart, which the frame parser ensures.

