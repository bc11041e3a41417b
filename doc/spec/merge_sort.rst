Stripe-edge merge and event sort
================================

A blob that touches column 0 or 127 of its stripe leaves its channel as a
fragment (section `Seam ports`_). The merge unit joins the fragments of every
blob across the seven seams, recomputes the blob's moment record from its pixels
and measures it once with the seam estimator, an instance of the channels'
estimator core. The event sort takes the records of the eight channels and the
seam estimator, releases them in frame order and closes each frame with its
marker. The stripe-to-sys FIFO carries the result into sys_clk. All three run in
stripe_clk and are reset by stripe_reset, the FIFO as a unit with sys_reset.

Merge unit
----------

The merge unit is an equivalence table over fragment ids, the same method as
the channels' labeling (section 6.3.3 of "Metodyka zrównoleglania algorytmów
przetwarzania i analizy obrazów w systemach przepływowych", M. Jabłoński, AGH,
2009), with the seams taking the place of the previous row. The following table
gives its ports.

===========================  ===  ======  ==================================================
Port                         Dir  Width   Meaning
===========================  ===  ======  ==================================================
clk, reset                   in   1       stripe_clk, stripe_reset
frame_start, frame_number    in   1, 12   stripe bus, numbers the frames of the seam records
fragment_valid/_data         in   8, 576  fragment ports, stripe s in bits 72s+71:72s
seam_pixel_valid/_data       in   8, 384  pixel ports, stripe s in bits 48s+47:48s
estimator_*                  out          start, moments, frame and pixels of a seam blob,
                                          ports of the estimator core
estimator_record_*           in           records of the seam estimator, ready tied high
record_valid, record_data    out  1, 64   seam record port to the event sort
record_fragment_overflows    out  16      fragment table overflows, valid with the seam
                                          frame-end token
===========================  ===  ======  ==================================================

Intake
~~~~~~

Every port of every stripe has its own FIFO in distributed RAM, 16 entries for
fragment messages and 32 for pixel messages, so the eight channels can deliver
in the same cycle. The stripes run in lockstep and
send their EDGE messages in the same cycle, so a block RAM shared by the ports
would drop messages that these FIFOs accept. MOMENT beats 1 and 2 are not kept, because the moment
record is recomputed from the pixels. Beat 0 gives the fragment's last row and
height, beat 3 its oversized flag. A message that finds its FIFO full, or has an
unknown type, is dropped and counted as a fragment table overflow. A pixel
message dropped this way marks the END of its list lost.

An END is not dropped at a full pixel FIFO. It is owed and written as soon as
an entry is free, and every pixel message of that stripe is dropped and counted
until then, so no pixel of one list is taken into the next. An END that arrives
while another is owed is dropped and counted. Its list was dropped whole, and
its fragment is abandoned with its frame.

A FRAME_END is never dropped. One that finds its FIFO full is owed and written
as soon as an entry is free, and every other message of that stripe is dropped
and counted until then. The frame steps therefore see every frame end of every
stripe in order, and every fragment message the engine takes belongs to the
frame after the last frame step.

Fragment table
~~~~~~~~~~~~~~

The table has 64 slots. A map of 4096 entries, indexed by stripe and label,
names the slot of a fragment. Each slot holds its owner (stripe and fragment
id), its root and the next member of its blob's circular member list. Every
root is written into all members when two blobs join, so a lookup is one map
read and one slot read. A label that is taken again with a new generation while
the old fragment still waits for its END gets a new slot, which keeps the old
slot as its shadow, so the old END still finds its slot.

Slots are handed out by a counter until each has been taken once after reset,
and then from a queue of freed slots, oldest first. A used bit per slot is kept
in distributed RAM, and a slot above the counter reads as unused, so nothing is
cleared at reset. Correctness does not depend on the order in which freed slots
are taken again.

