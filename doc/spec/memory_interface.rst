Memory interface
================

The external memory is a 72-Mbit pipelined no-bus-latency SRAM (2M x 36) at
2.5 V, clocked at 125 MHz from sys_clk. The SRAM controller accepts one request
per cycle from the variant core and returns read data a fixed number of cycles
later. Address, control, write data and the bus enable of every data pin leave
the FPGA from registers in the I/O cells. The SRAM clock is sys_clk inverted,
forwarded through an ODDRX1F, so the SRAM samples half a cycle after the FPGA
launches. Read data passes a DELAYG and is caught in I/O registers by sys_clk
itself, so no other clock is involved and every internal path of the
controller is timed by nextpnr.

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

The controller's flip-flops keep the places of the shell placement in every
image, so the variant core does not take sram_request_ready from the shell:
``camera_top`` keeps the same rule from the image's flip-flops (the previous
accepted request and its direction, cleared by the variant core's reset) and
gives that ready to the core. The two agree whenever the core requests
outside reset, which the simulation asserts in every top-level case: the
controller leaves reset one cycle before the core, in which the core requests
nothing. When sys_reset is asserted while the core requests, the request in
the cycle before the core's reset follows is accepted by the core's ready and
dropped by the controller's; the core's reset then abandons it.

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
A+2     for a write, the bus enables turn the data pins on (one slot early)
A+3     for a write, the data leave the output registers
A+3.5   for a write, SRAM clock edge that samples the data
A+4     for a read, the data are caught in the input registers
A+4     for a write, the bus enables release the data pins unless the next
        slot writes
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

Every figure of the budget is given in the following table with its source. A
figure marked assumed is taken from no datasheet of this board and must be
replaced by the fitted part's figure when the board is fixed. The SRAM figures
are those of a generic 200 MHz-class 2M x 36 pipelined no-bus-latency part.

===============================================  =============  ==========================
Figure                                           Value          Source
===============================================  =============  ==========================
Clock period T                                   8.0 ns
I/O cell register or ODDRX1F to pad, t_ob        1.5 to 3.0 ns  assumed
I/O cell tristate register to pad off, t_off     1.5 to 3.0 ns  assumed, equal to t_ob
Skew between the SRAM clock and any other line   0.5 ns         assumed
at the SRAM, board included
Pad to input register, DELAYG at 0 taps, t_ib    0.8 to 1.5 ns  assumed
Input register setup and hold                    0.5 / 0.5 ns   assumed
DELAYG tap                                       25 ps          assumed
DELAYG setting                                   0 to 127 taps  device database, 7-bit
                                                                DEL_VALUE
Board flight time, each way, f                   0.3 to 0.6 ns  assumed
SRAM setup tS and hold tH                        1.5 / 0.5 ns   assumed
SRAM clock to data valid tCD, maximum            3.0 ns         assumed
SRAM output hold tOH, minimum                    1.0 ns         assumed
SRAM clock to low-Z tLZC, minimum                1.5 ns         assumed
SRAM clock to high-Z tHZC, maximum               3.0 ns         assumed
===============================================  =============  ==========================

The insertion delay of sys_clk from its global buffer to the I/O cells is not
modelled by nextpnr. It drops out of every check below, because the output
registers, the clock forward and the input registers are all clocked by the
same sys_clk edge in cells of the same two banks.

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

Bus enables
~~~~~~~~~~~

Each data pin has its own release register, packed as the tristate register
(TSREG) of the pin's I/O cell, so a bus enable reaches its pin with the same
delay as the data (t_off and t_ob come from the same cell). Two tool
properties make this structure necessary. Yosys merges identical registers
when keep marks only their wire, as it did with the earlier four byte-lane
copies, so the keep is placed on the process of each release register. nextpnr
puts an inverter LUT between the enable of an inferred tristate buffer and the
pin's T input, and a register behind a LUT cannot be packed into the I/O cell,
so the pad file instantiates the BB buffer and drives T from the register
directly. The release registers have an initial value of 1, which appears as
TSREG.REGSET SET in the packed netlist, so that the bus stays released until
the first sys_clk edge. That the device loads this value at configuration with
the cell's GSR disabled is not checked.

The following table compares the pad file before and after this change, each
placed and routed on its pins in the SRAM pin wrapper on seed 1
(``tests/unit/sram/pack.sh`` with ``route``, commit 5a69ff3 against its
parent).

===================================  ==========================  ==========================
Item                                 Before                      After
===================================  ==========================  ==========================
Enable registers after synthesis     1 (four kept copies         36
                                     merged)
Enable path to the pin               fabric register, inverter   TSREG of the pin's I/O
                                     LUT, fabric route to T      cell
