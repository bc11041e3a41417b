=====================================================
Direct-Electron Camera Readout FPGA: Design Review
=====================================================

.. sectnum::

The architecture was reviewed against the customer's requirements before design
work, and again after a second reading of the plan. Each finding was shown with a
concrete failing case. This document keeps every finding as one row: the failing
case, its severity, the fix in the design, and the test or run that covers it.
Later reviews add rows. The status column gives the state of the covering test in
the commit that last changed this file.

Status values are "passes" (the covering test exists and passes), "open" (the
test exists and fails, listed in the README's known issues), "planned" (the test
is specified in the test plan but the unit it needs is not built yet) and "run"
(covered by a study or implementation run under runs/).

Findings of the first review
============================

The following table gives the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - One side trained 20 rows before a frame sync and the other 30 rows after
       it, so left frame n was paired with right frame n+1 for good, and with one
       side lost the event sort waited for frames that never came.
     - critical
     - One frame counter in stripe_clk, advanced only when both frame syncs
       arrive within one row time. Row numbers compared on every row. A frame
       with a side missing is dropped and counted, and a down side's channels
       close each frame with an empty dropped frame end.
     - Testbench cases ``sides_trained_apart``, ``side_clock_stop`` and
       ``event_side_clock_stop``; receiver unit test.
     - passes
   * - 2
     - A lost clock reset the write pointer of an asynchronous FIFO to 0 while
       its read pointer stayed at 5, leaving a false fill of 11.
     - major
     - Every asynchronous FIFO and row buffer is reset as a unit, the other side
       is held in a synchronized reset, and a row buffer is ignored until its
       first frame sync.
     - Testbench cases ``reset_each_domain`` and ``event_reset_each_domain``
       (each domain alone, mid-traffic, access in the first cycle after
       release); crossing library unit test; event core unit test
       ``sys_reset_in_ring``.
     - passes
   * - 3
     - The SRAM held old data at power-up, after a sys reset in mid-sweep and
       after loading over the event image, so the first fractions carried it.
     - major
     - Both banks are cleared after configuration and every sys reset, records
       meanwhile are dropped and counted, and accumulation starts at the next
       frame.
     - Testbench cases ``sram_random_start`` and ``sys_reset_mid_sweep``;
       counting unit test.
     - passes
   * - 4
     - Sizing the work queue at the largest backlog of 10,000 frames gave about
       1e-4 lossy frames, 180 an hour at the rated dose.
     - major
     - Queue sized for no loss at twice the rated dose over 10,000 frames, with
       the tail extrapolated at the rated dose under one loss in 10^8 frames.
     - Dose study of the model (runs/model); full-length run at the rated dose.
     - run
   * - 5
     - A DELAYF or polarity setting returned to its default after a protection
       stop, and a write timed out during the outage was applied late.
     - major
     - Settings kept in sys shadow registers and copied into each domain when it
       leaves reset. Offset writes tagged and cancelled when the destination
       enters reset.
     - Testbench case ``rx_setting_survives_clock_loss``; MAC unit test of a
       write while the stripe domain is in reset.
     - passes
   * - 6
     - Records of a frame's last rows reached sys after the next scan strobe, so
       their events and the marker got the next scan position.
     - major
     - Gray frame counter from stripe_clk to sys_clk. Timestamp and scan position
       latched at each advance into a table indexed by frame number.
     - Testbench cases ``scan_strobe_each_frame`` (marker scan positions in the
       counting image) and ``event_scan_last_rows`` (every event and marker of
       the event image, blobs in a frame's last two rows).
     - passes
   * - 7
     - A fragment was declared complete while its pixels were still queued in its
       stripe's estimator, so a seam blob was measured with half its pixels.
     - major
     - A fragment is complete only when its end-of-list token has arrived.
       Fragments carry a generation tag.
     - Testbench cases ``seam_estimator_busy``, ``seam_stripes_3_4`` and
       ``event_seam_stripes_3_4``; merge unit test.
     - passes
   * - 8
     - A plain row FIFO returned columns 0, 64, 1, 65 because two lanes deliver
       columns j and 64+j together.
     - major
     - Row buffers written by column address, with Gray pointers per row.
     - Testbench cases ``columns_63_64`` and ``event_stripe_edges`` with
       bit-level lane drive.
     - passes
   * - 9
     - About a third of 2 x 2 clusters touch another at the rated dose, and one
       electron per blob was counted.
     - major
     - A multiplicity per blob from summed intensity and pixel count, added to
       the fraction and emitted as that many events. Blobs with k > 1 counted
       per frame.
     - Touching-track study of the model (runs/model); testbench cases
       ``touching_tracks`` and ``event_touching_tracks`` (k events per record).
     - passes
   * - 10
     - A separate capture clock for SRAM read data was unrelated to sys_clk in
       nextpnr, so the capture path was never timed.
     - major
     - Read data captured by sys_clk in I/O registers behind an input delay, with
       the read latency of the interface budget.
     - SRAM budget (Specification, Memory interface): read capture setup and
       hold slack 1.1 ns each at 68 DELAYG taps, turnaround margins 0.5 and
       3.5 ns, on assumed board, SRAM and tap figures. Routed images of
       release 1.0: every SRAM pin's output, enable and input register in its
       I/O cell, every data input at 68 taps (``flow/io_registers.py
       --require-iologic``, runs/release/1.0.md); testbench case
       ``sram_read_latency``. nextpnr times no path from or to a pin and no
       clock insertion delay, so the pad-to-register paths rest on the budget
       alone.
     - run
   * - 11
     - Sampling a 100 MHz clock with 25 MHz sees the same phase each time, so a
       healthy sensor clock looked lost.
     - major
     - Divide by 16 in the rx domain and carry a Gray count into ref_clk.
     - Control unit test with nominal drifting clocks and a stopped clock.
     - passes
   * - 12
     - The merge unit was to contain an estimator that its budget could not hold.
     - minor
     - A seam estimator of its own (2,000 LUTs, 2 EBR, 5 multipliers) fed with
       added fragment moment records.
     - Utilization report of the first full-size run.
     - run
   * - 13
     - A pixel ring entry needed 37 bits.
     - minor
     - y stored modulo 512 in the ring entry and recovered against the blob's
       last row. A blob taller than 512 rows is flagged oversized.
     - Testbench case ``high_rows_column_127``.
     - passes
   * - 14
     - The frame marker did not fit one 64-bit word.
     - minor
     - A marker of nine words with a word index.
     - Specification (Records and words); marker check of every testbench case.
     - passes
   * - 15
     - 0.02 electrons per pixel gives 20,972 electrons, not the customer's
       20,000 per frame.
     - minor
     - The customer's 20,000 per frame is kept (0.0191 per pixel, 2,500 per
       stripe), with the arithmetic in the specification.
     - Specification (Dose and sizes).
     - run

