# Clock crossings on a routed full design

Run on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381,
on the shared working tree at commit 5fd0415 (the counting image, with the
pipeline partition and several units still tied off, so the stripe-to-sys
FIFO is not in it yet).

```
yosys -p "read_slang --top camera_top -DVARIANT_COUNTING <ecp5 cells_bb.v> $RTL; \
  synth_ecp5 -nowidelut -top camera_top -json camera_top.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json camera_top.json \
  --lpf constraints/camera_top.lpf --placer static --seed 1 --timing-allow-fail \
  --report report.json --detailed-timing-report
python3 flow/crossings.py report.json camera_top.json
```

`--timing-allow-fail` was set because this was an exploratory run for the
crossing check; every clock met its target in the end (sys_clk 132.35 MHz
against 125 MHz, stripe_clk 279.49 MHz against 90 MHz). It is not a timing
sign-off.

## Result

`flow/crossings.py` takes every net whose driver and sink are clocked by
different clocks, requires the sink to be a register of the crossing library
(found by the source line yosys keeps on each cell) and compares the routed
delay, LUTs on the way included, with the bound of that structure.

| Structure | Endpoints | Worst delay | Tightest bound |
|---|---|---|---|
| Gray count (gray_sync) | 112 | 1.40 ns | 10.00 ns |
| Gray pointer (async_fifo) | 24 | 1.33 ns | 8.00 ns |
| handshake word (bus_sync) | 128 | 1.40 ns | 20.00 ns |
| toggle handshake (pulse_sync) | 6 | 1.38 ns | 8.00 ns |
| reset synchronizer | 72 | 3.45 ns | 8.00 ns |
| two-flop synchronizer | 25 | 1.85 ns | 8.00 ns |

```
crossings: 367 passed, 16 failed
crossings: FAIL shell.left_receiver.clock_start.gearing_reset_TRELLIS_FF_Q -> left_sensor_lane[0]$tr_io$IOL:
  crossing posedge $glbnet$reference_clock$TRELLIS_IO_IN to posedge $glbnet$shell.rx_left_clk through no synchronizer
```

The 16 failures are the receivers' gearing reset: a ref_clk register drives
the RST input of each lane's input DDR cell in the receive clock domain
directly. The receiver releases it while the edge clock is stopped, which is a
reasoned structure, but it is not one of the library's and is left failing
until it is moved into the library or listed with its proof.

## Check of the check

Out of context on the control unit (`runs/control/ooc_167mhz.md`), the
self-test replaces one crossing's sink by a plain register and then gives one
crossing a 100 ns delay; both runs fail.

```
crossings self-test: unsynchronized crossing: caught
crossings self-test: delay over its bound: caught
crossings self-test: 2 passed, 0 failed
```

The first version matched synchronizers by cell name and reported 50
crossings as unsynchronized, because yosys names a register after the net it
drives (a bus_sync word register appeared as a receiver's `invert`
register). Classification by source line removed those false failures.
