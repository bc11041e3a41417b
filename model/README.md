# Bit-exact model

The model defines every word that the readout FPGA emits. It is a C++17 library
(`libreadout_model.a`, namespace `readout`), a command-line tool that turns a
case file into expected records, markers and fraction words, a unit-test binary,
and the dose study that sizes the labeler's work queue. The RTL must match the
model record for record. Within a frame the record order is free, so both sides
are compared after `sort_records` (y, then x, then intensity).

## 1 Build and test

The following table gives the make targets. Output goes to `build/model/`.

| Command | Result |
|---|---|
| `make -C model` | library, tools and `model_tests` |
| `make -C model test` | runs the unit tests, last line `N passed, N failed` |
| `make -C model dose` | the dose study at full length, about 20 minutes on 4 cores |
| `build/model/readout_model CASE [-o OUT] [--raw RAW]` | expected output of a case file |

Every `model/src/*.cpp` joins the library. Code that calls `estimate_blob` is
compiled only when `model/src/estimator.cpp` defines it (the Makefile greps for
the definition and sets `READOUT_WITH_ESTIMATOR`). Without it `process_frame`
throws for a frame that has a blob, the tool stops with that message, the
record tests check that throw instead, and the comparison with `moments_of` is
listed as skipped. The case keywords `track`,
`tracks` and `sensor tracks` need `model/src/tracks.cpp` in the same way
(`READOUT_WITH_TRACKS`).

## 2 Library

A testbench harness links `build/model/libreadout_model.a` with `-Imodel/include`
and `-std=c++17`. The following table gives the headers.

| Header | Content |
|---|---|
| `formats.hpp` | constants of `readout_pkg.sv`, electron record, event word, marker words, frame-end token, fraction word, SRAM address, moment record, seam messages, packet header |
| `frame.hpp` | `SensorFrame` (frame number, rows of 1024 raw pixels, pairing status) |
| `sensor_link.hpp` | lane encoder (`encode_words`, `encode_bits`), bit source `LaneBitStream`, reference decoder (`decode_side`, `assemble_frames`) |
| `pipeline.hpp` | `correct_row`, `label_frame`, `accumulate_moments`, `process_frame` |
| `counting.hpp` | `CountingVariant`, `fraction_packets`, `marker_packet` |
| `event.hpp` | `EventVariant`, event words and event packets |
| `host_link.hpp` | Ethernet/IPv4/UDP frames with FCS, ARP, register commands, `RegisterBridge` |
| `case_file.hpp` | case reader and the writers of the tool |
| `random.hpp` | `Random64`, the integer generator of the case files |

A testbench that drives the lanes bit by bit builds one `LaneBitStream` per side
from `link_rows(frames)` and calls `next()` once per bit time of that side. Bit
`l` of the result is lane `l`, most significant word bit first. Lane skew and
polarity are set in `LinkOptions`. After the last row every lane sends the
0101 idle pattern.

`process_frame` returns the records in canonical order and the marker with
words 0 and 3 to 7 filled. `CountingVariant::frame` takes those records and that
marker together with the frame table's timestamp and scan position, and returns
the marker as sent (words 1, 2 and 8 filled), its packet and, when the frame
ends a fraction, the fraction's words and packets.

`parse_case` keeps the electrons that a frame's `electron`, `electrons`, `dose`,
`track` and `tracks` lines place in `CaseFrame::electrons`, each with its entry
point, energy and noiseless signal per pixel. Signals off the frame's rows are
kept as well, so a study can tell which of them the sensor saw.

## 3 Case files

A case file is plain text, one directive per line, `#` starts a comment.
Settings apply to every frame that follows them. A frame is a block from `frame`
to `end`. The following table gives the settings.

