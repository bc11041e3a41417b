Labeling
========

Each stripe channel labels its corrected rows with 8-connectivity in one raster
pass per row at one pixel per cycle. The method is the single-scan labeling with
an equivalence table of "Metodyka zrównoleglania algorytmów przetwarzania i
analizy obrazów w systemach przepływowych" (M. Jabłoński, AGH, 2009), section
6.3.3. Label merges and blob completions take a content-dependent number of
cycles, so they are not done in the pass. They are queued and executed in the
cycles between passes, which is the slack that a stream leaves for irregular
work in section 6.5 of the same work. A blob is complete when a row shows no
continuation of it. Its moment record then goes to the estimator, or to the
merge unit when the blob touches a stripe edge, followed by its pixels from the
pixel ring.

Row pass
--------

A row is labeled in a pass of 129 label steps, one column per step and one
more to retire the last previous run. The pass is requested when the row's
common mode is known (section `Correction`_), and the corrected row is streamed
into a 16-column queue at once. Row starts are at least 175 cycles apart, so
the labeler is free for about 47 cycles after every pass.

The pass works on runs, the horizontal sequences of foreground pixels. The
previous row is kept as a list of its runs (first column, last column, label),
at most 64. A run of the current row touches a run of the previous row when
their column ranges overlap after the previous run is widened by one column on
each side. This is exactly 8-connectivity. Each run gets its label by the
following rules.

1. Before the pass, the label of every previous run is replaced by its root in
   the equivalence table. The table does not change during a pass.
2. The previous runs that a run touches are taken from left to right. The first
   gives the run its label. Every later one whose root differs from the run's
   label queues a merge of that root (the victim) into the run's label (the
   survivor).
3. A run that touches no previous run takes a new label. If no label is free,
   the run is left out of the row's run list and counted as a label overflow.
   Its pixels are not labeled, and it is not named in EDGE even at column 0 or
   127.

Two rows are adjacent when the previous pass was for the row above in the same
frame. When they are not, no run touches a previous run, but the previous runs
are still checked for completion. After the last row of a frame an empty pass
(no foreground) is made, so that every run of the last row is checked.

A previous run is a completion candidate when the pass has gone past its last
column plus one and no run with the same root has touched it. A run that was
touched only by runs of other labels is therefore a candidate as well, which is
discarded when its merge has been executed. The candidate carries the previous
row's number as its row tag. Candidates are held until the end of the pass.

Labels
------

A stripe has 512 labels of 9 bits. The following table gives the state kept for
each label.

=================  ======  ==========================================================
Field              Bits    Content
=================  ======  ==========================================================
parent             9       root of the label's blob, the label itself for a root
alive              1       set for a root of an open blob
generation         4       incremented each time the label is taken
edge               1       the root has been named to the merge unit
frame              2       tag of the frame in which the label was taken
next               9       member list of a root, and the free list
member tail        9       last label in a root's member list
record             288     moment record and the pixel ring pointers of a root
=================  ======  ==========================================================

A new label is taken from the never-used labels first and then from the free
list, in the order in which labels were freed. Every label of a blob goes back
to the free list when the blob is closed and its record has been read for the
walk. The fragment id of a label is {generation, label}.

Moments
-------

While a run passes, its own sums are accumulated in registers: n, ΣI, ΣI·c and
ΣI·c·x, with c the column in the stripe and x = 128·STRIPE + c its global
column. At the end of the run they are converted to global coordinates
(ΣI·x = ΣI·c + 128·STRIPE·ΣI, ΣI·x² = ΣI·c·x + 128·STRIPE·ΣI·x, y = row) and added
to the record of the run's label by one read-modify-write. Runs are separated by
at least one background pixel, so the record memory sees at most one
read-modify-write every two cycles. The run sums are cleared on that background
pixel rather than loaded on a run's first pixel, so each sum is a plain adder.
The first run of a label writes its record without using the word read.

