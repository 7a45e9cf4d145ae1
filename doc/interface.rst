=====================================
Lockyer-QBOX interface specification
=====================================

1. Overview
===========

The Lockyer-QBOX is seen from outside through its two PHY macros (four
1000BASE-X lanes and two reference clocks), an SPI slave, a reset input, five
status outputs and the scan test pins. This document gives every chip port,
the register map, the SPI transfer, the resets, and the outcome wherever two
requests meet on one address or resource. The forwarding rules are those of
the Lockyer-QBOX specification, section 2. Frame formats follow IEEE 802.3 and
IEC 62439-3 (HSR).

2. Chip ports
=============

2.1 Port list
-------------

The chip ports are listed below in lead order. Leads are numbered from the top
of the west side, anticlockwise. The supply leads are given in the Lockyer-QBOX
specification, section 12. Leads 4, 7, 13 and 16 (west) and 45, 48, 54 and 57
(east) are the PHYs' analog supply pads (PHY1_AVSS, PHY1_AVDD, PHY1_AVDD,
PHY1_AVSS, PHY2_AVSS, PHY2_AVDD, PHY2_AVDD, PHY2_AVSS); like every supply pad
they carry no logic port.

==============  =====  ===================  =====  ====  ====================================================
Port            Dir.   Pad cell             Side   Lead  Function
==============  =====  ===================  =====  ====  ====================================================
phy1_tx1n       inout  sg13g2_IOPadAnalog   West   5     Ring 1 port 1 serial transmit, negative
phy1_tx1p       inout  sg13g2_IOPadAnalog   West   6     Ring 1 port 1 serial transmit, positive
phy1_rx1n       inout  sg13g2_IOPadAnalog   West   8     Ring 1 port 1 serial receive, negative
phy1_rx1p       inout  sg13g2_IOPadAnalog   West   9     Ring 1 port 1 serial receive, positive
phy1_refclk     in     sg13g2_IOPadIn       West   10    25 MHz reference of u_phy1
phy1_rx0n       inout  sg13g2_IOPadAnalog   West   11    Ring 1 port 0 serial receive, negative
phy1_rx0p       inout  sg13g2_IOPadAnalog   West   12    Ring 1 port 0 serial receive, positive
phy1_tx0n       inout  sg13g2_IOPadAnalog   West   14    Ring 1 port 0 serial transmit, negative
phy1_tx0p       inout  sg13g2_IOPadAnalog   West   15    Ring 1 port 0 serial transmit, positive
scan_in[0]      in     sg13g2_IOPadIn       South  22    Scan chain 0 input
scan_in[1]      in     sg13g2_IOPadIn       South  23    Scan chain 1 input
scan_in[2]      in     sg13g2_IOPadIn       South  24    Scan chain 2 input
scan_in[3]      in     sg13g2_IOPadIn       South  25    Scan chain 3 input
scan_en         in     sg13g2_IOPadIn       South  26    Scan shift enable, 1 shifts
scan_clk        in     sg13g2_IOPadIn       South  27    25 MHz scan clock
test_mode       in     sg13g2_IOPadIn       South  28    1 selects shift mode, 0 functional
spi_sck         in     sg13g2_IOPadIn       South  31    SPI clock, up to 10 MHz, mode 0
spi_csn         in     sg13g2_IOPadIn       South  32    SPI chip select, active low
spi_mosi        in     sg13g2_IOPadIn       South  33    SPI data in
spi_miso        out    sg13g2_IOPadOut30mA  South  34    SPI data out, low outside read data
scan_out[0]     out    sg13g2_IOPadOut30mA  South  35    Scan chain 0 output
scan_out[1]     out    sg13g2_IOPadOut30mA  South  36    Scan chain 1 output
scan_out[2]     out    sg13g2_IOPadOut30mA  South  37    Scan chain 2 output
scan_out[3]     out    sg13g2_IOPadOut30mA  South  38    Scan chain 3 output
phy2_tx0p       inout  sg13g2_IOPadAnalog   East   46    Ring 2 port 2 serial transmit, positive
phy2_tx0n       inout  sg13g2_IOPadAnalog   East   47    Ring 2 port 2 serial transmit, negative
phy2_rx0p       inout  sg13g2_IOPadAnalog   East   49    Ring 2 port 2 serial receive, positive
phy2_rx0n       inout  sg13g2_IOPadAnalog   East   50    Ring 2 port 2 serial receive, negative
phy2_refclk     in     sg13g2_IOPadIn       East   51    25 MHz reference of u_phy2
phy2_rx1p       inout  sg13g2_IOPadAnalog   East   52    Ring 2 port 3 serial receive, positive
phy2_rx1n       inout  sg13g2_IOPadAnalog   East   53    Ring 2 port 3 serial receive, negative
phy2_tx1p       inout  sg13g2_IOPadAnalog   East   55    Ring 2 port 3 serial transmit, positive
phy2_tx1n       inout  sg13g2_IOPadAnalog   East   56    Ring 2 port 3 serial transmit, negative
sts[4]          out    sg13g2_IOPadOut30mA  North  65    Alarm: OR of the ALARM register
sts[3]          out    sg13g2_IOPadOut30mA  North  66    Lane of port 3 in sync
sts[2]          out    sg13g2_IOPadOut30mA  North  67    Lane of port 2 in sync
sts[1]          out    sg13g2_IOPadOut30mA  North  72    Lane of port 1 in sync
sts[0]          out    sg13g2_IOPadOut30mA  North  73    Lane of port 0 in sync
rst_n           in     sg13g2_IOPadIn       North  74    Chip reset, active low, asynchronous
==============  =====  ===================  =====  ====  ====================================================

