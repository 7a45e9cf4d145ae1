==========================
Lockyer-QBOX specification
==========================

1. Design
=========

The Lockyer-QBOX is an HSR QuadBox that couples two 1 Gb/s HSR rings. Ring 1
enters through the west PHY macro (u_phy1, ports 0 and 1) and ring 2 through
the east PHY macro (u_phy2, ports 2 and 3). Port 2r is side 0 and port 2r+1 is
side 1 of ring r. A frame received on a ring port is passed unchanged to the
other port of the same ring, and the first copy of each pair of copies is also
sent into both ports of the other ring. The decision is taken by a two-way
duplicate table for each ring, keyed by source MAC address and HSR sequence
number. The chip is built in IHP SG13G2 at 120 MHz and is implemented flat as
one sign-off level, ``qbox_chip``.

The units are listed below. Each is at full size from the first synthesis.

================  ==============  =====  ====================  ==================================================
Unit              Module          Count  Clock                 Function
================  ==============  =====  ====================  ==================================================
Receive           qbox_rx         4      clk_rxN, clk_core     GMII capture, preamble and SFD strip, CRC-32,
                                                               widening to 32 bits, crossing FIFO
Ingress           qbox_ingress    4      clk_core              Tag parse, key and set, table request, staging,
                                                               own-ring and crossing streams, end or cancel
Duplicate table   qbox_table      2      clk_core              Two ways of 256 sets, one operation every two
                                                               cycles
Egress            qbox_egress     4      clk_core              512x64 frame buffer, admission, own and cross
                                                               queues, read to transmit
Transmit          qbox_tx         4      clk_core, clk_txR     Crossing FIFO, narrowing to bytes, preamble, SFD
                                                               and gap, GMII output
SPI slave         qbox_spi        1      clk_spi, clk_core     Mode 0 shift register, command decode
Registers         qbox_regs       1      clk_core              Configuration, status, per-port counters
Clocks, resets    qbox_clkrst     1      all                   Test clock muxes, port clock gates, reset
                                                               synchronizers
Core              qbox_core       1                            Logic top
Chip              qbox_chip       1                            Pads, PHYs, core
================  ==============  =====  ====================  ==================================================

The receive unit widens to 32 bits in the receive domain before the crossing,
because the byte rate (125 MHz) is above the core clock (120 MHz). SRAMs,
clock gates, clock muxes and synchronizers are reached only through wrappers
(qbox_sram_*, qbox_icg, qbox_clkmux, qbox_sync).

2. Forwarding
=============

2.1 Frames and keys
-------------------

A frame holds the destination address (bytes 0 to 5), the source address
(bytes 6 to 11), the HSR EtherType 0x892F (bytes 12 and 13), the path and
LSDU size (path in bits 15 to 12 and LSDU size in bits 11 to 0 of bytes 14
and 15), the sequence number (bytes 16 and 17), the payload and the FCS. Its
length from the destination address to the FCS is LSDU + 18 bytes, between 64
and 1528 bytes. A frame is tagged when bytes 12 and 13 hold 0x892F and it
reaches byte 19. Untagged frames are passed along their ring, never crossed,
and never reach the table.

The key is the 48-bit source address followed by the 16-bit sequence number.
Its set is the exclusive OR of its eight bytes. A frame ends good when its FCS
residue is correct, gmii_er was not asserted during it and, if it is tagged,
its length is LSDU + 18 bytes. gmii_er on the preamble bytes before the SFD is
ignored, and on the SFD or a frame byte it makes the frame bad. A tagged frame
whose length is not LSDU + 18 bytes is counted as a receive error.

2.2 Lookup
----------

Each table way holds a key and a status byte {valid, pending, seen[1:0],
inserted, age[2:0]}. The five states of a way are encoded as follows.

=========  ======  ========  ========  ==========================================================
State      valid   pending   inserted  Meaning
=========  ======  ========  ========  ==========================================================
INVALID    0       x         x         Free
PENDING    1       1         0         First copy in flight, owned by the copy that allocated it
DONE       1       0         0         First copy ended good and entered the far ring
INSERTED   1       0         1         Key of a frame that this chip sent into this ring
CANCELLED  1       1         1         First copy ended bad or was refused everywhere
=========  ======  ========  ========  ==========================================================

A way is expired when (age_now - age) mod 8 is 6 or more. An expired way is
treated as INVALID by every operation and never hits. A tagged frame received
on side a of ring r looks up table r. The result is given below, where
"partner" is the other side of the same ring.

==============================  ===========  ================  ==============================================
Lookup result in table r        Along ring   Into other ring   Table update
==============================  ===========  ================  ==============================================
Miss, victim found              Passed       First copy        Way PENDING, seen_a, age = now, owned by the
                                                               frame (lk_alloc)
Miss, no victim                 Passed       Not crossed       None, counted as no_way
Hit, seen_a already set         Removed      Not crossed       None (repeat in the same direction)
Hit INSERTED                    Removed      Not crossed       seen_a set (own crossing returning)
Hit CANCELLED, partner seen     Passed       First copy        Way PENDING, seen_a set, the partner's seen
                                                               bit kept, age = now, now owned by this frame
                                                               (lk_alloc)