The read-modify-write is read at T1, loaded into an accumulator at T2, summed
into the same accumulator at T3 and written at T4. Only the previous operation
can be newer than the memory, and its result is still in the accumulator. The
accumulator therefore skips its load at T2 when the previous operation was on
the same label, and is cleared instead of loaded for a new label. One register
holds the label of the newest operation, so one comparison makes that decision.
In a merge the victim passes the accumulator one cycle before the survivor, and
the write count does not change while the executor runs, so the wrap test of
the older first pixel is made once on the accumulator and kept for the victim.

A run or merge that takes N above 1024 sets oversized, which no later addition
clears. Because an oversized blob is never measured, only its flag and its box
are specified. Its N and sums keep adding modulo their field widths, so that the
flag can be found beside the adders rather than in front of them. The flag is
set exactly when the blob has more than 1024 pixels. A blob taller than 512 rows
is also flagged oversized when it is closed, because the pixel ring keeps y
modulo 512.

Work queue
----------

The work queue holds five kinds of entry, executed strictly in queue order. The
following table gives them.

=============  ===========================  ================================================
Entry          Fields                       Queued
=============  ===========================  ================================================
MERGE          victim, survivor             during the pass, when found
EDGE           row, left and right label    at the end of the pass, for every row
COMPLETION     label, row tag               after the row's EDGE, for every candidate
FRAME_START    frame, frame tag             after the EDGE of the first row of a frame
FRAME_END      frame, leak flag, label and  after the completions of the empty pass
               work queue overflows
=============  ===========================  ================================================

FRAME_START is a FRAME_END entry with bit 17 set. The executor takes the frame
number of every blob it closes from the last FRAME_START it has executed, so a
frame's completions keep its number however many frames the passes are ahead.
A frame without rows has no FRAME_START and no completions. The label and work
queue overflows of a frame's passes are counted by the pass side and carried in
its FRAME_END entry.

The queue holds QUEUE_DEPTH MERGE and COMPLETION entries, 128 by default from
the dose study (section `Work queue depth`_), in a block memory of 512 entries.
EDGE, FRAME_START and FRAME_END entries are always taken, in the entries above
QUEUE_DEPTH. A MERGE or COMPLETION that finds the queue full is dropped and
counted as a work queue overflow. A dropped merge leaves two blobs where there is one, and both are
completed because of the candidate rule. A dropped completion leaves its blob
open. When such a frame's FRAME_END entry is executed, a sweep starts that
closes every root with that frame's tag that is still alive, without measuring
it, and frees its labels. The sweep runs only in executor cycles that no queue
entry can use, one label per visit, and the next FRAME_END waits for it. It
takes 4 cycles per label and 2 more per root it closes.

Each frame labels with one of four tags. A frame that drops a completion holds
its tag from its empty pass until its sweep ends, and every later frame takes a
tag that is not held, so a sweep never meets a label of a later frame. A frame
that finds all four tags held takes no label, and each of its runs is counted
as a label overflow of that frame.

Executor
--------

The executor runs only between passes. It starts when the pass pipeline has
drained, 9 cycles after the last label step, and keeps starting entries for 3
cycles after the next pass is requested, while that row is streamed. An entry in
progress is then finished before the pass resolves its previous runs. The only
exception is the member walk of a merge, which pauses between members. At the
minimum row spacing of 175 cycles the executor can start entries in 31 cycles
of every row (measured by the testbench, section `Labeling tests`_). Time spent
finishing an entry after the request delays the pass and is taken from the next
row's cycles. A label release requested by the list walk is served before the
next queue entry.

The following table gives the executor cycles of each entry. The dose study
uses these figures.

========================================  ===============  ======================================
Entry                                     Cycles           Notes
========================================  ===============  ======================================
EDGE, no foreground at column 0 or 127    1
EDGE, foreground at column 0 or 127       4                the roots are marked as named
MERGE, both labels in one blob            3
MERGE of two blobs, victim of one label   7
MERGE of two blobs, victim of k labels    8 + 2(k − 1)     the member walk pauses for passes
COMPLETION, discarded or measured         4
COMPLETION, closing a lost blob           6                oversized, ring overwritten or walk
                                                           queue full, labels freed here
