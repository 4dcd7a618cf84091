.. =============================================================================
.. interface.rst    Joliet-CIX ports, streams and registers
.. =============================================================================

======================
Joliet-CIX Interface
======================

Joliet-CIX takes one descriptor per committed packet on clk_line, answers each
with the storage offset of the flow's previous packet, and streams sealed index
pages and evicted flow heads to the storage DMA on clk_core. An AHB-Lite slave
on hclk holds the configuration and the counters. The function behind the
ports, the pipeline and the reset structure are given in the Joliet-CIX
Specification. The port behaviour below applies in functional mode
(test_mode low).


1 Ports
=======

The block has one parameter, ``INSERT_WINDOW`` (default 12, legal 6 to 12). It
changes throughput under bank conflicts, and the BANK_STALLS count, and
nothing else seen at the ports.

The top level ``joliet_cix`` has the ports listed below.

=====================  ====  =====  ========  ==========================================
Port                   Dir   Width  Clock     Description
=====================  ====  =====  ========  ==========================================
clk_core               in    1                core clock, 1.12 ns
clk_line               in    1                line clock, 1.28 ns
hclk                   in    1                AHB clock, 4.0 ns
tclk                   in    1                test clock, 10 ns
rst_core_n             in    1      async     core reset, active low
rst_line_n             in    1      async     line reset, active low
hresetn                in    1      hclk      AHB reset, active low, released on hclk
desc_valid             in    1      clk_line  descriptor valid
desc_data              in    128    clk_line  descriptor word
desc_ready             out   1      clk_line  descriptor ready
resp_valid             out   1      clk_line  response valid
resp_data              out   48     clk_line  response word
resp_ready             in    1      clk_line  response ready
m_axis_tvalid          out   1      clk_core  egress valid
m_axis_tready          in    1      clk_core  egress ready
m_axis_tdata           out   256    clk_core  egress data
m_axis_tkeep           out   32     clk_core  egress byte qualifier
m_axis_tlast           out   1      clk_core  last beat of a packet
m_axis_tdest           out   2      clk_core  egress destination
hsel                   in    1      hclk      AHB slave select
haddr                  in    12     hclk      AHB byte address
htrans                 in    2      hclk      AHB transfer type
hwrite                 in    1      hclk      AHB write
hsize                  in    3      hclk      AHB transfer size
hwdata                 in    32     hclk      AHB write data
hready                 in    1      hclk      AHB bus ready
hreadyout              out   1      hclk      AHB slave ready
hresp                  out   1      hclk      AHB response, 1 is ERROR
hrdata                 out   32     hclk      AHB read data
test_mode              in    1      tclk      test mode select
scan_en                in    1      tclk      scan shift enable
scan_in                in    16     tclk      scan chain inputs
scan_out               out   16     tclk      scan chain outputs
test_occ_core          in    1      tclk      capture on clk_core
test_occ_line          in    1      tclk      capture on clk_line
test_occ_double        in    1      tclk      two capture pulses instead of one
=====================  ====  =====  ========  ==========================================

All outputs of the descriptor, response and egress interfaces are driven by
flops, and their inputs go only into flops. The four clocks
are asynchronous to each other. Each clock may run at or below its rated
frequency, in any ratio to the others. The wait-state ranges of 5.3 hold at
the rated periods.


2 Descriptor Stream
===================

2.1 Handshake
-------------

A descriptor is accepted at a rising edge of clk_line at which desc_valid and
desc_ready are both high. desc_ready does not depend on desc_valid in the same
cycle. The block does not require the source to hold desc_valid or desc_data
stable while desc_ready is low. Each cycle with both signals high is one
transfer. Descriptors are inserted in the order in which they are accepted.

desc_ready is low in each of these cases:

* while the line logic or the core logic is in reset (section 6),
* after a core reset until the flow table has been cleared,
* while 64 accepted descriptors wait to be read, in the FIFO and the input
  slice together.

desc_ready rises at most 260 clk_core and 4 clk_line cycles after rst_core_n
rises, and at most 6 clk_line cycles after rst_line_n rises, when no other
reset holds it low.

The FIFO fills when the core stops reading it, which happens under response
back-pressure, under egress back-pressure, at a segment end (section 7.8) and
under single-bank traffic above one descriptor per two core cycles.

2.2 Descriptor Word
-------------------

The descriptor word has the fields below.

======  ==========  =====  ===============================================
Bits    Field       Width  Meaning
======  ==========  =====  ===============================================
127:72  timestamp   56     capture time, written to the leaf entry only
71:32   offset      40     storage offset of the packet
31:0    digest      32     flow digest, hashed into bank, set and tag
======  ==========  =====  ===============================================

