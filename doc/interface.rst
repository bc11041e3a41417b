=====================================================
Direct-Electron Camera Readout FPGA: Interface
=====================================================

.. sectnum::
   :depth: 3

This document gives what is seen at the device ports, at the ports between the
partitions and in the registers. Word formats and packet layouts are given in
the specification.

Partition ports
===============

Shell to variant core
---------------------

The variant core is the only partition that differs between the counting and
the event image. Both take the parameters SRAM_READ_LATENCY (set by the SRAM
controller's configuration) and FRACTION_LINES (super-resolution lines of a
fraction, 2048, reduced only in testbenches). The following table gives the port
list, which is the same in both images. Every signal is in sys_clk.

===========================  ======  =====  ==================================================
Signal                       Dir     Width  Meaning
===========================  ======  =====  ==================================================
sys_clk                      in      1
sys_reset                    in      1      synchronous, active high; the shell's copy
                                            through one register of the image, so one
                                            cycle after the shell's
record_valid                 in      1      record or marker word from the stripe-to-sys FIFO,
                                            through a two-entry register stage
record_data                  in      64
record_marker                in      1      the word is a marker word (intensity field 0),
                                            decoded before the register stage
record_ready                 out     1
sram_request_valid           out     1
sram_request_ready           in      1      low while the controller is busy or in reset;
                                            the image's copy of the controller's rule
                                            (section Memory interface of the
                                            specification)
sram_request_write           out     1
sram_request_address         out     21
sram_request_data            out     36     write data, ignored with a read
sram_response_valid          in      1      read data, SRAM_READ_LATENCY cycles after the
                                            read was accepted, in request order
sram_response_data           in      36
packet_valid                 out     1      UDP payload byte stream to the MAC
packet_data                  out     8
packet_last                  out     1
packet_length                out     11     payload bytes, stable from the first byte to
                                            the last; it must equal the bytes up to
                                            packet_last, which ends the packet
packet_ready                 in      1      from the first of two two-entry register
                                            stages before the MAC, and may be high
                                            during sys_reset, when packet_valid must be
                                            low
frame_table_frame            out     12     frame number, low 12 bits
frame_table_timestamp        in      48     two cycles after frame_table_frame
frame_table_scan             in      16     two cycles after frame_table_frame
variant_register_write       in      1      register window 0x0400 to 0x04FC
variant_register_read        in      1
variant_register_address     in      6      word index in the window
variant_register_write_data  in      32
variant_register_read_data   out     32     one cycle after variant_register_read
variant_status               out     32     [31:16] shown as VARIANT (0 counting,
                                            1 event), [15:0] in STATUS[31:16]
===========================  ======  =====  ==================================================

Shell to pipeline
-----------------

Each side's row buffers are read by the stripe sequencer in stripe_clk. The
following table gives one side's read port.

===========================  ======  =====  ==================================================
Signal                       Dir     Width  Meaning
===========================  ======  =====  ==================================================
row_available                out     1      at least one complete row slot is filled; from
                                            a flip-flop, one cycle after the slot is seen,
                                            and gated by the buffer's hold
row_kind                     out     2      0 pixel row, 1 frame sync, 2 row with an error;
                                            from a flip-flop
row_number                   out     10     row number of the head slot; from a flip-flop
row_read_column              in      7      column within the stripe
row_read_pixels              out     40     pixels of the side's four stripes, one cycle
                                            after row_read_column
row_release                  in      1      frees the head slot; the next slot's head is
                                            shown on the following cycle
side_trained                 out     1      synchronized to stripe_clk, gated by the
                                            buffer's hold
===========================  ======  =====  ==================================================

The shell also sends the stripe settings to the pipeline and takes back its
frame count. The following table gives these ports. Every signal is in
stripe_clk. The static settings are copies of sys registers (section Gigabit
MAC and register bridge of the specification), which read 0 while the stripe
domain is in reset.

===========================  ======  =====  ==================================================
Signal                       Dir     Width  Meaning
===========================  ======  =====  ==================================================
stripe_acquire               out     1      copy of CONTROL[0], a new frame starts only while
                                            it is set
threshold                    out     12     copy of THRESHOLD
hit_level                    out     12     copy of HIT_LEVEL
estimator_settings           out     192    copy of ESTIMATOR, word 0 in bits 31:0
offset_write                 out     1      one-cycle pulse of an offset table write
offset_column                out     10     valid with offset_write
offset_value                 out     10     valid with offset_write
hot_pixel_write              out     1      one-cycle pulse of a hot-pixel table write
hot_pixel_address            out     11     [10:8] stripe, [7:0] word of the list
hot_pixel_data               out     18     valid with hot_pixel_write
frame_count_gray             in      32     frames started, Gray code, from a register
===========================  ======  =====  ==================================================