2.2 Electrical and timing
-------------------------

Every output drives a 10 pF board load. The digital inputs and outputs are
timed as given below. The lanes, reference clocks and analog supplies belong to
the PHY macro and are specified with it.

=============================  =======  ========================================================
Port                           Mode     Timing
=============================  =======  ========================================================
spi_csn, spi_mosi              func     Valid 0 to 40 ns after the falling edge of spi_sck
spi_miso                       func     Changes after the falling edge of spi_sck; the host
                                        samples it at the next rising edge, 35 ns output budget
spi_sck                        func     Period 100 ns or more, runs only while spi_csn is low
scan_in[3:0], scan_en          shift    Valid 0 to 10 ns after the rising edge of scan_clk
scan_out[3:0]                  shift    10 ns output budget to the next rising edge of scan_clk
scan_clk                       shift    40 ns period
rst_n, test_mode               any      Asynchronous; test_mode is static within a mode
sts[4:0]                       func     Registered on clk_core, asynchronous to the board
=============================  =======  ========================================================

2.3 Line interfaces
-------------------

Each port receives and sends frames through its PHY lane. A received frame is
normally 7 bytes of 0x55 and 0xD5 followed by the frame bytes while rx_dv is
high. A frame starts after the first 0xD5 while rx_dv is high, whatever the
number of 0x55 bytes before it, and a burst without 0xD5 is ignored. A frame
received with a bad FCS or with gmii_er is passed and crossed with tx_er on its
last byte. Frames that start close to a reset of their port are received as
given in section 5.1. The transmit unit sends 7 bytes of 0x55, 0xD5 and the
frame bytes with tx_en high, and keeps a gap of at least 12 bytes between
frames. A frame ended with tw_err, or one that runs out of data in
mid-frame, is sent with tx_er on its last byte. In shift mode the transmit
data, tx_en and tx_er to the PHYs are 0, and the PHY outputs are held. A scan
shift leaves arbitrary state in the transmit units, so after test_mode
returns to 0 they can send fragments until rst_n is asserted, which stops
them at once. The chip must be reset before it is used again.

3. Registers
============

3.1 Map
-------

Registers are 32-bit words at 7-bit word addresses. The map is given below.
Addresses that the map does not list read as 0 and ignore writes, and writes
to read-only registers are ignored.

