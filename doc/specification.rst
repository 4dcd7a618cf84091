.. =============================================================================
.. specification.rst    Joliet-CIX block specification
.. =============================================================================

==========================
Joliet-CIX Specification
==========================

Joliet-CIX is the capture index builder of a 400GbE packet recorder. One
instance serves one port. For each packet that the storage writer commits, it
links the packet to the previous packet of its flow and appends the packet to
a time-ordered tree of leaf and interior pages, which it streams to the storage
DMA together with the flow heads that fall out of its table. The block is
implemented flat in ASAP7 at SS, 0.63 V and 100 C, with clk_core at 1.12 ns,
about 50,000 placed cells and 12 SRAM macros. Ports, stream formats and
registers are given in the Joliet-CIX Interface.


1 Function
==========

1.1 Data Flow
-------------

A descriptor enters on clk_line, crosses into clk_core through the descriptor
FIFO and is read by the bucket engine. The engine hashes the flow digest into
a bank, a set and a tag, reads the set's bucket, and merges the new packet into
it. From that merge come three results: the response to the writer, a leaf
entry for the index builder, and at times an eviction record for the egress
packer. The builder fills leaf pages, seals them, and promotes the first key of
each sealed page into two interior levels. The egress packer sends sealed pages
and eviction records to the DMA. The index is cut into segments, each a
complete tree with its own level-2 page.

The units are listed below in data-flow order.

==================  ====================  ==========  ==========================================
Unit                Module                Domain      Function
==================  ====================  ==========  ==========================================
Descriptor ingress  cix_ingress           line        input slice, FIFO write side
Descriptor FIFO     cix_desc_fifo         line/core   64 x 128 bits in two regfile macros
Bucket engine       cix_bucket_engine     core        hash, insert window, merge, write-back
Hash                cix_hash              core        keyed Feistel mix of the digest
Index builder       cix_index_builder     core        leaf entries, seals, promotion
Segment control     cix_segment_control   core        segment ends, seed switch, flush
Egress packer       cix_egress_packer     core        beat interleave onto AXI4-Stream
Response FIFO       cix_response_fifo     core/line   16 x 48 bits in flops, output slice
Registers           cix_ahb_regs          hclk        AHB-Lite slave, configuration
Counters            cix_counters          core        counters, configuration handshakes
Clocking            cix_occ,              each        OCCs, hclk test mux, reset synchronizers
                    cix_clock_mux,
                    cix_reset_sync
==================  ====================  ==========  ==========================================

1.2 Hash
--------

The 32-bit digest is mixed with the 32-bit seed by three Feistel rounds on
16-bit halves. The round function ANDs two rotated copies of the keyed half,
so the mix is nonlinear and the sets of digests that share a bucket change
with the seed. A linear mix would keep the same collision sets under every
seed. Each round is invertible, so for a fixed seed the hash value identifies
the digest, and bank, set and tag together identify the flow.

The round keys are taken from the seed as below, with rotl16 a left rotation
of a 16-bit value.

=====  ==========================
Round  Key
=====  ==========================
0      k0 = seed[15:0]
1      k1 = seed[31:16]
2      k2 = seed[15:0] ^ seed[31:16]
=====  ==========================

With L0 = digest[31:16] and R0 = digest[15:0], each round i computes:

.. code-block:: text

   x       = R[i] ^ k[i]
   F       = (rotl16(x, 1) & rotl16(x, 8)) ^ rotl16(x, 2)
   L[i+1]  = R[i]
   R[i+1]  = L[i] ^ F

The hash is h = {L3, R3}. The fields are bank = h[1:0], set = h[9:2] and
tag = h[31:10] (22 bits). For example, digest 0x12345678 gives h = 0x5D6F3C64
(bank 0, set 25, tag 0x175BCF) under seed 0, and h = 0x471EF013 (bank 3,
set 4, tag 0x11C7BC) under seed 0xDEADBEEF.

1.3 Bucket Table and Insert
---------------------------

The flow table holds 2,048 flow heads as 4 banks of 256 buckets. A bucket is
one 128-bit word holding two ways, and each way is one flow head.

=======  ==========  =====  ==============================================
Bits     Field       Width  Meaning
=======  ==========  =====  ==============================================
127:64   way1        64     second way, same layout as way0
63       valid       1      the way holds a flow head
62       recent      1      the way was hit or filled by the bucket's
                            last update
61:40    tag         22     tag of the flow
39:0     offset      40     storage offset of the flow's last packet
=======  ==========  =====  ==============================================

Each insert reads the bucket at (bank, set), compares the tag with both ways,
and writes the bucket back. The rules are listed below, tried in order. A
newly written way is {valid 1, recent 1, tag, offset}.

=================================  ================================  =========================
Case                               Bucket update                     Result
=================================  ================================  =========================
hit: a valid way has the tag       that way takes the new offset,    found 1, predecessor =
(way 0 tried first)                recent 1 on it, 0 on the other    the way's old offset
miss, a way is invalid             fill the invalid way (way 0       found 0, predecessor 0
                                   first), recent 0 on the other
miss, both ways valid              replace the way with recent 0     found 0, predecessor 0,
                                   (way 0 if both are equal),        evicted 1, one eviction
                                   recent 0 on the other             record of the old head
=================================  ================================  =========================

The table is kept from one segment to the next, since storage offsets are
global. It is cleared only after a core reset and flushed only at a seed
change.

1.4 Responses and Leaf Entries
------------------------------

Each insert issues one response {sequence, evicted, found, predecessor} and
one leaf entry. The response word and the rule of its sequence field are given
in the Joliet-CIX Interface, section 3.2. The leaf entry is the descriptor word
as accepted, {timestamp[55:0], offset[39:0], digest[31:0]}.

1.5 Eviction Records
--------------------

An eviction record carries a flow head that leaves the table, either replaced
by an insert or sent by a flush. Its fields are listed below.

=======  ========  =====  =========================================================
Bits     Field     Width  Meaning
=======  ========  =====  =========================================================
127:121  reserved  7      zero
120      flush     1      1 for a record of a seed-change flush
119:104  segment   16     low 16 bits of the number of the segment that issued it
103:72   seed      32     seed under which the head was hashed
71:64    set       8      set of the bucket
63:62    bank      2      bank of the bucket
61:40    tag       22     tag of the head
39:0     offset    40     storage offset of the flow's last packet
=======  ========  =====  =========================================================

