Gigabit MAC and register bridge
===============================

The host interface (``mac_shell``) connects one RGMII PHY at 1000 Mb/s to the
register file and to the data packet port of the variant core. It answers ARP
requests for the local IP address, executes register commands received on UDP
port 50000 and sends data packets to the host address held in registers. It also
holds every setting in a sys_clk shadow register and copies the settings into the
stripe and receive clock domains. The packet and command formats are given in
section `Host link`_.

The following table lists the blocks of ``mac_shell`` with their clock domains.

==================  =============  ============================================================
Block               Clock          Content
==================  =============  ============================================================
rgmii_io            both           ODDRX1F for TXD, TX_CTL and TXC, IDDRX1F for RXD and RX_CTL
mac_receive         rgmii_rx_clk   preamble and SFD, FCS and length check, receive FIFO write
receive FIFO        both           ``async_fifo``, 2048 x 9 bits, one EBR
frame_parser        sys_clk        ARP and IPv4/UDP filter, command fields
register_bridge     sys_clk        session and sequence replay rule, register access
register_file       sys_clk        register map, read-back mirror in one EBR
loss_totals         sys_clk        loss totals from outgoing frame markers, one EBR
settings_crossing   sys_clk and    static copies of the settings, offset and hot-pixel table
                    destinations   writes
mac_transmit        sys_clk        data packet ring (4096 bytes, two EBR), arbiter, framing,
                                   IPv4 checksum, FCS
==================  =============  ============================================================

Ports
-----

All ports of ``mac_shell`` are plain vectors. The following table gives them,
grouped by clock domain. The resets are the synchronous, active-high resets of the
control unit. Status inputs from other domains are synchronized inside.

============================  ===  =====  =============  ==========================================
Signal                        Dir  Width  Clock          Meaning
============================  ===  =====  =============  ==========================================
sys_clk, sys_reset            in   1      sys_clk
rgmii_rx_clk, rgmii_rx_reset  in   1      rgmii_rx_clk   receive clock from the PHY
stripe_clk, stripe_reset      in   1      stripe_clk
rx_left_clk, rx_left_reset    in   1      rx_left_clk
rx_right_clk, rx_right_reset  in   1      rx_right_clk
rgmii_txc                     out  1      sys_clk        125 MHz, in phase with the data
rgmii_txd, rgmii_tx_ctl       out  4, 1   sys_clk        DDR, the PHY delays its clock
rgmii_rxd, rgmii_rx_ctl       in   4, 1   rgmii_rx_clk   DDR, the PHY delays its clock
packet_valid, packet_data,    in   1, 8,  sys_clk        data packet port of the interface
packet_last, packet_length         1, 11                 document
packet_ready                  out  1      sys_clk
variant_register_*            \-   \-     sys_clk        variant window of the interface document
variant_status                in   32     sys_clk        [31:16] to VARIANT, [15:0] to STATUS[31:16]
flash_register_write, _read   out  1      sys_clk        FLASH window 0x0800 to 0x081C
flash_register_address        out  3      sys_clk        word index in the window
flash_register_write_data     out  32     sys_clk
flash_register_read_data      in   32     sys_clk        one cycle after flash_register_read
acquire                       out  1      sys_clk        CONTROL[0]
stripe_reset_request          out  1      sys_clk        CONTROL[1]
left_reset_request            out  1      sys_clk        CONTROL[2]
right_reset_request           out  1      sys_clk        CONTROL[3]
left_clock_present,           in   1      any            synchronized to sys_clk
right_clock_present
frame_count                   in   32     sys_clk        frames started, from the frame table
left_trained,                 in   1, 8   rx_left_clk    receiver state
left_lane_locked
left_row_error_count,         in   16     rx_left_clk    receiver counts, Gray-coded across
left_row_overflow_count,
left_training_loss_count
right_*                       in          rx_right_clk   the same for the right receiver
stripe_acquire                out  1      stripe_clk     copy of CONTROL[0]
threshold, hit_level          out  12     stripe_clk     copies of THRESHOLD and HIT_LEVEL
estimator_settings            out  192    stripe_clk     ESTIMATOR word 0 in bits 31:0
offset_write                  out  1      stripe_clk     one-cycle pulse
offset_column, offset_value   out  10     stripe_clk     valid with offset_write
hot_pixel_write               out  1      stripe_clk     one-cycle pulse
hot_pixel_address             out  11     stripe_clk     [10:8] stripe, [7:0] entry
hot_pixel_data                out  18     stripe_clk     HOT_PIXEL_DATA[17:0]
left_lane_delay               out  56     rx_left_clk    lanes 0 to 7, lane 0 in bits 6:0
left_lane_invert              out  8      rx_left_clk    LANE_INVERT[7:0]
right_lane_delay              out  56     rx_right_clk   lanes 8 to 15, lane 8 in bits 6:0
right_lane_invert             out  8      rx_right_clk   LANE_INVERT[15:8]
============================  ===  =====  =============  ==========================================

