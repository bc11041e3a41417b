Loss counters
=============

The pipeline never stalls the sensor, so any data it cannot keep is counted. Every
counter is kept per frame, reported in that frame's marker and added to a total
that the host can read (LOSS_TOTALS registers). Per-frame counters saturate at the
width of their marker field. The following table gives every counter.

=========================  ====================================================  ======================  ===========
Counter                    Increments when                                       Counted in              Marker word
=========================  ====================================================  ======================  ===========
dropped frame              a frame starts with a side missing, or a pairing      stripe sequencer        0 (flags)
                           fault drops it before its first row
partial frame              a side fails in mid-frame; rows from the first lost   stripe sequencer        0 (flags), 3
                           row are dropped
label overflow             a new run finds no free label; the run is not         labeler                 4
                           labelled and its pixels are lost
pixel ring overflow        a blob's oldest pixel was overwritten before its      labeler and list walk   4
                           walk ended, or its walk read as many pixels as the
                           blob has without reaching the end of its list; the
                           blob is measured without the rest
work queue overflow        a merge or completion finds the work queue full       labeler                 5
fragment table overflow    a seam message finds its FIFO full, or the            merge unit              5
                           fragment table or pixel store is full
sort buffer overflow       a record finds its source FIFO in the event sort      event sort              6
                           full, or the marker reserve reached, or its frame
                           is out of reach or not held by the sort, or its
                           frame's marker was written at the lag limit
stripe-to-sys overflow     a record finds the stripe-to-sys FIFO at its marker   event sort              6
                           reserve
blobs with k > 1           a record with multiplicity above 1 is released        event sort              7
                           (not a loss, reported with the losses)
oversized blob             a blob exceeds 1024 pixels; it is not measured and    labeler, merge unit     7
                           gives no record
variant drop               counting: electrons of a record during the bank       variant core            8
                           clear or outside the fraction; event: events of a
                           record dropped at the ring reserve or behind a
                           held marker
variant saturation         counting: electrons that do not fit because a count   variant core            8
                           reached 511
=========================  ====================================================  ======================  ===========

The counters of a frame are complete when its marker is written, because every
unit reports its counts in the same stream as its records and after the last of
them. A count of a record dropped in sys (variant drops and saturations) is
added into the marker of the record's own frame, which leaves the variant core
after all that frame's records have been handled.