Since the hash is invertible, bank, set, tag and seed give back the digest.
Records of inserts are issued in insert order. The segment number is 0 after a
core reset and adds one at each segment end.

1.6 Leaf Pages
--------------

A leaf page holds 512 entries (8 KB) in two macros. Entry 2k of a page is
written to the first macro (X0) at address k and entry 2k+1 to the second (X1)
at address k, so beat k of the page is {X1[k], X0[k]}. There are two leaf pages
(A and B). Entries fill one page while the other drains.

A full page seals once its 512th entry has been written and the other leaf
page has drained. At a segment end a page seals when it holds at least one
entry. A sealed page drains its written entries only, beat by beat, and ends
with a half beat when it holds an odd number of entries. A page takes new
entries only after its previous contents have drained, so no entry is
overwritten before it has left. Leaf pages are numbered from 0 within each
segment.

1.7 Interior Levels
-------------------

Each sealed leaf page is promoted into level 1, and each sealed level-1 page
into level 2. An interior entry describes one child page by its first key,
its number in the segment and its count of written entries. Its fields are
listed below.

=======  ===============  =====  ===================================================
Bits     Field            Width  Meaning
=======  ===============  =====  ===================================================
127:72   first_timestamp  56     timestamp of the child's entry 0
71:32    first_offset     40     offset of the child's entry 0
31:16    child_page       16     child's page number in the segment
15:0     child_entries    16     child's written entries (1 to 512)
=======  ===============  =====  ===================================================

A level-1 entry describes a leaf page, and a level-2 entry describes a level-1
page. Each level has one macro, which holds one page of 256 entries (4 KB).
Entry j of a page is at address j, and beat k of the page is entries 2k and
2k+1.

A level-1 page seals when its 256th entry is written, or at a segment end. A
level-2 page seals only at a segment end. One level-2 page therefore covers
at most 256 level-1 pages, or 65,536 leaf pages, and this is the upper limit
of SEGMENT_PAGES. An interior page drains after it seals. Since each level
has only one page, a promotion whose address the draining page has not yet
read waits, and the FIFO read waits behind it.

1.8 Segments
------------

A segment is one complete tree. It ends when its N-th leaf page seals, where
N is SEGMENT_PAGES plus one, or when a ROLLOVER command arrives. The rules for
taking both settings are given in the Joliet-CIX Interface, section 5.5. A
segment ended by page count holds exactly N x 512 leaf entries when
SEGMENT_PAGES is not written during it, because no insert is started for the
next page while the open page is the last of the segment.

At a segment end the steps below run in order.

#. FIFO reads stop.
#. Inserts in flight land, until the insert window is empty.
#. The open leaf page seals, if it holds an entry, once the other leaf page
   has drained.
#. If a new seed is pending, the table is flushed (section 1.9).
#. An eviction record left without a partner goes out as a half beat.
#. The level-1 page seals and is promoted, then the level-2 page seals,
   each only if it holds an entry.
#. The segment control waits until all beats of the segment have left.
#. The pending seed becomes the seed in use, the segment number adds one,
   and FIFO reads resume.

All beats of a segment therefore leave before any beat of the next. The
level-2 TLAST is the last beat of a segment that holds any leaf entry. A
segment end with no entry at all (an empty segment) seals no page, but still
flushes a pending seed and counts in SEGMENTS.

1.9 Seed Change and Flush
-------------------------

A new seed is taken at a segment end, because a bucket hashed with one seed
cannot be found with another. The flush sends each valid head of the table as
an eviction record with flush set, the old seed and the number of the closing
segment. It visits set 0 to 255. For each set it takes bank 0 to 3, and in
each bucket way 0 before way 1. A full table gives 2,048 flush records. They
follow the insert records of the segment on tdest 3, in the same packet.

The four banks of a set are read in one cycle, and the set's heads go to the
eviction queue two a cycle. The set is read again while heads remain, because
a macro's output holds for one cycle only. A set that held a head is then
cleared in all four banks in one cycle, as in the table clear, and an empty
set is not written. The flush of an empty table thus takes 256 cycles, and
that of a full table 1,280 (five a set), which the egress drains at one beat
of two records a cycle. A set with one head takes two cycles.

The window is empty before the flush starts, and the seed switches only after
the flush. No write-back of the closing segment can land on a flushed set, and
no insert of the next segment can match an old-seed entry.

1.10 Table Clear
----------------

After a core reset the four banks are cleared in parallel, one set per cycle,
which takes 256 clk_core cycles. A cleared way is all zeros. The first FIFO
read waits for the clear, and desc_ready is low until it has finished.

1.11 Egress Arbitration
-----------------------

The packer chooses among the four destinations for each beat. When leaf and
eviction beats both wait, they alternate. Level-1 and level-2 beats take the
cycles that neither uses. At the required rate of 1.5 core cycles per
descriptor nearly all inserts evict, and the egress carries about 0.67 beats
per cycle, well under the one beat per cycle that the port can take (section
7.2).


2 Pipeline
==========

2.1 Stages
----------

Each insert passes the six stages below, one clk_core cycle each.

=====  =====  ==========================================================================
Cycle  Stage  Work
=====  =====  ==========================================================================
1      F      FIFO read, with a window entry, a leaf slot, an eviction slot and a
              response slot reserved for the insert
2      H      seeded hash registered, window entry allocated
3      R      read address into the bank macro, leaf entry issued to the builder
4      M      bank word selected 4:1 and registered, match vector against older
              window entries formed
5      C      forward select, tag compare and way merge in one cycle, result into the
              window entry, response and eviction record issued
6      W      response written into the response FIFO, write-back to the bank in the
              first cycle in which the bank has no read
=====  =====  ==========================================================================

A descriptor read from the FIFO reaches the response FIFO in 6 cycles, against
the 8 allowed by the writer, which holds the packet header until then. The two
spare cycles leave room for one repeater stage that the floorplan may need. An
RTL assertion checks the 8-cycle bound in all simulations.

2.2 Insert Window and Forwarding
--------------------------------