Receive path
------------

``mac_receive`` registers the IDDRX1F outputs (rising-edge nibble in bits 3:0,
RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge). A frame starts
after any number of 0x55 bytes followed by 0xD5, and ends when RX_DV falls. Every
byte after the SFD, the FCS included, is written into the receive FIFO, and one
terminator entry with bit 8 set follows the last byte. The terminator carries the
frame status. The following table gives its bits.

====  ==============================================================================
Bit   Meaning
====  ==============================================================================
0     good: FCS residue correct, no RX_ER, no overflow, 64 to 1522 bytes
1     FCS error
2     RX_ER asserted during the frame
3     bytes lost because the FIFO was full
4     length below 64 or above 1522 bytes
5     frames lost whole while the terminator waited for FIFO space
====  ==============================================================================

The parser in sys_clk reads one entry per cycle, latches the fields it needs and
decides at the terminator. It waits only while a reply to the frame it holds is
being sent, so the 2048-entry FIFO holds at least 30 minimum-size frames behind
one reply. The following table gives the outcome of each kind of frame. Frames
that are not addressed to the device are dropped without a count.

=========================================================  ===========================================
Frame                                                      Outcome
=========================================================  ===========================================
bad FCS, RX_ER, below 64 or above 1522 bytes               dropped, counted in loss total 16
bytes or frames lost at a full receive FIFO                dropped, counted in loss total 17
ARP request for LOCAL_IP, to LOCAL_MAC or broadcast        ARP reply to the sender hardware address
other ARP frames                                           dropped
IPv4 with options, fragment (MF or an offset), bad header  dropped
checksum, IP or UDP length inconsistent with the frame
IPv4/UDP to LOCAL_MAC and LOCAL_IP, destination port       passed to the register bridge, whatever its
50000                                                      length
any other frame (VLAN tag, other type, address or port)    dropped
=========================================================  ===========================================

The command is taken from the first 20 bytes of the UDP payload. Bytes beyond the
UDP length read as zero. The reply goes to the source MAC address, IP address and
port of the command.

Transmit path and arbitration
-----------------------------

Three sources share the transmitter: ARP replies, register replies and data
packets. The arbiter serves them round robin, one whole frame at a time, so a
frame is never interleaved with another. A reply therefore waits for at most one
data frame and one ARP reply (1,624 sys_clk cycles, 13 us, with a 1472-byte
payload), and a data packet waits for at most one ARP and one register reply.

Data packets are stored whole before they are sent. ``packet_ready`` is asserted
while the 4096-byte ring has space and fewer than four complete packets wait, so
one packet can be filled while the previous one is on the wire and the link runs
at its full rate. The payload length is counted up to ``packet_last``, and
``packet_length`` is not used. A packet is closed after 2047 bytes if
``packet_last`` has not come. A payload above 1472 bytes is sent as it is and
needs a jumbo MTU on the host.

