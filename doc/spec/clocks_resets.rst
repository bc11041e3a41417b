Clocks and resets
=================

Two PLLs make the internal clocks from the 25 MHz board oscillator, and each
sensor side and the PHY bring their own receive clock, which can stop at any
time. The control unit makes one synchronous, active-high reset for every
domain from reset synchronizers that assert without a clock and release on
the domain's own clock. Every path between domains passes through one of the
crossing modules of ``rtl/common``, and no other path crosses.

Clock generation
----------------

The domains and their frequencies are listed in section `Clock domains`_. The
following table gives how each clock is made.

============  =====================  ===================================================
Clock         Source                 Generation
============  =====================  ===================================================
ref_clk       oscillator, U16        used directly, 25 MHz
sys_clk       PLL A, CLKOP           CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 5, VCO 625 MHz,
                                     125.000 MHz
stripe_clk    PLL B, CLKOP           CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 7, VCO 630 MHz,
                                     90.000 MHz
rx_left_clk   left forwarded clock   ECLKSYNCB and CLKDIVF by 2 in the receiver, 100 MHz
rx_right_clk  right forwarded clock  as the left side
rgmii_rx_clk  PHY, PCLKT3_0          used directly, 125 MHz
============  =====================  ===================================================

The routed images of release 1.0 use the same clock resources. The following
table gives them, from nextpnr's utilization report of both images.

===========  ====  ===================================================================
Resource     Used  Use
===========  ====  ===================================================================
EHXPLLL      2     PLL A (sys_clk) and PLL B (stripe_clk)
DCCA         6     global buffers of the six domains
ECLKSYNCB    2     edge clocks of the two sensor sides
CLKDIVF      2     rx_left_clk and rx_right_clk, edge clock divided by 2
IOLOGIC      32    I/O registers and gearing of the left and right edges (sensor, RGMII,
                   SRAM pins of bank 7)
SIOLOGIC     55    I/O registers of the top and bottom edges (SRAM pins of banks 0 and 1)
===========  ====  ===================================================================

Both PLLs feed back from CLKOP at zero phase. The RGMII transmit clock and the
forwarded SRAM clock leave through ODDRX1F cells clocked by sys_clk, so they
are not separate domains.

Reset sequence
--------------

The reference domain is held in reset until both PLLs report lock. A power-up
timer then counts 2^18 ref_clk cycles (10.5 ms) while the PHY and the sensor
reset pins are held low. At its end the sys and stripe domains leave reset,
and phy_reset_n and sensor_reset_n rise. A receive domain leaves reset only
when its clock monitor declares its clock present. The following table gives
the condition that holds each domain in reset. Every condition is the OR of
register outputs, so it cannot pulse on its own.

============  ==================================================================
Domain        Held in reset while
============  ==================================================================
ref           a PLL is not locked
sys           ref is in reset or the power-up timer runs
stripe        as sys, or CONTROL bit 1 is set
rx_left       as sys, or the left clock is not present, or CONTROL bit 2 is set
rx_right      as sys, or the right clock is not present, or CONTROL bit 3 is set
rgmii_rx      as sys, or the PHY receive clock is not present
============  ==================================================================

Clock monitors
--------------

Each stoppable clock (rx_left_clk, rx_right_clk, rgmii_rx_clk) drives a 4-bit
divider in its own domain whose top bit toggles every eight cycles. The
divider is reset only at power-up, never by its own domain's reset, so it keeps
running while that domain is held in reset. The toggle crosses into ref_clk
through a two-flop synchronizer. It is never compared with ref_clk directly,
because a 100 MHz clock sampled at 25 MHz shows the same phase on every sample.

The monitor counts toggle edges over windows of 256 ref_clk cycles (10.24 us).
A window is good when its count is within the limits of the following table. A
clock is declared lost at the end of the first bad window and present after
100 consecutive good windows (1.02 ms).