The insert window holds each insert from H until its write-back has landed.
Its depth is the parameter INSERT_WINDOW, legal from 6 to 12 and set to 12.
Trial synthesis gave 26,247, 28,717 and 33,085 cells at 6, 8 and 12 entries,
all short of the planned 50,000 placed cells, and the placed C loop meets
1.12 ns at 12 entries (runs R001 and R002).
At C an insert takes its bucket from the youngest older window entry with the
same bank and set, or from the SRAM word when there is none. The match vector
is formed at M, so the loop at C is a one-hot select, a 22-bit compare and the
way merge. The merged bucket is in the window in the next cycle. A repeated
bucket is therefore forwarded at any distance and does not stall.

2.3 Bank Port and Stalls
------------------------

Each bank is a single-port macro. A read has priority over a waiting
write-back in its bank, and write-backs to one bank land in age order. Reads
do not wait, because at most one insert enters R in a cycle.

All stalls are taken at the FIFO read. A descriptor is read only when a window
entry, a leaf slot, an eviction slot and a response slot are all free, reads
are not stopped by the segment control, and the table clear has finished. An
insert that has been read therefore completes without waiting. When successive
inserts keep using one bank, write-backs pile up, the window fills and the FIFO
read waits one cycle per insert (a bank conflict).


3 Memories
==========

3.1 Macros
----------

The block holds twelve kit macros, listed below. Each is used only through its
wrapper (cix_sram_256x128 or cix_regfile_64x64).

==================  =====  =================  ============  ==================  ============================
Instance            Count  Kit cell           Size (um)     Clock               Word
==================  =====  =================  ============  ==================  ============================
u_bank0 to u_bank3  4      fakeram_256x128    16.72 x 84.0  clk_core            bucket {way1, way0}
u_leaf_a0, a1       2      fakeram_256x128    16.72 x 84.0  clk_core            leaf entries 2k, 2k+1
u_leaf_b0, b1       2      fakeram_256x128    16.72 x 84.0  clk_core            leaf entries 2k, 2k+1
u_level1            1      fakeram_256x128    16.72 x 84.0  clk_core            level-1 entry
u_level2            1      fakeram_256x128    16.72 x 84.0  clk_core            level-2 entry
descriptor FIFO     2      fakeregfile_64x64  8.36 x 28.0   clk_line, clk_core  descriptor bits 63:0, 127:64
==================  =====  =================  ============  ==================  ============================

The bucket banks hold sets 0 to 255 of banks 0 to 3. Each leaf page is split
over two macros by entry parity (section 1.6). Each interior level has one
page in one macro. The descriptor FIFO is 64 words deep, written on clk_line
and read on clk_core, with Gray-coded pointers crossing through two-flop
synchronizers.

3.2 Access Rules
----------------

The kit provides a typical timing view only. Timing through the macros is
derated by 10%, and all figures that rest on them are estimates. The
clock-to-output time of both macros is 218 ps with the derate.

fakeram_256x128 has one port and no write mask. The RTL observes the rules
below.

* A write stores the whole 128-bit word.
* Read data is valid only in the cycle after a cycle with ce high and we low,
  so it is registered in that cycle (stage M and the page drains).
* A macro is not read and written in the same cycle.
* The regfile's write mask is driven all ones, and its read data is valid in
  the cycle after the read enable.

An interior macro can be filled and drained at once. A promotion write then
takes the cycle, and the drain read follows in the next cycle, because the
promotion is what the FIFO read waits on.

3.3 Simulation Models
---------------------

The kit's Verilog model of fakeram_256x128 stores the OR of the new and the
old word on a write, and drives its output unknown after any cycle without a
read. A hit that replaces offset 0x1000 by 0x0800 would store 0x1800 in that
model. The kit's Verilog model of fakeregfile_64x64 has ports that differ from
its Liberty and LEF views. The testbench therefore uses the project's own
models (tb/fakeram_256x128.v and tb/fakeregfile_64x64.v), which are named in
the sign-off configuration for RTL and gate-level simulation. They store whole
words, honour the regfile mask, start with unknown contents, and drive read
data only in the cycle after a read, as the Liberty view implies.


4 Clocks and Modes
==================

4.1 Clocks
----------

The four clocks are listed below. They are asynchronous to each other, and
each crossing goes through a synchronizer or a handshake with qualified data.

=========  =======  ===============  =====================================  ===========  ========
Clock      Period   Source           Domain contents                        Setup unc.   Hold unc.
=========  =======  ===============  =====================================  ===========  ========
clk_core   1.12 ns  core PLL         FIFO read side, bucket engine, index   33.6 ps      8 ps
                                     builder, packer, counters, response
                                     FIFO write side
clk_line   1.28 ns  front-end MAC    ingress slice, FIFO write side,        38.4 ps      8 ps
                                     response FIFO read side and slice
hclk       4.0 ns   fabric           AHB-Lite slave, configuration          120 ps       8 ps
tclk       10 ns    test controller  every chain in shift, hclk domain in   300 ps       8 ps
                                     capture, OCC control
=========  =======  ===============  =====================================  ===========  ========

Clocks are defined on their ports under the port names, in each mode in
which they run. No generated clock is defined at an OCC or at the hclk mux.

cix_clock_gate is the kit's latch-based integrated clock gate: enable or
test_enable, taken while clk is low, passes the following high phase of clk.

4.2 Modes
---------

The mode follows from test_mode and scan_en, as listed below.

=======  =========  =======  =============================================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  =============================================================
func     0          0        clk_core, clk_line and hclk (tclk for the test ports)
shift    1          1        tclk on every register
capture  1          0        clk_core and clk_line through their OCCs at full rate, tclk on
                             the hclk domain
=======  =========  =======  =============================================================

In test mode the reset synchronizers are bypassed, so the reset ports drive
the resets directly.

4.3 On-Chip Clock Controllers
-----------------------------

Each fast domain has an OCC (cix_occ) at the root of its tree, u_occ_core for
clk_core and u_occ_line for clk_line. Its output is
(fast & fast_enable) | (tclk & tclk_enable).

tclk_enable is the combination test_mode & scan_en and has no register. No
power-up state can then leave tclk selected, and a tester that holds tclk low
still lets the fast clock through in func. fast_enable is a register in the
fast clock that changes only while the fast clock is low, and it is set only
after tclk_enable has been seen low through a synchronizer. Neither side can
cut a pulse of the other.