Findings of the second review
=============================

The second review read the plan and the requirements without running anything.
The following table gives its findings as they stand for this design.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 26 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 16
     - The hot-pixel list adds logic to the eight correction units. With the
       stripe channels inside the locked shell, the shell would have to be
       synthesized and placed again, so both images could not close on an
       unchanged shell.
     - major
     - The locked shell holds only the interface units (receivers, SRAM
       controller, MAC, control, clocking). The stripe channels, merge and sort
       form a common pipeline partition outside it. Register addresses for the
       hot-pixel list are reserved in the shell now.
     - Locked-shell flow run (runs/); register map (Interface, Register map).
       Release 1.0 closes both images on the locked shell with 0 of 14,175
       shell cells moved (runs/release/1.0.md); the hot-pixel list is not yet
       built, so the finding stays open until it closes on the same shell.
     - open
   * - 17
     - A merge still queued behind a backlog let a growing blob look finished
       (A in columns 10-11 and B in 13-20 of row r-1, runs 11-13 and 18-20 in row
       r, only column 19 in row r+1), so one electron became two.
     - major
     - Each queued completion carries its row. When executed, the root is closed
       only if the merged blob's last row is earlier than that row, otherwise the
       completion is discarded.
     - Stripe unit tests ``queued_merge`` and ``queued_merge_mirror``.
     - passes
   * - 18
     - A frame whose right clock stops at row 700 has already released about
       13,700 electrons into the fraction, so it cannot be dropped as a whole.
     - major
     - Records released before the fault are kept and the rest of the frame is
       dropped. The marker flags the frame partial with its first lost row, and
       the model does the same.
     - Testbench cases ``side_fault_mid_frame`` and
       ``event_side_fault_mid_frame``; receiver unit test.
     - passes
   * - 19
     - With the event ring full, the marker words that report the loss go
       through the same full ring and are lost too.
     - major
     - Records stop being accepted while a reserve of ring entries is still free
       for markers. A marker is written whole and its loss counts are held until
       it can be written. The event sort and the stripe-to-sys FIFO keep the same
       reserve.
     - Testbench case ``event_ring_full`` (ring of 2,048 entries filled and
       drained, every marker whole with its drop count); event core unit tests
       ``ring_full_reserve`` and ``held_markers``; merge unit test of the sort
       reserve.
     - passes
   * - 20
     - A second host script starting its sequence numbers at 1 had its first
       write acknowledged from the stored reply and not executed.
     - major
     - Every command carries a session number chosen afresh by the host. A
       command is a repeat only if both session and sequence number match.
     - MAC unit test ``new_session_reuses_sequence``.
     - passes