Every frame carries a preamble of seven 0x55 bytes and the SFD, is padded with
zeros to 60 bytes and ends with the FCS. The gap between frames is 13 byte times.
IPv4 frames carry DF, TTL 64, protocol 17, an identification that counts IPv4
frames from 0 after reset, and a UDP checksum of 0. Data packets leave from port
50001 to HOST_MAC, HOST_IP and HOST_PORT. Register replies leave from port 50000.
LOCAL_MAC and LOCAL_IP are copied with the other header fields when a frame
starts, and the frame's header and IP header checksum are taken from that copy.
Every frame therefore carries the values that the two registers held at its
start, and the reply to a write of either register carries the new value. A new
LOCAL_MAC takes two writes, and frames that start between them carry the new
low word with the old high word.

Register bridge
---------------

The bridge keeps the session, sequence number and reply of the last command it
executed, and a flag that is cleared by sys_reset. It handles one command at a
time in the following order. It takes the checks from compares of the held
command's fields that are registered in the cycle it sees the command, and
decides on them in the next cycle, one cycle later than a compare in a
single cycle would.

1. A command whose UDP payload is not 20 bytes, whose magic is not 0xBD5C or whose
   op is not 1 or 2 is malformed. It is answered with magic 0xBD5C, op + 0x80,
   status 3 and the other fields as received. It is neither executed nor stored.
2. A command whose session and sequence number both equal the stored ones is a
   repeat. The stored reply is sent again and nothing is executed.
3. Every other command is executed and its reply is stored. An address above
   0xFFFF or not a multiple of 4 gets status 1 without an access.

The following table gives the reply status of an executed command.

======  ===================================================================================
Status  Cause
======  ===================================================================================
0       done
1       unlisted address (reads 0), write to a read-only register, address not a multiple
        of 4 or above 0xFFFF
2       table write refused: the stripe domain is in reset or the previous table write is
        still outstanding
3       malformed command, not stored
======  ===================================================================================

The variant's register window (0x0400 to 0x04FC) is the exception. The bridge
passes every access in it to the variant core and replies status 0, also to a
write of a word the core keeps read-only and to a word the core does not list,
because the core returns no status. A host that needs to know whether a write
to the window took effect reads the word back.

Two host commands with one session and one sequence number are treated as one.
If the first was the last command executed, the second is not executed and gets
the first one's stored reply, whose op, address and data then differ from the
second command. A host detects the case by comparing the reply with its command.
If another command was executed in between, the second is executed normally,
because only the last reply is kept. A malformed command in between does not
change the stored reply.

The replay rule makes a retried command execute at most once only when the link
keeps the host's commands in order and the bridge is not reset in between. A
model of the rule (``tests/unit/mac/bridge_replay.m``, run by ``make -C
tests/unit/mac model``) checks this for two sessions of three commands, with
lost commands and replies, retransmission, a host that gives up on a command and
a host that starts a new session at sequence number 1. On an in-order link every
command is executed at most once (17,986 states). Two cases execute a command
twice, and the testbench case ``replay_limits`` reproduces both.

1. A delayed copy of an older command arrives after a newer command of the same
   session has been executed. The copy is executed again, because only the last
   command is stored.
2. A retransmission arrives after a sys_reset. Nothing is stored after reset, so
   it is executed again.

A host that needs exactly-once execution must therefore send one command at a
time on a link that does not reorder, and read back the registers it wrote after
the FPGA has been reset.

Register accesses never wait for another clock domain. Every register lives in
sys_clk, the variant and FLASH windows are in sys_clk too, and the register file
answers an access five sys_clk cycles after the bridge issues it.

Registers
---------

The register map of the interface document applies. The following table gives
the layout of the registers that the map leaves open and of the registers added
by this unit. Writes to read-only registers and to unlisted addresses leave the
registers unchanged.

=============  =================  ====  =================================================
Address        Name               Acc   Content
=============  =================  ====  =================================================
0x0008         VARIANT            RO    [15:0] variant_status[31:16], 0 counting,
                                        1 event