Route from inverter LUT to T         3.49 to 5.88 ns, not timed  none
Enable registers in IOLOGIC          0 of 36                     36 of 36
TRELLIS_FF                           374                         409
sys_clk after routing                189.39 MHz                  183.45 MHz
Worst sys_clk path                   issue register to write     slot history to TSDATA0,
                                     enable register, 5.28 ns    5.45 ns
===================================  ==========================  ==========================

With the fabric enable, t_off also held the route from the inverter LUT to T,
up to 5.88 ns, and the route from the register to the LUT, which nextpnr does
not report. That made the write-to-read margin below negative on the slowest
pins. The enable now crosses the fabric only on the timed path into TSDATA0.

Bus turnaround
~~~~~~~~~~~~~~

A read slot ends at an SRAM clock edge T/2 + t_ob + f after some sys_clk edge
E, and the SRAM releases the bus tHZC after that edge at the latest. With the
turnaround cycle, the enables of the following write turn the pins on at
E + T + t_ob at the earliest. After the last write of a run the pins are
released at the next rising edge E', and the SRAM, given a read in the slot
after the turnaround cycle, drives the bus from its clock edge T/2 + t_ob + f
after E' plus tLZC. The following table gives the margins at the midpoint of
the bus.

==================  ===================================================  =========
Turnaround          Arithmetic                                           Margin
==================  ===================================================  =========
Read to write       T/2 - tHZC - skew = 4.0 - 3.0 - 0.5                  0.5 ns
Write to read       T/2 + t_ob,min + tLZC - t_off,max - skew
                    = 4.0 + 1.5 + 1.5 - 3.0 - 0.5                        3.5 ns
==================  ===================================================  =========

Without the turnaround cycle the read-to-write margin is negative. The
controller therefore never puts a read and a write in adjacent slots, at the
cost stated in section `Request port`_.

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
taps and each slack is 1.1 ns. With no delay the hold slack is -0.6 ns. The
result rests on the assumed 25 ps tap. A tap 20% shorter or longer moves d by
0.34 ns, which leaves 0.76 ns on the tighter side.

Registers in the I/O cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/io_registers.py`` reads a packed or routed nextpnr netlist and lists, for
every SRAM and RGMII pin, where the register of its output, bus enable and
input path sits, and the DELAYG setting of its input. It fails on a missing
file, a cell of an unknown type or mode and an I/O cell that is on no port,
and with ``--require-iologic`` on any path through a fabric register or LUT.
The SRAM unit testbench packs the pad file on its pins with this option, and a
copy without the I/O register attribute on the release registers must fail.
The following table gives the result on the routed image of commit 4776978
(80 pins, 107 paths in IOLOGIC, 36 through fabric) and on the packed image of
commit f1fe6ca (``make synth pack``, with the packed netlist written by
nextpnr, 80 pins, 143 paths in IOLOGIC, none through fabric). A copy of the
packed netlist with one data pin's IOLOGIC in an unknown mode fails the
listing.

=========================  ===============================  ==============================
Pins                       Routed image, 4776978            Packed image, f1fe6ca
=========================  ===============================  ==============================
sram_address[20:0],        output register in IOLOGIC       output register in IOLOGIC
sram_chip_enable_n,
sram_write_enable_n
sram_clock                 ODDRX1F in IOLOGIC               ODDRX1F in IOLOGIC
sram_data[35:0], output    output register in IOLOGIC       output register in IOLOGIC
sram_data[35:0], enable    one fabric register, inverter    TSREG in IOLOGIC
                           LUT per pin
sram_data[35:0], input     input register in IOLOGIC,       input register in IOLOGIC,
                           DELAYG 68 taps                   DELAYG 68 taps
sram_advance_load,         constant 0                       constant 0
sram_output_enable_n,
sram_byte_write_n[3:0],
sram_clock_enable_n,
sram_sleep
=========================  ===============================  ==============================

Check
~~~~~

The SRAM testbench places the controller between board delays and a timing
model of the SRAM at three corners: slow (t_ob 3.0 ns, t_ib 1.5 ns, f 0.6 ns,
tCD 3.0 ns), typical and fast (t_ob 1.5 ns, t_ib 0.8 ns, f 0.3 ns, tOH 1.0 ns).
It checks SRAM setup and hold, bus contention and the 0.5 ns window at the
input registers on every access. At the fast corner with no delay and at the
slow corner with the full 127 taps the testbench fails, as the budget
predicts. The testbench delays the bus enables by t_ob like the data, which
holds only while the enables are in the I/O cells, and the pack check above
guards that.