Freeing a slot leaves the map entries and shadows that name it in place. A map
entry of this kind is harmless, because the lookup that starts there finds the
slot unused or owned by another label and allocates. A stale shadow is not. If
its slot is taken again by the same label, the new slot shadows the head of the
chain that leads to it, the chain becomes a loop, and a lookup of any id outside
the chain never ends. A lookup therefore clears each shadow that leads to an
unused slot as it passes, in the cycle between the shadow read and its check,
before it can allocate that slot. The slots behind it hold older generations of
the label. Their blobs closed in the stripe before the label was taken by the
freed slot, so their COMPLETE and END were taken before the freed slot's blob
could close, and no lookup needs them. A shadow that a lookup can reach then
names the older fragment it was written for, an unused slot, or a slot of
another label, and every chain ends.

A fragment is complete when its blob has no more pixels to deliver. The unit
counts this per blob with a pending count that follows these rules.

1. A slot starts with a count of 2, its COMPLETE and its END.
2. MERGE removes 2 from the surviving blob, because the merged-away label gets
   neither message.
3. COMPLETE and END each remove 1.
4. When two blobs join across a seam, their counts are added.

A blob whose count reaches zero is measured.

Each slot is counted in one of the two frames in flight, and freed and counted
down in that frame. A slot taken by a fragment message belongs to the frame of
the engine's messages. An END carries no frame and can arrive before the frame
step of the frame ahead of its own, so a slot taken by an END is unframed until
the first fragment message finds it, which moves it into that message's frame.
An unframed slot waits for its COMPLETE and is never joined, because every join
starts from fragment messages. A fragment message that finds a framed slot of
the other frame is counted as a fragment table overflow and joins nothing, so
no blob mixes two frames. A COMPLETE leaves its stripe after
the EDGE messages of every row up to the row it names, and the unit joins the
EDGE messages of a row only when all eight stripes have delivered that row.
Every seam contact of the blob is therefore joined before its last COMPLETE
takes the count to zero. COMPLETE and END can be taken in either order, so a
stripe whose pixels arrive late, because its estimator was busy, only delays
the measurement.

Rows and seams
~~~~~~~~~~~~~~

A row step is made when every fragment FIFO shows an EDGE or a FRAME_END at its
head. It takes the lowest row among the EDGE heads of the running frame, and a
stripe whose head shows a higher row counts as empty in that row. The engine
finds that row by reading the eight heads in turn, since they cannot change
until it pops them. For each seam k between stripes k and k+1 the following
pairs are joined when both ids are valid. Row r-1 takes part only when it is the
row before r.

=====  ============================  ===============================
Pair   Stripe k, column 127          Stripe k+1, column 0
=====  ============================  ===============================
1      row r                         row r
2      row r                         row r-1
3      row r-1                       row r
=====  ============================  ===============================

A pair that repeats pair 1 with the same id is skipped, and seams with no edge
pixel on either side are not visited. When every head shows FRAME_END the frame
step pops them and the frame's last blobs can complete.

Pixels and measurement
~~~~~~~~~~~~~~~~~~~~~~

PIXEL messages are written into a 1024-entry pixel store as one linked list per
stripe, with y kept modulo 512, and END hands the list to the fragment's slot.
The stage takes one message a cycle from the eight pixel FIFOs in turn. Entries
are taken fresh until each has been used once, and then from a queue of free
indices in one block RAM, whose head is read ahead into a 4-entry buffer, so a
pixel waits for an entry only while none is free.
A blob whose pending count reaches zero waits in the ready queue of its frame.
The two queues, one for each frame in flight, share a block RAM of 64 entries
each. The head of the queue being measured is read ahead, and it is valid again
three cycles after a blob is taken, after the frame-end token and after a push
into an empty queue. A blob is measured by walking its member circle. The
streamer then reads every member's list twice, at two cycles per pixel: once to
form the moment record (six multipliers, exact sums in global coordinates) and
once to send the pixels to the seam estimator after its start, the last one
marked. The lists are then returned. A return walk follows each returned list
on the store's read port, three cycles per entry, and writes its entries into
the free index queue.

A blob is not measured in the following cases, and the count named in the table
is incremented.