FRAME_START                               1
FRAME_END                                 1                waits for a running sweep
label release after a walk                2
========================================  ===============  ======================================

Fragment messages leave through an 8-entry queue. An entry that sends one waits
while that queue holds more than four messages. The queue is a distributed
memory of 16 words whose upper 8 are never written and read as zero. Its head is
read from them while MOMENT beats are sent, so a beat and a message share the
port register through an OR gate. The record of a fragment passes
through the read-modify-write accumulator into the register that also holds a
merge's victim record, and the moment serializer sends from that register. A
COMPLETION of a fragment therefore waits in its latch cycle while the record of
the previous COMPLETE is still being sent, and keeps the record port for that
time. A MERGE of two blobs waits at its join for the same reason, so the cycles
of the table exclude both waits. The record memory output then feeds only the
accumulator and the list walk.
Block-memory outputs are registered before any decision, which is why every
entry that reads a table takes one cycle more than its reads.

Completion rule
---------------

A COMPLETION (L, t) closes the root r of L only if r is alive and the blob's
last row y_max equals t, that is, the blob has no pixel below the row in which
the candidate was found. Otherwise it is discarded. Because entries are
executed in order, every merge found in rows up to t is executed before a
COMPLETION with tag t, so y_max then covers the whole merged blob.

The following case shows why the tag is needed. In row r−1, label A covers
columns 10 and 11 and label B covers columns 13 to 20. In row r, a run in
columns 11 to 13 takes A and queues MERGE(B, A), and a run in columns 18 to 20
takes B. The merge is still queued when row r+1 is labeled with only column 19
foreground, which takes B. The run of A in row r is not continued, so
COMPLETION(A, r) is queued behind the merge. When it is executed, A is the root
of the merged blob and y_max is r+1, so it is discarded. Row r+2 is empty and
queues COMPLETION(B, r+1), which finds the root A with y_max = r+1 and closes
it. In the mirror case (B in columns 10 and 11, A in 13 to 20) the merge is
MERGE(A, B) and the same rule closes B once.

Candidates are queued after the row's merges because a merge found later in the
same row can still join a candidate to a continued blob. If in row r−1 a blob
has runs with labels A (columns 10 and 11) and C (columns 20 and 21) and a
separate label D covers column 18, a row-r run in columns 18 to 21 takes D and
queues MERGE(C, D) after the candidate of A has been found at column 12.

Closing a blob
--------------

A blob that is closed has its root's alive bit cleared. The following table
gives what is done with it.

=====================================  =================================================
Blob                                   Action
=====================================  =================================================
oversized, not a fragment              counted as oversized, labels freed, no record
oldest pixel already overwritten, or   counted as a pixel ring overflow, labels freed,
walk queue full, not a fragment        no record
fragment (edge bit set)                COMPLETE and four MOMENT messages, then its
                                       pixels and END on the pixel port
other                                  moments and pixels to the estimator
=====================================  =================================================

The list walk holds 16 closed blobs. A blob that finds it full is lost rather
than waited for, so the executor never waits on the estimator. A fragment that
is oversized, whose oldest pixel is already overwritten, or that finds the walk
queue full, sends COMPLETE (with oversized set for the first) and then END with
no PIXEL message. That END can come before the pixel lists of earlier
fragments, which every PIXEL and END message names by fragment id. The merge
unit counts oversized fragments, and the ring overflow is counted here.

Fragment messages
-----------------

The fragment port carries the messages of the section `Seam ports`_, all sent by
the executor in queue order, so FRAME_END follows every message of its frame.
EDGE is sent when its entry is executed, with each label replaced by its current
root, and sets the edge bit of those roots. MERGE is sent when the victim's edge
bit is set, and the survivor's edge bit is then set. A blob whose edge bit is set
is a fragment. The row field of COMPLETE is the last row whose pass had ended
when the completion was executed.

