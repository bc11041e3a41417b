# Top-level testbench run

Commands, run on 2026-12-21 on the shared checkout, two cases at a time:

    make -C tests/tb run BUILD=$PWD/build/tb JOBS=2       (09:41 UTC, commit b467335)
    make -C tests/tb faults BUILD=$PWD/build/tb            (09:26 UTC, commit 1b2f4db)
    make -C tests/tb coverage BUILD=$PWD/build/tb JOBS=2   (09:30 UTC, commit 1b2f4db)

Each ran on the working tree of its hour, which held other units' changes not
yet committed. The run ended with `tb: 25 passed, 2 failed`. Build and cases
took 8 min 24 s of wall time on two cores, of which the Verilator build, redone
because the RTL had changed, took about 4.5 min. A case simulates 0.5 to 2.1 ms
at about 10 s of run time per simulated millisecond, so the 27 cases take about
14 min of one core.

## Results

The following table gives every case.

| Case                               | Result | Simulated | Note                                          |
|------------------------------------|--------|-----------|-----------------------------------------------|
| columns_63_64                      | pass   | 1.17 ms   |                                               |
| counterexample_clear_both_banks    | pass   | 1.79 ms   | two fractions, banks 0 and 1                  |
| counterexample_coalesce_same_count | pass   | 1.13 ms   |                                               |
| counterexample_marker_drain        | pass   | 2.08 ms   | count saturated at 511                        |
| counterexample_merge_into_write    | pass   | 1.16 ms   |                                               |
| counterexample_reset_in_sweep      | pass   | 1.52 ms   | one fraction after the reset                  |
| counterexample_swap_drain          | pass   | 1.14 ms   |                                               |
| counterexample_swap_held           | pass   | 1.08 ms   | swaps held and counted                        |
| double_dose                        | pass   | 1.21 ms   |                                               |
| high_rows_column_127               | pass   | 1.34 ms   |                                               |
| offset_table                       | pass   | 1.18 ms   | eleven offset writes, each seen once in stripe_clk |
| rated_dose                         | pass   | 1.21 ms   |                                               |
| register_replay                    | pass   | 0.53 ms   |                                               |
| register_reset_values              | pass   | 0.48 ms   |                                               |
| reset_each_domain                  | FAIL   | 1.14 ms   | first ARP after the sys reset unanswered, fraction number after the stripe reset |
| rx_setting_survives_clock_loss     | FAIL   | 1.21 ms   | STATUS shows the left side trained with its clock stopped |
| scan_strobe_each_frame             | pass   | 1.17 ms   |                                               |
| seam_estimator_busy                | pass   | 1.17 ms   |                                               |
| seam_stripes_3_4                   | pass   | 1.17 ms   |                                               |
| side_clock_stop                    | pass   | 1.16 ms   |                                               |
| side_fault_mid_frame               | pass   | 1.23 ms   | first lost row 11, one below the stop          |
| sides_trained_apart                | pass   | 1.34 ms   |                                               |
| smoke                              | pass   | 1.13 ms   |                                               |
| sram_random_start                  | pass   | 1.83 ms   | two fractions                                 |
| sram_read_latency                  | pass   | 1.15 ms   |                                               |
| sys_reset_mid_sweep                | pass   | 1.67 ms   | one fraction after the reset                  |
| touching_tracks                    | pass   | 1.17 ms   |                                               |

## Failures

rx_setting_survives_clock_loss stops the left sensor clock and reads STATUS
60 us later:

    FAIL    412.365 us: register 0014 reads 0002002B, expected 00000002 under mask 00000005

STATUS bit 2 (left clock present) is 0 and bit 5 (left receiver in reset) is 1,
but bit 0 still says the left side is trained. The receiver's `trained` flop
resets synchronously in rx_left_clk, which has stopped, so the value that
`mac_shell` synchronizes into sys_clk stays 1 for as long as the clock is gone.
The sensor link section says that a side whose clock stops drops out of
training. The frames of the outage are still dropped correctly, because the
stripe side of the row buffer holds side_trained low in reset. The fix belongs
to the receiver or the MAC status path (clear the status copy while the domain
is in reset).