In func the OCC passes its PLL clock once fast_enable has been set, by the
fourth rising edge of the fast clock after power-up or after test_mode falls.
In shift it passes tclk. In capture, the OCC whose test_occ input is set
synchronizes the fall of scan_en into its fast clock, passes exactly one full
pulse (two when test_occ_double is set), and then holds its output low until
scan_en rises. The other OCC passes nothing. The OCC registers are not scan
flops, since they make the test clocks. They need no reset because each
settles from its static inputs within a few cycles.

The hclk root is a static mux (cix_clock_mux, u_hclk_mux) on test_mode, which
selects tclk in test mode. In shift and capture the timing constraints hold
each fast_enable register output by case analysis, so that one clock passes
each OCC.

4.4 Tester Protocol
-------------------

The OCCs rely on the tester protocol below.

#. test_mode, scan_en and the test_occ inputs change only while tclk is low,
   and at most 4.0 ns after its fall. scan_en must then reach every scan flop
   and clock gate within the 1.0 ns left before the next rise.
   The test_occ inputs stay static from the start of a shift until the end of
   the capture that follows it.
#. At most one of test_occ_core and test_occ_line is set in a pattern.
#. For a fast capture, scan_en falls with tclk low, and tclk stays low until
   the capture pulses have ended. The tester waits at least 20 ns (two tclk
   periods) before it raises scan_en or pulses tclk. The pulses end within 8
   cycles of the slower fast clock (10.24 ns).
#. For an hclk capture, both test_occ inputs are low, and the capture is one
   tclk pulse while scan_en is low.
#. scan_en rises only after the fast side has turned off, which the wait of
   step 3 ensures.
#. After test_mode rises, the tester waits at least 20 ns before the first
   tclk pulse, while the fast side stops (within 4 fast cycles).
#. To return to func, hold rst_core_n, rst_line_n and hresetn asserted, lower
   test_mode with tclk low, and release the resets as at power-up.


5 Resets
========

5.1 Structure
-------------

Each domain has its own active-low reset. rst_core_n and rst_line_n are
asserted asynchronously and released through two flops in their own domain
(cix_reset_sync). hresetn is released synchronously to hclk by the fabric, as
AHB requires, so the AHB slave uses it without a synchronizer and takes a
transfer in the first cycle after it. All other registers use a synchronous
reset from a synchronized copy, because no ASAP7 scan flop has an asynchronous
reset.

A domain gets a synchronized copy of each other reset that must clear logic
in it. The copies are listed below.

==========  ========  ===================================================================
Reset       Copy on   Clears
==========  ========  ===================================================================
rst_core_n  clk_core  all core logic, the core sides of both FIFOs, the counters
rst_core_n  clk_line  ingress slice, descriptor FIFO write side, response FIFO read side
                      and output slice
rst_core_n  hclk      CORE_RESET, SEED, SEGMENT_PAGES, hclk side of the handshakes
rst_line_n  clk_line  all line logic
rst_line_n  clk_core  descriptor FIFO read side, response FIFO write side, its sequence
                      and its reservations (held at least 8 clk_core cycles)
hresetn     hclk      AHB slave and registers (used directly)
hresetn     clk_core  core side of the configuration and counter handshakes
==========  ========  ===================================================================

A handshake output falls from a flop in its own clock at the first edge after
the synchronized copy reaches that clock, and the logic behind the port is
reset from that same copy. No raw asynchronous reset gates an output, because
such a gate would change the output at any point of the neighbour's cycle.
No port accepts a transfer that the block keeps while the logic behind it is
in reset. The exact rule at the ports is given in the Joliet-CIX Interface,
section 6.1.

5.2 Reset of One Domain
-----------------------

The effect of each reset alone is listed below. The outcome at the ports is
given in the Joliet-CIX Interface, section 6.2.

==========  =============================================  =============================
Reset       Cleared                                        Kept
==========  =============================================  =============================
rst_core_n  core logic, flow table (cleared again in 256   AHB registers other than SEED
            cycles after release), pages, eviction queue,  and SEGMENT_PAGES
            segment number, seed, both FIFOs on both
            sides, counters, SEED and SEGMENT_PAGES
rst_line_n  ingress, both FIFOs on both sides, response    flow table, pages, segment
            sequence and reservations                      state, counters, egress
hresetn     AHB slave, registers, both sides of the        configuration in use in the
            configuration and counter handshakes           core, pending seed
==========  =============================================  =============================

A line reset does not stop the core. Inserts already read from the FIFO
complete their table update, leaf entry and eviction record. Their responses
are dropped, because the core copy of the line reset is held for at least 8
clk_core cycles, longer than the insert pipeline, and the response FIFO drops
every write while it is asserted.

A core reset discards the descriptors that were accepted and not answered.
The writer is told by the rule in the Joliet-CIX Interface, section 6.4. The
open egress packet ends without TLAST, so the DMA is reset with rst_core_n.

5.3 Minimum Lengths
-------------------

Each reset must be held for the minimum length below, with each clock that it
reaches running. In each domain the count covers the reset synchronizer (2
cycles), the pointer and handshake synchronizers that the reset clears (2
cycles on each side), the output slices, and a margin of at least a factor of
two. The core count of the line reset also covers the insert pipeline (8
cycles), whose responses are dropped only while the core copy is asserted.

==========  ===========================================  =========
Reset       Minimum length                               Time
==========  ===========================================  =========
rst_core_n  16 clk_core, 8 clk_line and 4 hclk cycles    17.92 ns
rst_line_n  16 clk_line and 16 clk_core cycles           20.48 ns
hresetn     4 hclk and 8 clk_core cycles                 16.0 ns
==========  ===========================================  =========

The time column is the longest of the counts at the nominal periods. At
power-up the counts start once each fast clock passes its OCC.


6 Floorplan and Clocking
========================

6.1 Macro Band
--------------

The ten large macros stand in one band along the north edge, 84 um tall, as
five facing pairs. In each pair the west macro is mirrored (MY), so that its
pins, all on M4 at one edge, face the pins of the east macro across a shared
channel of about 10 um. The pairs stand back to back about 1 um apart. From
west to east the pairs are banks 0 and 1, banks 2 and 3, leaf page A, leaf
page B, and the two interior levels. Each channel carries a soft placement
blockage, so that only the pin registers of its two macros stand there.

