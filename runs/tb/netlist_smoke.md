# Smoke case on the synthesized netlist

The smoke case of the top-level testbench was run to the end on the gate
netlist of the counting image, on 2026-12-21 with Yosys 0.69, Verilator 5.046,
gcc 12 and Icarus Verilog 13. The sources are a clean export (`git archive`) of
commit f6461ca with the bench files of this commit. The first run failed two
checks because the netlist bench never reported the sys reset to the harness.
With that fixed the second run passed every check that the netlist build
performs.

    flow/netlist.sh counting build/netlist/run/counting                       (12 min 4 s)
    make -C tests/tb models                                                   (1 min 41 s)
    make -C tests/tb smoke NETLIST=build/netlist/run/counting/camera_top.v BUILD_JOBS=6

`make -C tests/tb netlist-smoke BUILD_JOBS=6` runs the same three steps in
order. They were started one by one here so that the export could be reused
for the second run without synthesizing again, since the netlist depends on
rtl/ only and the bench fix does not touch it. Both runs had the former
four-hour limit of the case, which is now one hour.

## Netlist

A netlist keeps no parameters, so the bench cannot set the shortened power-up
timer, the clock monitors' stable count and the reduced fraction height that it
gives the RTL. `flow/netlist.sh` therefore synthesizes camera_top through
`flow/synth.sh` with the bench's values (POWER_UP_BITS 8, STABLE_WINDOWS 4,
FRACTION_LINES 32) and writes the JSON as Verilog. The full-size image cannot
serve, because its power-up alone takes 10.5 ms while the smoke case simulates
1.10 ms, and its fractions are 64 times larger than those the harness expects.
The three parameters change counter widths and the fraction address range only.

The following table gives the cells of the netlist (`utilization.txt` of the
synthesis above).

| Cell                     | Count  | Model                                  |
|--------------------------|--------|----------------------------------------|
| TRELLIS_FF               | 58,180 | yosys, ecp5/common_sim.vh              |
| LUT4                     | 46,559 | yosys, ecp5/common_sim.vh              |
| CCU2C                    | 8,948  | yosys, ecp5/ccu2c_sim.vh               |
| TRELLIS_DPR16X4          | 731    | yosys, ecp5/common_sim.vh              |
| DP16KD                   | 187    | rtl/sim/ecp5/DP16KD.v                  |
| MULT18X18D               | 115    | rtl/sim/ecp5/MULT18X18D.v              |
| $_TBUF_                  | 37     | yosys, simcells.v                      |
| I/O and clock primitives | 87     | rtl/sim/ecp5 (EHXPLLL, IDDRX2F, IDDRX1F, ODDRX1F, DELAYF, DELAYG, ECLKSYNCB, CLKDIVF, USRMCLK) |

synth_ecp5 inserts no I/O cells here, so the ports are plain nets and the
models of rtl/sim/ecp5 meet no TRELLIS_IO. The tristate SRAM data pins and
PROGRAMN stay yosys `$_TBUF_` cells.

## Cell models

The installed `ecp5/cells_sim.v` declares DP16KD as a black box with no
behaviour, and it has no MULT18X18D at all, so both were written in
rtl/sim/ecp5 from the public descriptions of the sysMEM and sysDSP blocks and
from the parameters that synth_ecp5 puts on them. The bench reads the two files
that `cells_sim.v` includes (`common_sim.vh`, `ccu2c_sim.vh`) where yosys
installs them, instead of `cells_sim.v` itself, whose black box would collide
with the model.

The following table gives the configurations found in the netlist, counted from
its JSON.

| Cell       | Count | Configuration                                                                      |
|------------|-------|------------------------------------------------------------------------------------|
| DP16KD     | 104   | width 36 on both ports (512 x 36 pseudo dual port), byte enables on ADA3 to ADA0   |
| DP16KD     | 70    | width 18 on both ports, READBEFOREWRITE                                            |
| DP16KD     | 9     | width 9 on both ports, READBEFOREWRITE                                             |
| DP16KD     | 2     | width 4 on port A, 18 on port B, READBEFOREWRITE                                   |
| DP16KD     | 2     | width 4 on both ports, READBEFOREWRITE                                             |
| MULT18X18D | 71    | no registers, both operands signed                                                 |
| MULT18X18D | 44    | no registers, both operands unsigned                                               |

Every DP16KD has NOREG outputs, RESETMODE ASYNC with both resets tied low and
CSDECODE 0b000, and 18 of them carry INITVAL contents. The models stop the
simulation on any setting they do not cover (registered multiplier stages,
shift-chain operands, a reset together with a write, a write on the read port
of the 36-bit mode). The following table gives their testbenches and the
result of `make -C tests/tb models` above.