============  =========  ==============  ===============  =====================
Clock         Nominal    Edges expected  Limits           Frequency accepted
============  =========  ==============  ===============  =====================
rx_left_clk   100 MHz    128             112 to 144       87.5 to 112.5 MHz
rx_right_clk  100 MHz    128             112 to 144       87.5 to 112.5 MHz
rgmii_rx_clk  125 MHz    160             140 to 180       109.4 to 140.6 MHz
============  =========  ==============  ===============  =====================

The receiver stops rx_clk for four ref_clk cycles at each gearing start, which
removes at most two edges from one window and never makes a window bad. The
receiver must keep rx_clk running while rx_reset is asserted, because the
monitor counts it.

Lost sensor clock
~~~~~~~~~~~~~~~~~

A stopped sensor clock puts its receive domain in reset at the end of the
window in which it stopped, at most 20.5 us later. The reset synchronizer
asserts without a clock, so the receive domain and the stripe side of its row
buffers are held even though the clock is gone. No other domain is reset, and
no register access waits on the receive domain. The following table gives the
recovery after the clock returns, against the specification's limit of ten
frames (20 ms).

===========================================  ==============
Step                                         Longest time
===========================================  ==============
clock declared present                       1.04 ms
receive reset released                       3 rx_clk cycles
settings copied into the receive domain      1 us
gearing start and lane lock, 3 rows          8 us
next frame sync of the side                  2.0 ms
pairing with the other side                  1 row, 2 us
Total                                        3.05 ms, 1.5 frames
===========================================  ==============

When the detector protection stops both sides, both return together and follow
the same timeline. The margin to the limit is 17 ms.

Reset of one domain
-------------------

Settings live in sys shadow registers and are copied again into a domain each
time it leaves reset, so no setting is lost when a domain other than sys is
reset. The following table gives what a reset of each domain alone does.

============  ==========================================================================
Domain        Effect of its reset alone
============  ==========================================================================
rx_left,      The receiver retrains. Its row buffers are reset as a unit with their
rx_right      stripe side, and the stripe sequencer ignores them until their first
              frame sync. Frames started meanwhile are dropped whole and counted, and
              the other side's channels go on. Lane delay and polarity are copied
              again at the release.
stripe        The pipeline and the frame counter restart. The stripe-to-sys FIFO is
              reset as a unit, so records in it are lost, and the sys copy of the
              frame count reads 0 until the counter runs again. The frame table
              keeps its entries, so a marker already past the FIFO leaves with
              its own timestamp and scan position, and the frames after the
              reset, numbered from 0, overwrite the entries as they start. A
              table write in flight is reported cancelled, and is still applied
              if it had reached the table hold. Offsets, hot-pixel lists and the
              hold keep their contents. Threshold, hit level and estimator
              settings are copied again.
sys           The register file returns to its defaults, the timestamp restarts at 0,
              the frame table is emptied and the variant core starts over (the
              counting core clears both banks). Reads already accepted by the SRAM
              controller are dropped, writes already on the bus complete. Every
              FIFO with a side in sys is reset as a unit.
rgmii_rx      The MAC receive path restarts and its FIFO into sys is reset as a unit,
              so a command being received is lost. The host repeats it, and the
              session and sequence number make the repeat safe. A frame under way
              at the reset or its release is dropped, and it is counted in loss
              total 17 only when its start falls in the cycles before the FIFO's
              write side is released.
ref           Every other domain is reset (a PLL lost lock).
============  ==========================================================================

No port accepts a transfer while the logic behind it is in reset. Each crossing
module enforces this on both sides: a reset of either side clears both sides
at once without a clock, and each side is released by its own clock, so ready
and valid are low on both sides from the assertion until each side's release.
The SRAM controller holds sram_request_ready low during sys_reset.