The shell's control unit gives the stripe_clk reset to the pipeline as ten
copies of the synchronizer's last stage, all asserted and released together
(specification, section Clocks and resets).

===========================  ======  =====  ==================================================
Signal                       Dir     Width  Meaning
===========================  ======  =====  ==================================================
stripe_reset                 out     1      sequencer, event sort, stripe-to-sys FIFO write
                                            side and the pipeline's frame count
stripe_reset_channel         out     8      bit n for stripe channel n
stripe_reset_merge           out     1      merge unit and seam estimator
===========================  ======  =====  ==================================================

Register map
============

Registers are 32 bits wide and addressed in bytes. Every register lives in
sys_clk. A setting for another domain is kept in a sys shadow register and
copied to that domain whenever the domain leaves reset and whenever the shadow
changes, so no setting is lost when a domain is reset alone. The following
table gives the map. Unlisted addresses read 0 and reply with status 1, and so do
writes to read-only registers. Bits outside a register's fields read 0, except
in ESTIMATOR, whose words keep all 32 bits. Reset values and the layout of each table-write
register are given in the MAC section of the specification.

=============  ===================  ====  ======================================================
Address        Name                 Acc   Content
=============  ===================  ====  ======================================================
0x0000         ID                   RO    0x42444544
0x0004         VERSION              RO    build version
0x0008         VARIANT              RO    [15:0] variant_status[31:16], 0 counting, 1 event
0x000C         SCRATCH              RW    free for the host
0x0010         CONTROL              RW    [0] acquire, frames start only while set, [1]
                                          stripe domain reset, [2] left receiver reset,
                                          [3] right receiver reset
0x0014         STATUS               RO    [0] left trained, [1] right trained, [2] left clock
                                          present, [3] right clock present, [4] stripe domain
                                          in reset, [5] left receiver in reset, [6] right
                                          receiver in reset, [31:16] variant_status[15:0]
0x0018         FRAME_COUNT          RO    frames started (stripe frame counter), frames
                                          skipped while acquire is clear not included
0x001C         LANE_LOCKED          RO    [7:0] left lanes locked, [15:8] right lanes locked
0x0020         LOCAL_MAC_LOW        RW    FPGA MAC address [31:0]
0x0024         LOCAL_MAC_HIGH       RW    FPGA MAC address [47:32]
0x0028         LOCAL_IP             RW    FPGA IP address
0x002C         HOST_IP              RW    data destination IP address
0x0030         HOST_MAC_LOW         RW    data destination MAC address [31:0]
0x0034         HOST_MAC_HIGH        RW    data destination MAC address [47:32]
0x0038         HOST_PORT            RW    [15:0] data destination UDP port
0x0040         THRESHOLD            RW    [11:0] hit threshold on the corrected value
0x0044         HIT_LEVEL            RW    [11:0] common-mode exclusion level
0x0048-0x005C  ESTIMATOR            RW    estimator settings (section Estimator)
0x0060-0x0068  LEFT_COUNTS          RO    [15:0] row errors, row overflows, training losses
0x006C-0x0074  RIGHT_COUNTS         RO    the same for the right receiver
0x0080-0x00BC  LANE_DELAY           RW    [6:0] DELAYF setting of lanes 0 to 15
0x00C0         LANE_INVERT          RW    [15:0] polarity inversion of lanes 0 to 15
0x0100         OFFSET_ADDRESS       RW    [9:0] column
0x0104         OFFSET_DATA          WO    [9:0] offset, a write starts the table write
0x0108         OFFSET_STATUS        RO    [1:0] 0 idle, 1 busy, 2 done, 3 cancelled
0x0110         HOT_PIXEL_ADDRESS    RW    [10:8] stripe, [7:0] word of the list, a(n) for
                                          entry n
0x0114         HOT_PIXEL_DATA       WO    [17:0] list word, a write starts the table
                                          write, reads 0
0x0118         HOT_PIXEL_STATUS     RO    [1:0] 0 idle, 1 busy, 2 done, 3 cancelled
0x011C         reserved             RW    reads 0, writes ignored with status 0
0x0200-0x02FC  LOSS_TOTALS          RO    totals of the loss counters since reset
0x0400-0x04FC  VARIANT_WINDOW       RW    decoded by the variant core (sections Counting
                                          variant and Event variant of the specification),
                                          every access replies status 0
0x0800-0x081C  FLASH                RW    flash controller
=============  ===================  ====  ======================================================