| Testbench        | Reference                  | Checks  | Failed | Planted fault                   | Result on the plant |
|------------------|----------------------------|---------|--------|---------------------------------|---------------------|
| mult18x18d_tb.sv | 64-bit integer product     | 10,144  | 0      | SIGNEDB ignored                 | 2,594 failed        |
| dp16kd_tb.sv     | array of 2,048 9-bit bytes | 360,000 | 0      | second 9-bit byte at offset 8   | 24,255 failed       |

The DP16KD bench covers widths 18/18, 9/9, 18/9, 4/4, 2/1, 18/4, 9/1 and 36/36
with all three write modes and the output register, reads INITVAL rows back,
and never lets the two ports touch one row in a cycle with a write, which the
device leaves undefined. The placement of words below 9 bits in the low eight
bits of each 9-bit byte follows the yosys memory mapping and could not be
confirmed from a device.

## Build

Verilator turns the netlist into 292 MB of C++ in 253 files with a 31.9 MB
class header, and it held 5.2 GB of memory when sampled halfway. Most of the
evaluation code sits in `_nba_sequent` functions of 4,000 to 9,000 lines, one
or two to a file. gcc at `-O2` spends up to two minutes on some of these
functions, and an earlier attempt with two jobs built 38 of 250 objects in
35 min before it was stopped. At `-O1` the same files compile in about 10 s,
while the two precompiled headers cost about the same at either level.

The following table gives single files of the evaluation code from the earlier
verilation (commit 5249611), each compiled alone against a precompiled header
of the same level on the shared machine. The `-O2` figures of file 65 and of
the header come from the earlier attempt, the others were measured for this
record.

| File                       | Size    | Functions | `-O2`   | `-O1`     |
|----------------------------|---------|-----------|---------|-----------|
| Vtb_top___024root__43.cpp  | 1.16 MB | 1         | 18.4 s  | 10.4 s    |
| Vtb_top___024root__65.cpp  | 2.07 MB | 2         | 116.6 s | 7.9 s     |
| Vtb_top___024root__92.cpp  | 5.82 MB | 10,703    | not run | 10.1 s    |
| Vtb_top__pch.h (31.7 MB)   | header  |           | 4 min   | 4 min 20 s |

The netlist build of the smoke target therefore compiles the evaluation code,
and with it the harness, at `-O1` (NETLIST_CXX_OPT in `tests/tb/Makefile`). It
keeps `-O0` for the once-run initialisation, whose largest file (7.3 MB)
compiles in 4.6 s against its precompiled header, and `-O2` for the Verilator
runtime. The RTL build keeps its own settings. `-O1` changes no semantics of
the generated code, and `-march=native` is not used. A lower level can make the
simulation slower per cycle. With the case at 4 to 7 min that cost was not
measured, because it would need a build of about three hours at `-O2`.

The following table compares the earlier attempt with the two builds made for
this record.

| Step        | Earlier attempt, `-O2`, 2 jobs          | First run, `-O1`, 6 jobs | Second run, `-O1`, 6 jobs |
|-------------|-----------------------------------------|--------------------------|---------------------------|
| Verilator   | 10 min 10 s                             | 10 min 1 s               | 11 min 12 s               |
| C++ build   | stopped at 38 of 250 objects after 35 min, about 3 h estimated | 9 min 39 s | 8 min 54 s     |
| Run         | not reached                             | 6 min 24 s               | 4 min 7 s                 |

## First run

The first run ended after 1.100 ms simulated, as the RTL does, with two
failures. The lines of the case log were:

    FAIL   1099.853 us: SWAPS_HELD reads 1, the packets show 0
    FAIL   1099.853 us: fraction 2 packet at word 0 never arrived
           1099.853 us: 4 marker packets and 52 fraction packets received
           1099.853 us: 0 SRAM requests presented in the first cycle after a sys reset, 0 sys resets

The RTL bench at the same commit (`make -C tests/tb smoke`) passed with the
same 4 marker and 52 fraction packets, one swap held and one sys reset. The
netlist sent the same packets, and every marker and fraction payload matched
the model, so the difference lay in the reference and not in the netlist.

The harness numbers reset epochs from `tb_sys_reset_event`, which only the
RTL branch of `tb_top.sv` called, from its port monitors. With no event the
harness stayed in epoch 0 while the netlist branch of `harness.cpp` files the
model's frames under epoch 1, the epoch after the one power-up reset. The last
fraction (2), which the FRACTION register shows still open, was then not
recognised as open, so the reference expected its packets and counted no held
swap. The netlist branch of `tb_top.sv` now reports the event from the
netlist's own `sys_clk` and `sys_reset` nets, which the flat netlist keeps by
name as it does the SRAM drive register. No cell model and nothing in rtl/ was
changed.

## Second run