The sys_clk reset has about 1,560 loads, so the last stage of its
synchronizer is repeated four times (``reset_sync_copies``), one copy each for
the pipeline and variant core, the MAC, the SRAM controller and the control
unit. The copies are set together without a clock and released on the same
edge, three sys_clk cycles after the request ends, as one synchronizer of
three stages would be. The variant core and the packet port's register
stages take the first copy through one more register of the image
(``camera_top``), because the shell's flip-flops keep the places of the shell
placement in every image, so the variant core leaves reset one sys_clk cycle
after the shell. The core holds its SRAM requests and packets low in reset,
so the shell sees nothing of that cycle. The last stage of the stripe_clk reset is repeated
twelve times in the same way: one copy for each of the eight stripe channels
(``stripe_reset_channel``), one for the merge unit and the seam estimator
(``stripe_reset_merge``), one for the rest of the pipeline (``stripe_reset``),
one for the receivers' row buffers and the MAC's settings crossing, and one
for the control unit. Each stripe channel passes its copy through one more
register of its own, so the channels leave reset one stripe_clk cycle after
the sequencer, the merge unit and the event sort. The control unit's
testbench checks that the copies of each reset never differ.
In the crossing table below they count as reset synchronizers.

Crossings
---------

The following table lists every clock crossing with its structure and the
routed-delay bound that its structure needs. The bound applies to the routed
delay from the last register in the source domain to the first register in the
destination domain.

=====================  ===========  ==================================  ================  ======================
From                   To           Content                             Structure         Routed-delay bound
=====================  ===========  ==================================  ================  ======================
rx_left, rx_right      stripe       pixel rows, row numbers, syncs      row buffer with   one source period,
                                                                        Gray pointers     10 ns
rx_left, rx_right,     ref          clock activity                      sync_2ff of the   one ref period, 40 ns
rgmii_rx                                                                divided toggle
stripe                 sys          records and marker words            async_fifo        one source period,
                                                                                          11.1 ns
stripe                 sys          frame counter (frame table and      gray_sync         one source period,
                                    FRAME_COUNT)                                          11.1 ns
rgmii_rx               sys          received frames                     async_fifo        one source period, 8 ns
sys                    stripe, rx   settings                            bus_sync          two destination
                                                                                          periods
sys                    stripe       offset and hot-pixel table writes   bus_sync and      two destination
                                                                        pulse_sync        periods
stripe, rx             sys          status and counters                 sync_2ff,         one destination
                                                                        gray_sync         period, 8 ns
ref, sys               all          resets                              reset_sync        one period of the
                                                                                          faster side
scan pins              sys          scan strobes                        sync_2ff and      none, asynchronous
                                                                        edge detect       pins
=====================  ===========  ==================================  ================  ======================

The Gray pointer bound keeps the bits of one pointer value from arriving in
different destination cycles, so a sampled value is always an old or a new
pointer. The bus_sync bound lets the held word settle before the destination
samples it, two destination cycles after the toggle crossed. The reset bound
makes a crossing hold its destination before the source can move a counter or
pointer in its first cycle of reset. A scan strobe must be high for at least
two sys_clk cycles (16 ns) to be seen.

nextpnr does not time these paths and its false-path constraint has no effect,
so ``flow/crossings.py`` reads the routed report of a full-device run. It takes
every net whose driver and sink have different clocks, requires the sink to be
a register of the crossing library and compares the routed delay, including
any LUT on the way, with the bound above. A crossing into any other register
fails the check.

Interface timing
----------------

nextpnr checks every path between registers of the device against its clock,
but no path that starts or ends at a pin, and it does not model the insertion
delay of a clock from its input pin to the I/O cells. The external interfaces therefore rest on
the budgets of this section and of section `Memory interface`_, which gives the
SRAM budget. Each budget is derived from the figures below. A figure marked
assumed is taken from no datasheet of this board, PHY, sensor or flash and must
be replaced when these are fixed.

Device figures
~~~~~~~~~~~~~~