Hot-pixel list
==============

Each stripe has a list of up to 256 hot pixels, kept in raster order. A listed
pixel is never foreground and is left out of the row common mode, so it never
counts an electron however high it reads (specification, section Hot-pixel
list). The host writes new lists into the shadow halves of all eight stripes
and then commits them, and they are used from the next frame start on.

List words
----------

HOT_PIXEL_DATA takes three kinds of word, in the layout of the specification
(section List format). The following table gives them.

=============  =================================================================
DATA[17:16]    Word
=============  =================================================================
1x             pixel entry, row in [16:7] and column within the stripe in [6:0],
               written at the word of the stripe's shadow list
00             end word, written at the word, the list ends there
01             commit, [0] the half to make active, the address is ignored and
               nothing is written
=============  =================================================================

Entry n of a list goes to word a(n), where a(0) is 0 and a(n + 1) is a(n)
shifted left by one bit, with bit 0 set to the XOR of bits 7, 5, 4 and 3 of
a(n), inverted when bits 6:0 of a(n) are all 0 (specification, section List
format).

Every frame marker reports the lists in word 6. The following table gives the
two bits, bit 2, which marks a frame whose bits 1 and 0 are not reported, and
bit 3.

==========  ======================================================================
Word 6 bit  Meaning
==========  ======================================================================
0           the half of the lists that the frame used, 0 after configuration
1           the walk of at least one stripe stopped before the end of its list,
            0 in a dropped frame
2           the frame was not held by the event sort, so its records, counts,
            flags and bits 1 and 0 are lost and read 0
3           the event sort released the frame at the start of the twelfth frame
            after it, before every source was done, so its counts and records
            may be incomplete (bits 1 and 0 are reported)
==========  ======================================================================

Loading the lists
-----------------

A new set of lists is loaded in five steps.

1. Read the active half h from the last frame marker with word 6 bit 2 clear
   (word 6 bit 0). It is 0 after configuration.
2. For every stripe, write its entries in strictly increasing order of
   128 · row + column, entry n at word a(n), and an end word after the last one
   unless the list has 256 entries. A stripe with no hot pixel gets an end word
   at word 0. Every stripe is written, because the shadow half still holds the
   list of two loads earlier.
3. Write a commit word with bit 0 set to 1 − h.
4. Wait until a frame marker with bit 2 clear shows half 1 − h. The new lists
   are used from that frame on. Markers before it used the old lists, and no
   frame uses a mixture.
5. Check marker word 6 bit 1 of the frames that are neither dropped nor
   partial. A set bit means that one of the lists is not in strictly increasing
   order, repeats an entry or holds a row that the frame did not bring. That
   list was applied only up to the entry before the fault, in every frame, and
   must be corrected and loaded again.

Write outcomes
--------------

The following table gives what the host sees while a write is on its way. The
status values are those of OFFSET_STATUS.

===========================================  ===================================================
Case                                         What the host sees
===========================================  ===================================================
write accepted                               reply status 0, HOT_PIXEL_STATUS 1 for the few
                                             cycles of the crossing, then 2
HOT_PIXEL_STATUS 2                           the stripe domain holds the write. A list word
                                             is in the shadow half within 1.5 us and before
                                             any later write. A commit naming the shadow
                                             half swaps the lists at the first frame start
                                             after that, or never if a list word follows it
                                             first. A commit naming the active half has no
                                             effect
write while the previous table write is      reply status 2, the write is not made, the
outstanding                                  outstanding one is unaffected
write while the stripe domain is in reset    reply status 2, HOT_PIXEL_STATUS unchanged, the
                                             write is never applied
stripe domain enters reset while a write     HOT_PIXEL_STATUS 3. The write may have reached
is outstanding                               the hold before the reset and is then applied
                                             after it. The host repeats it, which is harmless
                                             because writes are applied in order and each is
                                             idempotent
write in the first sys_clk cycle after the   may be refused with reply status 2 and is then
reset's release                              never applied, because STATUS and the table
                                             crossing leave reset through synchronizers of
                                             their own
write from the second sys_clk cycle after    accepted and applied like any other
the reset's release
write acknowledged before a reset            applied, the hold and the lists keep their
                                             contents and the pending commit through a reset
acquisition stopped (CONTROL[0] clear)       a commit waits for the first frame started
                                             after acquisition is set again
===========================================  ===================================================

Limits
------

The shell's ports and registers and the logic budget set seven limits on the
list, which the design keeps rather than change the shell.

- HOT_PIXEL_DATA has 18 bits and a pixel's key takes 17, so bit 17 alone marks
  an entry, and the end word and the commit share the codes left by bit 16.
