Host link
=========

One RGMII port runs at 1000 Mb/s. The FPGA sends IPv4 UDP packets without IP
options, with the UDP checksum set to 0, and answers ARP requests for its own IP
address. It does not fragment and drops received IP fragments. Data packets go
from source port 50001 to the host MAC, IP address and port set in registers.
Register replies go to the source address and port of the command.

All multi-byte fields are big-endian.

Packet header
-------------

Every data packet (UDP payload) starts with a 16-byte header. The following table
gives it.

=======  ======  =================================================================
Bytes    Field   Meaning
=======  ======  =================================================================
0-1      magic   0xBD5D
2        type    1 fraction data, 2 event data, 3 frame marker
3        flags   bit 0: last packet of a fraction (type 1), other bits zero
4-7      seq     packet sequence number, one counter per type, from 0 after reset
8-11     arg0    type 1: fraction number, type 2: words sent before this packet
                 (low 32 bits), type 3: frame number
12-15    arg1    type 1: [31:8] first word offset in the fraction, [7:0] zero,
                 type 2: [31:16] words in this packet, [15:0] zero, type 3: zero
=======  ======  =================================================================

Fraction packets
----------------

A fraction is sent as 3277 packets in word order. Each packet carries 320 words
(1440 bytes), and the last carries 256 words (1152 bytes). Two consecutive
36-bit words 2i and 2i+1 are packed into nine bytes as the 72-bit value
{word(2i), word(2i+1)}, most significant byte first.

Event packets
-------------

An event packet carries up to 180 64-bit words (1440 bytes), events and marker
words in stream order. A packet is closed when it holds 180 words, or at the
last word (index 8) of a frame marker.

Marker packets
--------------

The counting image sends every frame marker as one packet of type 3 carrying the
nine marker words (72 bytes).

Register commands
-----------------

Registers are read and written through UDP port 50000. A command is 20 bytes and
its reply has the same layout. The following table gives the command and reply.

=======  =========  ==============================================================
Bytes    Field      Meaning
=======  =========  ==============================================================
0-1      magic      0xBD5C
2        op         command: 1 read, 2 write; reply: op + 0x80
3        status     command: 0; reply: 0 done, 1 bad address, 2 destination in
                    reset or timed out, 3 bad command
4-7      session    chosen afresh by the host at each start
8-11     seq        sequence number within the session
12-15    address    byte address, a multiple of 4
16-19    data       write data; reply: read data, or the written data
=======  =========  ==============================================================

The bridge keeps the session, sequence number and reply of the last command it
executed. A command whose session and sequence number both equal the stored ones
is a repeat: its stored reply is sent again and the command is not executed.
Every other command is executed, so the first command of a new session is always
executed even if its sequence number was seen before. A command of any other
length or magic, or with op other than 1 or 2, gets a reply with status 3
and is not stored.
