Records and words
=================

Every word format below is given with bit 63 (or the highest bit) first. The
constants are also defined in ``rtl/pkg/readout_pkg.sv`` and in the model's
``model/include/formats.hpp``.

Electron record
---------------

The pipeline emits one 64-bit electron record per blob. The following table
gives its layout.

=======  ============================================================================
Bits     Field
=======  ============================================================================
63:52    x, head position in sensor columns, unsigned 10.2
51:40    y, head position in sensor rows, unsigned 10.2
39:28    summed intensity of the blob, saturating at 4095, never 0
27:16    frame number, low 12 bits
15:3     zero
2:0      multiplicity k (1 to 7), never 0
=======  ============================================================================

Event word
----------

The event image emits k event words for a record of multiplicity k. An event
word is the record with bits 15:0 replaced by the scan position of the record's
frame (section `Scan position and timestamp`_). All k events of a blob are
identical.

Frame marker
------------

A frame marker of nine 64-bit words follows the last record of each frame. Its
intensity field is 0, which no record or event carries, so markers and records
share one stream. The following table gives the common layout of a marker word.

=======  ============================================================================
Bits     Field
=======  ============================================================================
63:60    word index i (0 to 8)
59:40    payload bits 35:16
39:28    zero
27:16    frame number, low 12 bits
15:0     payload bits 15:0
=======  ============================================================================

The following table gives the 36-bit payload of each marker word. Counters are
per frame and saturate at their largest value.

====  ==============================================================================
Word  Payload (bits 35:0)
====  ==============================================================================
0     [35:4] frame number (32 bits), [3] right side missing, [2] left side missing,
      [1] partial, [0] dropped
1     [35:0] timestamp bits 35:0 (sys_clk ticks of 8 ns)
2     [35:24] timestamp bits 47:36, [23:8] scan position, [7:0] zero
3     [35:26] first lost row, 0 unless the frame is partial, [25:0] electrons in
      the frame (sum of k)
4     [35:20] label overflows, [19:4] pixel ring overflows, [3:0] zero
5     [35:20] work queue overflows, [19:4] fragment table overflows, [3:0] zero
6     [35:20] sort buffer overflows, [19:4] stripe-to-sys FIFO overflows, [3]
      released before every source was done, [2] frame not held by the sort,
      [1] a hot-pixel list not finished, [0] hot-pixel list half used
7     [35:20] blobs with k > 1, [19:4] oversized blobs, [3:0] zero
8     [35:20] variant drops, [19:4] variant saturations, [3:0] zero
====  ==============================================================================

The pipeline fills words 0 and 3 to 7 and leaves the timestamp, scan position and
word 8 at zero. The variant core fills the timestamp and scan position from the
frame table and its own counts into word 8 before the marker leaves the FPGA.

Bit 0 of word 6 is the half of the hot-pixel lists that the frame's walk used,
and bit 1 is set when the walk of at least one stripe stopped before the end of
its list (section `Hot-pixel list`_).

Bit 2 of word 6 is set when the frame started while the event sort held four
older frames without their markers. Its records, token counts and flags are
lost. Word 0 gives its frame number and zero flags, and words 3 to 7 are zero
except for bit 2 and the sort buffer overflows (section `Frames in flight`_). Every frame started gets a marker, in frame-number order.

Bit 3 of word 6 is set when the event sort wrote the frame's marker at the
start of the twelfth frame after it, while at least one source had not
delivered its token or records. The counts of the tokens that came later are
missing from words 4, 5 and 7. Records that came later are dropped and counted
as sort buffer overflows of a later frame (section `Frames in flight`_).

A dropped frame carries no records. A partial frame carries the records of blobs
that were released before the fault and none after it, and word 3 gives the
first row that was lost (section `Frame pairing`_).

Fraction word
-------------

A fraction holds 2048 x 2048 counts of 9 bits. The super-resolution position of
a record is X = x[11:1] and Y = y[11:1], that is, twice the sensor position
rounded down. Four counts are packed into one 36-bit word, so one fraction is
2^20 words. The following table gives the packing.

=======  ============================================================================
Bits     Field
=======  ============================================================================
35:27    count of X = 4w+3
26:18    count of X = 4w+2
17:9     count of X = 4w+1
8:0      count of X = 4w
=======  ============================================================================

The SRAM word address of (X, Y) in bank b is {b, Y[10:0], X[10:2]}, 21 bits, so
the 2M x 36 SRAM holds exactly two fractions.

Pipeline ports
--------------

The following ports connect the units of the pipeline partition. All are in
stripe_clk and carry no back-pressure unless stated.

Stripe bus
~~~~~~~~~~

The stripe sequencer drives one stripe bus to all eight channels.

===================  =======  ====================================================
Signal               Width    Meaning
===================  =======  ====================================================
frame_start          1        pulse before the first row of a frame
frame_number         32       number of the frame, valid with frame_start
row_start            1        pulse at least one cycle before a row's burst
row_number           10       sensor row, valid from row_start to the burst's end
pixel_valid          1        asserted for the 128 cycles of a burst
column_address       10       column within the stripe in bits 6:0 (0 to 127 in
                              order, bits 9:7 zero) while pixel_valid is asserted,
                              the tables word of a table write otherwise