Hit PENDING, partner seen       Passed       Standby copy      seen_a set
Hit DONE, partner seen          Passed       Not crossed       seen_a set (second copy)
==============================  ===========  ================  ==============================================

The victim is an invalid or expired way first, then a DONE way whose seen
bits are both set, and last the older DONE way. PENDING, INSERTED and
CANCELLED ways are never replaced before they expire. The last choice keeps a
cut ring from filling every set with DONE ways that wait for a second copy
that never comes. It has a cost. When the replaced way still expects a copy,
that copy misses and crosses once more, and the far ring removes it on its
return through the far table's INSERTED entry, so the frame cannot circulate.
A frame that finds no victim is passed but not crossed, because a crossing
without an entry could come back and circulate.

2.3 End and cancel
------------------

A copy that allocated a way (lk_alloc) issues exactly one end or cancel for
it after its last word, once the far verdict (x_done, x_ok) is known. It
issues end when the frame ended good (section 2.1) and x_ok is 1, and cancel
otherwise. An end turns the way from PENDING to DONE, and a cancel from
PENDING to CANCELLED, in both cases only when the way at the given set and way
still holds the key and is PENDING. Both keep the seen bits and the age. A
cancel therefore withdraws only the entry that the failing frame allocated,
never one that it only hit, and a bad frame that comes back after a lap still
finds its seen bit and is removed. A partner copy that arrives after the
cancel finds CANCELLED and crosses as the first copy.

2.4 Insert into the far table
-----------------------------

A crossing is offered to both egresses of the other ring. When at least one of
them admits it, its key is inserted into the other ring's table with state
INSERTED, age = now and both seen bits clear. A hit is overwritten in place. A
miss takes a victim by the order of section 2.2. When no way is free the
insert is refused. The table may start the insert when ins_start is seen and
conditions its write on ins_admit, which comes exactly ADM_LAT = 2 cycles
later, before the operation reaches CMP. ins_done pulses once for every
crossing start. ins_ok is 1 when some egress admitted the crossing and a way
was found, and no SRAM is written when no egress admitted it. The sending
ingress receives the same verdict as x_done and x_ok.

2.5 Far egress: admission, standby copies, stale crossings
----------------------------------------------------------

A crossing is admitted by an egress when its free blocks cover
ceil((LSDU + 18) / 128) blocks plus the own reserve, and a cross descriptor is
free (section 4). A crossing whose LSDU + 18 is above 1528 bytes is refused
and counted as cross_dropped. adm_ok pulses exactly ADM_LAT cycles
after the crossing's first word is at the egress inputs. The first transmit
word of an admitted crossing is held until ins_done. With ins_ok = 0 the frame
is dropped, its blocks are freed, and it is counted as cross_dropped.

A standby copy carries the x_ref {set, way} of its first copy. The egress
keeps, for each x_ref, the last first copy that started on it, whether
admitted or refused. A first copy counts as admitted here only when adm_ok and
ins_ok were both 1. The standby is bound to its first copy when it arrives:

* when that first copy was refused here, was dropped, or ended bad, the
  standby is sent;
* when that first copy already ended good here, the standby is freed at once;
* otherwise the standby waits for exactly that first copy, which is ahead of
  it in the cross queue, and is freed when the copy ends good or sent when it
  ends bad.

A first copy that ends settles only the standbys bound to it. A later first
copy with the same x_ref, which can arrive once the way has been reused,
never frees or holds a standby bound before it. A freed standby returns its
blocks and descriptor at once, even while queued, without an event, so that a
standby queued behind own-ring frames does not block new crossings.

A cross descriptor records age_now at admission. One that has waited 2 ticks
or more when it is selected is dropped and counted as cross_dropped. Section 6
derives this limit.

2.6 Own-ring frames
-------------------

Own-ring frames come from the partner port's ingress, have one writer and leave
in order, so they are packed end to end across blocks. An own-ring frame is
refused (own_dropped) only while no block is free for its next word, while its
own descriptor FIFO of 24 frames is full, while the transmit side behind the
egress is in reset, or when its source port is reset before it has started to
leave (Lockyer-QBOX interface specification, section 5.3). A frame cut short
in this way is ended with tw_err, which the transmit unit sends as gmii_er on
its last byte. An ingress never waits on an egress.

Own-ring frames have strict priority at frame boundaries. The own backlog grows
only while a crossing is being sent, or when the receive clock runs faster than
the transmit clock. At the specification's 100 ppm on each clock the backlog of
back-to-back minimum frames grows by one frame in about 3.4 ms, so the own
descriptor FIFO fills after about 80 ms of uninterrupted traffic. Own-ring
frames are then refused and counted until the backlog drains.

3. Duplicate table
==================

3.1 Pipeline
------------

Each table has two 256x64 way SRAMs for the keys and one 256x16 status SRAM,
read together at one set index. Reads fall on odd cycles and writes on even
cycles, so one operation completes every two cycles. The operations are
lookup, insert, end, cancel and scrub. The stages are given below.