The block does not check the order of timestamps or offsets. The leaf entry
is the descriptor word unchanged.


3 Response Stream
=================

3.1 Handshake
-------------

A response is taken at a rising edge of clk_line at which resp_valid and
resp_ready are both high. Once resp_valid is high, resp_valid and resp_data
stay unchanged until the response is taken. resp_ready may be low for any
number of cycles. The response FIFO holds 16 words, and when it has no room
for another insert the core stops reading descriptors.

Each accepted descriptor gets one response, in acceptance order,
except descriptors discarded by a reset (section 6). In an idle block the
response to a lone descriptor is presented within 6 clk_line and 10 clk_core
cycles of its acceptance.

3.2 Response Word
-----------------

The response word has the fields below.

======  ===========  =====  ==================================================
Bits    Field        Width  Meaning
======  ===========  =====  ==================================================
47:42   sequence     6      response count since the last reset, modulo 64
41      evicted      1      a valid head was replaced and sent as a record
40      found        1      the flow was in the table
39:0    predecessor  40     offset of the flow's previous packet, 0 if not found
======  ===========  =====  ==================================================

found and evicted are not set together. The values of found, evicted and
predecessor follow the bucket rules of the Joliet-CIX Specification, section
1.3. The sequence field of the first response presented after a reset of
either clk_core or clk_line logic is 0, and each later response adds one,
modulo 64. A response that a reset removes is not counted.


4 Egress Stream
===============

4.1 Handshake
-------------

The egress port follows the AXI4-Stream rules. A beat is taken at a rising
edge of clk_core at which m_axis_tvalid and m_axis_tready are both high. Once
m_axis_tvalid is high, it stays high and m_axis_tdata, m_axis_tkeep,
m_axis_tlast and m_axis_tdest stay unchanged until the beat is taken, except
when a core reset ends the stream (section 6.2). m_axis_tready may be low for
any number of cycles.

While m_axis_tvalid is low, m_axis_tdest and m_axis_tlast keep the values of
the last beat taken, and are 0 from a core reset until the first beat, so
that they do not toggle between packets. m_axis_tdata is not defined while
m_axis_tvalid is low.

4.2 Destinations
----------------

Each value of m_axis_tdest carries one kind of data, as listed below. Beats
of different destinations are interleaved beat by beat, and each destination
forms its own sequence of packets.

=====  ==================  ==========================  ===================
tdest  Content             Packet                      Entries per beat
=====  ==================  ==========================  ===================
0      leaf entries        one leaf page               2
1      level-1 entries     one level-1 page            2
2      level-2 entries     one level-2 page            2
3      eviction records    all records of one segment  2
=====  ==================  ==========================  ===================

4.3 Beat Layout
---------------

Entries and records are 128 bits wide, and a beat carries two of them. The
beat layout is the same for all destinations.

===============  ==================================================
Bits             Content
===============  ==================================================
255:128          entry 2k+1 of the packet (the later entry)
127:0            entry 2k of the packet (the earlier entry)
===============  ==================================================

Beat k of a page packet holds entries 2k and 2k+1 of the page. Beat k of an
eviction packet holds records 2k and 2k+1 of the segment in the order in
which they were issued. The entry and record formats are given in the
Joliet-CIX Specification, sections 1.5 to 1.7.

4.4 TKEEP and TLAST
-------------------

m_axis_tkeep has two values. A full beat has tkeep 32'hFFFF_FFFF. A half beat
carries one entry in tdata[127:0], has tkeep 32'h0000_FFFF and drives
tdata[255:128] to zero. A half beat occurs only as the last beat of a packet
with an odd number of entries or records.

m_axis_tlast is set on the last beat of each packet, as listed below.

=====  =================================================================
tdest  Beat with TLAST
=====  =================================================================
0      last written beat of a leaf page (beat 255 of a full page)
1      last written beat of a level-1 page (beat 127 of a full page)
2      last written beat of the level-2 page, which is the last beat of
       its segment
3      last eviction beat of a segment
=====  =================================================================

A packet contains only the entries written into its page. A page with no
entry is not sent, and no packet is empty. A segment without any eviction
record sends no tdest 3 packet. A segment without any leaf entry sends no
page packet.

4.5 Order
---------

Within one destination the order of beats is fixed. Leaf pages leave in page
order, level-1 pages in page order, and eviction records in the order in which
they were issued (insert order, then the flush records of the segment end).

Across destinations the interleaving is free, with two exceptions:

* all beats of a segment leave before any beat of the next segment,
* the last beat of the level-2 packet is the last beat of its segment.