The following table gives the ECP5 figures that the budgets use. The technical
note cited is "ECP5 and ECP5-5G High-Speed I/O Interface", and the device
database is the Project Trellis database installed with the tools. Its timing
database of speed grade 8 gives each delay as a range from minimum to maximum.

==========================================  =====================  ==============================
Figure                                      Value                  Source
==========================================  =====================  ==============================
DELAYG and DELAYF setting                   0 to 127 taps          device database, 7-bit
                                                                   DELAY.DEL_VALUE
DELAYG and DELAYF tap                       25 ps                  assumed
Registers of one I/O cell                   input (FF), output     device database, IOLOGIC
                                            (OUTREG), tristate     settings of the top and side
                                            (TSREG), X1 and X2     I/O tiles
                                            DDR
Centred receive input, setup and hold at    0.32 / 0.32 ns         technical note, example of the
the register                                                       X2 centred receive interface
                                                                   at 400 MHz, assumed for X1
Output skew of aligned DDR outputs          0.16 ns                technical note, X2 aligned
                                                                   transmit example at 400 MHz
Output skew of ODDRX1F cells of one bank,   ±0.3 ns                assumed
routing included
Primary clock insertion, PCLKT3_0 pin       2.7 ns (2.2 to 3.2)    assumed, not modelled by
buffer to the I/O cells of bank 3                                  nextpnr
Input buffer delay, clock and data pin      equal                  assumed, same I/O type and
                                                                   bank
Fabric register clock to output, t_cq       0.33 to 0.40 ns        timing database, speed 8
LVCMOS33 output buffer, t_ob                1.82 to 2.19 ns        timing database, speed 8
LVCMOS33 input buffer, t_ib                 0.92 to 0.97 ns        timing database, speed 8
LVCMOS18 output buffer, t_ob                1.44 to 1.73 ns        timing database, speed 8
LVCMOS18 input buffer, t_ib                 1.15 to 1.24 ns        timing database, speed 8
Fabric route between a register and an      1.0 to 6.0 ns          assumed, not timed by nextpnr
I/O cell or USRMCLK, r
USRMCLK input to the MCLK pin, output       2.0 to 5.0 ns          assumed
buffer included, t_usr
Fabric register setup t_su and hold t_h     0.5 / 0.5 ns           assumed
sys_clk skew between two fabric registers   0.3 ns                 assumed, not modelled by
                                                                   nextpnr
==========================================  =====================  ==============================

Following the technical note, an interface whose clock is centred in the data
at the pins is received with the clock and data delays to the first register
balanced, so that the setup and hold that the transmitter provides are kept.
No public document consulted gives the delay of one DELAYG or DELAYF tap, so
the tap is assumed, and none gives the delay from USRMCLK to the MCLK pin. The
range of r covers the longest fabric route to an I/O cell seen in this design,
5.88 ns from a LUT to the tristate input of an SRAM data pin (section `Bus
enables`_).

RGMII receive
~~~~~~~~~~~~~

The PHY's receive delay is enabled, which is a board assumption, so RXD and
RX_CTL arrive centred on RXC. RXC enters on PCLKT3_0 and reaches the IDDRX1F
cells of bank 3 through the primary clock network (t_clk). RXD and RX_CTL pass
a DELAYG of d before their IDDRX1F. The input buffers of clock and data are
taken as equal and drop out. The following table gives the figures.

============================================  ==================  ===================
Figure                                        Value               Source
============================================  ==================  ===================
Unit interval (125 MHz, both edges)           4.0 ns
Data valid about each RXC edge at the PHY     ±1.2 ns             assumed, generic PHY
pins, receive delay on                                            with delay enabled
Skew between RXC and RXD on the board         ±0.2 ns             assumed
Data valid about each RXC edge at the FPGA    ±1.0 ns             derived
pins
Register setup t_su and hold t_h              0.32 / 0.32 ns      see device figures
Clock insertion t_clk                         2.2 to 3.2 ns,      see device figures
                                              2.7 ns nominal