=====  =====  ===========================================================================
Stage  Cycle  Work
=====  =====  ===========================================================================
REQ    0      Request registered; the arbiter picks one operation for the next read slot
RD     1      Address at the SRAM pins, read on the edge that ends the cycle
DQ     2      SRAM data (5.3 ns after the clock at the slow corner) registered beside the pins
CMP    3      Two 64-bit compares, age check, bypass, hit and victim decision registered
WR     4      Status and, on allocation or insert, key written at the same index
=====  =====  ===========================================================================

An operation reads its set one cycle before the previous operation writes it,
so CMP takes the previous operation's write data when the set indexes match
and that operation wrote. This one-deep bypass is the only bypass and the table
has no stall. An operation two slots earlier has written before the read.

3.2 Arbitration and load
------------------------

Inserts are granted first, then lookups, then end and cancel requests, then
scrub, with the two sides alternating inside each class. Each source holds one
request at a time and issues at most one per frame, so no class waits more
than five slots. A source holds its lookup request until the answer; a lookup
whose request falls before its grant, because its port entered reset, is
dropped and never granted. At most four lookups and inserts and two end or cancel
requests reach a table in one minimum frame time (84 byte times, 80.6 core
cycles), against 40 slots. At least 34 of every 40 slots are therefore left
to the scrub.

3.3 Status clear after reset
----------------------------

The status SRAM powers up unknown. In the first 256 core cycles after the core
reset ends, every set is written invalid. Operations granted in that time do
not touch the SRAMs and are answered as if no way were free, so frames are
passed but not crossed and counted as no_way.

4. Egress buffer
================

4.1 Blocks and admission
------------------------

Each egress has a 512x64 frame buffer, one pool of 32 blocks of 16 words
(128 bytes), with a free list, a link table, an own queue and a cross queue.
A maximum frame of 1528 bytes is 191 words and takes 12 blocks. Cross frames
start on a fresh block and are admitted against their LSDU size as in
section 2.5. Two maximum cross frames arriving together at an idle egress need
24 blocks plus the own reserve of 2, which leaves 6 of 32, so both are
admitted. A cross writer writes only inside its reservation. A frame that runs
past LSDU + 18 bytes, or ends short of it, is ended with tw_err. One that runs
past is cut after LSDU + 18 bytes, or at its own end when that lies in the same
8-byte word of the frame.

The buffer's single port serves the own-ring writer, two crossing writers and
the transmit reader, about 52% of its cycles at line rate. Its read data comes
6.6 ns after the clock at the slow corner, so it is registered beside the
SRAM. Own-ring writes, later crossing words and later reads are granted in one
cycle and reach the SRAM pin registers in the next, from registers only. The
first word of a crossing and the first read of a frame keep a one-cycle path
and wait while a granted access is still in flight, so the SRAM sees every
access in grant order.

4.2 Own reserve
---------------

While a crossing is sent, the own writer takes a block every 16 words and the
reader frees one every 16 words at the same line rate. The own writer can be
ahead by the words that its ingress held during the lookup plus one word of
write delay, 4 words at most, and its first word may need a fresh block. After
W words read it has taken at most ceil((W + 4) / 16) blocks against
floor(W / 16) freed, and that difference never exceeds 2. Two blocks left
after every admission therefore keep the own ring served while crossings fill
the rest of the pool.

4.3 Descriptor depth
--------------------

DESC_DEPTH, the number of cross descriptors of one egress, sets how many
crossings an egress holds before it refuses and counts them. It was planned at
8, with 4 to 16 accepted. The first synthesis counted about twice the planned
31,000 logic cells, so DESC_DEPTH is set to 4, the smallest accepted depth,
which brings the cell count nearest to the estimate. Four descriptors still hold the two maximum crossings of section 4.1
with two to spare, and crossings of 512 bytes are refused from the fifth
queued frame on.

5. Ingress staging
==================

The ingress stages received words, packs them into 64-bit words and issues its
lookup in the cycle after the sequence-number word, then holds both streams
until the answer. A lookup waits behind at most the two inserts and the other
side's lookup, three slots or six cycles, plus one cycle of slot parity and
the three cycles of RD, DQ and CMP, ten cycles in all. At 125 MB/s against 120
MHz the port delivers 1.04 bytes per core cycle, so at most 11 bytes arrive
meanwhile. The 20 bytes up to the key and these 11 bytes fill four 64-bit
words, so the staging FIFO of four 64-bit words covers the wait with one word
to spare. The crossing is launched with the first two staged words in cycle 5
of the latency budget (section 7).

6. Age window and scrub tick
============================

age_now increments every age_tick x 256 core cycles. At the reset value of
age_tick (160) a tick is 40,960 cycles, 341 us. Writes of AGE_TICK below 4
read back as 4, so a tick is never shorter than 1,024 cycles (8.5 us).