The second run passed after 1.100 ms simulated, in 4 min 7 s, where the RTL
bench takes 17.5 s. The first run took 6 min 24 s with the same model. The
machine was busier then and a debugger was attached to it three times to read
the simulated time, and the difference was not investigated further. The lines
of the case log were:

           1099.853 us: 1 swaps held
           1099.853 us: 4 marker packets and 52 fraction packets received
           1099.853 us: 0 SRAM requests presented in the first cycle after a sys reset, 1 sys resets
    case smoke.txt: pass (1.100 ms simulated)

The first-access count stays at zero in the netlist bench because its SRAM
request monitor is not there, and the smoke case does not require it.

## Checks

The following table gives every check that the smoke case makes in the netlist
build and its result in the second run. The harness prints only failures, so a
pass means that the check ran and did not report.

| Check                                                                      | Result |
|----------------------------------------------------------------------------|--------|
| power-up timer ends (PHY reset released) within 2 ms                       | pass   |
| ARP reply to the first request, equal to the model's reply                 | pass   |
| ID register reads 0x42444544                                               | pass   |
| every register reply carries the command's fields and status done         | pass   |
| bank clear ends within 5 ms, both sides trained within 5 ms                | pass   |
| RGMII framing (preamble, gap, length, FCS, TX_ER), IPv4 and UDP headers    | pass   |
| data packet addresses, magic and sequence number per packet type           | pass   |
| marker packets of every closed frame within 3 ms, last sweep within 20 ms  | pass   |
| 16 loss totals equal the sums of the markers sent                          | pass   |
| FRAME_COUNT equals the frame syncs sent                                    | pass   |
| only marker and fraction packets, marker size and header                   | pass   |
| scan position and timestamp step of every marker                           | pass   |
| 4 marker packets equal the model                                           | pass   |
| SWAPS_HELD equals the held swaps of the reference (1)                      | pass   |
| 52 fraction packets in order and equal to the model, none beyond           | pass   |
| SRAM board model: static controls, write data driven, no contention        | pass   |

Seven of these checks were also seen to fail on the netlist build, and the first
run shows the fraction and SWAPS_HELD checks failing without the reset event.
The binary of the second run was started once for every planted fault of the
harness that the netlist build reaches (`TB_PLANT=<name> Vtb_top tests/cases/smoke.txt`, two at a time),
with the following results.

| Plant     | First failure reported                                              | Run time  |
|-----------|---------------------------------------------------------------------|-----------|
| totals    | loss total 0 reads 5, markers sent give 4                           | 3 min 14 s |
| scan      | frame 0: scan position 1, strobes sent by its sync 0                | 3 min 15 s |
| timestamp | frame 1: timestamp step 4143 ticks, frame syncs 5143 ticks apart    | 3 min 54 s |
| marker    | frame 0: marker packet differs from the model                       | 4 min 0 s  |
| fraction  | fraction 0 packet at word 0: 1 word pairs differ from the model     | 3 min 47 s |
| sram      | fraction 0 packet at word 960: 1 word pairs differ from the model   | 3 min 48 s |
| ethernet  | RGMII: bad FCS (then no ARP reply to request 1)                     | 6 min 7 s  |

The record and acquire plants act on the record stream comparison, which the
netlist build does not make (see Not run).

## Whole target at cc5a4aa

After the two fixes were committed, the whole target was run once more on a
clean export of commit cc5a4aa, which also carries a change of the stripe
labeler, with

    make -C tests/tb netlist-smoke BUILD_JOBS=6

It passed in 36 min 50 s with the same log lines as the second run (1 swap
held, 4 marker and 52 fraction packets, 1 sys reset). The RTL smoke case at the
same commit passed as well. The following table gives its steps, taken from the
times of their output files.

| Step                                   | Time       |
|----------------------------------------|------------|
| models, then `flow/netlist.sh`         | 12 min 45 s |
| Verilator                              | 10 min 58 s |
| C++ build, `-O1`, 6 jobs               | 8 min 49 s |
| run of the case                        | 4 min 18 s |

This netlist has 46,567 LUT4, 57,124 TRELLIS_FF and 8,945 CCU2C, and its other
cell counts equal those of the table above.

## Not run

The netlist bench has no port monitors, because the partition ports are gone
after flattening (only `sys_clk`, `sys_reset` and the SRAM drive register are
tapped by name), so the record stream is not compared with the model frame by
frame, the acquire check does not run, and the SRAM request monitor and the
first-access count stay at zero. The variant reference is fed with the model's
records of the frames as sent, so the marker and fraction packets are checked
end to end against the model instead. The offset write tap is not wired for the
netlist, which the smoke case does not need because it writes no offsets, and
the forced sys reset of the RTL bench has no netlist counterpart, so cases
that reset the device cannot run on the netlist yet. The event image is not built, so only the counting netlist exists. The run time at
`-O2` was not measured.