The DMA therefore assigns a beat to a segment by counting level-2 TLASTs, or
by the segment field of each eviction record. In a segment without leaf
entries the last beat of the segment is the TLAST beat on tdest 3.


5 Registers
===========

5.1 Register Map
----------------

The registers are 32-bit words at the byte addresses below. Bits not listed
read 0 and ignore writes.

=======  =============  ======  ============  ==========================================
Address  Name           Access  Reset         Description
=======  =============  ======  ============  ==========================================
0x000    ID             RO      0x43495801    block identifier
0x004    CONTROL        WO      0x00000000    segment commands, reads 0
0x008    SEGMENT_PAGES  RW      0x0000FFFF    segment length minus one, in leaf pages
0x00C    SEED           RW      0x00000000    hash seed for the next segment
0x010    STATUS         RO      see 5.2       reset, seed and transfer state
0x020    DESCRIPTORS    RO      0x00000000    inserts completed
0x024    HITS           RO      0x00000000    responses with found set
0x028    EVICTIONS      RO      0x00000000    eviction records, flush records included
0x02C    BANK_STALLS    RO      0x00000000    cycles the FIFO read waited for the window
0x030    LEAF_PAGES     RO      0x00000000    leaf pages sealed
0x034    SEGMENTS       RO      0x00000000    segments ended
=======  =============  ======  ============  ==========================================

All other addresses in 0x000 to 0xFFF are unmapped. An unmapped address reads 0
and ignores writes, with an OKAY response.

5.2 Register Fields
-------------------

CONTROL, SEGMENT_PAGES, SEED and STATUS have the fields below.

=============  ======  ============  =============================================
Register       Bits    Field         Meaning
=============  ======  ============  =============================================
CONTROL        0       ROLLOVER      write 1 to end the open segment
SEGMENT_PAGES  15:0    PAGES_M1      segment length N minus one (N = 1 to 65,536)
SEED           31:0    SEED          seed taken at the next segment end
STATUS         0       CORE_RESET    core logic is in reset
STATUS         1       SEED_PENDING  a written seed has not been applied yet
STATUS         2       CONFIG_BUSY   a configuration transfer to the core is open
=============  ======  ============  =============================================

STATUS reads 0x00000000 after hresetn when the core is out of reset and no seed
is pending in the core. CORE_RESET is set while the hclk copy of the core reset
is asserted. It does not cover the table clear that follows the reset.
SEED_PENDING is set from the end of a SEED write until the segment end that
applies the seed has been seen on hclk, and also while a seed delivered to the
core before an hresetn is still pending there. CONFIG_BUSY is set from the end of a
write to CONTROL (with ROLLOVER set), SEGMENT_PAGES or SEED until the core's
acknowledge has reached hclk.

5.3 Transfers
-------------

The slave takes a transfer at a rising edge of hclk at which hsel, hready and
htrans[1] are high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait
OKAY response. Only word transfers are legal, with hsize 3'b010 and
haddr[1:0] at zero. Any other size or alignment gets an ERROR response and
has no effect.

Each kind of transfer gets the response listed below. A wait state is a data
phase cycle with hreadyout low and hresp low.

=================================================  ===========  =============
Transfer                                           Wait states  Response
=================================================  ===========  =============
read of ID, CONTROL, SEGMENT_PAGES, SEED, STATUS   0            OKAY
read of a counter, core out of reset               1 to 8       OKAY
read of a counter, core in reset                   none         ERROR
write of SEGMENT_PAGES, SEED or CONTROL            0 to 8       OKAY
write of SEGMENT_PAGES, SEED or CONTROL, core in   none         ERROR
reset
write of ID, STATUS or a counter                   0            OKAY, ignored
read or write of an unmapped address               0            OKAY
size other than word, or haddr[1:0] not zero       none         ERROR
=================================================  ===========  =============

An ERROR response takes two cycles. In the first, hreadyout is low and hresp
is high. In the second, hreadyout and hresp are both high. hrdata is defined
only in the last cycle of an OKAY read.

A configuration write (SEGMENT_PAGES, SEED, or CONTROL with ROLLOVER set)
takes wait states only while an earlier configuration transfer is still
open. A counter read or a configuration write that is in its wait states when
the core enters reset ends with an ERROR response. A write to CONTROL with
ROLLOVER clear has no effect. A read of SEGMENT_PAGES or SEED returns the
value last written on the AHB side, or the reset value after a reset that
clears it.

5.4 Counters
------------

