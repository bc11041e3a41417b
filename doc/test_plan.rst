=====================================================
Direct-Electron Camera Readout FPGA: Test Plan
=====================================================

.. sectnum::
   :depth: 2

Testbench
=========

The top-level testbench runs ``camera_top`` of either image with the ECP5
primitives replaced by the behavioural models of ``rtl/sim/ecp5``. It drives
every device pin from board models, takes every Ethernet frame the device
sends, and compares each record, marker, fraction word and event with the
bit-exact model (``model/``, linked as ``libreadout_model.a``). The bench is
built once per image (``VARIANT=counting`` or ``VARIANT=event``), reads VARIANT
at boot and runs the cases of that image only.

The harness is C++ on a Verilator model built with ``--timing``. The timing
option is needed because the PLL, DELAYF, DELAYG and IDDRX2F models use delays
and ``$time``. The clocks that enter the device are made in C++, because each
sensor side needs a bit period that drifts, and because the reference model,
the case reader and the packet decoders are C++ already. Board parts that sit
on a bus (the SRAM) and the port monitors are SystemVerilog in ``tb_top.sv``.

The following table lists the board models.

==================  ============  ================================================================
Model               File          Behaviour
==================  ============  ================================================================
sensor side (x2)    bench.cpp     one bit per 2.5 ns on eight lanes, most significant word bit
                                  first, from the model's ``lane_row_words``; forwarded clock
                                  toggled in the middle of each bit; own ppm offset and a slow
                                  sinusoidal wander; whole-bit lane skew; lane polarity; clock
                                  stop and restart in step with the other side
reference clock     bench.cpp     25 MHz
ZBT SRAM            zbt_sram.sv   2M x 36 pipelined NoBL, address taken at each SRAM clock edge,
                                  read data driven after the next edge, write data taken two
                                  edges after the address, random or zero contents at start
RGMII PHY and host  bench.cpp     RXC at 125 MHz with its own ppm offset and data centred on it,
                                  TXC sampled on both edges, Ethernet, IPv4, UDP and ARP decoded
                                  with the model's functions
==================  ============  ================================================================

Unless a case sets its own, the left side runs 60 ppm fast and the right side
45 ppm slow, each with a sinusoidal wander of 25 ppm (periods of 200 us and
170 us), so both stay within the sensor clock tolerance of ±100 ppm that the
receiver budget assumes. The lanes carry whole-bit skews of 0 to 9 bits, within
the two word times that alignment must absorb, and cases reach 19 bits.

The SRAM model returns read data at the FPGA pins after the board round trip
of the memory interface budget. The following table gives its figures, which
are the typical values of that budget.

==========================================  ==========
Figure                                      Value
==========================================  ==========
clock to data, tCD                          3.0 ns
output hold, tOH                            1.0 ns
clock to low impedance, tLZC                1.5 ns
clock to high impedance, tHZC               3.0 ns
output cell, two flights and input cell     4.3 ns
==========================================  ==========

Reduced configuration
=====================

A full fraction sweep takes 40 ms and the bank clear 16.8 ms, which is far
beyond what a testbench run can simulate at about 10 s of run time per
simulated millisecond. The bench therefore builds the design with the values
of the following table. Every other parameter keeps its value in the image.

==================  ============  ===========  ====================================================
Parameter           Image         Testbench    Effect
==================  ============  ===========  ====================================================
FRACTION_LINES      2048          32           sweep of 16,384 words (0.63 ms at link pace), bank
                                               clear of 32,768 writes (0.26 ms), only sensor rows
                                               0 to 15 reach a fraction
                                  4 (event     event ring of 2,048 entries instead of 2^20 (512
                                  image)       entries a line), filled in about 0.4 ms by a
                                               burst at 20 M events/s
POWER_UP_BITS       18            8            power-up timer of 10 us instead of 10.5 ms
STABLE_WINDOWS      100           4            a clock is declared present after 41 us
frame height        1024 rows     1 to 256     short frames with any row numbers, and full frames
                                               in event_tracks_dose
==================  ============  ===========  ====================================================

Records in rows 16 and above are dropped by the counting core as outside the
fraction and counted in marker word 8, which the model reproduces. The records
themselves are still compared, because the bench also watches the record port
of the variant core. The event ring at the image's size is run once outside
continuous integration (section `Running`_).

Stimulus
========

Every case starts from power-up. The host sends an ARP request and checks the
reply against the model, reads ID and VARIANT, writes the data destination and
the case's settings (THRESHOLD, HIT_LEVEL, the six ESTIMATOR words, offsets,
FRAMES_PER_FRACTION, CONTROL), and waits for the bank clear and the training of
the running sides by reading VARIANT_STATUS and STATUS. Every setting reaches
the device through register commands. The event image has no fraction and no
bank clear, so FRAMES_PER_FRACTION is not written and only the training is
awaited. A case file with the ``event`` line runs on the event image and every
other case on the counting image. A case on the wrong image fails.

The sensor sends lead-in rows until the first case frame, then each frame as a
frame sync and its rows, back to back. A row time that no frame fills continues
the open frame with a background row, so waits never stop the sensor. After the
last case frame, one background frame closes it and a second one stays open
until the run ends. No frame end follows, so the last fraction stays open and
the bench waits only for the last sweep and the last marker packet.

When the settings change between two case frames, a background frame of four
rows is sent and stays open while the registers are written, because its rows
are corrected partly with the old and partly with the new values. That frame is
not compared. Each offset write must reach the stripe domain exactly once with
the column and value written.

A lost command or reply is sent again with the same session and sequence
number, as a host would do.

Checks
======

The following checks run in every case.

=====================================  ==========================================================
Check                                  Rule
=====================================  ==========================================================
records                                the records of each frame taken by the variant core equal
                                       ``process_frame`` of the frame as sent, after
                                       ``sort_records``
pipeline marker                        words 0 and 3 to 7 taken by the variant core equal the
                                       model's marker
marker packets                         one per frame, 72 bytes, header and payload equal to the
                                       model's counting variant fed with the words the core took
fraction packets                       header and every word pair equal to the model, in order
held swap                              a fraction may hold more frames than FRAMES_PER_FRACTION
                                       only through a held swap, never fewer, and SWAPS_HELD
                                       agrees
record frame numbers                   every record taken before a marker carries that
                                       marker's frame number, and a dropped frame's marker
                                       follows no record, except across a stripe reset
timestamp                              steps between markers within 400 ticks of the steps
                                       between the frame syncs sent, and every marker within
                                       2.5 us of its own frame start against the first marker
                                       since the sys reset
scan position                          equal to the strobes sent up to the frame's sync, or
                                       with ``scan_period`` to the probe strobes sent up to its
                                       frame start, a strobe within 100 ns of it counting either
                                       way
loss totals                            LOSS_TOTALS 0 to 15 equal the sums over the marker
                                       packets received since the last sys reset
FRAME_COUNT                            equals the frames started since the last stripe reset, none
                                       while acquire is clear
Ethernet frames                        preamble, SFD, FCS, at least 64 bytes, gap of at least
                                       12 bytes, no TX_ER
IPv4 and UDP                           header checksum, DF, TTL 64, identification counting by
                                       one, lengths, source and destination addresses and ports
packet sequence                        per packet type from 0 after every sys reset
SRAM read latency and data             every accepted read answers exactly SRAM_READ_LATENCY
                                       cycles later with the data of every earlier write
SRAM port in reset                     ready low during sys_reset, high in the first cycle after;
                                       the variant core's copy of ready high in the core's first
                                       cycle after its reset, one cycle later