============================================  ==================  ===================

Relative to the RXC edge at the pin, the register samples at t_clk and sees
the data valid from -1.0 + d to 1.0 + d. The setup slack is therefore
1.0 - t_su + (t_clk - d) and the hold slack 1.0 - t_h - (t_clk - d). Both are
equal when d = t_clk + (t_h - t_su) / 2 = 2.7 ns at the nominal insertion,
which is 108 taps of 25 ps. RX_INPUT_DELAY in ``rtl/mac/rgmii_io.sv`` is set
to this value, and in the packed image of commit f1fe6ca the four RXD inputs
and RX_CTL keep their IDDRX1F in the IOLOGIC with DELAY.DEL_VALUE 108. The
following table gives the slack over the assumed insertion.

=====================  =========  =======  ===========  ==========
Case                   t_clk      d        Setup slack  Hold slack
=====================  =========  =======  ===========  ==========
Nominal                2.7 ns     2.7 ns   0.68 ns      0.68 ns
Early clock            2.2 ns     2.7 ns   0.18 ns      1.18 ns
Late clock             3.2 ns     2.7 ns   1.18 ns      0.18 ns
No delay, nominal      2.7 ns     0        3.38 ns      -2.02 ns
=====================  =========  =======  ===========  ==========

The budget closes with 0.18 ns over the assumed insertion range only if the
tap is close to 25 ps. A tap 10% off moves d by 0.27 ns, and at the limit of
the insertion range the slack on one side is then -0.09 ns. The insertion and
the tap must be taken from the vendor's timing data or measured on the board.
If the PHY's receive delay is turned off instead, RX_INPUT_DELAY must be
derived again for data aligned with RXC.

The simulation models do not model the clock insertion, so the RTL leaves the
DELAYG out in simulation, and the receive budget is checked only by this
arithmetic.

RGMII transmit
~~~~~~~~~~~~~~

TXD, TX_CTL and TXC leave from ODDRX1F cells of bank 3, all clocked by the same
sys_clk edge, so the sys_clk insertion drops out. TXC is driven with D0 high
and D1 low, so its rising edge leaves with the low nibble and its falling edge
with the high nibble, edge aligned with the data at the FPGA pins. The PHY's
transmit delay is enabled, which is a board assumption, and it delays TXC
inside the PHY so that the data are sampled near their centre. The following
table gives the figures.

============================================  ==================  ===================
Figure                                        Value               Source
============================================  ==================  ===================
Unit interval                                 4.0 ns
Skew of TXC to TXD and TX_CTL at the FPGA     ±0.3 ns             see device figures
pins
Skew of TXC to TXD on the board               ±0.15 ns            assumed
PHY internal transmit clock delay             1.8 to 2.2 ns       assumed, generic PHY
PHY setup and hold at its internal clock      1.0 / 1.0 ns        assumed, generic PHY
============================================  ==================  ===================

With the total skew s of ±0.45 ns, the setup slack at the PHY is
1.8 - 0.45 - 1.0 = 0.35 ns and the hold slack 4.0 - 2.2 - 0.45 - 1.0 = 0.35 ns.
A PHY without a transmit delay cannot be used with this transmitter, because
the data would change at the PHY's sampling edge.

Sensor lanes
~~~~~~~~~~~~

Each sensor side sends eight lanes at 400 Mb/s with a 200 MHz forwarded clock,
and each lane is caught by an IDDRX2F clocked by the side's edge clock
(section `Receiver`_). The budget of the receiver in section
`Receiver timing`_ gives the sampling window. The following table gives how
the skew between a lane and its clock is covered.

==============================  ===================================  ===================================
Skew                            Covered by                           Range
==============================  ===================================  ===================================
Within one bit (2.5 ns)         the lane's static DELAYF setting     127 taps x 25 ps = 3.2 ns, more
                                (LANE_DELAY)                         than one bit while the tap is above
                                                                     19.7 ps