Pixel ring
----------

Every foreground pixel of a labeled run is written into a ring of 1024 entries.
The following table gives an entry.

=======  ===========================================================
Bits     Field
=======  ===========================================================
35:26    link to the previous pixel of the same label
25:19    x, column in the stripe
18:10    y modulo 512
9:0      I
=======  ===========================================================

Each root keeps the positions of its newest and oldest linked pixel and the
16-bit write count of its oldest pixel. The first pixel of a label links to
itself. The first pixel of every later run is linked to the label's newest pixel
once the run's label is known. A merge links the survivor's oldest pixel to the
victim's newest, so a blob's pixels form one list.

The ring is written in four 9-bit lanes. A pixel writes all four. A link or a
merge join writes only lanes 3 and 2 (bits 35:18), which hold the link, x and
bit 8 of y, so the link queue keeps the entry's index, the new link and x, and
takes y from the pass row. A link is written before the pass row changes, and a
pass writes at most 128 pixels, so the ring cannot wrap onto the entry first.

A blob's oldest pixel is overwritten when 1024 or more pixels have been written
since it. This is checked when the blob is closed, at every merge join and
before every read of its walk. Every pixel of a blob is at least as new as its
oldest pixel, so while that pixel is not overwritten, every entry of the blob's
list still holds the blob's own pixel. A link is therefore rewritten only by the
following rules.

1. A run link rewrites the run's first pixel, which the same pass has written.
   The link can name an overwritten entry only if the label's newest pixel is
   overwritten. The blob's oldest pixel is then overwritten as well, so the blob
   is lost when it is closed and the link is never followed.
2. A merge join is written only if the merged blob's oldest pixel, the older of
   the two, is not overwritten. The survivor's oldest linked pixel and the
   victim's newest are pixels of that blob, so both entries then hold them.
   Otherwise no link is written, and the merged blob, whose oldest pixel is
   overwritten, is lost and counted as a pixel ring overflow when it is closed.
   The test is made on the merged record in the join's read cycle. The write
   count does not change while the executor runs, so the join is written at
   the count that was tested.

List walk
---------

Closed blobs are walked in the order in which they were closed, one at a time.
The walk reads the blob's record (moments, newest pixel) and frees the blob's
labels, then follows the list at two cycles per pixel, with 6 cycles per blob
besides. The row of a pixel is
y_max − ((y_max − y) mod 512). A measured blob is started at the estimator with
its moment record and frame number, and its pixels follow with the last one
marked. A fragment's pixels go to the pixel port as PIXEL messages, followed by
END. A walk whose oldest pixel is overwritten during the walk ends at the last
pixel read and is counted as a pixel ring overflow.

A blob's list holds exactly its N pixels, so the walk reads at most N entries.
A walk that has read N entries without reaching the self-linked end of its list
has met a broken link. It ends in the same way, at the last pixel read, and is
counted as a pixel ring overflow. This bounds every walk to N reads, whatever
the links hold. N is exact for every walked blob, because a blob of more than
1024 pixels is oversized and never walked.

Frame end
---------

After the last row of a frame the empty pass is made and FRAME_END is queued
behind its completions. When the executor reaches it, every blob of the frame
has been closed. It sends FRAME_END on the fragment port and passes a frame-end
marker to the list walk, tagged with the number of blobs queued for the walk
before it. The marker carries the frame number, the pass side's counts from
FRAME_END and the executor's own counts of the frame, which restart with the
next frame. The list walk, once those blobs are walked and every record of the
frame has left the estimator, sends the frame-end token on the record port,
with its own pixel ring overflows of the frame added. The estimator gives
exactly one record per started blob.