=========================================================  ============================
Case                                                       Counted as
=========================================================  ============================
a fragment is oversized, or the blob has over 1024 pixels  oversized blob
a fragment was lost (dropped message, pixel store full,    fragment table overflow
table full, a repeated COMPLETE or END, a slot of the
other frame, more than 16 fragments)
no pixels arrived                                          fragment table overflow
=========================================================  ============================

A blob whose slots already mark it lost or oversized is freed without reading
its pixels, so the frame's token does not wait behind a large lost blob.

Blobs are measured in frame order. After the last record of a frame the unit
writes its frame-end token on the seam record port. Its layout is the record
port's token, with the pixel ring field carrying the pixels refused by the full
pixel store and the label and work queue fields zero. The fragment table
overflows leave on record_fragment_overflows, in the same cycle. A loss is
counted in the token that follows it, so a loss in the last cycles of a frame
can appear in the next frame's token. Every frame on the stripe bus gets
exactly one token, in order, so the frame number of the seam records and tokens
is a counter, loaded at the first frame_start after reset and stepped by each
token. Any number of frames can start before a token leaves.

Abandoned frames
~~~~~~~~~~~~~~~~

A frame whose blobs are still open 8192 cycles (TIMEOUT_CYCLES, 47 row times)
after its frame step, or when the next frame's frame step arrives, is abandoned.
Every slot of that frame is freed, its pixel lists are returned, and each slot is
counted as a fragment table overflow. Slots of the next frame are kept, and so
is every slot counted in it. A blob stays open this long only when a message
was lost, or when a frame of a few rows follows a busy frame: a channel's
FRAME_END leaves from the labeler's executor ahead of its list walk, so the
busy frame's last ENDs can come after the short frame's frame step. An
unframed slot whose COMPLETE was dropped is counted in the frame in which its
END arrived, so it is abandoned with that frame at the latest.

Engine costs
~~~~~~~~~~~~

One engine does all table work, one operation at a time. The following table
gives its cycles, read from the RTL.

==============================  ==========================================
Operation                       Cycles
==============================  ==========================================
fragment lookup                 5, 6 when a fragment message finds its
                                slot, and 3 per shadow followed
join of two blobs               6, and 3 per member of the joined blob
COMPLETE with its beats         14
END                             10
MERGE                           16, and 6 when it joins two blobs
row step                        23, and 8 per seam visited, 12 per pair
measurement start               2, and 5 per member
==============================  ==========================================

Event sort
----------

The event sort has one source per channel and the seam record port as source
8. The following table gives its ports.

============================  ===  ======  ==================================================
Port                          Dir  Width   Meaning
============================  ===  ======  ==================================================
clk, reset                    in   1       stripe_clk, stripe_reset
frame_start, frame_number     in   1, 32   stripe bus
frame_end, frame_flags        in   1, 4    stripe bus, the marker's flags
first_lost_row                in   10      stripe bus, valid with frame_end
list_half, list_open          in   1, 1    active list half and the OR of the eight
                                           channels' list_open, taken with frame_end
source_valid, source_data     in   9, 576  record ports, source s in bits 64s+63:64s
seam_fragment_overflows       in   16      valid with source 8's frame-end token
fifo_write_*                  out          stripe-to-sys FIFO write side and its level
sorted_frames                 out  32      markers written
============================  ===  ======  ==================================================

The stripe bus and the record ports are registered at the sort's inputs before
any decision is taken on them, because the channels are spread over the die.
Every input is delayed by the same cycle, so the order of release is the same
as without the stage.

Each source has a stage of one record and a token store of four words. The
stage and the record buffer keep x, y, intensity, k and the frame's low 12
bits. A round robin moves one staged record a cycle
into the source's region of a 576-entry record buffer, or hands a pending token
to the count update. Each source has a region of 64 entries, addressed by the
source number above the region pointer, so no base is added on either access.
Four lanes hold the counts of four frames in flight, indexed by the frame
number's two low bits.