6.2 Logic Band
--------------

The logic band of about 62 um below the macros holds the data path in the same
west-to-east order, each unit under the macros that it uses. The line domain
stands at the west end and the two descriptor FIFO macros east of it, at the
line and core boundary. The AHB block stands in the south-west, and the egress
output registers at the east end.

The FIFO macros form a facing pair like the RAMs, halfway up the logic band.
The low macro (bits 63:0) stands mirrored on the west and the high macro on
the east, with a channel of 10 um between their pin edges. Both ports of both
macros open into the channel, so that the line-side write registers and the
core-side read registers, which are moved to their pins after global
placement, stand in it and no macro net passes the other macro. The line
logic reaches the channel over the low macro and the core logic over the high
one, on M5 to M7. The channel carries a soft placement blockage and is
centred on the second M7 strap pair from the west edge, so that each macro
stands within half an M7 pitch of a strap pair (section 7.9). In runs up to
R016 the two macros stood back to back, each with its pin edge facing away
from the other, and the read nets of the west macro and the write nets of the
east one ran round the pair.

6.3 Pins
--------

The pins follow the data flow, as listed below.

=====================  =====  ========  ===================================================
Interface              Edge   Layers    Placement
=====================  =====  ========  ===================================================
descriptor, response   west   M4, M6    below the macro band
egress                 east   M4, M6    below the macro band
AHB-Lite               south  M5, M7    0.12 to 0.40 of the width from the west
rst_line_n             south  M5, M7    0.03 to 0.09, beside clk_line
rst_core_n, test       south  M5, M7    0.44 to 0.58, beside clk_core and tclk
clocks                 south  M5        clk_line 0.06, hclk 0.25, clk_core 0.50, tclk 0.52
scan_in, scan_out      south  M7        one pair every sixteenth of the width
=====================  =====  ========  ===================================================

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5, M6 and
M7 straps, and M8 and M9 for power only (section 7.9). Each macro brings its
supply on thin horizontal M4 strips, 109 or 110 a rail on a RAM and 18 or 19 on a
FIFO macro, which M5 straps at 2.16 um cross.

6.4 Clock Trees
---------------

Each clock pin drives a port buffer placed at the pin. Behind it stands the
gate that roots the domain's tree: the OCC output gate for clk_core and
clk_line, and u_hclk_mux for hclk. tclk has a port buffer of its own and
reaches the registers through the same gates. A strong root buffer is placed
next to the root gate and drives the trunk. The budget is 350 ps of insertion
delay from pin to flop with the port buffer and the OCC included, to match the
front-end and DMA trees, and 80 ps of skew within each domain.

The OCC control registers run on the PLL clock ahead of the OCC gate. They
hang on a buffer of their own that the port buffer drives, so that neither
the pin nor the root gate carries their load, and they are not sinks of the
domain's tree.

Every register lies at the same depth below the root buffer, whether or not
a clock gate stands in its path. Each clock gate is cloned once per cluster
of its registers, so that gated and free registers see the same number of
stages. A cluster holds at most 16 registers within 20 um on either axis, and it is
formed by halving the register set at its median until both bounds hold.
Registers behind no clock gate are clustered the same way, and each cluster
gets a leaf buffer at its centre. The macro clock pins are halved the same
way into clusters of at most two within 15 um, each with a leaf buffer at the
centre of its pins. The halving keeps two of the five RAM channel pairs
together, so clk_core has 10 macro leaves, and the six RAMs on a leaf of
their own arrive about 20 ps before the paired ones, inside the register
window. A leaf for each channel pair was tried in run R015 and widened the
spread, so it was not kept. The macro leaves stand at the far end
of their channels, so they get a trunk of their own, one level shorter than
the register trunk, which joins at the root buffer.

The trunk is built from the leaves up. Each level groups the cells below into
clusters of at most 8 and places a buffer at the centre of the inputs that it
drives, until at most 8 cells remain for the root buffer. A trunk buffer with
a single load is moved halfway between its driver and that load. The stages
from pin to register are listed below, with the SLVT cells that the tree is
built from before the trim.

==============  ===========================  ========================  =================================
Stage           Cell                         Placed                    Drives
==============  ===========================  ========================  =================================
port buffer     BUFx12f                      at the clock pin          root gate, control buffer
control buffer  BUFx4f                       centre of its registers   OCC control registers
root gate       OCC output gate, u_hclk_mux  in its OCC or mux         root buffer
root buffer     BUFx24                       next to the root gate     top cells of both trunks
trunk           BUFx12                       centre of its loads       at most 8 trunk or leaf cells
register leaf   ICGx4 clone or BUFx8         centre of its cluster     at most 16 registers within 20 um
macro leaf      BUFx16f                      centre of its pins        one or two macro clock pins
==============  ===========================  ========================  =================================

The tree is then trimmed by sizing on placement parasitics, level by level
from the root down. A trunk or leaf cell whose sinks arrive on average more
than 8 ps after the domain's median takes the next stronger size of its kind,
and one that arrives as much earlier the next weaker. Above the leaf level the
band is half as wide again. Sizing cannot slow a whole branch next to the root
enough, so each branch of the top two trunk levels whose sinks arrive more
than 18 ps before the median after the first trim takes one delay buffer at
its input. The sizing trim then runs again.

The earliest and latest arrivals at the register and macro clock pins in run
R018, before detailed routing, are listed below; R019 and the release run
R020 share those stages. They are estimates at SS with the 5% OCV derate,
first at the tree stage on placement parasitics and then after global
routing on its parasitics. The routed and extracted figures stand in the
runs' records. The two FIFO wclk pins share one macro leaf, so clk_line has
one. With both stages of each reset synchronizer side by side (R018), the
hclk sinks arrive within 2.5 ps of each other at the tree stage, where R017's
stood 66.0 ps apart.

=========  ===================  =========  ===================  =========
Clock      Tree stage (R018)    Skew       Global route (R018)  Skew
           estimate, ps         ps         estimate, ps         ps