Closed blobs and frame-end markers enter the list walk's queue through one
write port. The labeler never pushes both in one cycle, because both come from
the executor, which works on one entry at a time. It pushes a blob only in the
check cycle of a COMPLETION and a marker only in the cycle in which it takes
FRAME_END from the queue. A simulation stops if both arrive together.

The following table gives the loss counts of the token, each of the token's own
frame.

=====================  =================================================
Count                  Incremented when
=====================  =================================================
label overflow         a new run finds no free label, or its frame found
                       every frame tag held
pixel ring overflow    a blob's oldest pixel is overwritten before or
                       during its walk, its walk reads N entries without
                       the end of its list, or the walk queue is full
work queue overflow    a MERGE or COMPLETION finds the queue full
oversized              a measured blob is oversized or taller than 512
                       rows (fragments are counted by the merge unit)
=====================  =================================================

Reset
-----

A stripe reset empties every queue and clears every counter and state of the
correction, the labeler and the list walk. The tables keep their contents but
are not read again before they are written, because labels are taken from the
never-used ones first after a reset. A frame cut by the reset sends neither its
remaining records nor its frame-end token, and the channel takes the stripe bus
again from its next frame_start. A pixel during the reset is ignored, but a
table write is applied (section `Table writes`_).

Resources
---------

The following table gives the memories of the labeler and the list walk.

=======================  ==========  ===================================================
Memory                   EBR         Organization
=======================  ==========  ===================================================
record memory            8           512 x 288, seven words of moments and the ring
                                     pointers, one read and one write port
label table              1           512 x 18: parent, alive, generation, edge
member table             1           512 x 18: next, member tail
work queue               1           512 x 36
pixel ring               2           1024 x 36, four 9-bit write lanes
run lists                1           128 x 23, two banks of 64 runs
completion candidates    1           128 x 9, two banks of 64 labels
walk queue               1           32 x 17, 16 closed blobs (fragment bit,
                                     generation, frame) and 4 frame-end frames,
                                     whose 40 bits of counts are kept in flip-flops
=======================  ==========  ===================================================

The labeler uses five multipliers: two for I·c and I·c·x at every pixel and three
shared over two cycles by y·ΣI, y·ΣI·x and y²·ΣI at every run end.

Labeling tests
--------------

The stripe testbench (tests/unit/stripe) drives the channel with a stand-in
estimator that recomputes the moment record from the walked pixels, and checks
every record, token, fragment message and pixel list against a reference
labeling of the same frames. The following table gives its cases.

=====================================  ===========================================================
Case                                   Content
=====================================  ===========================================================
shapes                                 U, spiral, combs up and down, diagonals, W, ring, checker
members                                a repeated merge of one pair, a victim of two labels
edges                                  fragments at both edges, a full-width line, edge merges
queued merge, and its mirror           the case of section `Completion rule`_, with a backlog of
                                       single pixels that holds the merge past row r+1
random                                 sparse clusters, short, empty and skipped-row frames
correction                             thresholds 0 to 2000, negative and extreme hit levels
oversized                              1200-pixel blob, 1080-pixel fragment, 580-row line
dose                                   two 1024-row frames at twice the rated dose
overflow                               an estimator that holds every start for 3000 cycles
flood                                  noise at threshold 1, then two normal frames
reset                                  stripe reset in mid-row, offset write right after it
merge wait                             a one-label merge queued right behind a fragment's
                                       COMPLETION, so that its join waits for the MOMENT beats
walked members                         a victim that already holds a member merged while a
                                       backlog of single pixels holds both merges past the
                                       pass below, so that the member's later completion
                                       finds the survivor only through the rewritten parent
late join                              a merge held behind 59 others until the ring has wrapped
                                       onto its survivor's oldest and its victim's newest
                                       entries, which a later run holds as neighbours (run
                                       with the 128-entry queue only)
broken link                            a link pointed back at the next pixel of a measured blob
                                       before its walk, which must stop at the blob's 40 pixels
=====================================  ===========================================================