The round robin holds its grant one-hot and its turn as a mask of the sources
at or above it, so no source number is decoded or incremented between grants.
The grant is worked out twice, with and without the pending tokens, and the
token-free flag selects one of the two at the end, because that flag follows a
token grant by one cycle. Each region steps its own write and read pointers, so
its full and occupied flags are set from its own registers. A record's frame is
placed in the window of four frames by two equalities, against the upper ten
bits of the release frame and against that value plus one, both registered
with the release frame. The held lanes at or above the release frame's lane and
below it are kept as two 4-bit registers, set from their next values, so the
lane test adds no compare.

The token store of a source is a distributed RAM of four words, one per lane,
each holding the label, pixel ring, work queue and oversized counts, and for
the seam source the fragment table overflows above them. A pending bit per
source and lane marks a word that waits for the count update. Every token is
written at its frame's lane unless that word is pending, and only a token of a
held frame sets the pending bit, one cycle later, so the frame test does not
drive the store's write enables. A source's request to the round robin is the
OR of its four pending bits, and a grant reads the lowest pending lane and
clears its bit. Tokens of different frames of one source can therefore arrive
back to back and are counted in any order, each in its own lane. A source sends
at most one token per frame, so a pending word is never overwritten.

The counts of a lane are three words in a block RAM: label and pixel ring, work
queue and fragment table, and oversized blobs. A token's words are read, added
to and written back one a cycle, five cycles in all, and no further token is
granted until they are written, so tokens are taken at most one in eight cycles.
The marker reads the same words two cycles before it sends them, and an update
never starts while a marker is due or being written, so the two never share the
read port. The flags, first lost row and the two list bits of each lane are
written at a held frame's frame_end into a 16-bit distributed RAM, and list_half
and list_open are registered at the inputs like frame_end.

The sort releases the release frame, the oldest frame without its marker. It
reads the head of each region in turn and sends it on when it belongs to that
frame. A source is done with the frame when its token has been taken and its
region is empty or shows a later frame. When all nine are done and the stripe
bus has ended the frame, the nine marker words are written. A frame that the
sort does not hold gets its marker as soon as it has ended, and a frame that
reaches the lag limit gets it at once (section `Frames in flight`_). The
following table gives where the marker's counts come from.

=====  ==================================  ==========================================
Word   Count                               Source
=====  ==================================  ==========================================
0      frame number and flags              stripe bus
3      first lost row                      stripe bus
3      electrons                           sum of k of the released records
4      label and pixel ring overflows      sum of the nine tokens
5      work queue overflows                sum of the nine tokens
5      fragment table overflows            seam_fragment_overflows
6      sort buffer overflows               stage or region full, frame out of reach
6      stripe-to-sys FIFO overflows        records dropped at the marker reserve
6      list half, list not finished        list_half and list_open at frame_end
6      frame not held                      frame_start four or more frames after the
                                           release frame
6      released at the lag limit           frame_start twelve frames after the
                                           release frame, before every source was done
7      blobs with k > 1                    released records
7      oversized blobs                     sum of the nine tokens
=====  ==================================  ==========================================

Words 1, 2 and 8 are left zero for the variant core. A record is written only
while at least ten FIFO entries are free and is otherwise dropped and counted,
so a marker, which waits for nine free entries, is always written whole.

The sort buffer overflows of a lane are counted from word 6 of one marker of
that lane to word 6 of the next. A drop that is counted in the release frame's
lane while the last two marker words are written is therefore reported by the
next frame of that lane. A frame whose lane took no token, which happens only at
the lag limit, reports zero token counts.

A source may deliver a token at any time, at most one per frame, but its
records must be at least ten cycles apart. The round robin reaches a staged record within nine grants,
and a record that arrives in the cycle of its source's grant is staged at once,
so one record per source loses nothing at that spacing. A record that finds its
stage full is dropped and counted. Every source is an estimator core, whose fit
stage holds one blob for 18 cycles before it presents the record and takes the
next blob only after the record is taken (section `Estimator`_), so its records
are at least 18 cycles apart. The walk may hold a record for one cycle while it
sends a token, which leaves 17. The seam estimator is fed at two cycles per
pixel over two passes, and its records were at least 54 cycles apart in the
testbench.