An entry is stamped at allocation, at insert and when a CANCELLED way is taken
over. It expires 6 ticks after the tick in which it was stamped, so it lives
for at least 5 full ticks. The longest ring round trip supported is 3 ticks,
1.0 ms at the reset value. The lifetime covers the following uses.

* The INSERTED entry of a crossing is stamped at admission. The frame waits
  in the egress for less than 2 ticks (the stale limit of section 2.5) and
  comes back after at most 3, so its returning copies arrive less than 5 ticks
  after the stamp.
* The lap of the first copy comes back at most 3 ticks after the stamp.
* A PENDING entry must outlast its first copy: a maximum frame of 12.4 us and
  its end request take far less than the 42.7 us of 5 ticks at the shortest
  tick.
* The partner copy may arrive up to one round trip after the stamp, and its
  hit sets a seen bit without a new stamp. If its own source does not remove
  it, the partner's lap comes back up to two round trips after the stamp. The
  window covers that for round trips up to 2.5 ticks (853 us at the reset
  value). Above 2.5 ticks such a lap can miss and cross once more, and the far
  table removes it when it returns, so it cannot circulate.

Because the stamp has 3 bits, an expired way that is not cleared looks new
again 8 ticks after its stamp. The scrub uses idle table slots to walk the
sets and invalidate expired ways, and a way that has just expired must be
visited within 2 ticks. With at least 34 of 40 slots idle (section 3.2), a
pass over 256 sets takes at most 301 slots, 602 cycles, plus 4 cycles of
pipeline. Two ticks at the shortest setting are 2,048 cycles, 3.4 times that.
The pipeline model in section 14 shows the condition to be exact. A model table
whose two ticks just cover its loaded scrub pass and pipeline delay passes, and
one with a tick shorter by one cycle revives an expired way.

7. Latency and line rate
========================

The cross-ring latency figure (cross_latency_cycles) counts core cycles from
the cycle in which the sequence-number word leaves the receive unit's crossing
FIFO to the cycle in which the first word of the crossing is written into the
far transmit unit, without contention. The specification's limit is 12
cycles. The budget is given below.

======  ========================================================================
Cycle   Event
======  ========================================================================
0       Sequence-number word read from the crossing FIFO and registered by the
        receive unit
1       Key complete, lookup request registered
2 to 4  RD, DQ, CMP (one more cycle when the read slot is taken)
5       Crossing launched with the first two staged words, captured at the far
        egress
6       First buffer word written, descriptor pushed
7       Scheduler selects the frame
8 to 9  Buffer read, data registered
10      First word written into the far transmit unit
======  ========================================================================

The path takes 10 or 11 cycles. The insert into the far table runs beside the
buffer write and is not on this path. The testbench measures at the PHY pins
and subtracts two allowances. The receive front is 3 receive cycles from the
receive clock edge at which the PHY launches byte 19 to its write into the
crossing FIFO, and then the core edge after that write and 3 more (pointer
synchronizer, its register and the read of the word).
The transmit back is the transmit edge after the write and 3 more
(synchronizer, register and launch register) until gmii_en rises.

The line-rate figure (line_rate_pct) comes from the sustained workload run:
pairs of back-to-back minimum frames on both ports of both rings, the second
copy up to 20 byte times behind. It is the percentage of offered frames that
leave or are removed exactly as the reference model of the testbench expects.
The goal is 100%.

8. Clocks
=========

The clocks are listed below. All are asynchronous to one another.

==================  ==================================  ===========  ======================================
Clock               Source                              Period (ns)  Loads
==================  ==================================  ===========  ======================================
clk_core            u_phy1/clk_core_o                   8.333        Tables, ingress, egress, registers,
                                                                     core sides of receive and transmit
clk_rx0, clk_rx1    u_phy1/rx0_clk_o, u_phy1/rx1_clk_o  7.999        Receive front ends of ports 0 and 1
clk_rx2, clk_rx3    u_phy2/rx0_clk_o, u_phy2/rx1_clk_o  7.999        Receive front ends of ports 2 and 3
clk_tx1             u_phy1/tx_clk_o                     7.999        Transmit of ports 0 and 1, PHY
                                                                     tx_clk_i of u_phy1
clk_tx2             u_phy2/tx_clk_o                     7.999        Transmit of ports 2 and 3, PHY
                                                                     tx_clk_i of u_phy2
clk_spi             spi_sck                             100          SPI shift register
clk_scan            scan_clk                            40           Every register in shift mode
clk_ref1, clk_ref2  phy1_refclk, phy2_refclk            39.996       PHY reference pins only
==================  ==================================  ===========  ======================================

The receive and transmit clocks run at 125 MHz with 100 ppm. The SPI clock runs
at up to 10 MHz, only during transfers. clk_core leaves u_phy1 at its
core-facing edge. A buffered trunk runs east to the core centre and an H-tree
feeds four quadrant taps, below which the tree builder works in clusters of at
most 8. The specification's limit on core clock insertion is 3.0 ns from the
PHY pin, and about 2.2 ns was expected. SRAM clock pins may be clocked early
for the 5.3 ns table read and the 6.6 ns buffer read.