===============  ==========  ======  ===========  ======================================================
Address          Name        Access  Reset        Content
===============  ==========  ======  ===========  ======================================================
0x00             ID          RO      0x0B0C0001   Chip identity
0x01             CTRL        RW      0x0000000F   [3:0] port_en, [7:4] soft_reset
0x02             STATUS      RO      (inputs)     [3:0] link_up, [7:4] port_in_reset
0x03             ALARM       RW1C    0x00000000   [3:0] one bit per port
0x04             AGE_TICK    RW      0x000000A0   [15:0] age tick in units of 256 core cycles
0x10 + 8p + k    counters    RC      0x00000000   Counter k of port p, 32 bits
===============  ==========  ======  ===========  ======================================================

3.2 Fields
----------

The fields are as follows. Bits not listed read as 0.

==================  ===========================================================================
Field               Behaviour
==================  ===========================================================================
CTRL.port_en[p]     1 enables port p. 0 holds the port in reset and stops its core clock.
CTRL.soft_reset[p]  1 holds port p in reset until written 0 (section 5.3).
STATUS.link_up[p]   Lane of port p in sync, as synchronized into the core clock domain.
STATUS              port_in_reset[p] is 1 while port p is held in reset for any reason:
.port_in_reset[p]   rst_n, soft_reset[p], port_en[p] at 0, or lane sync lost.
ALARM[p]            Set by any receive error, cross_dropped or own_dropped event of port p.
                    Writing 1 clears a bit; writing 0 leaves it.
AGE_TICK            Length of one age tick in units of 256 core cycles. Values below 4 are
                    stored and read back as 4. The reset value 160 gives 341 us.
counter             Counts events of its port, saturates at 0xFFFFFFFF and is cleared when read.
==================  ===========================================================================

sts[3:0] follow link_up[3:0] and sts[4] is the OR of ALARM[3:0], each one core
cycle after its register.

3.3 Counters
------------

Each port has the eight counters below, at word address 0x10 + 8p + k.

===  =============  ===========================================================================
k    Name           Counts
===  =============  ===========================================================================
0    rx_frames      Frames ended on the port's receive side, good or bad, tagged or not
1    rx_errors      Received frames with a bad FCS, gmii_er, or a tagged length that is not
                    LSDU + 18 bytes
2    tx_frames      Frames whose last word this port's egress handed to its transmit unit
3    dup_removed    Received frames removed along the ring (repeat or own crossing returning)
4    crossed        Received frames launched into the other ring, first and standby copies
5    cross_dropped  Crossings this port's egress refused (admission, insert refused, stale,
                    in reset, or source port reset)
6    own_dropped    Own-ring frames this port's egress refused or cut (no block, own queue
                    full, in reset, or source port reset)
7    no_way         Received tagged frames passed but not crossed because no table way was free
===  =============  ===========================================================================

A freed standby copy is not counted. Two crossings offered in the same cycle
to an egress in reset count as one cross_dropped.

4. SPI transfer
===============