The six counters live in the clk_core domain. Each is 32 bits wide, wraps from
0xFFFFFFFF to 0, and is cleared only by a core reset. A read returns the value
that the counter held at one clk_core cycle inside the read's data phase. A
counter value is not torn. An event in that same cycle is either wholly in the
value or wholly out of it.

The events counted are listed below.

=============  ==================================================================
Counter        Counts one for
=============  ==================================================================
DESCRIPTORS    each insert that reaches the merge stage, including inserts whose
               response a line reset removes
HITS           each of those inserts with found set
EVICTIONS      each eviction record, flush records included
BANK_STALLS    each clk_core cycle in which the FIFO read waits only for a free
               window entry
LEAF_PAGES     each leaf page sealed
SEGMENTS       each segment end, counted when reads resume after it
=============  ==================================================================

BANK_STALLS depends on timing and is not predicted by the reference model.

5.5 Configuration
-----------------

A write to SEGMENT_PAGES, SEED or CONTROL is carried to the core by a
handshake. The configuration in use is the core's copy. A configuration write
reaches the core within 5 clk_core cycles after its data phase ends. Each
transfer carries only the register that was written, so the core's copy of
the other one is unchanged.

SEGMENT_PAGES is compared with the page count at each leaf seal. A full page
seals once the other leaf page has drained. A segment
ends at the seal of the first leaf page whose number in the segment, counted
from 1, is at least SEGMENT_PAGES plus one. While the open page is the last of
its segment, no insert is started for the next page, so a segment ended by its
page count holds exactly N x 512 leaf entries and the next descriptor starts
the next segment. This holds when SEGMENT_PAGES is not written during the
segment. A write that makes the open page the last one ends the segment at its
seal, and the inserts already started for the following page then form one
more partial page of the same segment.

A SEED write is applied at the next segment end. That segment end flushes the
table, even when the value equals the seed in use. Several SEED writes before
one segment end apply only the last value, with one flush.

A ROLLOVER command ends the segment that is open when the command reaches the
core, even when that segment has no entry. The command is dropped when a
segment end is already in progress.


6 Resets and Traffic
====================

6.1 Reset Entry at the Ports
----------------------------

Each reset, its minimum length and the logic that it clears are given in the
Joliet-CIX Specification, section 5. At the ports a reset takes effect as
follows. rst_core_n and rst_line_n are asserted asynchronously. A handshake
output (desc_ready, resp_valid, m_axis_tvalid) is sampled low at the second
rising edge of its own clock after the reset input falls, at the latest, so
only the first edge can still complete a transfer. It stays low while the
logic behind it is in reset. A descriptor accepted at the first of
those edges is discarded together with the logic behind it. The block keeps
no transfer that a port accepts while that logic is in reset. A response or
egress beat taken at that edge was valid before the reset, and the writer and
the DMA drop it under the rules of 6.4.

6.2 Each Reset Alone
--------------------

The outcome at the ports of each reset during traffic is listed below.

=============  ==================================================================
Reset          Outcome at the ports
=============  ==================================================================
rst_core_n     desc_ready and resp_valid fall and stay low until the core reset
               has ended and the table clear has finished. Each descriptor that
               was accepted and not answered is discarded, and no response for
               it is presented. m_axis_tvalid falls, and an open egress packet
               ends without TLAST. Counters, SEED and SEGMENT_PAGES return to
               their reset values. Counter reads and configuration writes get
               ERROR while CORE_RESET is set.
rst_line_n     desc_ready and resp_valid fall and stay low until the line reset
               has ended. Once resp_valid has fallen, no response is presented
               for a descriptor accepted before the reset. The core keeps its
               table, pages and counters, and the egress port runs on. Of the
               descriptors that were accepted and not answered, a leading part
               in acceptance order has been inserted (table update, leaf entry
               and any eviction record) and the rest are discarded. The sequence
               field restarts at 0.
hresetn        The AHB slave returns to its reset state with hreadyout high.
               SEED and SEGMENT_PAGES read their reset values, while the core
               keeps the configuration in use and a seed already delivered to it
               stays pending (STATUS shows it). A configuration transfer open when
               hresetn falls is either delivered or lost. The descriptor,
               response and egress ports run on.
all together   The block returns to its power-up state. The release order is
               free, and desc_ready rises once all resets have ended and the
               table clear has finished.
=============  ==================================================================

6.3 First Access After a Reset
------------------------------

The first access after each reset behaves as listed below.

=============  ==================================================================
Reset          First access
=============  ==================================================================
hresetn        A transfer whose address phase is at the first rising edge of hclk
               with hresetn high is taken and answered by the rules of 5.3.