=========  ===================  =========  ===================  =========
clk_core   267.5 to 316.9       49.3       270.0 to 322.4       52.4
clk_line   182.4 to 203.9       21.5       192.2 to 218.3       26.1
hclk       119.8 to 122.3       2.5        122.6 to 126.0       3.4
=========  ===================  =========  ===================  =========

Every clock net is estimated on M5 at the tree stage, while the router takes
the leaf nets, those with register clock pins, on the signal layers, mostly
M2 and M3. Its clock layer range binds only the trunk nets, and it has no
layer range for a single net, so the estimate cannot be matched at routing
(R017 record).


6.5 Spare Cells
---------------

Spare gates are spread over the logic band, so that a later logic fix can be
made in metal only. They are placed after global placement, before any
repair step, as a grid of equal groups over the span of the placed logic below
the macro band. The grid leaves out the macros and their halos, the pin
channels, and a strip of 3 um along each core edge where the port buffers
stand. A group whose grid point falls on one of these moves to the nearest
clear point. Each group stands within about 8 um along one row and holds the
cells below.

==================  =====  ==========================================================
Cell                Count  Use
==================  =====  ==========================================================
INVx2               2      inversion, and the select inverter of a multiplexer
NAND2x1             2      two-input logic
NOR2x1              2      two-input logic
AOI21x1             1      and-or term
OAI21x1             1      or-and term
AO22x1              1      two-input multiplexer with an inverter, since the kit
                           has no multiplexer cell
BUFx2               2      repeater, hold delay
SDFHx1              1      state bit
TIELOx1             1      ties every input of the group
TIEHIx1             1      constant one for a fix, output open
==================  =====  ==========================================================

The fabric is sized at 2% of the cells placed at that stage. At the 33,299
cells of run R017 (and of R018) this gives 48 groups of 14 cells, 672 spare cells, on a grid
of 16 by 3 at a pitch of about 14.4 um by 18.9 um. A cell of the logic band
then has a group within about 17 um of routed wire, half the pitch in each
axis, and up to 4 um more along the group. The pin registers in the macro
channels have none near: those at the north end of a RAM channel stand about
90 um from the nearest group, so a fix there cannot be made in metal only.

Every input of a group, the flop's clock included, is tied low through the
group's TIELO cell. Outputs stay open. The spare cells are FIRM, so the
legalizer moves the logic off them and never moves them. The gates, the tie
cells and the tie nets are dont_touch, so no repair step sizes, buffers or
removes them. The spare flop is not dont_touch, because a dont_touch flop
stops the clock tree builder. It is a scan flop kept out of the chains, with
its clock, D, SI and SE pins tied low, so it has no timing path and no chain
position. An ECO that takes it connects its clock to the nearest ungated leaf
buffer (clock_leaf_*) of its domain, since a clock gate clone passes edges
only while its enable is high, and stitches it into a chain of that domain,
within the 700-flop bound.

scripts/spare_cell_report.tcl compares the final database with the list that
the spare stage writes. It fails when a group lacks a cell, or when a cell has
another master, place or orientation, has lost its dont_touch mark, or has a
pin off its group's tie net. An ECO that uses spare cells lists them, and the
report checks the others. That the ECO left every base cell in place is the
sign-off command's frozen check.

6.6 ECO Round
-------------

The routed block is extracted, and a scripted ECO round repairs what the
extracted parasitics show. The round runs twice, the second time on the
extraction of the first, since the repair times the nets that it changes
without their wires. Each round starts from the routed database with the
fill removed, runs the shift hold repair in a session with the shift
constraints, then sizes clock drivers whose register pins approach the clock
slew limit at TT, and repairs slew, setup and hold at SS and FF. New and
changed cells are legalized with every other cell locked. The nets whose pins
changed, and the signal nets of the cells round them, lose their wires and are
routed again by incremental global routing and detailed routing. Fill is then
placed again, and the database is extracted.

A change of function after release is made as a metal-only ECO on the
released database. Its script rewires spare cells and tie cells and reroutes
metal, and adds, removes, moves or resizes no cell of the base. Timing repair
inside such an ECO uses only spare cells.


7 Sizes and Margins
===================

The figures in this section are derived from the plan. None is a measured
result, and those that rest on the typical-only macro view are estimates.

7.1 Throughput
--------------

One descriptor per clk_line cycle is 781.25 M descriptors per second, which is
892.86 / 781.25 = 1.143 core cycles per descriptor. The bar is 1.5 core cycles
per descriptor with random flows, or 595 M descriptors per second.

Each insert makes one read and one write in its bank. At one insert per core
cycle with random flows, each bank is therefore busy about half the time. A
write-back that meets a read waits in the window, which rarely fills. At
INSERT_WINDOW 12 the core can take one descriptor per cycle, and about one per
1.14 cycles at 6. The line rate sets the figure at 1.143. The margin to the
bar is 0.357 cycles per descriptor. Traffic to one bank runs at 2 cycles per
insert, which the bar does not cover.

7.2 Egress
----------

Each insert gives one leaf entry and at most one eviction record, half a beat
each, and one level-1 entry per 512 inserts. At the line rate of 0.875
descriptors per core cycle the egress carries at most 0.875 leaf and eviction
beats per cycle, plus 0.001 interior beats, against one beat per cycle. At
the bar of 1.5 cycles per descriptor it carries 0.67. The segment-end burst
does not add to this, since FIFO reads stop until it has left.

7.3 Bucket Loop
---------------

The loop at C is a one-hot select, a 22-bit compare and the way merge, about
15 gate levels. The period of 1.12 ns less 33.6 ps of setup uncertainty leaves
1.086 ns, and the path is estimated at about 0.95 ns in RVT at SS with the 5%
derate and the uncertainty included. The remaining 0.17 ns is the margin for
wire delay after placement. The window compare is formed at M and is not part
of the loop.

7.4 Insert Latency
------------------

The path from FIFO read to response FIFO write is 6 cycles (F, H, R, M, C,
W), against the 8 allowed. The 2 spare cycles can take a repeater stage.

7.5 Core Area
-------------

The macro area is 10 x 16.72 x 84.0 + 2 x 8.36 x 28.0 = 14,513 um2. The first
estimate of standard-cell area is 5,200 um2 with scan flops (about 8,100 flops
and 30,000 logic cells). At the starting utilization of 56%, counting macros
and scan flops, the core is 19,713 / 0.56 = 35,200 um2, or 237 x 148 um at
1.6:1. The macro band is 5 x (2 x 16.72 + 10) + 4 x 1 = 221 um wide, which
leaves 16 um of the core width for halos, and it leaves a logic band of 64 um
below it. The outline is set from the trial netlist and fixed at RTL freeze.