SRAM bus                               static controls in their operating state, write data
                                       driven when taken, no contention
ports in reset                         no record or packet byte taken in sys_reset (from the
                                       variant core: in the core's reset), no row released or
                                       offset written in stripe_reset
=====================================  ==========================================================

The event image is checked by the following rules instead of the marker and
fraction packet rows above. Every marker in the event stream also enters the
loss totals and the timestamp and scan position checks.

=====================================  ==========================================================
Check                                  Rule
=====================================  ==========================================================
event packets                          type 2 only, flags 0, at most 180 words, arg0 the words
                                       sent before it since the last sys reset, arg1 its word
                                       count, closed at 180 words or at marker word 8 and never
                                       otherwise, sequence per type from 0
event stream                           cut at marker word 8 into frames, one for each frame the
                                       variant core took since the last sys reset: every record
                                       taken gives k equal event words with the scan position
                                       of its frame, in the order taken, then the nine marker
                                       words in order
drops                                  a record is sent whole or not at all, and only in a case
                                       that allows drops; word 8 carries the events not sent
marker words                           words 0 and 3 to 7 as taken, words 1 and 2 the
                                       timestamp and scan position, word 8 the drops
model packets                          without drops, every event packet equal in header and
                                       payload to the model's event variant fed with the frames
                                       the core took
model events                           the events of each compared frame equal the model's
                                       records of the frame as sent, k each, after sorting; with
                                       drops a subset whose shortfall is word 8
scan position of every event           the marker's scan position, equal to the strobes sent up
                                       to the frame's sync
=====================================  ==========================================================

Losses that depend on timing inside the FPGA are not produced by the model, so
the cases stay below the limits that would cause them and any such count is a
mismatch, except in a frame whose case allows them. The event ring's drops are
not produced by the model either, and are checked against the events of the
model's records that did not leave. A
frame around a reset, a clock loss or a training point is marked uncertain in
its case and is not compared. Its marker, if one comes, must still be
consistent with the loss totals.

Cases
=====

Every case is a text file in ``tests/cases``. The model's case lines describe
the settings and frames (section Case files of the model's README), and lines
starting with ``bench`` direct the testbench. The frame numbers of a case file
only seed its noise, because the bench numbers frames as the stripe frame
counter does. The following table gives the directives.

==============================  ==============================================================
Directive                       Action
==============================  ==============================================================
drift SIDE PPM [WANDER]         bit period offset and wander of a side, in ppm
skew SIDE S0 .. S7              whole-bit delay of each lane
invert SIDE MASK                lanes inverted on the board
boot_stopped SIDE               the side's clock is stopped from power-up
sram_random SEED                random SRAM contents at power-up
boot_read ADDR VALUE [MASK]     register read before the bench writes any register
boot_write ADDR VALUE STATUS    register write with the expected reply status, at boot
read ADDR VALUE [MASK]          register read and compare
read_status ADDR STATUS VALUE   register read with its reply status
write ADDR VALUE [STATUS]       register write and its reply status
stop SIDE, start SIDE           sensor clock stopped or restarted in step with the other side
at_row ROW DIRECTIVE            inside a frame, the directive when the sensor reaches ROW
stripe_reset, left_reset,       CONTROL bit held for US microseconds
right_reset [US]
sys_reset                       sys reset alone, forced at the reset synchronizer because no
                                pin reaches it; the host then configures the device again
rgmii_stop US                   PHY receive clock stopped
scan_each_frame                 one scan strobe at every frame sync
scan_strobes PIN OFFSET ..      scan_pixel, scan_line or scan_frame (PIN pixel, line or frame)
                                raised OFFSET ps from one sys_clk rising edge and held for
                                40 ns, then SCAN read against the scan rule, and frames synced
                                later checked with the position
wait_us US                      the sensor goes on with background rows
filler_frames N                 N background frames of 16 rows, for example to cover a
                                sweep or a bank clear
uncertain                       the frame is not compared with the model
repeat_frame N                  the frame is sent N times, each copy with the directives
                                ``uncertain``, ``allow_losses`` and ``hold_by_timing`` given
                                before this line
replay                          the register replay sequence of section `Register replay`_
require_multiple, require_held  the case fails unless a record with k above 1 came, or a swap
                                was held
require_fractions N             the case fails unless N fractions were sent after the last
                                sys reset
require_first_access            the case fails unless the variant core presents an SRAM
                                request in its first cycle after every sys reset, one cycle
                                after the controller's
allow_drops, require_drops      event records may be dropped at the ring reserve, or at least
                                one must be
allow_losses KIND ..            the frame may lose blobs to pixel ring overflows (KIND ring) or
                                fragment table overflows (KIND fragment)
sync_in_row ROW SIDE            the side sends a frame sync in place of ROW of the frame while
                                the other side sends the row, so the frame ends partial and
                                the sync opens a dropped frame with the next number (the last
                                line of its frame block)
hold_by_timing                  the frame is compared with the model if the sort held it, or
                                else its marker must carry only the frame number and word 6
                                bit 2 (not held), which is allowed only if the marker of the
                                frame four before it was not written at its frame start
markers_in_order                the markers taken by the variant core number the frames 0, 1,
                                2 and so on, each once
lookup_lag N                    the case fails if the variant core takes a marker's last word
                                more than N frame starts after the frame's own start. Every
                                case notes the most it saw.
after_sync FRAMES NS DIRECTIVE  the directive NS nanoseconds after the frame sync of the frame
                                sent FRAMES frames before this one (0 this frame), so that the
                                frames queued ahead keep the sensor going while it runs
scan_period NS                  one scan frame strobe, then a scan pixel strobe every NS
                                nanoseconds to the end of the run
local_ip_writes COUNT           LOCAL_IP written COUNT times, in turn 10.254.90.60 and the
                                boot address 192.168.1.100, each command sent to the address
                                in force once the previous reply has come. Until 20 us after
                                the last reply a frame may come from either address, whole.
commit_before_start CYCLES      between frames, a commit naming the shadow half, placed so that
                                the table hold issues it CYCLES stripe_clk cycles before the
                                frame start of the next frame
reset_around_write FIRST LAST   the next list words, one each, written with a stripe reset
                                whose first stripe_clk cycle lies FIRST to LAST cycles after
                                the word's arrival at the table hold
==============================  ==============================================================

A frame with allowed losses is compared as follows. Every record taken must be
the model's, or stand in for a lost blob measured without its overwritten
pixels, and no more records may stand in than are missing. Every blob of the
model that did not come, as a record or in the oversized count, must be counted
in the marker fields of the losses allowed. The electrons and the blobs with k
above 1 must be those of the records taken, and every other marker field must
equal the model. The events of such a frame are checked against the records
taken. With ``TB_PLANT=losses`` the bench leaves one record of such a frame out
of the comparison, which the check must catch.

A scan strobe is first seen at the sys_clk edge at or after its rise, so the
bench refuses a rise placed on an edge. The expected SCAN value follows the scan
rule: a frame strobe clears the position and the line count, and a pixel or
line strobe seen in the frame strobe's cycle or in the next is not counted.

For ``hold_by_timing`` the bench takes each frame start from the stripe bus and
each marker's time from the word 8 that the event sort writes into the
stripe-to-sys FIFO. A held frame fails when that marker of the frame four
before it came more than 250 ns after its frame start, and a frame marked not
held fails when it came more than 250 ns before. The margin covers the sort's
input and output registers.

A stripe reset empties the stripe-to-sys FIFO, but marker words already past
its read side can still be taken after the reset. A marker whose word 0 came
before a stripe reset and that is followed by another word 0 is therefore left
out with its records, and the records taken after its word 0 go to the next
marker. Frames whose sync comes after the reset's release are numbered from 0,
also those queued before the reset.

The hot-pixel lines of a case (section Case files of the model's README) are
register writes as well. The bench writes HOT_PIXEL_ADDRESS when it changes and
HOT_PIXEL_DATA, polls HOT_PIXEL_STATUS until it reads 2, and checks that the
word reached the stripe domain once with the address and data sent. Writes
between frames are made once the previous frame's rows have been sent, and
writes inside a frame once the sensor has sent the named row. A write in reset
is made while CONTROL[1] holds the stripe domain: it must be refused with reply
status 2, leave HOT_PIXEL_STATUS as it was and never reach the stripes. For a
write after a release the bench holds the stripe reset itself
(``force_stripe_hold``) and releases it during the data write. ``tb_top.sv``
reports the cycle of the register file's table write counted from the fall of
``stripe_in_reset`` (0 in reset, 1 in the first cycle after it), and the bench
moves the release from the measured latencies and repeats the write, each time
in a new reset, until it lands in the stated cycle (at most eight attempts). A
write in reset must be refused, one in the first cycle may be refused or
accepted, one from the second cycle on must be accepted, and a refused write
never reaches the stripes. Every frame opened before such a reset is not
compared.

The model's tables follow the words that reached the stripe domain, in order,
each taken in the cycle in which the table hold issued it, and the frame starts
that the pipeline took (``tb_frame_start``). A commit therefore swaps the halves
at the first frame start after its issue. A word that arrives within 2 us of a
frame start fails the case, because no case is built for it, unless the bench
placed it there. At the end every accepted write must have reached the stripes
exactly once, and no refused one, and the hold must have issued every word
that reached it once, in order, unchanged and within 1.5 us.

For ``commit_before_start`` the bench predicts the frame start from the row
time and the latency from the previous frame's sync to its frame start, and
sends the commit earlier by the latency of the last list word and the two
cycles that the hold takes. The cycle in which the commit was issued is counted
back from the frame start. A commit that lands in another cycle is compared
like any other, and the bench tries again at the second of two background
frames, so that a swap it left pending is taken first (at most eight
attempts). For ``reset_around_write`` the bench forces the stripe reset hold
during the data write and counts the reset's first stripe_clk cycle from the
word's arrival at the hold (0 in the arrival cycle). A word caught before it
arrives never does, so its cycle is estimated from the register file's request
and the crossing latency of the words that arrived. The force time is moved
from the measured latencies until the reset lands in the stated cycle (at most
eight attempts). Each attempt must bring the word to the stripes once or not
at all, never after a refusal, and always when HOT_PIXEL_STATUS then reads 2.
A write refused or cancelled (status 3) is then repeated, as a host does. A stripe reset
numbers frames from 0 again, so each sent frame is compared with the first
marker of its number that followed its frame sync.

The following table lists the cases with what each checks and the section of
the specification (or the design review finding) it comes from.

====================================  ==========================================================  =========================
Case                                  Checks                                                      Source
====================================  ==========================================================  =========================
smoke                                 three frames, drift and skew on both sides, one fraction    Sensor link, Counting
sides_trained_apart                   right side trained near a frame sync two frames after the   Frame pairing, review 1
                                      left, frames dropped until then, no frame paired across
                                      two sensor frames
side_clock_stop                       left clock stopped for five frames, frames dropped with     Lost sensor clock
                                      left missing, realigned within ten frames
side_fault_mid_frame                  clock lost at row 12, records released before the fault     Records (frame marker)
                                      kept, partial flag and first lost row 12
columns_63_64                         blobs across lane boundaries 63/64, 191/192, 575/576,       Sensor link, review 2
                                      stripe edges 127/128, 255/256, 895/896 and sensor edges
reset_each_domain                     stripe, left, right, PHY receive and sys reset alone        Reset of one domain
                                      between frames, exact frames afterwards
sram_random_start                     random SRAM at power-up, fractions without stale words      Bank clear
sys_reset_mid_sweep                   sys reset 150 us into a sweep, clear again, later           Bank clear, Reset
                                      fractions exact
seam_estimator_busy                   seam blob closing with twenty blobs of the neighbouring     Stripe edges, review 2
                                      stripe
seam_stripes_3_4                      blobs across columns 511/512 with the sides drifting        Stripe edges, review 2
                                      apart
high_rows_column_127                  bright blobs at columns 126 to 128, rows 600 to 1023        Pixel ring, review 3
                                      and across row 512
touching_tracks                       touching electrons, multiplicity in records, fractions      Estimator, review 2
                                      and marker word 7
sram_read_latency                     read latency and data under record load and sweep,          Memory interface
                                      CONFIGURATION
rated_dose                            0.0191 electrons per pixel, no loss                         Rates, review 2
double_dose                           0.0382 electrons per pixel, no loss                         Rates
rx_setting_survives_clock_loss        lane polarity needed to train, kept across a lost clock,    Settings crossing
                                      writes during the outage, STATUS during the outage
scan_strobe_each_frame                strobe at every frame sync, blobs in the last rows, scan    Scan position
                                      position of every marker
acquire_rise                          acquire set mid-frame, no record, marker or frame number    Acquisition
                                      before the next frame start, first fraction from it
acquire_fall                          acquire cleared mid-frame, that frame completes, no later   Acquisition
                                      frame processed, FRAME_COUNT holds
register_replay                       repeat, new session, malformed commands, older copy         Register bridge
register_reset_values                 reset value of every read-write register, unlisted          Register map, MAC
                                      address, write to a read-only register
offset_table                          offsets beside stripe edges written between frames,         Correction, Settings
                                      applied by the right stripe, written back to 0              crossing
counterexample_clear_both_banks       random SRAM, the fractions of both banks clean              Protocol models
counterexample_coalesce_same_count    one word counted in every frame, a line of records          Protocol models
counterexample_merge_into_write       one word written and read again a frame later               Protocol models
counterexample_marker_drain           one count saturated by k = 7 blobs, saturations in their    Protocol models
                                      own marker
counterexample_swap_drain             record of the last rows at every fraction end               Protocol models
counterexample_swap_held              fractions far shorter than a sweep, swaps held              Protocol models
counterexample_reset_in_sweep         sys reset during a sweep                                    Protocol models
partial_then_dropped                  a left frame sync in place of row 1 of a frame with six     Frame pairing, Event sort
                                      single-pixel blobs: the partial marker with its records,
                                      the dropped frame's marker and every later one in order
busy_then_short_frames                112 blobs of 8 x 7 pixels in a frame of 7 rows, then eight  Event sort, Frame format
                                      frames of two row times: the busy frame held whole, each
                                      short one held or marked not held, markers in order
seam_overload                         THRESHOLD 0 over random offsets, two frames of 12 and 3     Abandoned frames, Loss
                                      rows with every pixel foreground between one-row dark       counters
                                      frames: the overloaded blob lost only to counted
                                      overflows, late seam counts but no record in the dark
                                      frames after it, every marker in order, the frames after
                                      a 60-row dark frame exact with their seam blobs
seam_overload_7_10                    seam_overload with overloaded frames of 7 and 10 rows and   Abandoned frames, Loss
                                      other offsets, noise and pixels                             counters
hot_pixel_empty_list                  empty lists after configuration and after a commit of end   Hot-pixel list
                                      words, marker half bit 0 then 1, list bit clear
hot_pixel_random_256                  256 random entries in stripe 2 and 40 in stripe 6 under a   List verification
                                      dose of 0.02
hot_pixel_row_128                     row 6 of stripe 5 listed whole with 128 random entries      List verification
                                      around it, blobs split at the row
hot_pixel_column_256                  column 808 listed in rows 0 to 255, a hot column counting   List verification
                                      nothing, tracks across it split
hot_pixel_seam_columns                columns 384, 511, 512 and 639 listed beside the seam 3/4,   List verification
                                      blobs across the seam
hot_pixel_first_last_rows             rows 1008 and 1023 of frames ending at the last sensor      List verification
                                      row, then rows 0 and 15
hot_pixel_track_crossing              row and column tracks split at a listed pixel, a 3 x 3      Listed pixels
                                      blob kept whole around one
hot_pixel_hot_every_frame             pixels at 1000 in every frame with HIT_LEVEL 1023, counted  Listed pixels
                                      before their list is active and never after
hot_pixel_commit_acquiring            lists written and committed mid-frame, the new half in the  List updates, Frame
                                      next frame's own marker, a word after a commit cancelling   markers
                                      its swap
hot_pixel_unsorted                    an unsorted list and a repeated entry, walk stopped there,  List errors
                                      list bit set, cleared by sorted lists
hot_pixel_full_list                   256 entries without an end word in both halves, list bit    List format
                                      clear
hot_pixel_write_in_reset              list word refused with status 2 in a stripe reset, never    Host interface, Table
                                      applied, the active list kept through the reset             writes
hot_pixel_write_after_release         list words in the first and second sys_clk cycle after a    Host interface, review
                                      stripe reset's release                                      25
hot_pixel_commit_marker               commits issued ten and one cycles before a frame start,     List updates, review 22
                                      the new half in that frame's own marker
hot_pixel_short_frame                 frames of rows 500 to 529 with a list for those rows, then  List errors, review 23
                                      an entry in row 10 that sets the list bit
hot_pixel_reset_queued_write          stripe reset in each cycle around a list word's arrival,    Table writes, review 24
                                      the word applied once or not at all, and in order
hot_pixel_delayed_copies              delayed copies of a list word and a commit after the        List updates, review 26
                                      swap, no swap back to the old lists
ring_merge_overwritten                event_ring_merge_overwritten on the counting image          Pixel ring, Work queue
scan_coincident_strobes               event_scan_coincident_strobes on the counting image, the    Scan position and
                                      position in the next frame's marker                         timestamp
busy_frame_numbers                    640 single-pixel blobs in rows 0, 2, 4 and 6 of a 7-row     Records, Event sort,
                                      frame, then eight frames of two row times: every record     Frame format
                                      with its own frame number before its marker, walk queue
                                      losses counted, the short frames without records
partial_frame_numbers                 the same busy frame, a right receiver reset that ends the   Records, Reset of one
                                      next frame partial and drops those after it: every record   domain
                                      with its own frame number, no record in a dropped frame
held_marker_frame_table               forty frames of two row times behind held swaps, marker     Scan position and
                                      packets waiting behind fraction packets, probe strobes      timestamp, Event sort
                                      every 700 ns: every marker with the timestamp and probe
                                      count of its own frame start
sweep_marker_frame_table              six hundred dark frames of two row times, one frame per     Scan position and
                                      fraction, two whole sweeps among them, probe strobes every  timestamp, Packets
                                      700 ns: every marker with the timestamp and probe count of
                                      its own frame start, taken within 21 frame starts
stripe_reset_marker_in_flight         stripe resets landing around the sort's write of a marker   Reset of one domain,
                                      among frames of two row times: markers lost or cut in the   Scan position and
                                      FIFO allowed, every marker that arrives with its own        timestamp
                                      frame's timestamp and probe count
local_ip_while_sending                LOCAL_IP written 140 times in turn to two addresses         Transmit path
                                      while a marker packet leaves every 3.9 us: every frame
                                      with a right IPv4 header checksum and one address whole
====================================  ==========================================================  =========================

The following table lists the cases of the event image. Each is built on a
counting case where the case format allows, with the ``event`` line in place
of the counting settings.

====================================  ==========================================================  =========================
Case                                  Checks                                                      Source
====================================  ==========================================================  =========================
event_smoke                           three frames, drift and skew on both sides                  Sensor link, Event
                                                                                                  variant
event_rated_dose                      0.0191 electrons per pixel, no loss                         Rates, review 4
event_double_dose                     0.0382 electrons per pixel, about 16 M events/s above the   Rates, Link pacing
                                      link's 14.8 M for five frames, no loss
event_ring_full                       96 blobs of k = 7 per frame, 20 M events/s for sixteen      Marker reserve, review 19
                                      frames: the ring fills, records are dropped at the
                                      reserve, every marker arrives whole with its drop count,
                                      four light frames drain the ring without a drop
event_scan_last_rows                  strobe at every frame sync, blobs in the last two rows of   Scan position and
                                      each frame, scan position of every event and marker         timestamp, review 6
event_touching_tracks                 touching electrons, k equal events per record, marker       Estimator, review 9
                                      word 7
event_stripe_edges                    blobs across lane and stripe boundaries and sensor edges    Sensor link, review 8
event_seam_stripes_3_4                blobs across columns 511/512 with the sides drifting        Stripe edges, review 7
                                      apart
event_side_clock_stop                 left clock stopped for five frames, ID and STATUS read in   Lost sensor clock,
                                      every frame of the outage, frames compared from the third   review 1
                                      after the restart
event_side_fault_mid_frame            clock lost at row 12, records released before the fault     Records (frame marker),
                                      kept, partial flag and first lost row                       review 18
event_reset_each_domain               stripe, left, right and sys reset at row 8 of a frame,      Reset of one domain,
                                      PHY receive clock stopped while events leave, fifteen       review 2
                                      frames compared between and after the resets
event_sys_reset_mid_burst             sys reset at row 8 of the sixth frame at twice the rated    Event ring, Reset of one
                                      dose, with events in the ring: no event taken before the    domain
                                      reset leaves after it, sequence and word count from 0,
                                      later frames exact
event_ring_merge_overwritten          58 merges queued behind by two combs while 960 pixels of a   Pixel ring, Work queue
                                      separate block overwrite the combs' ring entries: the
                                      combs may be lost to pixel ring and fragment table
                                      overflows, the block whole, every marker in order, the
                                      next three frames exact
event_scan_coincident_strobes         frame strobe and first probe strobe 0.4 ns apart around a   Scan position and
                                      sys_clk edge in either order, then a first probe two        timestamp
                                      cycles after the frame strobe: SCAN and the next frame's
                                      events at position 3 and 3 lines
event_partial_then_dropped            a left frame sync in place of row 1 of a frame with six     Frame pairing, Event sort
                                      single-pixel blobs: the partial marker with its records,
                                      the dropped frame's marker and every later one in order
event_busy_then_short_frames          112 blobs of 8 x 7 pixels in a frame of 7 rows, walked      Event sort, Frame format
                                      for about 20 us, then eight frames of two row times: the
                                      busy frame held whole, each short one held or marked not
                                      held as the frames in flight at its start decide, markers
                                      in order
event_busy_frame_numbers              busy_frame_numbers on the event image, the events of each   Records, Event sort
                                      record in its own frame
event_partial_frame_numbers           partial_frame_numbers on the event image                    Records, Reset of one
                                                                                                  domain
event_held_marker_frame_table         forty frames of two row times with twenty single-pixel      Scan position and
                                      blobs per stripe, walked for longer than a frame time, the  timestamp, Event sort
                                      sort falling behind: every marker and event with its own
                                      frame's timestamp and probe count
event_lag_limit_frame_table           five groups of fourteen frames of two row times with        Scan position and
                                      twenty single-pixel blobs of k = 7 per stripe, each group   timestamp, Frames in
                                      followed by fourteen dark ones, the sort at its lag limit   flight
                                      with the FIFO full of such records, the ring at its
                                      reserve from the fourth group: every marker with the
                                      timestamp and probe count of its own frame start, taken
                                      within 21 frame starts (13 reached)
event_stripe_reset_marker_in_flight   stripe_reset_marker_in_flight on the event image            Reset of one domain
event_local_ip_while_sending          local_ip_while_sending on the event image, event packets    Transmit path
                                      closed at every marker
event_seam_overload                   seam_overload with frames of 9 and 5 rows and other         Abandoned frames, Loss
                                      offsets, noise and pixels, with the events of every frame   counters
event_seam_overload_7_10              seam_overload_7_10 with the events of every frame           Abandoned frames, Loss
                                                                                                  counters
event_tracks_dose                     four frames of 1024 rows of tracks of the track model, two  Rates, Merge unit
                                      at 0.0180 and two at 0.0191 electrons per pixel, THRESHOLD
                                      and HIT_LEVEL 20, no loss of any kind
event_hot_pixel_*                     the seventeen hot_pixel cases of the counting image, with   Hot-pixel list
                                      the events of every record and marker word 6 in the
                                      stream
====================================  ==========================================================  =========================

The event image's records of a frame's last rows, its seam and stripe edges and
its clock and reset cases go through the same pipeline as the counting image,
so these cases add the event ring, its packets and the scan position of every
event to what the counting cases check. A record offered to the event core in
the first cycle after a sys reset cannot be forced from the pins, because the
stripe-to-sys FIFO is reset with the sys domain and refills some cycles later.
The event core's unit testbench offers one in that cycle (section `Event core
unit testbench`_).

The seam overload cases are written by ``tests/tb/seam_overload_cases.py``.
Their overloaded frames overflow the seam FIFOs on purpose, and a seam loss is
counted in the token that follows it, so the dark frames after them may carry
fragment table and pixel ring counts but no record. Only the frames after a
dark frame longer than the merge unit's time-out must equal the model exactly.

The counterexample cases carry the situations of the counting testbench cases
(``tests/cases/counting_*.txt``) to the device pins. Their cycle patterns cannot
be forced from the pins, because the SRAM controller decides its ready and the
read latency is fixed at 6. Two records of one frame never share a SRAM word,
because their blobs would touch, and the frame end drains the pipeline before
the next frame's records, so the coalescing and write-stall collisions of the
pipeline model cannot be reached from the pins at all. Those cases drive the
nearest patterns instead (one word counted in every frame, a line of
neighbouring words). The counting testbench keeps the exact cycle patterns.

Register replay
---------------

The ``replay`` directive writes SCRATCH with one session and sequence number,
sends the same session and number again with other data, starts a new session
with the same number, sends a command one byte short and one with op 5, repeats
the last stored command, and finally sends an older command after a newer one.
Each reply and the SCRATCH value after it are checked against the rules of the
register bridge.

Field update
============

The field update cases drive the FLASH window of the register map over the
register bus and watch the configuration flash pins, the sensor SPI pins and
PROGRAMN. They use the shell alone and carry no variant line, so they run on
either image. The flash clock is taken from the net of the USRMCLK model,
because the configuration clock pin is not a port of ``camera_top``. A netlist
build holds that clock low, because the smoke case never selects the flash. The
following table gives the board models they add.

==================  =====================  ====================================================
Model               File                   Behaviour
==================  =====================  ====================================================
SPI NOR flash       spi_nor_flash.sv       16 MB in mode 0, with the commands of the table
                                           below, reported to the harness at every deselect
sensor port         sensor_spi_target.sv   128 registers of 8 bits in mode 0
PROGRAMN            tb_top.sv              pull-up on the program_n net, every change reported
==================  =====================  ====================================================

The flash model answers the commands of the following table. A program or
erase needs the write enable latch, clears it, and sets the write in progress
bit for the time given. While that bit is set, every command except read status
is ignored. A program can only clear bits, and data past the end of a page wraps
to its start, as on a real part.

===============================  ======  ================================================
Command                          Opcode  Model
===============================  ======  ================================================
read                             03      any length from the 24-bit address
read status                      05      bit 0 write in progress, bit 1 write enable latch
read identification              9F      EF 40 18, the last byte the capacity code of 16 MB
release from power-down          AB      signature 17 after three dummy bytes
write enable, write disable      06, 04  latch set or cleared
page program                     02      write in progress for 20 us
sector erase (4 KB)              20      write in progress for 40 us
block erase (64 KB)              D8      write in progress for 80 us
chip erase                       C7, 60  write in progress for 200 us
write status register            01      status bits 7:2 set from the first data byte
===============================  ======  ================================================

The write in progress times are far shorter than those of a real part, so that
a case can poll through a whole erase. The host procedure does not depend on
them, because it polls read status until the bit clears.

The specification gives no protocol for the sensor, so the bench assumes a
plain one. The first byte holds the read flag in bit 7 and a register in bits
6:0, and the data bytes that follow are written to, or read from, consecutive
registers. The registers start with the value ``37 * n + 11`` (modulo 256) at
register ``n``.

Before power-up the harness fills the primary region, the golden image and its
copy, and the jump sector with pseudo-random bytes (the golden image and its
copy alike) and leaves the unused region erased. It keeps its own image of the
flash and updates it with every program and erase that the case asks for.

Checks
------

The following checks run in every case, so the other cases check that the
flash and the sensor bus stay idle and that PROGRAMN stays high.

=====================================  ==========================================================
Check                                  Rule
=====================================  ==========================================================
SPI mode 0                             clock low at every select and deselect, on both buses
clock outside a transfer               no clock edge while the select is high
deselect time                          flash select high for at least 50 ns between transfers
clock                                  every half period of a transfer 24 ns on the flash
                                       (sys_clk / 6) and 64 ns on the sensor bus (sys_clk / 16)
transfers                              each transfer that the bench starts is seen once, on its
                                       own bus, with its opcode or first byte, address and data
                                       length, and a refused one is seen on neither bus. No
                                       other transfer appears
flash outcome                          the flash acts on every transfer that reaches it, so none
                                       arrives while it is busy, without the write enable latch
                                       or ending inside a byte
COMMAND and STATUS                     COMMAND reads back the command written, STATUS bit 0
                                       clears, and bit 1 shows the refusal until the next command
buffer                                 bytes of the last word beyond a read's length read 0
flash contents                         after every program and erase, the affected bytes of the
                                       model equal the bench's image, and at the end of the case
                                       all 16 MB do
PROGRAMN                               high from power-up, low within 1 us of the key, unmoved by
                                       any other value, and as many falls as key writes
=====================================  ==========================================================

Directives
----------

The following table gives the directives of the field update. Addresses and
values may be decimal or hexadecimal.

==================================  ==========================================================
Directive                           Action
==================================  ==========================================================
flash_identify                      PRIMARY read and compared with 0, then read
                                    identification
flash_erase ADDR sector|block       write enable, read status for the latch, sector or block
                                    erase, read status polled until the write in progress
                                    clears, which must be seen set at least once
flash_program ADDR PAGES SEED       per 256-byte page: BUFFER and DATA with pseudo-random
                                    bytes from SEED, write enable, page program, read status
                                    polled as for an erase
flash_verify ADDR BYTES             read in transfers of up to 256 bytes, each compared with
                                    the bench's image
flash_refused OP ADDR|none [BYTES]  write enable, the command, which must be refused, then
                                    read status, whose write enable latch must still be set,
                                    and write disable
sensor_write REG V0 [V1 ..]         the values written to consecutive sensor registers
sensor_read REG COUNT               COUNT registers read and compared
program_n_key VALUE                 VALUE written to RECONFIGURE, PROGRAMN checked
program_n LEVEL                     PROGRAMN compared with LEVEL
==================================  ==========================================================

Cases
-----

The following table lists the field update cases.

====================  ============================================================  ============
Case                  Checks                                                        Source
====================  ============================================================  ============
field_primary_update  block erase and three pages at 0x010000, the last page of     Field update
                      that block, sector erase and the last page of the primary
                      region, read back with the old image around them, a read
                      from inside a page that ends inside a buffer word, the first
                      golden bytes unchanged
field_golden_refused  program and erase at the golden image, its copy and the jump  Field update
                      sector, program and erase without address phase, chip
                      erase, status register write, 4-byte addressing and two
                      unlisted opcodes, all refused, then the golden image, its
                      copy and the jump read back unchanged
field_sensor_bus      reads and writes of sensor registers, first bytes that are    Field update
                      flash program and erase opcodes without address (never
                      refused on the sensor bus), all 128 registers read back, a
                      flash transfer between sensor transfers
field_reconfigure     four values other than the key leave PROGRAMN high, the key   Field update
                      pulls it low and it stays low, a sys reset releases it
====================  ============================================================  ============

The bench cannot reload the device from the flash, so field_reconfigure ends
at the pin. The sys reset after the key stands in for the reload only to show
that the register is cleared with the design. Whether the device then loads
the primary image, or falls back to the golden image after a failed load, is
not simulated. The bench also receives the reply to the key write, which on the
board will most likely not leave the device, because it starts to reconfigure
as soon as PROGRAMN falls.

Planted faults
--------------

``make field-faults`` in ``tests/tb`` runs each case once per plant and fails
unless every run fails. Together with the mutants below, every check of the
field update part of the bench is seen to fail. The following table gives the
plants.

==================  ====================  ======================================================
Plant               Case                  Fault
==================  ====================  ======================================================
flash_readback      field_primary_update  one expected byte of a read-back changed
flash_clock         field_primary_update  expected flash half period 1 ns short
flash_mode          field_primary_update  the flash model expects the clock high at a select
flash_edge          field_primary_update  the flash model takes every edge as outside a transfer
flash_bits          field_primary_update  the flash model counts one bit more at a deselect
flash_deselect      field_primary_update  the flash model's minimum deselect time set to 1 ms
flash_length        field_primary_update  expected data length of a flash transfer one more
primary_base        field_primary_update  one bit of the PRIMARY value read changed
erase_model         field_primary_update  one byte of the bench's image changed for the compare
                                          after an erase
busy_poll           field_primary_update  the write in progress polls of an erase not counted
latch_after         field_primary_update  the write enable latch taken as set after an erase
poll_limit          field_primary_update  no read status poll allowed while in progress
status_limit        field_primary_update  no STATUS poll allowed while the controller is busy
buffer_clear        field_primary_update  one cleared byte beyond a read's length taken as set
flash_golden        field_golden_refused  one golden byte of the flash model changed after a
                                          refused command
refusal_clear       field_golden_refused  STATUS bit 1 taken as set after the next command
command_readback    field_golden_refused  one bit of the COMMAND value read back changed
sensor_data         field_sensor_bus      one expected sensor register value changed
sensor_hold         field_sensor_bus      one sensor register value taken as changed after a write
sensor_clock        field_sensor_bus      expected sensor half period 1 ns short
sensor_mode         field_sensor_bus      the sensor model expects the clock high at a select
sensor_edge         field_sensor_bus      the sensor model takes every edge as outside a transfer
sensor_bits         field_sensor_bus      the sensor model counts one bit more at a deselect
sensor_length       field_sensor_bus      expected data length of a sensor transfer one more
identification      field_sensor_bus      one bit of the flash identification changed
flash_stray         field_sensor_bus      one flash transfer taken as not started by the bench
sensor_stray        field_sensor_bus      one sensor transfer taken as not started by the bench
program_n           field_reconfigure     the first value other than the key taken as the key
program_n_count     field_reconfigure     one PROGRAMN change more expected after the key
program_n_start     field_reconfigure     PROGRAMN expected low at power-up
==================  ====================  ======================================================

``make field-mutants`` builds the bench once per mutant of the flash controller
(about 7 min each) and fails unless the named case fails. The following table
gives the mutants.

================  ====================  ======================================================
Mutant            Case                  Change in ``flash_controller.sv``
================  ====================  ======================================================
golden_writable   field_golden_refused  program and erase refused only without address phase
any_key           field_reconfigure     every RECONFIGURE write pulls PROGRAMN low
sensor_refused    field_sensor_bus      the opcode filter applied to the sensor bus as well
address_low_byte  field_primary_update  the low address byte sent as 0
================  ====================  ======================================================

Flash images
------------

``make flash-images`` assembles the flash image of each variant with ecpmulti
as the specification packs it and checks it with ``flow/flash_check.py``.
GOLDEN_BIT, COUNTING_BIT and EVENT_BIT name the bitstreams, which for a
release are the full-size images of ``make full``. Each one left unset is
replaced by a stand-in (``tests/cases/field_images/stand_in.sv``, a counter on
the reference clock driving the LEDs), placed and routed for the LFE5U-85F-8
CABGA381 in a few seconds. The three stand-ins differ in their LED divider, so
no two images are alike.

The check takes the flash map from the table of the specification's section
Field update, so the table and the check cannot drift apart. The following
table gives what it reads back from the flash image.

==============================  ==============================================================
Item                            Rule
==============================  ==============================================================
size                            the file fits the 16 MB flash, and bytes beyond its end count
                                as erased
image position                  256 erased bytes at the start of the primary, golden and copy
                                regions, then a bitstream header naming LFE5U-85F-8CABGA381
                                and the preamble FF FF BD B3
image header                    IDCODE 41113043 (LFE5U-85F) and the multi-boot bit (bit 20)
                                of control register 0
image size                      the bitstream ends inside its region
next boot address               BOOTADDR, read with ecpunpack, of the primary image is the
                                golden image, of the golden image its copy, and of the copy
                                the primary image
image contents                  the textual configuration of each region equals that of its
                                input bitstream apart from BOOTADDR
unused region                   erased
jump                            inside the jump sector, the jump command 7E with flash read
                                opcode 03 and the golden image's address from the table,
                                and the rest of the sector erased
==============================  ==============================================================

The target also checks that the two flash images are equal from 0x400000 on,
as the specification states, and writes the first 4 MB of each, which a field
update programs, as ``primary_counting.bin`` and ``primary_event.bin``. The
check is then run on four wrong images, each of which must fail it: the golden
image at 0x500000, the copy at 0x900000, primary and golden swapped, and the
jump address changed to 0x410000 in an otherwise correct image.

ecpmulti writes every image uncompressed (1,927,721 bytes each for the
LFE5U-85F), even from a bitstream that ecppack compressed, because it rebuilds
the bitstream to set BOOTADDR. Its jump command sits in the last 256 bytes of
the flash (0xFFFF00), inside the jump sector of the flash map.

Results
-------

The last run is recorded in ``runs/tb/field_update.md``. The following table
summarizes it.

================================  ==================================================
Item                              Result
================================  ==================================================
field update cases                4 passed, 0 failed (33 of 33 cases in all)
planted faults                    30 of 30 caught
mutants of the flash controller   4 of 4 caught
flash images of the stand-ins     2 of 2 checks passed, 4 of 4 wrong images caught
flash images of full-size images  release 1.0: 7 passed, 4 of 4 wrong images caught
fallback to the golden image      not simulated
================================  ==================================================

Running
=======

The following table gives the make targets in ``tests/tb``.

==============================  ==================================================================
Command                         Result
==============================  ==================================================================
make run                        builds the bench into ``BUILD/obj``, runs every case except the
                                counting testbench's own and the event cases, at most JOBS (4) at
                                a time, last line ``tb: N passed, N failed``, non-zero exit on
                                any failure
make run VARIANT=event          the same for the event image and its ``event_`` cases, except
                                event_full_size_ring
make smoke [NETLIST=FILE]       the smoke case, on the RTL or on a simulation netlist
make coverage                   every case with ``--coverage-line``, line coverage of ``rtl/``
                                without ``rtl/sim``
make faults                     the smoke case once per check with one reference value
                                corrupted (record, marker, fraction, SRAM read data, loss total,
                                timestamp, scan position, Ethernet byte), fails unless every run
                                fails; with VARIANT=event event_smoke with the event and marker
                                checks in place of the fraction check, and event_ring_full with
                                one drop count corrupted; in both images the commit case of the
                                hot-pixel list with the model's last list word left out and with
                                marker word 6 bit 0 flipped
make full-ring VARIANT=event    the bench with the image's ring of 2^20 entries (FRACTION_LINES
                                2048) and event_full_size_ring, the ring_full burst frame 6,000
                                times and a light frame 2,400 times, 280 ms simulated, outside
                                continuous integration
make sustained                  the long-run driver (``sustained.cpp``) at full size
                                (FRACTION_LINES 2048) on SUSTAINED_CASE, by default
                                ``sustained_VARIANT.case``, outside continuous integration
==============================  ==================================================================

``make tb`` at the top level runs ``make run`` for both images, each in its own
build folder.

The long-run driver sends full frames back to back from the one frame block of
a ``.case`` file, seeded by the frame number (or by ``bench first_seed`` plus
it), compares every record, marker and event or fraction packet with the model,
and fails on any loss count. It also judges the stated rates unless the case
says ``bench rates 0``. The release runs the following cases.

==================================  =========================================================
Case                                Frames
==================================  =========================================================
sustained_counting                  100 frames at 0.0191 electrons per pixel, four fractions
sustained_event                     24 frames at 0.0191, the event rate judged
sustained_event_rate                24 frames at 0.0216, 10 M events/s
sustained_event_tracks_0180         8 frames of 18,874 tracks (0.0180), seeds 1800 to 1807,
                                    THRESHOLD and HIT_LEVEL 20, no loss
sustained_event_tracks_0191         12 frames of 20,028 tracks (0.0191), seeds 1910 to 1921,
                                    THRESHOLD and HIT_LEVEL 20, no loss
==================================  =========================================================

A case that cannot run fails. A missing result line, a time-out, an exception
or a missing unit is a failure, never a skip.

On a netlist the bench cannot watch the partition ports, so only the link
outputs are compared, against the model driven with the frames as sent. A
netlist mapped by ``synth_ecp5`` also needs simulation models of DP16KD and
MULT18X18D, which yosys gives only as black boxes. ``rtl/sim/ecp5`` holds them,
and ``make models`` checks them against their references.

Frames of three rows, one every 5.9 us, overflow the stripe-to-sys FIFO while a
marker packet waits up to 12 us behind a fraction packet on the link. The
design counts these overflows correctly, but the model does not produce them,
so the cases use frames of at least six rows.

Event core unit testbench
=========================

The event core is also tested alone in ``tests/unit/event``, a Verilator C++
testbench around ``variant_core`` of the event image. It models the SRAM
controller (fixed read latency, request order, ready at random with the
turnaround cycle of the memory interface), the MAC's packet port (ready at
random or stopped) and the frame table, and it watches the ring in the SRAM.
An entry must be written as two words in ring order, must never be written
again before it has been read, and must never be read before it has been
written. The build takes FRACTION_LINES 4, a ring of 2,048 entries, and runs
every test at SRAM_READ_LATENCY 2, 6 and 15.

Every test ends with the same comparison as the top-level event stream check,
on the words the core took: k events per record with the frame's scan
position, the whole marker with its timestamp, scan position and drops, and
every packet header. A record may be dropped only where a test allows it, and
then only while the ring holds at least 2,048 - 64 - 7 entries counted from
the entries read out of it by the time the record was taken. A record that is
written must find at least 64 entries free. The following table gives the
tests.

==========================  ================================================================
Test                        Stimulus
==========================  ================================================================
k_events_per_record         every multiplicity from 1 to 7, several times a frame
event_fields                random records over frame numbers that cross the 12-bit wrap
marker_words                frames of markers alone and of two records
packetization               frames of 0 to 900 events, marker word 8 at, before and after the
                            180-word mark
ring_wrap                   more than three times the ring through it at the link's rate
random_stalls(_slow_link)   controller and link ready at random, the ring kept from filling
sram_stalls                 controller ready 45% of the cycles with the turnaround cycle
ring_full_reserve           link stopped while frames arrive: intake goes on, records drop
                            at the reserve, every marker is written whole
held_markers                link stopped with frames of markers alone: markers fill the ring
                            past the reserve to fewer than nine free entries, then are held
drop_counts_per_frame       link stopped and started every few frames
drop_saturation             more than 65,535 events dropped in one frame, word 8 saturates
sys_reset_in_ring           sys reset at six points of a burst with events in the ring, a
                            record offered in the first cycle after the reset
==========================  ================================================================

``make run`` in ``tests/unit/event`` also plants the six faults of
``faults.txt`` marked for continuous integration in copies of the core, and
``make faults`` plants all twenty-three. Each must make the testbench fail.

Hot-pixel list tests
====================

The tests of the hot-pixel list and of the common mode rounded down compare the
design with the bit-exact model, whose hot-pixel list and rounded-down common
mode follow the specification (section Correction). Each check was seen to fail
on a planted fault. Their results are in the results table at the end of this
document.

Correction unit testbench
-------------------------

``tests/unit/correction`` holds a Verilator C++ testbench around
``stripe_correction``. It drives the stripe bus and the table-write inputs
cycle by cycle, including table writes in the free cycles next to a burst and
to a frame_start, and compares every value the unit streams to the labeler,
every pass request and list_open at every frame_end with the model's
correction and hot-pixel walk. ``make run`` in ``tests/unit/correction`` runs
it, last line ``correction: N passed, N failed``, after ``make faults``, which
plants fourteen faults in copies of the unit (walk address not stepped, compare
on the column only, listed pixel in the common mode or foreground, wrong half,
list_open inverted, the rounding constant put back, offset bits shifted, entry
bit 17 not checked, first entry not read, walk not restarted, passed flag never
set, first entry read before the swap, table write gated by the reset) and
fails unless each one makes the testbench fail.

The unit testbench and the top-level cases take the situations of the
following table from the design of the list (Hot-Pixel List, section List
verification), each with the outcome that the model must agree with.

========================================================  ==============================================
Situation                                                 Outcome
========================================================  ==============================================
empty list                                                no pixel listed, list bit clear
256 entries at random                                     every entry listed once, list bit clear
128 entries in one row of one stripe plus 128 elsewhere   every entry listed, the row's burst takes one
                                                          port A read a cycle
256 entries in one column                                 every entry listed
listed pixels at columns 0 and 127 beside a seam          the pixels are background on both sides of the
                                                          seam
listed pixels in the first and last rows of a frame       listed, list bit clear
a track crossing a listed pixel                           the blob is measured without the pixel, a track
                                                          one pixel wide is split
a listed pixel hot in every frame                         no electron counted from it
an unsorted list and a repeated entry                     the marker's list bit set, the rest of the list
                                                          ignored
a list of 256 entries with no end word                    entry 255 at word 0x80, the list bit clear
lists rewritten and committed while acquiring             applied from one frame start, the half bit
                                                          toggling in that frame's own marker
a write between a commit and its swap                     no swap until the next commit
a repeated commit and a commit naming the active half     no effect
delayed copies of a list word and a commit after the      no swap back to the old lists
swap
a frame of rows 500 to 529 with a list for those rows,    listed as written, then the walk stopped at
then with an entry in row 10                              row 10 and the list bit set
a table write while the stripe domain is in reset         reply status 2, never applied
a stripe reset in each cycle around the arrival of a      the word applied once or not at all, and in
list word                                                 order
writes in the first and second sys_clk cycle after the    the first may be refused and is then never
reset's release                                           applied, the second is applied
table writes back to back during a burst                  held and applied after the burst
========================================================  ==============================================

Top-level cases
---------------

The top-level cases of the list are ``tests/cases/hot_pixel_*.txt`` on the
counting image and ``tests/cases/event_hot_pixel_*.txt`` on the event image.
They write the lists through HOT_PIXEL_ADDRESS and HOT_PIXEL_DATA, follow the
host's loading steps of the interface document (section Hot-pixel list), and
compare every marker's word 6 bits with the half and the list state that the
model walked. The event cases check that a listed pixel produces no event and
that word 6 reaches the host in the event stream. The lists of a case hold
only rows that its frames bring, except where a case tests the opposite. The
following table gives the cases that the design and its review name, and the
state of each.

====================================  ==========================================================  ============================
Case                                  Checks                                                      State
====================================  ==========================================================  ============================
hot_pixel_commit_marker               commits issued ten and one stripe_clk cycles before a       written, passes in both
                                      frame_start, every marker's half bit equal to the half the  images
                                      model walked
hot_pixel_short_frame                 rows 500 to 529 with a list for those rows, then with an    written, passes in both
                                      entry in row 10 and the list bit checked                    images, also correction
                                                                                                  unit case short_frame
hot_pixel_reset_queued_write          stripe reset in each cycle from three before to four after  written, fails in both
                                      the arrival of a list word, the word applied once or not    images (see below)
                                      at all, and in order
table_write_after_stripe_reset        writes in the first and second sys_clk cycle after the      written as
                                      release                                                     hot_pixel_write_after_release,
                                                                                                  the first write accepted in
                                                                                                  both images, no refusal seen
hot_pixel_delayed_copies              delayed copies of a list word and a commit after the        written, passes in both
                                      swap, marker half bits checked                              images
====================================  ==========================================================  ============================

Each of these cases has an ``event_`` copy for the event image. The bench
writes a delayed copy as the word it carries, because the register bridge
executes a delayed copy of an older command again (specification, Gigabit MAC
and register bridge).

``hot_pixel_reset_queued_write`` fails in two ways. In the counting image a
stripe reset forced less than a sys_clk cycle after the register file accepted
a list word (reply status 0) kept the word from the crossing: it never reached
the stripes, and HOT_PIXEL_STATUS still read 2 from the previous write, where
the interface gives status 1 and then 3 for a write caught by a reset. The
register file answers from table_ready in the cycle of the write and starts the
crossing one cycle later, when the reset has already cleared table_ready. In
both images a word that reached the table hold in the first cycle of the reset
was applied once with status 3, as the specification allows, but the bench's
port monitor counts a hot_pixel_write pulse during stripe_reset as an error.

The other situations of the situation table are spread over the thirteen other
``hot_pixel_`` cases and their ``event_hot_pixel_`` copies. A repeated commit,
a commit naming the active half and table writes back to back during a burst
are taken by the model's and the correction unit's tests only. The event
sort's unit testbench in ``tests/unit/merge`` takes the case
``list_half_lane``, which keeps the half and the list bit per lane with four
frames in flight, with six planted faults on the list bits.

Results
=======

The following table summarizes the last runs of both images, each with the
record or commit that made it. The release 1.0 figures are from
``runs/release/1.0.md``.

=============================  ============================================  ============================
Item                           Result                                        Source
=============================  ============================================  ============================
counting image, cases          60 passed, 0 failed, 2 known misses           ``make run`` in ``tests/tb`` at
                               (hot_pixel_reset_queued_write,                commit a58000a
                               partial_frame_numbers)
event image, cases             40 passed, 0 failed, 2 known misses           ``make run`` in ``tests/tb`` at
                               (event_hot_pixel_reset_queued_write,          commit a58000a
                               event_partial_frame_numbers)
counting image, plants         9 of 9 planted reference faults caught        ``make faults`` at commit
                                                                             4b679cb
event image, plants            9 of 9 planted reference faults caught        ``runs/tb/event_image.md``
field update, plants           30 of 30 plants and 4 of 4 mutants caught     ``runs/tb/field_update.md``
line coverage of ``rtl/``      96.9 % counting, 97.0 % event, 97.6 % both    release run of d4356cb
smoke case on a netlist        passed on the counting and the event netlist  release 1.0
four-state run                 24 outputs known in both images, clocks       release 1.0
                               running and stopped; 2 of 2 plants caught in
                               each
unit testbenches               107,460 checks passed, 0 failed               CI step of the release run
                                                                             of d4356cb
counting image, full size      120 frames at 500.28 frames/s, 20.01          release 1.0
                               fractions/s, no loss
event image, full size         72.01 MB/s of events at the rated dose,       release 1.0
                               against 80 (a miss); 80.38 MB/s at 0.0216
                               electrons per pixel, no loss
flash images of the release    7 passed, 0 failed, 4 of 4 wrong images       release 1.0
                               caught
correction unit testbench      16 passed, 0 failed, 14 of 14 planted         commit 9025fab
                               faults caught
hot-pixel cases                counting 53 of 54 and event 32 of 33 cases    commit 1a48f89
                               passed, with the seventeen cases of each
                               image, hot_pixel_reset_queued_write failed
                               in both
sort unit, list bits           22,231 checks passed, 17 of 17 planted        commit 4937a66
                               faults caught
seam overload and track dose   counting 53 of 56 and event 32 of 36 cases    ``runs/tb/seam_dose_cases.md``
cases                          passed on the RTL of e697992, the five new
                               cases failing there as they should, and both
                               sustained track cases failing, one known
                               miss in each image
=============================  ============================================  ============================

The event image's ring at the image's size is given in ``runs/tb/event_image.md``.