Whole bits                      the lane's own word boundary, found  0 to 9 bits
                                from the sync sequence
Whole words                     the lane alignment FIFOs             2 word times required,
                                                                     6 held
==============================  ===================================  ===================================

The static setting covers every constant phase between a lane and its clock at
the IDDRX2F, which includes the board and sensor skew and the insertion of the
edge clock from PCLKT7_0 or PCLKT2_0, which nextpnr does not model either.
LANE_DELAY must be found on the board, because the receiver has no eye
search. The setting does not follow drift of this phase with temperature or
voltage after it is set. The sampling point stays valid while jitter and drift
stay within ±0.93 ns of the centre.

Configuration flash SPI
~~~~~~~~~~~~~~~~~~~~~~~

The flash controller (section `Flash controller`_) drives SCK, SN and MOSI from
fabric registers in sys_clk and takes MISO into a fabric register
(``miso_register``). SCK reaches the MCLK pin through USRMCLK, and the other
three pins are LVCMOS33 I/O of bank 8. Each half of an SCK period lasts H
sys_clk cycles, with H = FLASH_HALF_PERIOD = 3 for the flash. The following
table gives the sys_clk edges of one bit, counted from the edge F at which the
SCK register falls.

========  ====================================================================
Edge      Action
========  ====================================================================
F         SCK falls and MOSI takes the next bit
F+H       SCK rises and the flash samples MOSI
F+2H-1    MISO is registered, the bit that the flash drove after the fall at F
F+2H      SCK falls for the next bit
========  ====================================================================

SN falls 2H cycles before the first rise of SCK and rises 2H cycles after the
last rise, H cycles after the last fall. Between two transfers the controller
keeps SN high for at least H + 2 cycles. The following table gives the figures
of the flash side. The device figures are those of section `Device figures`_.

============================================  ===================  ==========================
Figure                                        Value                Source
============================================  ===================  ==========================
sys_clk period T                              8.0 ns
SCK half period H·T                           24.0 ns (20.83 MHz)  FLASH_HALF_PERIOD
Board flight time, each way, f                0.1 to 1.0 ns        assumed
Flash clock low to output valid tV, maximum   8.0 ns               assumed, slowest 3.3 V
                                                                   SPI NOR part, 30 pF
Flash output hold tHO, minimum                0 ns                 assumed
Flash data setup tDS and hold tDH             5.0 / 5.0 ns         assumed
Flash select setup tCSS and hold tCSH         5.0 / 5.0 ns         assumed
Flash select high time tSHSL, minimum         100 ns               assumed
Flash clock high and low time, minimum        9.0 ns               assumed
SCK pulse distortion at the MCLK pin          ±1.0 ns              assumed
Read (0x03) clock limit of the flash          20.83 MHz or more    board assumption
============================================  ===================  ==========================

MISO is registered 2H - 1 = 5 cycles (40.0 ns) after F, and it changes again
after the fall launched at F + 2H, one cycle after the capture. The following
table gives the read capture with every delay at the end of its range that is
worse for the check.

=======  =============================================================  ========
Check    Arithmetic                                                     Slack
=======  =============================================================  ========
Setup    5T - (t_cq + r + t_usr + f + tV + f + t_ib + r) - t_su - skew  10.83 ns
         = 40.0 - (0.40 + 6.0 + 5.0 + 1.0 + 8.0 + 1.0 + 0.97 + 6.0)
         - 0.5 - 0.3
Hold     T + t_cq + r + t_usr + 2f + tHO + t_ib + r - t_h - skew        12.65 ns
         = 8.0 + 0.33 + 1.0 + 2.0 + 0.2 + 0 + 0.92 + 1.0 - 0.5 - 0.3
=======  =============================================================  ========