Each egress clock gate drives about 2,900 registers spread over a quarter of
the die, and the kit's gate has a drive of 1. The physical flow therefore
clones each gate for every group of at most 250 of its registers, split by
location, and places each copy at its group's centroid with a 16x driver
beside it. Below the driver the flow builds the tree itself, with at most eight
loads on each buffer. The copies share the gate's enable and test inputs, so
the gated clock is the same signal. The copies are sinks of the quadrant taps.
With this structure the estimated insertion before routing is 2.93 ns, and
the gated registers arrive about 0.8 ns after the ungated ones (run record
r07). On the routed chip, with extracted parasitics, the insertion is 0.93 to
1.97 ns at the slow corner (run record r09).

Receive data changes 1.0 to 4.0 ns after the PHY's receive clock, so the
capture registers sit at the PHY pins and their clock tree stays under about
0.9 ns, or the data is delayed for hold. Transmit data is timed at the PHY's
tx_clk_i pin (3.5 ns setup, 0.3 ns hold), which the transmit tree drives
together with the launch registers, and about 0.35 ns of data delay is needed
there for hold at the fast corner.

Each port's core logic runs on its own gated copy of clk_core, which is on
while the port is enabled or held in reset. Every clock passes a test mux that
selects clk_scan when test_mode is 1.

In shift mode clk_scan reaches the core registers through the core mux, the
trunk, the H-tree and the tree below the taps, and the SPI, receive and
transmit registers through their own muxes and short trees. On r09 the core
registers were clocked about 2.3 ns after the SPI registers at the slow corner,
and the paths between them missed hold by up to 2.1 ns. The physical flow
therefore takes clk_scan into each receive and SPI mux through three delay
cells (about 0.58 ns each at the slow corner and 0.26 ns at the fast one) and
into the transmit muxes directly; the func mode does not use that input. After
the tree is built, a leg whose registers are clocked later than the mean of
all registers by more than half of what a cell is worth there loses cells,
one at a time. On r20, with three cells on every such leg, the registers
behind the fourth receive mux were clocked 1.2 ns after the mean of all
registers in the shift mode (slow corner), and the sign-off's clocks check
found the latest of them 1.39 ns from the mean, against 1.2 ns. The scan ports are timed from the scan_clk
edge at its pin, with 0 ns minimum input delay, while the registers' clock
arrives 2 to 4.1 ns after it, so scan_en passes seven delay cells at the root of
its fanout tree before it reaches any scan flop, and the shift mode is repaired
for setup and hold in a step of its own after the tree (run record r10).

9. Resets
=========

Every reset is active low with asynchronous assertion. Release passes a
two-stage synchronizer in each domain with a free-running clock, and in shift
mode the synchronizers are bypassed to rst_n. The resets and their minimum
lengths are given below.

==================  ================================================  ===========
Reset               Clears                                            Min. length
==================  ================================================  ===========
rst_n               Every domain, the table status (section 3.3)      1 us
Soft reset (CTRL)   Receive, ingress, egress and transmit of a port   1 us
Lane sync loss      Receive, ingress, egress and transmit of a port   1 us
spi_csn high        SPI shift logic only                              none
==================  ================================================  ===========

A port is held in reset while rst_n is low, its soft-reset bit is 1, its
port_en bit is 0, or its lane has lost sync. A reset asserts at once in every
domain, and its release takes two cycles of each clock, 17 ns. The release of
a port then runs through the lane and reset synchronizers (about seven core
cycles and two receive cycles) and the restart handshake of the receive and
transmit crossing FIFOs (about seven cycles of each clock), so the port is
ready well within the 300 ns of the Lockyer-QBOX interface specification,
section 5.1. The 1 us minimum covers all of this more than three times over.
The soft-reset bit cannot in practice be held for less, because the two SPI
writes that set and clear it are at least 40 SCK periods (4 us) apart. A lane
sync loss shorter than 1 us may or may not reset the port.

The SPI shift logic is reset directly from the pads while rst_n is low or
spi_csn is high, because SCK does not run outside a transfer. The first SPI
transfer may therefore start as soon as rst_n is high. Its core side takes the
synchronized core reset. No port accepts a transfer while the logic behind it
is in reset. An egress whose transmit side is in reset refuses every frame,
which the sending side counts as a drop.

10. Modes
=========

The chip has two modes. In func, test_mode and scan_en are 0. In shift,
test_mode is 1 and scan_en is timed from the pad. In shift mode every clock
mux selects clk_scan, the reset synchronizers are bypassed to rst_n, the PHYs'
hold_i holds their outputs, and the transmit data to the PHYs is forced to 0.
Four chains run from scan_in[3:0] to scan_out[3:0], balanced and stitched by
location, with lockup latches where a chain changes domain and no chain ending
on a synchronizer's first stage.

11. Floorplan
=============

11.1 Core and die
-----------------

The core area was planned from the area table below. The standard-cell entry
is the estimate made before synthesis.