The SPI slave works in mode 0 (CPOL 0, CPHA 0), most significant bit first.
The host drives spi_mosi and samples spi_miso at the rising edge of spi_sck,
and changes spi_mosi at the falling edge. A transfer starts when spi_csn falls
and ends when it rises. Byte 0 is {R/W#, address[6:0]}, with R/W# at 1 for a
read. The transfers are given below, with bits counted from the first rising
edge of spi_sck as bit 1.

==========  ======================================  ===================================================
Transfer    Host sends                              Chip returns
==========  ======================================  ===================================================
Write       Byte 0 with R/W# = 0, then bytes 1 to   spi_miso low throughout. The word is written after
            4 with data[31:0], MSB first            bit 40.
Read        Byte 0 with R/W# = 1, then byte 1       spi_miso low for bits 1 to 16, then data[31:0] on
            (ignored, turnaround) and 32 more bits  bits 17 to 48, MSB first, then low
==========  ======================================  ===================================================

The chip performs the register access 3 to 5 core cycles (25 to 42 ns) after
the rising edge of bit 8 for a read and of bit 40 for a write. A read returns
the value of the register in that core cycle, and a counter read clears the
counter in the same cycle. A write that ends before bit 40 changes nothing,
and bits after bit 40, or after bit 48 of a read, are ignored. spi_csn must be
high for at least one spi_sck period between transfers, and raising it at any
point aborts the transfer in progress without a register access, unless bit 8
of a read or bit 40 of a write has already been reached.

5. Resets
=========

5.1 Resets and their lengths
----------------------------

Every reset is active low with asynchronous assertion and synchronized release.
Each reset, what it clears, and its minimum length are given below.

======================  ===========================================  ===========  ==================================
Reset                   Clears                                       Min. length  After release
======================  ===========================================  ===========  ==================================
rst_n low               Every register, counter, FIFO and queue;     1 us         SPI at once; frames from 300 ns;
                        both tables                                               crossing from 2.2 us
CTRL.soft_reset[p]      Receive, ingress, egress and transmit of     1 us         Frames on port p from 300 ns
                        port p
CTRL.port_en[p] at 0    As soft reset, with the port clock stopped   1 us         Frames on port p from 300 ns
Lane sync lost          As soft reset, while rx_sync of the lane is  1 us         Frames on port p from 300 ns
                        low
spi_csn high            SPI shift logic only                         one period   Next transfer at once
======================  ===========================================  ===========  ==================================

A lane sync loss of 1 us or more is guaranteed to reset its port, and a
shorter one may or may not. The registers, counters and tables take rst_n
only.

A frame that starts while its port is in reset is skipped whole. One whose
preamble starts 300 ns or more after the reset ends is received whole, and one
that starts earlier is received whole or skipped whole, never in part.

5.2 Chip reset
--------------

While rst_n is low, no port receives or sends, spi_miso is low, and sts[4:0] are
0. When rst_n rises, the first SPI transfer may start at once (spi_csn may fall
in the same instant), because the shift logic is reset from the pads and not by
a synchronizer. For the first 256 core cycles (2.2 us) after the core reset is
released, the tables write every set invalid and answer every lookup as if no
way were free. A tagged frame received in that time is passed along its ring,
not crossed, and counted as no_way. An insert in that time is refused, and the
crossing is dropped and counted as cross_dropped.

5.3 Port resets
---------------

A port held in reset by its soft-reset bit, by port_en at 0, or by a lost lane
behaves as follows.

* Its receive side ignores the lane and counts nothing.
* A frame that it was receiving when the reset came is cut. A copy that has
  started to leave its egress ends at once with tw_err and is sent with tx_er
  on its last byte. A copy that has not started to leave is dropped and
  counted there as own_dropped or cross_dropped. Which of the two happens to a
  copy that is just starting to leave is free.
* A table entry that the cut frame allocated keeps its PENDING state, because
  its end or cancel is lost, and it expires after 5 to 6 ticks. Until then the
  partner copy of that frame crosses as a standby, which the far egresses send
  because the cut first copy did not end good.
* Its egress is emptied without counting the frames in it, and refuses every
  own-ring frame and crossing. The refusals are counted at port p as
  own_dropped and cross_dropped.
* Its transmit side keeps tx_en low and restarts at a frame boundary.
* STATUS.port_in_reset[p] is 1.

The other ports, both tables and the registers are not affected. A port's
requests to the duplicate tables and the counter events of its own units stop
on the core clock edge at which the port enters reset (port_in_reset); a lookup
that waits inside a table for its slot on that edge is dropped and never
granted. When
the reset ends, the port receives frames as given in section 5.1, and its
egress starts empty.

5.4 SPI chip select
-------------------

spi_csn high resets the shift logic only. A transfer cut before bit 8 of a
read or bit 40 of a write has no effect. The held command and data in the core
interface take the chip reset and are not cleared by spi_csn.

6. Requests that meet
=====================

6.1 Duplicate table
-------------------

Each table grants one operation every two cycles, in this order: inserts,
lookups, end and cancel requests, then the scrub in idle slots, with the two
sides alternating inside each class. Operations on one set in consecutive slots
see each other's result through the bypass, so the table behaves exactly as if
its operations ran one at a time in grant order. The outcomes are these.

=========================================  ================================================================
Requests                                   Outcome
=========================================  ================================================================
Both copies of one frame, same slot        The side granted first allocates and crosses as the first copy,
                                           the other hits PENDING and crosses as a standby. The order
                                           depends on the side alternation and is free. Each far port sends
                                           the frame once in either order.
Partner lookup and the first copy's end    The lookup is granted first and crosses as a standby, which the
or cancel, same slot                       far egress frees when the first copy ended good there. When the
                                           end is granted in an earlier slot the partner finds DONE and is
                                           not crossed. Both are correct and each far port sends the frame
                                           once.
Insert and lookup on one set, same slot    The insert is granted first. A lookup of the inserted key then
                                           hits INSERTED and is removed.
Two keys of one set, consecutive slots     Victims are chosen in grant order (Lockyer-QBOX specification,
                                           section 2.2), so the second sees the first's allocation.
Scrub and any operation on one set         The scrub runs only in an idle slot. An operation granted after it
                                           sees the expired ways invalid; one before it sees them expired,
                                           which every operation treats as invalid anyway.
AGE_TICK write and the running tick        The new value applies from the next 256-cycle step. A tick ends
                                           at the first step at which it has lasted age_tick steps or more.
=========================================  ================================================================

6.2 Egress buffer port and block pool
-------------------------------------

The frame buffer of an egress has one port, granted each cycle in a fixed
order: the own-ring writer, the first words of crossings in their admission
cycle (side 0, then side 1), the first read of a frame, other crossing words
(side 0, then side 1), and other reads. No request is lost and the order is
not visible at the pins except as delay within the latency budget. Blocks are
taken and returned as given below.

=========================================  ================================================================
Requests                                   Outcome
=========================================  ================================================================
Two crossings start in the same cycle      Side 0 is decided first. Side 1 is admitted only if both frames
                                           and the own reserve fit, and a free descriptor is left.
Crossing admission and own-ring writes     A crossing is admitted only with 2 blocks left over, which keep
                                           the own ring served. Own-ring frames take any free block.
Standby freed while queued                 Its blocks and descriptor are free from the next cycle and count
                                           for admissions after it.
Blocks returned by a frame being read      Returned blocks count for admission two cycles late, which can
                                           only refuse a crossing that would just have fitted.
Own-ring and cross frame ready together    The own-ring frame is sent first; priority is taken only at a
                                           frame boundary.
=========================================  ================================================================

6.3 Registers
-------------

The register block takes one access at a time from the SPI slave, in the core
cycle given in section 4. The outcomes against events of the same cycle are
given below.

=========================================  ================================================================
Requests                                   Outcome
=========================================  ================================================================
Counter read and an event, same cycle      The read returns the count before the event, and the counter
                                           restarts at 1, so no event is lost.
Counter read and an event, other cycles    Events up to the read cycle are returned; later events count
                                           towards the next read.
ALARM write of 1 and an event, same cycle  The event wins and the bit stays 1.
Counter at 0xFFFFFFFF and an event         The counter stays at 0xFFFFFFFF until it is read.
CTRL write against traffic                 port_en and soft_reset change in the core cycle after the access;
                                           a port put in reset cuts its frame in flight (section 5.3).
AGE_TICK write below 4                     Stored as 4.
=========================================  ================================================================

6.4 Ingress
-----------

An ingress issues the end or cancel of an allocating frame once its last word
is in and the far verdict has come, in either order. Its end or cancel request
is held until the table accepts it. A soft reset of a port cuts its frame in
flight as in section 5.3, and after a lane regains sync the port receives
frames as given in section 5.1.