0x0014         STATUS             RO    [0] left trained, [1] right trained, [2] left
                                        clock present, [3] right clock present, [4] stripe
                                        domain in reset, [5] left receiver in reset, [6]
                                        right receiver in reset, [31:16]
                                        variant_status[15:0]; bits 0 and 1 read 0
                                        while that receive domain is in reset
0x001C         LANE_LOCKED        RO    [7:0] left lanes locked, [15:8] right lanes locked,
                                        0 for a side whose receive domain is in reset
0x0060-0x0068  LEFT counts        RO    [15:0] row errors, row overflows and training
                                        losses of the left receiver, since its last reset
0x006C-0x0074  RIGHT counts       RO    the same for the right receiver
0x0104         OFFSET_DATA        WO    [9:0] offset, reads 0
0x0108         OFFSET_STATUS      RO    [1:0] 0 idle, 1 busy, 2 done, 3 cancelled
0x0110         HOT_PIXEL_ADDRESS  RW    [10:8] stripe, [7:0] word of the list, a(n) for
                                        entry n
0x0114         HOT_PIXEL_DATA     WO    [17:0] list word (section `List format`_), a
                                        write starts the table write, reads 0
0x0118         HOT_PIXEL_STATUS   RO    [1:0] as OFFSET_STATUS
0x011C         reserved           RW    reads 0, writes ignored with status 0
=============  =================  ====  =================================================

The following table gives the reset values of the read-write registers. The
others reset to 0. They are parameters of ``mac_shell``.

===================  ===================  ===============================
Register             Reset value          Note
===================  ===================  ===============================
LOCAL_MAC            02:42:44:45:44:00    locally administered
LOCAL_IP             192.168.1.100
HOST_IP              192.168.1.1
HOST_MAC             FF:FF:FF:FF:FF:FF    broadcast until set
HOST_PORT            50002
THRESHOLD            20                   model default
HIT_LEVEL            20                   model default
ESTIMATOR            estimator section    parameter DEFAULT_ESTIMATOR
===================  ===================  ===============================

The loss totals at 0x0200 + 4i are 32-bit counts since sys_reset that saturate at
0xFFFFFFFF. Totals 0 to 15 are taken from the frame markers as they leave in data
packets of type 2 and 3, so they count exactly what the host receives, word 8 of
the variant core included. Other words of the window read 0. The following table
gives them.

=====  ==========================  =====  ==================================
Index  Total                       Index  Total
=====  ==========================  =====  ==================================
0      frame markers sent          9      sort buffer overflows
1      dropped frames              10     stripe-to-sys FIFO overflows
2      partial frames              11     blobs with k > 1
3      frames with left missing    12     oversized blobs
4      frames with right missing   13     variant drops
5      label overflows             14     variant saturations
6      pixel ring overflows        15     electrons (sum of k)
7      work queue overflows        16     received frames with an error
8      fragment table overflows    17     received frames lost at the FIFO
=====  ==========================  =====  ==================================

The totals are cleared by a sweep of 64 cycles after sys_reset. The reset values
of the read-write registers are stored in the upper half of the mirror EBR from
configuration on, and a sweep of 130 cycles after sys_reset copies them into the
lower half, which is the mirror. ``packet_ready`` is low during the first sweep
and commands wait for both.

Settings crossing
-----------------

Every setting is held in a sys_clk register, and each destination domain keeps a
copy. The stripe copy holds CONTROL[0], THRESHOLD, HIT_LEVEL and ESTIMATOR, and
each receive copy holds its side's LANE_DELAY and LANE_INVERT. A copy is sent
through ``bus_sync`` whenever one of its registers is written and whenever its
domain leaves reset. A copy reads zero while its domain is in reset and takes the
shadow value within 12 destination cycles after the reset ends. A write to a
static setting while its domain is in reset, or while its clock is stopped,
replies status 0, and the value reaches the domain when it leaves reset.