rst_core_n     The first descriptor accepted after desc_ready rises is the first
               insert of segment 0 with seed 0, into an empty table. Its response
               has sequence 0. A counter read after CORE_RESET clears returns 0
               until the counter's first event. A counter read within three hclk
               cycles after rst_core_n rises may get either ERROR or OKAY.
rst_line_n     The first descriptor accepted after desc_ready rises gets the
               response with sequence 0. The core state is unchanged, and it
               can hit a flow inserted before the reset.
=============  ==================================================================

6.4 Writer Rule
---------------

The writer must drop all packet headers that it holds when rst_core_n
asserts. It must treat the descriptors accepted from then until desc_ready
rises again as discarded, and ignore the responses taken in that time. A line
reset is expected to reset the front end and the writer as well, which drops
their held headers. The DMA is reset with rst_core_n and drops the
open packet of each destination.


7 Requests That Meet
====================

This section gives the outcome wherever two requests meet on one address or
resource. The function is defined in insert order, as if each insert read the
table after the previous insert had written it. The pipeline keeps that
definition in all the cases below.

7.1 Same Bucket
---------------

Two inserts to the same bank and set give the result of insert order at any
distance between them, from 1 (back to back) upwards. No distance causes a
stall. This holds for the same flow (a hit on the head just written) and for
different flows sharing the bucket (way choice and recent bits as in insert
order).

7.2 Bank Conflicts
------------------

Inserts that use one bank give the result of insert order. Each bank macro is
single-port, and an insert's write-back waits while reads use the bank. Traffic
to one bank runs at one insert per two core cycles, and BANK_STALLS counts the
cycles lost. Traffic spread over the four banks runs at one insert per cycle.

7.3 Roll-over and Pages
-----------------------

A roll-over or a page-count end that meets a leaf page still draining does not
reorder the leaf stream. The open page is sealed only after the other leaf page
has drained, and its packet follows. A ROLLOVER command that meets a segment end
already in progress has no effect, and one that arrives after it ends the new
segment, even when that segment is empty. When the command and a page-count end
meet, either outcome is allowed.

7.4 Seed Change
---------------

The flush at a seed change starts only after all inserts in flight have
landed. No write-back from the closing segment can then reach a flushed set,
and no insert of the next segment sees an entry hashed with the old seed. The
inserts of the closing segment use the old seed, and those of the next segment
use the new seed on an empty table. A SEED write that reaches the core while
a segment end is in progress is applied at that end or at the next one, and
either outcome is allowed. In both cases the seed changes only at a segment end
that has flushed the table.

7.5 Counter Read During Update
------------------------------

A counter read that meets an increment returns the value before or after it,
not a mix (5.4). A counter read that meets the start of a core reset returns
either the value or an ERROR.

7.6 Configuration Transfers
---------------------------

Configuration writes reach the core in the order of their AHB transfers. A
write that meets an open transfer waits (5.3) and is not lost. A read of
SEGMENT_PAGES or SEED right after a write returns the new value, whether or not
the core has taken it yet.

7.7 Resets Against Traffic
--------------------------

A reset asserted at any phase of a transfer between clocks has the outcome of
6.2, with the port rule of 6.1. The outcome of a descriptor on the boundary is
as follows. A descriptor accepted at the first clk_line edge after rst_line_n
or rst_core_n falls is discarded. After a line reset no stale response is
presented, because responses of inserts still in flight are dropped inside the
core while the core copy of the line reset is held. Resets at their minimum
length have the same outcome as longer ones.

7.8 Descriptor Gap at a Segment End
-----------------------------------

At a segment end the core stops reading the descriptor FIFO. It resumes when
the last beat of the closing segment has left the egress port. desc_ready stays
high while the FIFO and the input slice have room and falls when they are full.
With a full line-rate input the FIFO fills about 73 core cycles after the stop,
because 64 entries arrive at 0.875 descriptors per core cycle.

The stop, counted in clk_core cycles from the segment-end event (the seal of
the last leaf page by count, or the arrival of the roll-over command), must not
exceed the sum below.

=============================================  ====================================================================
Part                                           Cycles
=============================================  ====================================================================
inserts in flight landing                      INSERT_WINDOW + 8
beats of the segment still to send             one per beat
flush set reads and clears (seed change only)  256, and half a cycle for each set that holds an odd number of heads
segment control overhead                       64
egress back-pressure                           one per cycle with m_axis_tready low
=============================================  ====================================================================

The beats still to send are at most 256 for the other leaf page, 256 for the
open leaf page, 128 for the last level-1 page, 128 for the level-2 page, the
records in the eviction queue, and 1,024 for a flush of a full table.
