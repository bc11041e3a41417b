Memory interface
================

The external memory is a 72-Mbit pipelined no-bus-latency SRAM (2M x 36) at
2.5 V, clocked at 125 MHz from sys_clk. The SRAM controller accepts one request
per cycle from the variant core and returns read data a fixed number of cycles
later. Address, control and write data leave the FPGA from I/O registers. The
SRAM clock is sys_clk inverted, forwarded through an ODDRX1F, so the SRAM
samples half a cycle after the FPGA launches. Read data passes a DELAYG and is
caught in I/O registers by sys_clk itself, so no other clock is involved and
every internal path of the controller is timed by nextpnr.

Request port
------------

The port list is given in the interface document (shell to variant core). A
request is accepted in a cycle where sram_request_valid and sram_request_ready
are both high. The following table gives the rules that the variant core can
rely on.

==========================  ==================================================
Rule                        Value
==========================  ==================================================
Read latency                SRAM_READ_LATENCY = 6 cycles: a read accepted in
                            cycle n has sram_response_valid high in cycle n+6
Response order              request order, one response per read
Requests per cycle          one
Turnaround                  sram_request_ready is low in a cycle whose request
                            has the other direction than the request accepted
                            in the previous cycle
Ready in reset              low while sys_reset is asserted
Ready after reset           high in the first cycle after sys_reset falls
Read after write            a read accepted after a write to the same address
                            returns the written data
==========================  ==================================================

The turnaround cycle gives the data bus an idle slot between read data and
write data, in both directions. A run of r reads followed by w writes therefore
takes r + w + 1 cycles, and an access pattern that alternates single reads and
writes reaches only two thirds of the cycle rate. The variant core should issue
its reads and writes in runs. sram_request_ready depends combinationally on
sram_request_write, so the variant core must not derive the request from ready.

SRAM_READ_LATENCY is defined in ``rtl/sram/sram_config_pkg.sv`` and passed to
the variant core as a parameter by camera_top.

Bus cycle
---------

The following table gives the edges of sys_clk that carry one request, counted
from the edge A at which it is accepted.

======  ======================================================================
Edge    Action
======  ======================================================================
A       request registered in the issue stage
A+1     address, chip enable and write enable leave the output registers
A+1.5   SRAM clock edge that samples the address (sys_clk falling edge)
A+2     for a write, the bus drive enable rises (one slot early)
A+3     for a write, the data leave the output registers
A+3.5   for a write, SRAM clock edge that samples the data
A+4     for a read, the data are caught in the input registers
A+4     for a write, the bus drive enable falls unless the next slot writes
A+5     for a read, sram_response_valid and sram_response_data registered
======  ======================================================================

The static controls are tied in the pad file: ADV/LD low (every cycle loads a
new address), OE low (the SRAM drives only in its read data slots), all byte
writes enabled, clock enable low and ZZ low.

Reset
-----

A sys reset drops sram_request_ready in the same cycle. Reads that were
accepted before the reset never respond. A write that was accepted before the
reset still completes on the bus with its own data, because the slot pipeline
behind the issue stage is not reset, so a reset never writes an undriven bus
into the SRAM. The SRAM contents are kept.

Timing budget at 125 MHz
------------------------

The budget uses the following figures. None of them is taken from a datasheet
of this board, so every figure is marked as assumed.

==============================================  =============  =======
Figure                                          Value          Source
==============================================  =============  =======
Clock period T                                  8.0 ns
FPGA output register or ODDRX1F to pad, t_ob    1.5 to 3.0 ns  assumed
Skew between the SRAM clock and any other line  0.5 ns         assumed
at the SRAM, board included
Pad to input register, DELAYG at 0 taps, t_ib   0.8 to 1.5 ns  assumed
Input register setup and hold                   0.5 / 0.5 ns   assumed
DELAYG tap                                      25 ps          assumed
Board flight time, each way, f                  0.3 to 0.6 ns  assumed
SRAM setup tS and hold tH                       1.5 / 0.5 ns   assumed
SRAM clock to data valid tCD, maximum           3.0 ns         assumed
SRAM output hold tOH, minimum                   1.0 ns         assumed
SRAM clock to low-Z tLZC, minimum               1.5 ns         assumed
SRAM clock to high-Z tHZC, maximum              3.0 ns         assumed
==============================================  =============  =======

The SRAM figures are those of a typical 200 MHz-class 2M x 36 pipelined part
and must be replaced by the fitted part's figures when the board is fixed.

Outputs at the SRAM
~~~~~~~~~~~~~~~~~~~