pixel_value          8 x 10   raw pixel of each stripe
frame_end            1        pulse after the last row of a frame
frame_flags          4        marker flags of the frame, valid with frame_end
first_lost_row       10       valid with frame_end
===================  =======  ====================================================

Successive row_start pulses are at least 175 cycles apart, so every burst is
followed by at least 47 idle cycles.

The pipeline's table hold shares the column wires with the sequencer and adds
the signals of the following table to the bus (section `Table writes`_).

===================  =======  ====================================================
Signal               Width    Meaning
===================  =======  ====================================================
table_write          1        table write, never with pixel_valid or frame_start
table_stripe         3        stripe of the table write
table_data           18       tables word data, valid with table_write
list_half            1        active half of the hot-pixel lists, toggles only
                              at a frame_start
===================  =======  ====================================================

Record port
~~~~~~~~~~~

Each stripe channel and the seam estimator deliver records to the event sort
through a record port (valid and 64-bit data). A word with intensity 0 on this
port is a frame-end token. It follows the channel's last record of that frame
and carries the channel's loss counts for the frame. The following table gives
its layout.

=======  ============================================================================
Bits     Field
=======  ============================================================================
63:52    label overflows (saturating)
51:40    pixel ring overflows (saturating)
39:28    zero
27:16    frame number, low 12 bits
15:8     work queue overflows (saturating)
7:0      oversized blobs (saturating)
=======  ============================================================================

Moment record
~~~~~~~~~~~~~

A blob's moments are exact integer sums in global sensor coordinates (x is the
column 0 to 1023, y the row 0 to 1023, I the corrected intensity 1 to 1023). A
blob whose pixel count would exceed 1024 is flagged oversized, is never
measured and gives no record (section `Labeling`_). The record is 252 bits,
seven 36-bit words. The following table gives
its layout.

=========  ===========  =========================================================
Bits       Field        Bound
=========  ===========  =========================================================
10:0       N            pixel count, 1 to 1024
20:11      x_min
30:21      x_max
40:31      y_min
50:41      y_max
70:51      S_I          sum of I, below 2^10 x 2^10 = 2^20
100:71     S_Ix         below 2^10 x 2^10 x 2^10 = 2^30
130:101    S_Iy         below 2^30
170:131    S_Ixx        below 2^10 x 2^10 x 2^20 = 2^40
210:171    S_Iyy        below 2^40
250:211    S_Ixy        below 2^40
251        oversized    the blob had more than 1024 pixels
=========  ===========  =========================================================

Every sum is exact, because each term is below its field's bound divided by
1024 and at most 1024 terms are added.

Seam ports
~~~~~~~~~~

Each stripe channel sends the merge unit the information on its fragments (blobs
that touch column 0 or 127 of the stripe) through two ports, both into FIFOs of
the merge unit. A message that finds its FIFO full is dropped and counted as a
fragment table overflow. A fragment is named by its provisional label and a
4-bit generation tag (fragment id = {generation, label}, 13 bits), which the
labeler increments each time it recycles the label.

The labeler's fragment port carries 72-bit messages. The message type is in
bits 71:68. The following table gives the messages.

=============  =====  ============================================================
Message        Type   Fields
=============  =====  ============================================================
EDGE           1      [67:58] row, [57] left valid, [56:44] left fragment id,
                      [43] right valid, [42:30] right fragment id.
                      Sent once per row after the burst, for every row, valid
                      bits set where column 0 (left) or 127 (right) is
                      foreground. It also marks the row as labeled.
MERGE          2      [67:55] fragment id merged away, [54:42] fragment id of the
                      surviving root. Sent when a label that is a fragment is
                      merged into another label of the stripe. The survivor is a
                      fragment from then on.
COMPLETE       3      [67:55] fragment id of the root, [54:45] row at which the
                      completion was executed, followed by four MOMENT beats.
MOMENT         4      [63:0] moment record bits 64i+63:64i for beat i = 0 to 3
                      (beat 3 carries bits 251:192 in [59:0]).
FRAME_END      5      [67:56] frame number low 12 bits. Sent after the last
                      message of a frame.
=============  =====  ============================================================

The estimator's pixel port carries 48-bit messages. The message type is in bits
47:45. The following table gives the messages.

=============  =====  ============================================================
Message        Type   Fields
=============  =====  ============================================================
PIXEL          1      [44:32] fragment id, [29:20] x (global column), [19:10] y
                      (sensor row), [9:0] I
END            2      [44:32] fragment id. End of the fragment's pixel list. A
                      fragment is complete only when its END has arrived.
=============  =====  ============================================================

Stripe-to-sys FIFO
~~~~~~~~~~~~~~~~~~

The event sort writes records and marker words, 64 bits each, into an
asynchronous FIFO to sys_clk. On the sys side it is a valid, ready and 64-bit
data stream into the variant core.