- HOT_PIXEL_ADDRESS gives eight word bits, exactly 256 words per stripe, so a
  full list has no end word and ends after entry 255.
- HOT_PIXEL_STATUS tells only that the stripe domain has taken a write. Whether
  a commit has taken effect, and whether a list was not finished, is seen only
  in the frame markers, with one bit for all stripes, and the loss totals do not
  count it.
- The shell does not wait for the pipeline, so the pipeline holds up to two
  writes. The hold's depth rests on the register commands being at least 145
  sys_clk cycles apart, which the frame parser ensures.
- A list must hold only rows that every frame brings. An entry in a row that a
  frame lacks stops that list's walk for the frame.
- A write cancelled by a stripe reset (status 3) may still be applied after the
  reset, and a write in the first sys_clk cycle after the reset may be refused.
- A commit is checked only against the active half. A delayed copy of a commit
  that arrives after two later swaps would make the lists of two loads earlier
  active again. The host link's rule of one command at a time on a link that
  does not reorder excludes it.

Requests that meet
==================

Several requests can meet on one address or resource. The following table gives
the outcome of each case, or states that the order is free, with the section of
the specification that defines it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Section
   * - Two blobs on one fraction word while the first is in flight
     - The second record is coalesced into the entry of the first, so the word is
       read once and written once with both increments. A record that hits any
       in-flight entry waits while a write is presented.
     - Counting variant
   * - A sweep and an increment at a swap
     - The swap falls at a frame end after every increment of the ending fraction
       has been accepted by the SRAM controller. Increments of the next fraction
       go to the other bank. The sweep only reads and clears the swept bank.
     - Counting variant
   * - A swap while the previous sweep is unfinished
     - The swap is held and retried at each frame end. Records go on into the
       same bank, nothing is lost, and SWAPS_HELD counts the held swap once.
     - Counting variant
   * - A read and a write to one SRAM word
     - Requests execute in the order accepted, so a read accepted after a write
       returns the written data.
     - Memory interface
   * - A register write while the destination domain is in reset
     - A static setting is kept in its sys shadow register, acknowledged with
       status 0 and copied into the domain when it leaves reset. An offset or
       hot-pixel table write is refused with status 2 and never applied late.
     - Gigabit MAC and register bridge
   * - A table write while the previous one is outstanding
     - Refused with status 2, the outstanding write is unaffected.
     - Gigabit MAC and register bridge
   * - A table write during a row's burst
     - The write waits in the pipeline's table hold and is applied in the idle
       cycles after the burst. At most two writes are held at once, and they
       are applied in the order written.
     - Correction (Table writes)
   * - A hot-pixel commit and a frame start
     - The lists swap at the first frame start after the commit leaves the
       hold, never within a frame. A list word issued between the commit and
       that frame start cancels the swap.
     - Correction (List updates)
   * - Two host commands with one session and sequence number
     - The second is a repeat: the stored reply of the first is sent again and
       the command is not executed. The same sequence number with another
       session is executed.
     - Host link
   * - A register reply, an ARP reply and a data packet ready together
     - Whole frames are sent in round-robin order, never interleaved.
     - Gigabit MAC and register bridge
   * - Records of one frame from several stripe channels
     - The order of records within a frame is free. Every record of a frame
       leaves before that frame's marker, and frames leave in order.
     - Stripe-edge merge and event sort
   * - Frame-end tokens of several frames from one source, back to back
     - Each token is kept for its own frame and counted in that frame's marker.
     - Stripe-edge merge and event sort
   * - A frame start while four older frames wait for their markers
     - The event sort does not hold the frame. Its records are dropped and
       counted as sort buffer overflows of the frame being released, and its
       marker leaves in order with word 6 bit 2 set and no flags or counts.
     - Stripe-edge merge and event sort
   * - A frame start while twelve older frames wait for their markers
     - The oldest is released at once with word 6 bit 3 set. Its tokens and
       records that arrive later are dropped, the records counted as sort
       buffer overflows of the frame being released, and never counted in
       another frame.
     - Stripe-edge merge and event sort
   * - A marker and records when the stripe-to-sys FIFO is nearly full
     - Records are dropped and counted while fewer than ten entries are free.
       A marker waits for nine, so it is always written whole.
     - Stripe-edge merge and event sort
   * - A marker and records when the event ring is nearly full
     - Records are dropped and counted while 64 or fewer entries are free. A
       marker is written once nine entries are free, whole, and records behind a
       marker that is held for want of room are dropped and counted in the next
       frame.
     - Event variant