============================================================  ==========
Item                                                          Area (mm2)
============================================================  ==========
4 x RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um)      0.373
2 x RM_IHPSG13_1P_256x16_c2_bm_bist (236.80 x 118.78 um)      0.056
4 x RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um)      0.600
2 x phy_1000bx (600 x 450 um)                                 0.540
Standard cells, 31,000 at about 17 um2 with scan              0.527
Total                                                         2.096
Core at the specification's starting utilization of 53%       3.955
============================================================  ==========

A square core of 3.955 mm2 is 1,989 um on a side, so the core was planned at
2000 x 2000 um. Each side adds a 40 um gap for the core ring, the 180 um pad
cell, the 70 um bond pad and the 70 um seal-ring offset, 360 um in all, which
gives a 2720 um die. The pad ring alone needs 20 leads at a 100 um pitch
between two 180 um corner cells plus the bond pad and seal ring, 2620 um, so
the die is set by the core.

The first synthesis replaced the standard-cell estimate. Its placed cells after
scan replacement covered 1.78 mm2, so with the 1.57 mm2 of SRAMs and PHYs the
core needed 6.32 mm2 at 53%, and the floorplan took a 2520 x 2520 um core.

The RTL is frozen at commit ccf5119. Its synthesis has 80,858 logic cells
(16,157 flops) besides the 83,137 buffers that ABC adds and the floorplan
removes. After scan replacement the cells, SRAMs and PHYs cover 3.265 mm2,
which needs 6.16 mm2 at 53%, a core of 2482 um on a side. The floorplan keeps
the 2520 um core, which starts at 51.4% by this count (52% as the flow counts
its rows), so the die is 3240 x 3240 um. The pad ring alone needs 2620 um, so
the core sets the die outline.

11.2 Placement
--------------

u_phy1 is placed at the west edge of the core and u_phy2 mirrored at the
east edge, each facing its own pads, at the same height. Each PHY has a 40 um
keep-out for cells and Metal1 to Metal4. The height is that of the nearest
band below the centre in which no 800 um density window of the kit's deck
(stepped by 400 um) holds the whole 530 um keep-out, the keep-out's lower
edge midway in that band (PHY at y 1171.8 um; centred it would stand at
1391.04 um). The band below the centre rather than above it leaves the most
room north of the PHYs, where each column holds one SRAM more than south of
them (run records r15 and r17). The band between the two keep-outs
holds the receive and transmit units, both tables' pipelines and the crossing
buses. Ring 1's SRAMs form a column in the west half and ring 2's a mirrored
column in the east half. North of the band, from the band outwards, stand way 0
(pins south), the status SRAM and the egress buffer of the ring's first port,
flush with the north core edge. South of the band stand way 1 (pins north) and
the egress buffer of the second port, flush with the south edge. Both ways'
registered data thus meet at the compare. Way SRAM pins run along the whole
784 um edge on Metal2, and the PHY keep-out blocks Metal1 to Metal4 over 680 um
of it, so each way SRAM stands at least 80 um clear of the keep-out with its
DQ registers in that channel. Channels between SRAMs are at least 40 um and
SRAM pins face logic. The egress controllers sit in the centre column, and the
SPI and registers near the south pads.

12. Pad ring
============

The 71 pads sit in an 80-lead QFP. Lead 1 is at the top of the west side and
leads are counted anticlockwise, 20 to a side. Ring 1's PHY pads are on the
west side, SPI and test on the south, ring 2's PHY pads on the east, and reset
and status on the north. Each side holds its pads at a 100 um lead pitch
centred between the corners, with I/O filler between them. Lanes and the PHYs'
analog supply use sg13g2_IOPadAnalog, digital inputs sg13g2_IOPadIn and outputs
sg13g2_IOPadOut30mA. The pad-to-lead list is given below (VDD and VSS are the
core supply, IOVDD and IOVSS the pad ring supply, PHYn_AVDD and PHYn_AVSS
the analog supply of PHY n). Supply pads have no logic port: the netlist
leaves their pad pins open, and the layout joins them to their supply nets.