reset_each_domain forces the sys reset synchronizer alone and sends an ARP
request 5 us after the reset ends:

    FAIL    851.919 us: no ARP reply to request 1

The second request, 100 us later, is answered, and every later command works.
The control unit never asserts sys_reset without the PHY receive reset, so the
case is reachable only through the forced reset, but the reset table of the
specification covers a sys reset alone. The same case also shows a fraction
number that differs from the model:

    FAIL   1134.781 us: fraction packet 1/0, model 0/0

The stripe reset removed the marker of frame 1 and restarted the frame counter,
so the first accumulated frame is numbered 0. The core numbers the fraction
with the ended frame's number plus one (1), as the bank clear section states,
while the model and the fraction section take the number of the fraction's
first frame (0). The two rules of the specification agree only while frame
numbers follow each other.

## Checks seen to fail

`make faults` ran the smoke case once per check with one reference value
corrupted. Every run failed, each on its own check:

    caught  record: FAIL   1133.797 us: frame 0: 2 records, model 2
    caught  marker: FAIL   1133.797 us: frame 0: marker packet differs from the model
    caught  fraction: FAIL   1133.797 us: fraction 1 packet at word 0: 1 word pairs differ from the model
    caught  sram: FAIL   1133.797 us: fraction 1 packet at word 960: 1 word pairs differ from the model
    caught  totals: FAIL   1108.933 us: loss total 0 reads 5, markers sent give 4
    caught  timestamp: FAIL   1133.797 us: frame 1: timestamp step 4143 ticks, frame syncs 5143 ticks apart
    caught  scan: FAIL   1133.797 us: frame 0: scan position 1, strobes sent by its sync 0
    caught  ethernet: FAIL     72.941 us: RGMII: bad FCS
    faults: 0 not caught

The SRAM run also reported the corrupted read in the port monitor
(`1 monitor errors in the device ports and SRAM`). The record message has since
been reworded to "records differ from the model".

## Coverage

The coverage build was run again on 2026-12-21 at commit 398e0da, on every
case of the table (29 passed, 0 failed, 8 min with three jobs):

    make -C tests/tb coverage BUILD=<cache>/cov-398e0da BUILD_JOBS=3 JOBS=3
    rtl total                                          1768 of   1886   93.7 %

The files below 90 % are `control/flash_controller.sv` (67.9 %, no flash
commands), `merge/merge_unit.sv` (87.4 %), `rx/rx_lane.sv` (82.6 %) and
`variant/counting/variant_core.sv` (84.8 %, register reads of the window). A
line counts once when any of its Verilator coverage points was hit. The first
measurement, at commit 1b2f4db without offset_table, gave 1,763 of 1,887 lines
(93.4 %).

## Netlist

The smoke case has since run on the synthesized netlist and passed
(runs/tb/netlist_smoke.md).

## Run at commit c199031

`make -C tests/tb run BUILD=... JOBS=4` on 2026-12-21 ended `tb: 27 passed, 0
failed` (the same result in the CI run of that commit). The two earlier
failures were closed at their causes:

| Case | Cause | Fix |
|---|---|---|
| rx_setting_survives_clock_loss | the trained and lane-locked bits crossed into sys_clk through a synchronizer cleared only by sys_reset, while the receiver clears them on its own stopped clock | each side's bits are held clear while its receive domain is in reset (commit 1fcaa97) |
| reset_each_domain, ARP | the PHY receive domain was still in reset, as the clock and reset section requires, when the request came | the case waits 30 us for the domain before the sys reset; the clock monitor also declared a clock present one window late (commit 21da936) |
| reset_each_domain, fraction number | after a stripe reset restarts the frame counter the core numbered a fraction by the ended frame plus one | every fraction is numbered by its first frame |
| reset_each_domain, first access | the request register added for 167 MHz left reset empty, so the SRAM port had no request in the first cycle after a sys reset | the register leaves reset holding the first bank-clear write |