The read capture closes with every assumed delay at the slow end of its range.
The half period is three cycles rather than two because at two the capture
comes 3T = 24.0 ns after F, which leaves a setup slack of -5.17 ns at the slow
end and 2.29 ns at the middle of the ranges, so the read would rest on the two
fabric routes and the USRMCLK delay, which no document gives.

SCK runs through t_cq + r + t_usr + f, 3.43 to 12.40 ns, and MOSI and SN
through t_cq + r + t_ob + f, 3.25 to 9.59 ns. The following table gives their
checks at the flash.

==============  ===================================================  ========
Check           Arithmetic                                           Slack
==============  ===================================================  ========
MOSI setup      H·T + 3.43 - 9.59 - tDS - skew                        12.54 ns
MOSI hold       H·T + 3.25 - 12.40 - tDH - skew                        9.55 ns
SN setup        2H·T + 3.43 - 9.59 - tCSS - skew                      36.54 ns
SN hold         2H·T + 3.25 - 12.40 - tCSH - skew                     33.55 ns
SCK high, low   H·T - 1.0 - 9.0                                       14.00 ns
==============  ===================================================  ========

The controller alone keeps SN high for (H + 2)T = 40 ns, less than tSHSL. A
write to COMMAND is ignored while the controller is busy, so the host reads
busy low in STATUS before each command. That read and the next command take
two frames on the link, so SN stays high for more than 1 us between two
transfers.

Sensor SPI
~~~~~~~~~~

The sensor bus is driven by the same engine with H = SENSOR_HALF_PERIOD = 8
(SCK 7.8 MHz), so the edges of section `Configuration flash SPI`_ apply with
H = 8, and MISO passes the same fabric register. All four pins are LVCMOS18
I/O of bank 6, and SCK leaves through an ordinary output, so SCK, MOSI and SN
each run through t_cq + r + t_ob + f, 2.87 to 9.13 ns. No document gives the
sensor's SPI timing. The following table gives the figures assumed for a slow
1.8 V SPI target.

============================================  ===================  ==========================
Figure                                        Value                Source
============================================  ===================  ==========================
SCK half period H·T                           64.0 ns (7.8 MHz)    SENSOR_HALF_PERIOD
Board flight time, each way, f                0.1 to 1.0 ns        assumed
Sensor clock low to output valid tV, maximum  40.0 ns              assumed
Sensor output hold tHO, minimum               0 ns                 assumed
Sensor data setup tDS and hold tDH            10.0 / 10.0 ns       assumed
Sensor select setup tCSS and hold tCSH        20.0 / 20.0 ns       assumed
============================================  ===================  ==========================

MISO is registered 2H - 1 = 15 cycles (120.0 ns) after the edge that launches
the SCK fall. The following table gives every check with the delays at the
worse end of their ranges.

==============  =============================================================  =========
Check           Arithmetic                                                     Slack
==============  =============================================================  =========
MISO setup      15T - (t_cq + r + t_ob + f + tV + f + t_ib + r) - t_su - skew  61.83 ns
                = 120.0 - (0.40 + 6.0 + 1.73 + 1.0 + 40.0 + 1.0 + 1.24 + 6.0)
                - 0.5 - 0.3
MISO hold       T + t_cq + r + t_ob + 2f + tHO + t_ib + r - t_h - skew         12.32 ns
                = 8.0 + 0.33 + 1.0 + 1.44 + 0.2 + 0 + 1.15 + 1.0 - 0.5 - 0.3
MOSI setup      H·T + 2.87 - 9.13 - tDS - skew                                 47.44 ns
MOSI hold       H·T + 2.87 - 9.13 - tDH - skew                                 47.44 ns
SN setup        2H·T + 2.87 - 9.13 - tCSS - skew                               101.44 ns
SN hold         2H·T + 2.87 - 9.13 - tCSH - skew                               101.44 ns
==============  =============================================================  =========

The budget closes. The read keeps a positive setup slack while the sensor's
output time tV stays below 101.8 ns.
