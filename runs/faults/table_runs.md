# Planted-fault table runs, 2026-12-21

Command, from the top of the checkout, two checks at a time:

    FAULT_COMMIT=HEAD FAULT_JOBS=2 flow/faults/run.sh build/faults

Each run copied one commit (FAULT_COMMIT) once per row and once for the clean
results, so uncommitted edits in the checkout were not in it. The table
was committed before each run that used its rows (0ad9e3c for rows 1 to 5,
5f54b19 for row 6, 27d7e62 for row 7).

| Run | Copies of | Rows run | Result | Time |
|---|---|---|---|---|
| 1 | working tree at 9a0be61 | 1 to 5 | 3 caught, 2 not caught | not printed |
| 2 | 140a03b | 1, 3 to 6 | 3 caught, 2 not caught | 141 s |
| 3 | 6c3b089 | 1, 3, 4, 5, 7 | 5 caught, 0 not caught | 142 s |
| 4 | c04bcdb, table edited | 1, 3, 4, 5, 7 | 5 caught, table rule not met | 134 s |
| 5 | 0a84970 | 1, 3, 4, 5, 7 | 5 caught, 0 not caught | 146 s |

The following table gives each row in run 3. Run 5, on the final scripts, gave the same counts.

| Row | Fault | Check | Clean copy | Faulted copy |
|---|---|---|---|---|
| 1 | event_sort stage full flag set to 0 | unit:merge | 2880 passed, 0 failed | 751 passed, 15 failed |
| 2 | mac_core lint sink deleted | unit:mac | equivalent, not run | |
| 3 | merge_unit slot write data deleted | unit:merge | 2880 passed, 0 failed | 2676 passed, 96 failed |
| 4 | sram_data[17] IO_TYPE LVCMOS33 | pins | 880 passed, 0 failed | 878 passed, 2 failed |
| 5 | ECP5 black-box lint waiver deleted | lint | 2 warnings | 106 warnings |
| 6 | estimator_core pass_closing reset value 1 | unit:estimator_core | equivalent, not run | |
| 7 | merge_unit row_last_valid clear deleted | unit:merge | 2880 passed, 0 failed | 2877 passed, 3 failed |

Some lines from the last run's reports:

    FAIL three_frames released plus dropped 0 + 0 + 0 of 180
    FAIL dense_frames completes
    pins: FAIL sram_data[17]: LVCMOS33 on bank 1 at 2.5 V
    pins: FAIL sram_data[17]: pin table says ('D14', 1, 'LVCMOS25'), constraints give ('D14', 1, 'LVCMOS33')
    %Warning-DECLFILENAME: /usr/local/share/yosys/ecp5/cells_bb.v:4:8: Filename 'cells_bb' does not match MODULE name: 'GSR'
    FAIL lost_end two tokens

## Rows that were not caught

Row 2 deletes `assign unused = ^{...}` at the end of `mac_core`. The mac
testbench passed (18 passed, 0 failed) in runs 1 and 2. The net `unused` has
no load and is not a port, so the fault is equivalent. It stays listed and
row 6 was drawn.

Row 6 sets the reset value of `pass_closing` in `estimator_core` to 1. The
testbench passed (25633 passed, 0 failed) in run 2. `pass_closing` is read
only in `pixel_ready` and `pass_finished`, both gated by `pass_busy`, and the
branch that sets `pass_busy` clears `pass_closing` in the same cycle, so the
reset value is never seen. It stays listed as equivalent and row 7 was drawn.

Row 5 was reported not caught in runs 1 and 2 because the clean copy fails
`make lint` as well. Verilator reports two unused bits in `stripe_labeler`
(`drain_index_next[6]`, `exec_message_data[29:0]`), committed with the
labeler in c8642bf. The runner then judged lint only by the clean copy's exit
status. It now judges a lint row as a unit row is judged: caught when the
faulted copy stops with a message the clean copy does not print. Row 5 adds
104 warnings from the Yosys cell library and is caught. The clean lint
failure belongs to the lint stage and is not changed here.

## Checks of the scripts

The runner was seen to fail on bad input: runs 1 and 2 ended
`faults: 3 passed, 2 failed` with exit status 1, and run 4, with one note of
the table edited and not committed, ended `faults: 5 passed, 1 failed` with
"the table has changes that are not committed". The line search was tried on
a scratch copy with row 1's line given a trailing comment (followed at
similarity 0.93), `mac_core.sv` moved into `rtl/merge` (followed, check moved
to unit:merge), the `sram_data[17]` IOBUF line deleted (`line not found`,
exit 3) and `pass_closing` renamed on all three of its identical lines
(followed to the drawn line 488).

Not run: a row in the top-level testbench (none is drawn), a pin_move or
frequency_change row (none is drawn), and a run with four checks at a time.