====  =====  ============  ==================  ====================
Lead  Side   Signal        Pad instance        Cell
====  =====  ============  ==================  ====================
1     West   IOVDD         u_pad_iovdd_w0      sg13g2_IOPadIOVdd
2     West   VDD           u_pad_vdd_w0        sg13g2_IOPadVdd
3     West   VSS           u_pad_vss_w0        sg13g2_IOPadVss
4     West   PHY1_AVSS     u_pad_phy1_avss1    sg13g2_IOPadAnalog
5     West   phy1_tx1n     u_pad_phy1_tx1n     sg13g2_IOPadAnalog
6     West   phy1_tx1p     u_pad_phy1_tx1p     sg13g2_IOPadAnalog
7     West   PHY1_AVDD     u_pad_phy1_avdd1    sg13g2_IOPadAnalog
8     West   phy1_rx1n     u_pad_phy1_rx1n     sg13g2_IOPadAnalog
9     West   phy1_rx1p     u_pad_phy1_rx1p     sg13g2_IOPadAnalog
10    West   phy1_refclk   u_pad_phy1_refclk   sg13g2_IOPadIn
11    West   phy1_rx0n     u_pad_phy1_rx0n     sg13g2_IOPadAnalog
12    West   phy1_rx0p     u_pad_phy1_rx0p     sg13g2_IOPadAnalog
13    West   PHY1_AVDD     u_pad_phy1_avdd0    sg13g2_IOPadAnalog
14    West   phy1_tx0n     u_pad_phy1_tx0n     sg13g2_IOPadAnalog
15    West   phy1_tx0p     u_pad_phy1_tx0p     sg13g2_IOPadAnalog
16    West   PHY1_AVSS     u_pad_phy1_avss0    sg13g2_IOPadAnalog
17    West   VDD           u_pad_vdd_w1        sg13g2_IOPadVdd
18    West   VSS           u_pad_vss_w1        sg13g2_IOPadVss
19    West   IOVSS         u_pad_iovss_w0      sg13g2_IOPadIOVss
20    West   unused
21    South  IOVSS         u_pad_iovss_s0      sg13g2_IOPadIOVss
22    South  scan_in[0]    u_pad_scan_in0      sg13g2_IOPadIn
23    South  scan_in[1]    u_pad_scan_in1      sg13g2_IOPadIn
24    South  scan_in[2]    u_pad_scan_in2      sg13g2_IOPadIn
25    South  scan_in[3]    u_pad_scan_in3      sg13g2_IOPadIn
26    South  scan_en       u_pad_scan_en       sg13g2_IOPadIn
27    South  scan_clk      u_pad_scan_clk      sg13g2_IOPadIn
28    South  test_mode     u_pad_test_mode     sg13g2_IOPadIn
29    South  VDD           u_pad_vdd_s0        sg13g2_IOPadVdd
30    South  VSS           u_pad_vss_s0        sg13g2_IOPadVss
31    South  spi_sck       u_pad_spi_sck       sg13g2_IOPadIn
32    South  spi_csn       u_pad_spi_csn       sg13g2_IOPadIn
33    South  spi_mosi      u_pad_spi_mosi      sg13g2_IOPadIn
34    South  spi_miso      u_pad_spi_miso      sg13g2_IOPadOut30mA
35    South  scan_out[0]   u_pad_scan_out0     sg13g2_IOPadOut30mA
36    South  scan_out[1]   u_pad_scan_out1     sg13g2_IOPadOut30mA
37    South  scan_out[2]   u_pad_scan_out2     sg13g2_IOPadOut30mA
38    South  scan_out[3]   u_pad_scan_out3     sg13g2_IOPadOut30mA
39    South  IOVDD         u_pad_iovdd_s0      sg13g2_IOPadIOVdd
40    South  unused
41    East   unused
42    East   IOVSS         u_pad_iovss_e0      sg13g2_IOPadIOVss
43    East   VSS           u_pad_vss_e0        sg13g2_IOPadVss
44    East   VDD           u_pad_vdd_e0        sg13g2_IOPadVdd
45    East   PHY2_AVSS     u_pad_phy2_avss0    sg13g2_IOPadAnalog
46    East   phy2_tx0p     u_pad_phy2_tx0p     sg13g2_IOPadAnalog
47    East   phy2_tx0n     u_pad_phy2_tx0n     sg13g2_IOPadAnalog
48    East   PHY2_AVDD     u_pad_phy2_avdd0    sg13g2_IOPadAnalog
49    East   phy2_rx0p     u_pad_phy2_rx0p     sg13g2_IOPadAnalog
50    East   phy2_rx0n     u_pad_phy2_rx0n     sg13g2_IOPadAnalog
51    East   phy2_refclk   u_pad_phy2_refclk   sg13g2_IOPadIn
52    East   phy2_rx1p     u_pad_phy2_rx1p     sg13g2_IOPadAnalog
53    East   phy2_rx1n     u_pad_phy2_rx1n     sg13g2_IOPadAnalog
54    East   PHY2_AVDD     u_pad_phy2_avdd1    sg13g2_IOPadAnalog
55    East   phy2_tx1p     u_pad_phy2_tx1p     sg13g2_IOPadAnalog
56    East   phy2_tx1n     u_pad_phy2_tx1n     sg13g2_IOPadAnalog
57    East   PHY2_AVSS     u_pad_phy2_avss1    sg13g2_IOPadAnalog
58    East   VSS           u_pad_vss_e1        sg13g2_IOPadVss
59    East   VDD           u_pad_vdd_e1        sg13g2_IOPadVdd
60    East   IOVDD         u_pad_iovdd_e0      sg13g2_IOPadIOVdd
61    North  unused
62    North  VDD           u_pad_vdd_n0        sg13g2_IOPadVdd
63    North  VSS           u_pad_vss_n0        sg13g2_IOPadVss
64    North  unused
65    North  sts[4]        u_pad_sts4          sg13g2_IOPadOut30mA
66    North  sts[3]        u_pad_sts3          sg13g2_IOPadOut30mA
67    North  sts[2]        u_pad_sts2          sg13g2_IOPadOut30mA
68    North  IOVDD         u_pad_iovdd_n0      sg13g2_IOPadIOVdd
69    North  VDD           u_pad_vdd_n1        sg13g2_IOPadVdd
70    North  VSS           u_pad_vss_n1        sg13g2_IOPadVss
71    North  IOVSS         u_pad_iovss_n0      sg13g2_IOPadIOVss
72    North  sts[1]        u_pad_sts1          sg13g2_IOPadOut30mA
73    North  sts[0]        u_pad_sts0          sg13g2_IOPadOut30mA
74    North  rst_n         u_pad_rst_n         sg13g2_IOPadIn
75    North  unused
76    North  unused
77    North  VDD           u_pad_vdd_n2        sg13g2_IOPadVdd
78    North  VSS           u_pad_vss_n2        sg13g2_IOPadVss
79    North  unused
80    North  unused
====  =====  ============  ==================  ====================