Address, control and write data leave on the rising edge and the SRAM clock
rises half a period later through an identical output cell, so t_ob cancels.
The following table gives the slack at the SRAM.

==================  =========================================  ==========
Check               Arithmetic                                  Slack
==================  =========================================  ==========
Setup               T/2 - skew - tS = 4.0 - 0.5 - 1.5            2.0 ns
Hold                T/2 - skew - tH = 4.0 - 0.5 - 0.5            3.0 ns
==================  =========================================  ==========

The bus drive enables are fabric registers, one per byte lane, because yosys
merges identical enable registers, which then cannot be packed into the I/O
cells. Their routed delay is not timed by nextpnr. The enable therefore rises
one slot before the write data leave (edge A+2), so it never limits the data
setup.

Bus turnaround
~~~~~~~~~~~~~~

A read slot ends at an SRAM clock edge T/2 + t_ob + f after some sys_clk edge
E, and the SRAM releases the bus tHZC after that edge at the latest. With the
turnaround cycle, the drive enable of the following write rises at E + T, so
the FPGA drives from E + T + t_ob + f at the earliest. The margin is
T/2 - tHZC - skew = 4.0 - 3.0 - 0.5 = 0.5 ns, plus the fabric delay of the
enable. After the last write of a run the FPGA releases the bus at the next
rising edge, and the SRAM drives the next read data no earlier than T/2 + tLZC
after that edge, which gives T/2 + tLZC - skew = 5.0 ns less the enable delay.
Without the turnaround cycle the first margin is negative.

Read capture
~~~~~~~~~~~~

Read data for the address launched at edge A+1 are driven by the SRAM after
its clock edge one period after the sampling edge, and are caught at edge A+4,
3T after the launch. The following table gives the window at the input
register, relative to the launch edge, with the DELAYG delay d.

=====================  ===================================================  =========
Bound                  Arithmetic                                            Value
=====================  ===================================================  =========
Latest arrival         1.5T + t_ob,max + 2f,max + tCD + t_ib,max + d           20.7 + d
Earliest change        2.5T + t_ob,min + 2f,min + tOH + t_ib,min + d           23.9 + d
Capture edge           3T                                                    24.0
=====================  ===================================================  =========

Setup slack is 24.0 - 20.7 - d - 0.5 = 2.8 - d and hold slack is 23.9 + d -
24.0 - 0.5 = d - 0.6. Both are equal at d = 1.7 ns, so SRAM_INPUT_DELAY is 68
taps and each slack is 1.1 ns. With no delay the hold slack is -0.6 ns.

Check
~~~~~

The SRAM testbench places the controller between board delays and a timing
model of the SRAM at three corners: slow (t_ob 3.0 ns, t_ib 1.5 ns, f 0.6 ns,
tCD 3.0 ns), typical and fast (t_ob 1.5 ns, t_ib 0.8 ns, f 0.3 ns, tOH 1.0 ns).
It checks SRAM setup and hold, bus contention and the 0.5 ns window at the
input registers on every access. At the fast corner with no delay and at the
slow corner with the full 127 taps the testbench fails, as the budget
predicts. nextpnr places every register of the pad file in an I/O cell; the
figures are in ``runs/sram/``.

RGMII budget
------------

RGMII runs at 1000 Mb/s with the PHY's internal delays enabled on both
directions, which is a board assumption. The following figures are assumed:
RGMII setup and hold at the receiver of 1.0 ns each, skew between the clock
and data pins of 0.5 ns, and an insertion delay of the primary clock from the
PCLKT3_0 pin to the input cells of 2.7 ns.

Transmit data and TX_CTL leave through ODDRX1F cells clocked by sys_clk, and
TXC leaves through an identical cell in phase with them. The PHY delays TXC by
2.0 ns, so the setup at the PHY is 2.0 - 0.5 = 1.5 ns (slack 0.5 ns) and the
hold is T/2 - 2.0 - 0.5 = 1.5 ns (slack 0.5 ns).

Receive data arrive centred on RXC because of the PHY's delay, valid from at
least 1.0 ns before to 1.0 ns after each RXC edge. The input cells are clocked
by RXC after the primary clock insertion, so without a data delay they sample
2.7 ns after the edge, outside the valid window. The receive data and RX_CTL
therefore need an input delay equal to the clock insertion (about 108 DELAYG
taps), which leaves 1.0 - 0.5 = 0.5 ns on each side. The receive path of the
MAC has no such delay yet. Either it is added, or the PHY's receive delay is
turned off, in which case the clock insertion alone centres the sample in the
data window.