The sort keeps one entry per source or lane in the following places, and each
is enough for what can arrive there.

- The record stage holds one record, which the spacing above covers.
- The count update holds one granted token, and no token is granted until its
  three words are written.
- The lane flags, counts and drops are kept per lane, and a lane is written
  only by the frame it holds.
- A record buffer entry keeps its frame's low 12 bits. An entry left behind by
  a marker at the lag limit is at the head of its region and is dropped within
  a few row times, long before its frame number can recur 4096 frames later.
- R and open_count are 32 bits. open_count never exceeds 13, and R wraps with
  the stripe frame counter.

The spacing is checked in simulation. The event sort stops the simulation on a
record that arrives closer than ten cycles after the previous one of its source
when its SPACING_CHECK parameter is set, as it is in the pipeline. The unit
testbench checks the seam records' spacing, and its own sources run at exactly
ten cycles in step without a drop and at nine cycles with drops counted.

Frames in flight
~~~~~~~~~~~~~~~~

The sort holds at most four frames, R to R+3, where R is the release frame, the
oldest frame whose marker has not been written. R is a 32-bit counter. It is
loaded at a frame_start when no frame is open and is incremented by each
marker, so a marker takes its frame number from R and not from a lane. A frame
whose frame_start comes while it is R+4 or later is not held. It takes no lane,
so the lane and counts of R to R+3 are never written by it. Every record and
token of a frame that is not held is dropped, and each record is counted as a
sort buffer overflow of the frame being released when it arrives. Its frame_end
is not kept either. Its marker is still written in frame order once the release
reaches it and the frame has ended, with its number, word 6 bit 2 set, its flags,
first lost row, list bits and token counts zero, and the sort buffer overflows
counted while it was the release frame. Every frame started therefore gets one
marker, in frame-number order.

A record or token is given to a lane only when its frame lies in R to R+3 and
its lane holds that frame. A word behind R, more than three frames ahead of R,
or of a frame in that window that was not held, is dropped, a record counted as
above. A held frame is therefore never given another frame's records or counts.
A frame that is not held is expected only after a stall of four frames, for
example frames of two row times behind a frame whose walk takes several frame
times.

R lags the newest frame started by at most twelve frames. The frame_start of
frame R+12, which makes 13 frames open, releases R without waiting for the
sources that are not yet done. Its marker is written as soon as no count update
is running and nine FIFO entries are free, with word 6 bit 3 set. It reports the
records already released and the tokens already counted. The markers of R+1 to
R+3 follow when their sources are done, and those of the frames that are not
held follow at once. A start forces at most the one frame that brings
open_count back to 12. The forced marker is written within about 20 cycles, and
frame starts are at least one row time (175 cycles) apart, so a burst of starts
cannot outrun the release.

Nothing that R leaves behind is given to a later frame.

- A token or record of R that arrives after the marker is behind R and is
  dropped by the window test. A record is counted as a sort buffer overflow of
  the frame being released.
- A record of R that is still in its stage or region reaches the head of its
  region later. Its frame is no longer held, so it is dropped there and counted
  in the same way.
- A token of R that is pending when the marker is written is discarded,
  because a pending bit is cleared once its lane holds no frame, and a grant
  that finds its source's pending bits cleared takes no token. A token that
  was granted just before the marker is still counted into R's lane after it.
  That count is never seen, because frame R+4 started while R to R+3 were open
  and is not held, so its marker clears the lane's token flags and counts
  before the lane can be taken again.

A marker at the limit is expected only when a source holds back a frame's
token for twelve frame starts, for example the seam source after a seam
overload, or a channel whose work queue holds a frame's completions that long
behind frames of two row times.

Stripe-to-sys FIFO
------------------

The FIFO is the common async_fifo, 64 bits wide and 32 entries deep, with Gray
pointers and a unit reset. The variant core drains it at up to one word per
sys_clk cycle and drops records itself when it cannot take them, so the FIFO
only absorbs a marker and the variation between release bursts. Its 32 entries
hold the 10-entry record reserve, a whole marker and 13 records.

