# SRAM controller and counting core, timed together out of context

Run on 2026-12-21 with Yosys 0.69 and nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381,
target 167 MHz for sys_clk. The wrapper `flow/ooc/sram_accumulator.sv` joins
`variant_core` to `sram_controller`, with the fabric pad stand-in
`tests/unit/sram/ooc_pads.sv` in place of the pad file.

```
files="rtl/pkg/readout_pkg.sv rtl/sram/sram_config_pkg.sv tests/unit/sram/ooc_pads.sv \
  rtl/sram/sram_controller.sv rtl/variant/counting/*.sv flow/ooc/sram_accumulator.sv"
flow/ooc.sh sram_accumulator 167 build/accum/<run>_sN N $files
```

## Cause

Each unit meets 167 MHz alone, but together they reached 146.24 and 151.10 MHz.
The controller's ready depends on the direction of the presented request
(turnaround), and the core chose that direction in the same cycle from its
table state. Ready then came back into the core's table update, so one cycle
held the core's grant, the controller's turnaround compare and the core's
retire and allocate logic. The report of seed 1 before the change:

```
posedge sys_clk -> posedge sys_clk:   6.84 ns, routing  5.00 ns, 19 steps
    from variant.accumulator.head_writing_TRELLIS_FF_Q
    to   variant.accumulator.entry_data_valid[0]_TRELLIS_FF_Q_1
```

## Fix

The core's request now leaves from a request register in
`fraction_accumulator.sv`. The register takes a grant when it is empty or its
request is accepted in that cycle, so throughput is unchanged, and ready is
formed from flip-flops only. Table entries retire and allocate when their
request enters the register. Read tags enter the L-stage delay line when the
controller accepts the read, so the response alignment is as before. The
controller and its ready rule are unchanged, so the SRAM pins see the same bus
cycles for a given request sequence.

The read takes one cycle more (write accepted 10 cycles after intake at L = 5,
was 8). The frame end waits for a table write still in the register, but not
for a sweep request there, because a running sweep could otherwise hold the
frame end for as long as it runs. A first version that waited for an empty
register (179.79 and 170.39 MHz on seeds 1 and 2) was caught by the pipeline
model with a sweep read in the register.

## Pipeline model

`murphi/rmw_pipeline.m` gained the request register before the RTL change was
kept. Its drain bound, counted in cycles in which the controller holds no
request back, rose from L + 1 to L + 4, because a read can wait in the register
while the marker is taken. With L + 3 the verifier fails on that trace in 10 s.
The larger model ran past five minutes (10.4 M states explored at the time-out),
so it was cut down without losing a case. Words became a scalarset, which lets
Rumur merge states that differ only by a renaming of the words, and a write is
applied to the SRAM when it enters the register, which is exact because no
other request can pass it. The following lines are from
`runs/model/murphi_rmw_pipeline.txt` and `make -C murphi faults` limited to
this model's three seeded faults.

```
result       no error found
states       5110256
rules        54618888
seconds      175
rmw_pipeline  FAULT_NO_COALESCE       caught in 0 s,  4 steps: invariant "one entry per word" failed
rmw_pipeline  FAULT_MERGE_INTO_WRITE  caught in 4 s, 10 steps: invariant "idle pipeline holds exact counts" failed
rmw_pipeline  FAULT_NO_DRAIN          caught in 0 s,  4 steps: count differs from the electrons added
```

With the register alone, seed 1 reached 163.59 MHz. Ready still fed the
retire, and the retire fed the head pointer's rotate and an eight-way readiness
reduction before the head_writing register:

```
posedge sys_clk -> posedge sys_clk:   6.11 ns, routing  4.64 ns, 15 steps
    from controller.previous_valid_TRELLIS_FF_Q
    to   variant.accumulator.head_writing_TRELLIS_FF_Q
```

The readiness of the present head and of the next one are therefore both formed
without the retire, which now only selects between them. After that the worst
path of both seeds is inside the core, from the one-hot head through the head
address and the request multiplexer to the request register (seed 2):

```
posedge sys_clk -> posedge sys_clk:   5.88 ns, routing  4.41 ns, 15 steps
    from variant.accumulator.head_TRELLIS_FF_Q_1
    to   variant.accumulator.sram_request_address_TRELLIS_FF_Q_6
```

## Result

The following table gives both seeds before (commit b2a89eb) and after.

| Run | Seed | sys_clk | TRELLIS_COMB | TRELLIS_FF | Worst path |
|---|---|---|---|---|---|
| before | 1 | 146.24 MHz FAIL | 4239 | 3264 | head_writing to entry_data_valid[0], 19 steps |
| before | 2 | 151.10 MHz FAIL | 4239 | 3264 | hit_vector to entry_data_valid[1], 19 steps |
| register only | 1 | 163.59 MHz FAIL | 4287 | 3325 | previous_valid to head_writing, 15 steps |
| register only | 2 | 170.94 MHz PASS | 4287 | 3325 | previous_valid to entry_data_valid[1], 15 steps |
| after | 1 | 174.06 MHz PASS | 4287 | 3325 | head to sram_request_address, 15 steps |
| after | 2 | 170.04 MHz PASS | 4287 | 3325 | head to sram_request_address, 15 steps |
| after | 3 | 180.57 MHz PASS | 4287 | 3325 | head to sram_request_address, 13 steps |
| after | 4 | 170.56 MHz PASS | 4287 | 3325 | packetizer buffer stored to stored, 27 steps |

The register adds 61 flip-flops and 48 LUT cells. Both units use 2 DP16KD.
Seed 2 leaves 1.8% above the target, so the joined units are close to the
limit on some placements. The core alone (`flow/ooc.sh variant_core 167 ...`)
reaches 172.12 and 177.02 MHz on seeds 1 and 2 with 4279 TRELLIS_COMB and 3051
TRELLIS_FF.

## Tests

`make -C tests/unit/counting run` passes 28 of 28 tests at L = 2 and 5, and
`make -C tests/unit/counting mutants` catches 9 of 9 planted faults. The
testbench now also fails when a request changes before it is accepted, and the
ninth fault (request fields loaded on every cycle) is caught by that check.

## Not checked

The joined units were not placed on the pins, and
the controller's own placement run was not repeated because the controller did
not change.