Each side thus carries 19, 19, 19 and 14 pads, with 9 leads unused.

Each serial lane joins its pad's pad pin straight to the PHY lane pin, with no
series resistor, at the inner Metal3 port of the pad pin. The PHY's lane pins
(Metal5) face the pads, and the 40 um between the pad cells and the core edge
hold the core ring on the top metals and, beside the rows, its rail via
stacks. The physical flow draws each lane there: Metal5 from the PHY pin to a
column of its own, Metal4 along the column and Metal3 into the pad pin, 1 um
wide, with up to 427 um of length on the longest lane (run record r10). The
drawn shapes are kept as special wires while the routers run and become the
lane nets' routed wiring afterwards, so that extraction and the checks see
them.

13. Power
=========

The core supply is 1.2 V, 1.08 V at the slow corner. The core grid has Metal1
followpins, 4 um TopMetal1 and TopMetal2 straps at a 75.6 um pitch and a 10 um
core ring on both top metals at 5 um spacing, fed from 8 core supply pairs
around the ring. Metal5 stripes over each SRAM reach its Metal4 supply pins, and
the PHY's digital vdd and vss (TopMetal1) join the core straps. TopMetal2 lines
wider than 5 um keep 5 um from a neighbour that runs beside them for more than
50 um, in the ring and straps too. The specification's static IR-drop limit on
the core rails is 3% (36 mV), and the chip is one level, so the whole budget
belongs to it.

Each PHY's analog 1.2 V supply (avdd, avss) draws 30 mA and has two pad pairs
of its own. It never joins the core grid. It is fed from its pads to the PHY's
TopMetal2 pins on the pad-facing edge by TopMetal2 straps that cross the core
ring's other layer without a via. The specification's limit is 2% (24 mV) from
pad to macro pin. With 15 mA in each of two straps, TopMetal2 at 0.0145 ohm per
square and a run of up to 450 um, a 10 um strap drops 9.8 mV, and the kit's
16 mA/um average DC density needs only 1 um of width. Fill stays out of the PHY
areas.

14. Model checking
==================

The forwarding rules and the table pipeline are model-checked in Murphi
(rumur) by ``make model``. The runs, their state counts and traces are recorded
in the run record "Model runs of the forwarding protocol". The message model
checks, for one or two keys in one set, both copies on both ports of a ring,
first copies and standby crossings, FCS failures, returning inserted copies,
far egress refusal and refused inserts, that a frame enters each far port at
most once, that no returning copy of a crossed frame and no copy back from a
lap is passed again, that a good frame reaches the far ring unless every far
egress refused it, and that only the owner ends or cancels an entry. The
pipeline model checks that CMP always sees what an atomic table would hold,
that every request is served, that no end or cancel misses its entry, and that
no expired entry revives through the age wrap at the minimum tick.

The models led to these rules, which are part of sections 2 and 3.

* A standby is bound to its first copy when it arrives at the egress
  (section 2.5). Resolving it later against the last first copy on its x_ref
  lets a reused way hold or free it, and the port then never sends the frame.
* A first copy counts as admitted at an egress only with adm_ok and ins_ok.
  Otherwise a copy dropped for a refused insert frees a standby whose own
  insert succeeded.
* The x_ref record of an egress is overwritten by every first copy that starts
  on it, admitted or refused.
* An expired way never hits.
* A frame passed without a way leaves no entry and is not removed by the chip
  after a lap. Its source removes it.
* Two ticks must cover a loaded scrub pass plus the pipeline delay, and a tick
  must outlast a frame (section 6).

The models leave out timing between frames, corrupt returning copies, a second
QuadBox on the same rings, buffer blocks and the stale drop, which the
testbench covers instead.

15. Results not yet measured
============================

Cell counts, utilization, timing at the corners, clock insertion and skew, IR
drop on the core and analog rails, and the bench figures are measured by the
flow, the sign-off and the testbench and are not part of this document. The
area in section 11.1 after the first synthesis is the only measured input used
here. The analog strap figures in section 13 are estimates; the drawn straps
are measured by the project's analog check on each final layout (run records
r09 to r11: 4.45 mV on avdd and 9.56 mV on avss).