Offset and hot-pixel table writes go through one request channel, a
``bus_sync`` whose toggle is the request tag. A write to OFFSET_DATA or
HOT_PIXEL_DATA starts a request when the stripe domain is out of reset and no
request is outstanding, and replies status 0. Its status reads 2 once the stripe
domain has taken it into the pipeline's table hold, which applies it within
1.5 us (section `Table writes`_). Otherwise the write replies status 2, is never
applied and leaves the status unchanged. The following table gives what happens
to an outstanding request.

===========================================  ======================================================
Event                                        Outcome
===========================================  ======================================================
acknowledged by the stripe domain            status 2 (done)
stripe domain enters reset                   status 3. The toggle is cleared on both sides, so the
                                             crossing never delivers the request after the
                                             reset. A request that reached the table hold
                                             before the reset is applied after it.
no acknowledge within 4096 sys_clk cycles    status 3 at once. The channel stays busy until the
(32.8 us)                                    stripe domain acknowledges or is reset.
===========================================  ======================================================

A request caught by a stripe reset may have been applied in the cycles before
the reset, or may be applied from the table hold after it, so status 3 means
that the write must be repeated. The repeat is harmless, because the hold
applies writes in order and each write is idempotent. STATUS and the table
crossing leave reset through synchronizers of their own, so a table write in the
first sys_clk cycle after the release of a stripe reset may be refused with
status 2 and is then never applied. Writes from the second cycle on are
accepted. The time-out covers a stripe clock that stops. Because a stopped clock
holds its domain in reset until it has returned, a timed-out request is cleared
by that reset and not applied late.

Resets
------

The following table gives what a reset of one domain alone does.

===============  =======================================================================
Reset            Effect
===============  =======================================================================
sys_reset        every register to its reset value, stored reply cleared, totals and
                 mirror swept, receive FIFO and data ring emptied, all crossings cleared
rgmii_rx_reset   receive FIFO emptied, so the frames in it are lost, parser restarts at
                 the next frame, a reply already held is still sent
stripe_reset     stripe copy cleared and reloaded after the reset, outstanding table
                 write cancelled
rx_left_reset,   that side's copy cleared and reloaded after the reset, receiver counts
rx_right_reset   restart from zero
===============  =======================================================================

Resources and timing
--------------------

The EBRs hold the receive FIFO, the data packet ring (two), the loss totals and
the register read-back mirror. The following table gives the out-of-context
figures of ``mac_core`` (all but the pad registers) at a 167 MHz target, from the
run record runs/shell/area.md.

===================  =================================================
Figure               Value
===================  =================================================
Comb cells           2,792 (estimate 3,000 LUTs)
Flip-flops           3,989
EBR                  5 (estimate 8)
sys_clk              184.3 and 182.1 MHz on seeds 1 and 2
rgmii_rx_clk         204.6 and 196.4 MHz on seeds 1 and 2
===================  =================================================

Verification
------------

The unit testbench (tests/unit/mac) drives the RGMII pins at double data rate
through the ECP5 input and output models, with the PHY clock 500 ppm off sys_clk,
and checks every transmitted frame for preamble, FCS, minimum length, gap, IPv4
header and checksum. Its cases are ARP, register reads and writes, a new session
reusing sequence number 1, a repeated command and two commands with one sequence
number, malformed commands, the two replay counterexamples, bad FCS, runt and
giant frames and the receive filters, twelve back-to-back commands, a table write
during a stripe reset, a table write time-out with a stopped stripe clock, the
receive settings across a clock loss, data packets at line rate, arbitration of a
reply against a stream of data packets, the loss totals, a receive reset in
mid-frame and a sys reset in mid-packet with a packet offered in the first cycle
after it. Three cases test limits: an IP length one byte below the UDP length
plus 20 (dropped) and equal to it (executed), payloads of 15 to 20 bytes around
the padding limit, and 80 packets of 1400 bytes offered without pause, which
fill the ring until ``packet_ready`` falls. A short Icarus run checks that no control output is unknown from the
first cycle after the resets.