7.6 Channel Tracks
------------------

A fakeram_256x128 has 267 signal pins (8 address, 128 write data, 128 read
data, write enable, chip enable and clock). One pair brings 534 nets into
its channel. A 10 um channel has 277 vertical tracks on M3 (36 nm pitch) and
208 on M5 (48 nm pitch), or about 470 usable once the M5 straps are taken out.
The remaining nets leave over the macros on M6 and M7.

7.7 Clock Insertion
-------------------

The insertion delay runs through the stages of section 6.4: the port buffer,
the OCC output gate, the root buffer, three trunk levels and a leaf (a clock
gate clone or a leaf buffer). The port buffer, the OCC gate and the root
buffer were first estimated at about 66 ps together and the trunk and leaves
at about 260 ps in SLVT, which gives 326 ps against the 350 ps budget, a
margin of 24 ps.

One routed figure stands beside the estimate. In run R008 the latest
register clock path of sign-off's shift mode at SS (tclk to
u_egress_packer.second_data[102]_reg) took 5 ps to the pin, 17 ps in the
port buffer, 24 ps in the OCC gate, 26 ps in the root buffer, 132, 54 and
31 ps in the trunk levels, the first of them with the longest wire, and
33 ps in the gate clone: 323 ps, a margin of 27 ps.

7.8 Scan Chains
---------------

About 8,100 scan flops over 16 chains give about 510 flops per chain, against
700. Each chain stays in one domain, and the chains are balanced within each
domain. The OCC registers and the reset synchronizer flops are not in the
chains.


7.9 Power Grid
--------------

The grid runs from the M9 block pins down to the cell rails, with one VSS and
VDD pair per pitch on each layer, as listed below. The share of tracks counts
the pair with half a wire and one spacing on each side.

=============  ==========  =========  =========  ===========  =============
Layer          Direction   Width, um  Pitch, um  Spacing, um  Tracks taken
=============  ==========  =========  =========  ===========  =============
M1, M2 rails   horizontal  0.018      0.54       0.252        cell rows
M5             vertical    0.120      5.40       0.072        7.1%
M5 on macros   vertical    0.120      2.16       0.072        17.8%
M6             horizontal  0.288      5.40       0.096        14.2%
M7             vertical    0.544      21.60      0.480        7.7%
M8, M9         both        1.600      21.60      1.600        23.0%, power
=============  ==========  =========  =========  ===========  =============

Each strap is taken as fed at both ends by the level above, so a load of i
per um on a strap of r per um drops i x r x L^2 / 8, with L the pitch of the
feeding level, at TT and 0.7 V as in sign-off. In run R011 the logic band
draws 1.11 uA/um2 (15.96 mA on 14,355 um2). The FIFO macros draw the most
per area. The low one takes 4.71 mW from its kit view (two clocks at 2.69 pJ
a cycle, and leakage) and 1 mW of allowance, 8.15 mA on 234 um2, or
24 uW/um2 against 4.0 uW/um2 for a RAM. Its current enters M5 through 19 M4
strips and 4 macro straps, and M6 at 20 crossings, and runs along 5 M6 straps
to the M7 straps at x = 4.1 and 25.7 um as a point load between two feeds.
The estimates are compared below with the drop along the measured current
path to the worst point (VDD, run R011).

=====================  ==========  ========  ==============
Level                  Logic band  FIFO      FIFO, R011
                       est., mV    est., mV  measured, mV
=====================  ==========  ========  ==============
rails, V1 to V4        0.13        none      none
M4 strips and V4       none        0.79      4.28
M5 and V5              0.08        1.32      1.72
M6 and V6              0.46        8.83      7.91
M7 and V7              1.03        2.80      1.03
M8 and V8              0.35        1.48      2.84
sum                    2.05        15.22     17.77
=====================  ==========  ========  ==============

The band's 1.84 mV on M6 to M8 adds to the FIFO, for 17.1 mV against the
17.8 mV (2.54%) on VDD and 16.1 mV (2.30%) on VSS of run R011, both on the low
FIFO, which then stood farther from its M7 strap than the high one. With the
facing pair of run R017 both macros stand 5 um from the shared strap pair,
and the drop is 18.1 mV (2.58%) on VDD and 17.1 mV (2.44%) on VSS, again at
the low FIFO. Most of the
difference lies at M4, because the analysis ties each macro as one node to
the middle of every strip, so the strip current flows to one point and drops
3.3 mV instead of 0.16 mV. The M6 and M7 shares depend on the row. In run
R011 the VDD M6 strap at y = 29.0 um rises from 5.0 mV at the M7 strap to
14.4 mV at x = 18.1 um, and that M7 strap from 3.0 mV at its M8 strap to
11.6 mV midway to the next. On VSS, M7 takes 6.9 mV. M8 takes more than
estimated because up to 6.7 mA crosses 1.2 um of it from the M9 strap. The
logic band measures 1.5 mV (median) and 7.1 mV at the east edge, where the M6
straps run 16 um past the last M7 strap. The RAMs stand at 3.7 to 4.9 mV.

The drop does not set the M5 and M6 pitches. At 5.4 um (20 rows) the rails
and M5 lose under 0.2 mV, and the value was chosen. The M6 and M7 drops grow
with their pitch, against 14.2% and 7.7% of their tracks. The 21.6 um pitch
of M7 to M9 and the width of M8 and M9 were chosen. The macro straps are not
needed by the M4 strips, since a RAM strip carries 39 uA at 3 mW and drops
0.04 mV at the 5.4 um pitch. They carry the macro's whole current into M5.
On a FIFO the four straps drop 1.0 mV, where two at the core pitch would drop
2.0 mV and double the V4 drop to 1.3 mV.

The estimate leaves out the chip grid above M9, which sign-off holds ideal,
the denser ends of the logic band (4.3 uA/um2 in 10.8 um tiles of run R011),
the one-sided feed at the east edge, via cut counts, the macros' own grids,
and dynamic drop. The macro power rests on typical-only views and is an
estimate.