| Line | Meaning |
|---|---|
| `threshold T` | THRESHOLD, 0 to 4095 (default 20) |
| `hit_level H` | HIT_LEVEL, -2048 to 2047 or its 12-bit code (default 20) |
| `estimator W0 .. W5` | the six ESTIMATOR words (default: the estimator's reset values) |
| `offset C V` or `offset C1 C2 V` | offset table entries, 10 bits (default 0) |
| `sensor plain` or `sensor tracks` | raw pixel source, see below (default plain) |
| `dark D` | plain sensor dark level (default 100) |
| `column_spread W SEED` | plain sensor column offsets, uniform in -W..W |
| `row_spread W` | plain sensor row common mode, uniform in -W..W per row |
| `noise W` | plain sensor pixel noise of width W |
| `calibrate` | loads the offset table with the sensor's pedestals |
| `counting frames_per_fraction N lines L idle_frames I` | runs the counting variant, each pair optional |
| `event` | runs the event variant (ring drops are not modelled) |

The following table gives the lines of a frame block. Coordinates are sensor
columns and rows.

| Line | Meaning |
|---|---|
| `frame N [rows FIRST COUNT] [seed S]` | frame number N, rows FIRST..FIRST+COUNT-1 (default all 1024), seed default N |
| `blob X Y I [W H]` | adds I to a W x H rectangle with its corner at (X, Y) |
| `electron X Y E` | adds E shared bilinearly over the four pixels around (X, Y), pixel c covering c to c+1 |
| `electrons N` or `dose D` | N electrons (or D per pixel of the frame) at random positions, E uniform in 150 to 450 |
| `track X Y`, `tracks N` | tracks of the synthetic track model at (X, Y) or at N random entries |
| `pixel X Y V` | sets the raw value, 4 to 1019, after everything else |
| `timestamp T`, `scan S` | frame table values for the counting variant (default 0) |
| `status dropped`, `left_missing`, `right_missing`, `partial ROW` | pairing outcome of the frame |
| `status not_held` | the event sort does not hold the frame: no records, and a marker with the frame number, word 6 bit 2 set and every other field zero |
| `status released_early` | the event sort releases the frame at its lag limit: the frame's own records and marker, with word 6 bit 3 set |
| `end` | closes the frame |

Hot-pixel lines write HOT_PIXEL_DATA words, each at the HOT_PIXEL_ADDRESS of
its stripe and word, in the order of the file. Between frames a write is made
before the next frame, and inside a frame block after the row that
`hot_pixel_at row` names. The following table gives the lines. STRIPE is 0 to 7,
ROW a sensor row and COLUMN the column within the stripe (0 to 127).

| Line | Meaning |
|---|---|
| `hot_pixel STRIPE ROW COLUMN [ROW COLUMN ..]` | the next entries of the stripe's new list, entry n at word a(n), in strictly increasing raster order |
| `hot_pixel_block STRIPE ROW COLUMN ROWS COLUMNS` | an entry for every pixel of the rectangle, in raster order |
| `hot_pixel_random STRIPE COUNT FIRST ROWS SEED` | COUNT distinct pixels of rows FIRST..FIRST+ROWS-1, in raster order |
| `hot_pixel_word STRIPE WORD DATA` | one list word as given, for unsorted or repeated lists (no commit) |
| `hot_pixel_end [STRIPE ..]` | an end word after the new list of each stripe named (all eight by default), none after 256 entries |
| `hot_pixel_commit [HALF]` | a commit naming HALF, by default the shadow half as the writes so far leave it; the next entries start new lists |
| `hot_pixel_at before` | the writes that follow are made between frames (the default) |
| `hot_pixel_at row ROW` | inside a frame, the writes that follow are made once the sensor has sent ROW |
| `hot_pixel_at reset` | between frames, each write is made while the stripe domain is held in reset (status 2, never applied) |
| `hot_pixel_at release CYCLE` | between frames, each write is made in sys_clk cycle CYCLE after the release of a stripe reset |

A frame block or its `end` line returns the timing to `before`. The expected
output carries `HotPixelTables` across the frames of a case, with writes in
reset left out and every other write applied. The testbench takes the writes
that reached the stripe domain instead, because a write in the first cycle after
a release may be refused.

The plain sensor gives dark + column offset + row common mode + noise + signal,
rounded and clipped to 4 to 1019. The tracks sensor is the one of the specification's section Track model, with
every signal of the block added as a deposit.
Errors name the file and line, and the tool then exits with status 1.

## 4 Output

The tool writes one line per item. The following table gives them.

| Line | Content |
|---|---|
| `frame N rows R blobs B records K` | one per frame |
| `record N HEX x X y Y i I k K` | records of frame N in canonical order, HEX the 64-bit word |
| `marker N I HEX` | marker word I as the pipeline emits it |
| `event N HEX` | event words of frame N, k per record (event variant) |
| `sent_marker N I HEX` | marker word I as the variant core sends it |
| `fraction F bank B frames N words W packets P` | a finished fraction, F its first frame |
| `fraction_word F ADDRESS HEX` | every non-zero word of fraction F, address within the bank |

`--raw FILE` writes the raw rows (`raw_frame N rows R`, then `row NUMBER v0 .. v1023`).

## 5 Model rules where the contract leaves a choice

The following table lists the rules the model fixes. Where the labeling or
counting section of the specification gives a rule, the model follows it.

| Item | Rule in the model |
|---|---|
| Row adjacency | rows are adjacent only when their numbers differ by one |
| Oversized blob | more than 1024 pixels or 512 rows: no record, counted in marker word 7 |
| Blob order | free within a frame, compared after `sort_records` |
| First fraction | starts after `idle_frames` frames (0 by default; frames begun during the bank clear are dropped whole, see `frames_begun_in_clear`) |
| Saturations, drops | counted in electrons, as the counting section gives |
| Register reply to a malformed command | magic 0xBD5C, op + 0x80, status 3, the other fields copied from the bytes received, missing bytes 0 |
| Register address unaligned or above 0xFFFF | status 1, no access, stored for replay |
| Replay state after reset | nothing stored, so the first command is always executed |
| IPv4 header | DF set, TTL 64, UDP checksum 0, padded to 60 bytes, identification given by the caller (the MAC counts frames from 0) |
| Idle lanes | 0101 pattern before skewed lanes and after the last row |

## 6 Hot-pixel list

The hot-pixel list of doc/hot_pixel_list.rst is modelled but not yet built in
the RTL, so it is switched off by default (`CorrectionSettings::hot_pixel_list`).
With the switch clear the records and markers are those of the RTL. With it set,
`process_frame(frame, settings, tables)` swaps the halves of `HotPixelTables` at
the frame start when a commit is pending, walks the active lists, leaves listed
pixels out of the common mode and the foreground, and fills marker word 6 bits 0
(list half) and 1 (a list not finished). `HotPixelTables::write` takes the
HOT_PIXEL_ADDRESS and HOT_PIXEL_DATA of one table write, entry n at word
`hot_pixel_word(n)`. Table writes are applied between frames, and case files
give them with the hot-pixel lines of section 3.

## 7 What the model does not cover

Losses that depend on timing inside the FPGA (label, pixel ring, work queue,
fragment, sort and FIFO overflows, held swaps, records during the bank clear)
are never produced by the frame model, and their marker fields stay 0. A
testbench compares them only in cases built to stay below those limits.

Whether the event sort holds a frame also depends on timing, so the model never
decides it. A case states it with `status not_held` for each frame that starts
while four older frames wait for their markers. The records of such a frame
are counted as sort buffer overflows in the marker of the frame being released
when they arrive, which the model does not give either, so a case that compares
markers gives the frames that are not held no blob. A frame released at the lag
limit is stated with `status released_early` in the same way. Which of its
records and tokens reached the sort before the release depends on timing, so
the model gives all of them, and a case that compares it gives it no blob. The
dose study models the labeler's work queue separately (`model/tools/dose_study.cpp`, the
specification's section Dose and sizes).