Sizes
-----

The sizes rest on the fragment load of model flood frames. The study program in
the merge unit testbench labels frames of the model's track generator and counts
the fragments, the fragments alive at once when a blob is held six row times
after its last row, and the pixels held over that time. The following table
gives its results (run record ``runs/merge/seam_load.md``).

==================================  ==========  ============  ==========
Figure                              Rated dose  Twice rated   Size
==================================  ==========  ============  ==========
fragments per stripe per frame      87.7        148.2
blobs touching an edge per frame    478         757
pixels of those blobs per frame     3,868       10,006
peak live fragments                 19          25            64 slots
peak pixels held                    120         256           1,024
largest such blob, pixels           59          155
most fragments in one blob          6           8             16 members
==================================  ==========  ============  ==========

At twice the rated dose a row brings 1.2 fragments (COMPLETE and END), 0.74
measurements and about one seam pair, which with the operation costs above is
about 84 engine cycles of the 175 in a row time. The streamer spends four cycles
per pixel in each of its two passes, about 91,000 cycles of a frame's 180,000.
The study does not count merged-away labels, which add slots only to blobs
that join inside a stripe.

The 16-entry fragment FIFOs absorb the rows in which several fragments of a
stripe close at once.

A stripe's list walk sends a pixel message every second cycle, and the pixel
stage takes one message a cycle from all eight stripes, so a pixel FIFO fills
only while three or more walks overlap. The seam_load cases of the merge unit
testbench run eight full frames of the track model at the reset threshold
through the unit. The following table gives the deepest pixel FIFO seen over
eight such frames (seeds 101 to 108) with 32-entry FIFOs.

==========================  =============  ===============
Dose, electrons per pixel   Deepest FIFO   Lost messages
==========================  =============  ===============
0.0180                      12             0
0.0191 (rated)              11             0
0.0286                      16             0
0.0382 (twice rated)        21             0
==========================  =============  ===============

With 16 entries the FIFOs lost pixel messages at 0.0286, so they hold 32, 1.5
times the depth seen at twice the rated dose.

The free index queue holds all 1,024 indices, because only an entry in use is
returned, and needs no full flag. The return walk frees three entries in the
time the streamer takes to read one twice, so the queue keeps up with the
measurements. An owed FRAME_END count of 6 bits covers the frames that start
while a frame waits for its time-out (8,192 cycles over frames of at least two
row times, 24 frames) with the 16 entries of the FIFO ahead of them. A FRAME_END
beyond 63 owed is dropped and counted as a fragment table overflow.

Resources
---------

The following table gives the out-of-context results at the 120 MHz target,
with the cells counted by the packer after a flat synthesis (``flow/ooc.sh``,
run record ``runs/merge/area_growth.md`` for the merge unit and the release
run of 17d689c for the event sort).

==============  ============  =====  ===  ===========  ==================================
Unit            TRELLIS_COMB  FF     EBR  Multipliers  Fmax, seeds 1 and 2
==============  ============  =====  ===  ===========  ==================================
merge_unit      5,962         2,254  7    6            128.35 and 127.37 MHz
event_sort      3,769         2,076  4    0            143.82 and 141.88 MHz
==============  ============  =====  ===  ===========  ==================================

Choices where the contract is silent
------------------------------------

The following rules are fixed here. Only the third changes a record, and it
agrees with the model.

- The seam record port's frame-end token carries the pixel store's refusals in
  its pixel ring field, and the fragment table overflows on a separate 16-bit
  port, because the token has no field for them.
- PIXEL and END name the fragment id of the blob's root at its COMPLETE, and a
  PIXEL's x lies in the sending stripe.
- A blob that touches a stripe edge and has more than 1024 pixels, or contains
  an oversized fragment, gives no record and is counted as oversized, as the
  model does for any blob over 1024 pixels.
- A loss is counted in the next frame-end token of the unit that saw it.