8 Reference Model and Vectors
=============================

The behavioural reference model (model/cix_model.py) computes the function of
section 1 without timing: responses, eviction records and the beats of each
destination. It also runs a command sequence from a file and prints the
results. Its unit tests are in model/test_cix_model.py. The testbench reads
the vector files below, which model/gen_vectors.py writes. Each file states
its line format in its header.

=======================================  ===================================================
File                                     Content
=======================================  ===================================================
tests/cases/vectors/hash.hex             hash of 16 digests under 8 seeds
tests/cases/vectors/collide.hex          three digests in one bucket under one seed and in
                                         three buckets under another
tests/cases/vectors/insert_collide.hex   inserts of those digests under both seeds
tests/cases/vectors/collide_flush.hex    flush records of the seed change between them
tests/cases/vectors/insert_directed.hex  directed inserts with expected responses and records
=======================================  ===================================================


9 Protocol Models
=================

Two Murphi models check the insert pipeline and the page messages between
the index builder and the egress packer. make model runs them with rumur
outside CI. Each prints PASS or FAIL with its state count and stops at the
first failed check with an error trace.

9.1 Insert Pipeline
-------------------

model/insert_pipeline.m steps the bucket engine one clk_core cycle per rule.
It holds the bank SRAMs, the insert window with its age order and the stage
registers H, R, M and C. Its only stall is the FIFO read waiting for a free
window entry. Its only bypass is the forward at C from the youngest older
window entry with the same bank and set, with the match formed at M. A read
has priority over a waiting write-back in its bank, and write-backs to one
bank land in age order. In each cycle one descriptor of any bank and set, or
none, is read.

The checks are listed below.

=========  ===================================================================
Check      Rule
=========  ===================================================================
data       At C the bucket equals that of a reference table updated in insert
           order, and found, predecessor and the evicted head equal the
           reference result. When the pipeline is idle the SRAM equals the
           reference table.
order      A write-back lands only when no older insert of its bank is still
           in the window.
ownership  A forward source is pending, or in the cycle after its write-back,
           when C reads it. An entry is never allocated while a C stage will
           still read it.
latency    The response leaves in cycle 6 after the FIFO read, against 8.
deadlock   A write-back waits at most 2 cycles for reads of its bank, no state
           is stuck, and an idle pipeline can always be reached.
=========  ===================================================================

9.2 Page Ownership
------------------

model/page_ownership.m holds the two leaf pages, the level-1 and level-2
pages, the eviction queue and the segment end sequence of section 1.8. Seal
and drained messages wait in one-place channels for any number of steps, and
a message that the receiving state does not expect is an error. Roll-over
commands, SEED writes and SEGMENT_PAGES writes may arrive at any point.

The checks are listed below.

=========  ===================================================================
Check      Rule
=========  ===================================================================
ownership  No leaf entry is written into a sealed or draining page. No drain
           reads the open page. A promotion into a draining level-1 page is
           written only at an address that the drain has read, and the drain
           reads only entries of its own page.
order      Every beat belongs to the segment open at the egress, and no beat
           follows the level-2 TLAST of its segment. A segment with leaf
           entries ends with a level-2 TLAST, and one with records with an
           eviction TLAST.
overflow   No leaf page, interior page or eviction queue takes an entry when
           full, and a segment never has more leaf pages than level 2 holds.
deadlock   No state is stuck, and every segment end can complete to an idle
           block.
=========  ===================================================================

9.3 Sizes and Abstractions
--------------------------

The models are cut to the sizes below so that each runs in under five
minutes.

================  =========================  ===============================
Model             Item                       Model size (design size)
================  =========================  ===============================
insert pipeline   banks, sets                2 x 2 (4 x 256)
insert pipeline   tags, offsets              3, 2 values (22, 40 bits)
insert pipeline   window entries             3 (INSERT_WINDOW, 6 to 12)
page ownership    leaf page                  2 entries (512)
page ownership    interior page              2 entries (256)
page ownership    segment                    1 to 4 leaf pages (65,536)
page ownership    inserts in flight          2
page ownership    eviction queue             4 records, room below 3 (16,
                                             room below 15)
page ownership    flush                      0 to 2 records (2,048)
================  =========================  ===============================

Only bucket 0 of bank 0 carries tags and offsets. The other buckets carry a
constant value that marks them, so a forward across buckets still fails a
check. This covers every bucket, because the pipeline control never reads
bucket contents and the buckets are symmetric. The tag and offset of an
insert are chosen when it merges at C, since stages F to M carry them
unchanged. Three tags are used, so that a bucket can evict. The hash, the
table clear, the seed flush and all resets are left out of the pipeline
model.

In the page model a full leaf page seals in the step in which its seal
becomes possible, as the combinational seal in the RTL does. A seal still in
its channel counts as work of the packer in egress_empty. Page contents are
replaced by a segment label per page and a page generation bit per interior
address. The AXI4-Stream output queue, back-pressure and the choice between
leaf and eviction beats are replaced by free timing. The interior write-port
conflict, the table clear and the resets are left out.

The page model's flush sends one record a step on the room of one record,
where the design sends up to two a cycle on the room of a pair (committed
below 14 of 16). With pairs at 4 slots the model deadlocked, because a
pair's room (below 2) lay under the three records at which a running queue
sends a pair. With pairs at 5 slots it ran past its time limit. At design
size a pair's room lies far above those three records.

9.4 Results
-----------

The runs gave the results below, on 4 threads.

================  ===========  ===========  ========  ======
Model             States       Rules fired  Time (s)  Result
================  ===========  ===========  ========  ======
insert pipeline   885,591      3,678,300    94        pass
page ownership    12,862,824   91,941,408   207       pass
================  ===========  ===========  ========  ======

The page model found two cases that the RTL handles only through its cycle
timing. If the seal of a full page waits, an insert started after the other
page has drained writes past the end of the full page. The RTL seals in the
cycle that the other page becomes free, and leaf_room is still low in that
cycle. If egress_empty ignores a level-2 seal still in its register, the
segment ends before its level-2 packet. The RTL is safe because DRAIN is
entered two cycles after the seal, which is also when the packer starts the
drain. A register added on the seal path must therefore also be added to
egress_empty.
