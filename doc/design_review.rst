.. =============================================================================
.. design_review.rst    Joliet-CIX review findings and their cover
.. =============================================================================

==========================
Joliet-CIX Design Review
==========================

The plan was checked against the requirements before design work started, by
working concrete cases through it step by step and recomputing its budgets. A
second check of the revised plan covered the reset, clocking and egress rules
that the first round had changed. Every fault that could be shown with a
failing case is listed below, with the fix now in the Joliet-CIX Specification
and the Joliet-CIX Interface.


1 Findings
==========

Rows 1 to 10 come from the first round and rows 11 to 15 from the second.
Rows 16 to 24 come from the review of the release 1.2 changes: the facing
descriptor FIFO pair, the spare-cell fabric and the ECO rules (specification
sections 6.2, 6.5 and 6.6).
Each row names the testbench run (+test=NAME), model or run record that covers
it. A row stays open until that cover has run and passed. Row 9 closed with
run R009 (flow at commit 1bd3780): sign-off timing in shift and capture, with
the OCC enables held by case analysis, passes setup and hold at SS, TT and FF
on its routed database, and the OCC simulation passes.

===  ========================================  ========  ========================================  ==========================  ======
No.  Failing case                              Severity  Fix or reason                             Covered by                  Status
===  ========================================  ========  ========================================  ==========================  ======
1    The kit RAM model stores the OR of old    high      Own macro models in tb/, named in the     +test=repeat,               closed
     and new words and has no mask. A hit                sign-off configuration, with whole-word   +test=rollover, on RTL and
     that replaces offset 0x1000 by 0x0800               writes. Read data registered in the       netlist (sign-off gatesim,
     leaves 0x1800, and the third leaf page              cycle after the read (stage M, page       run R006)
     is ORed into the first.                             drains).

2    A seed change clears the table in 256     high      The seed is taken at a segment end with   +test=seed (2,048 flush     closed
     cycles and drops all 2,048 flow heads               a flush. Every valid head leaves as a     records against the model)
     unsent.                                             flush record before its set is cleared.
                                                         An ordinary segment end keeps the table.

3    A segment end with 100 entries drains     high      Pages drain only written entries (TLAST,  +test=rollover (0, 1, odd,  closed
     512, 412 of them stale. An empty page is            half beat with TKEEP). Empty pages are    511, 512 entries), page
     sealed and promoted. Level 2 fills after            not sealed. A segment holds at most       ownership Murphi model for
     65,536 leaf pages and blocks inserts.               65,536 leaf pages, and a page-count end   the level-2 bound
                                                         falls on exactly N x 512 entries.

4    A roll-over 30 cycles after a leaf seal   high      Every stall is taken at the FIFO read,    8-cycle RTL assertion in    closed
     leaves no free leaf page, so up to five             with all slots reserved. A segment end    every run, +test=rollover
     inserts between F and C wait 240 to 490             stops reads and lets inserts land. The    at line rate
     cycles against the 8-cycle bound.                   open leaf page seals after the other
                                                         drains. The desc_ready gap is bounded.

5    A write-back of the last old-seed insert  medium    Covered by 4. The window is empty before  +test=seed with             closed
     lands after the clear has passed its                the flush starts, and the seed switches   write-backs pending,
     set. A new-seed insert matches an                   after the flush.                          insert pipeline Murphi
     old-seed window entry.                                                                        model

6    With a linear seeded hash, two digests    medium    Keyed nonlinear invertible mix of three   +test=seed with             closed
     share a bucket under every seed, so                 Feistel rounds with an AND round          collide.hex and
     three flows in one bucket break each                function.                                 insert_collide.hex
     other's chains under every seed.

7    A NONSEQ write in the first cycle after   medium    The AHB slave uses hresetn directly. A    +test=ahb                   closed
     hresetn is lost in a synchronizer. A                counter read while the core is in reset
     counter read during a core reset holds              ends at once with ERROR.
     hreadyout low for the whole reset.

8    desc_ready stays high until the edge      medium    Handshake outputs fall from a flop, a     +test=reset_core,           closed
     after rst_line_n falls, and the front               descriptor taken at that edge is          +test=reset_line,
     end counts a descriptor that is then                discarded under a stated writer rule,     +test=reset_all
     cleared. A core reset cuts an egress                and the DMA is reset with rst_core_n.
     packet without TLAST.                               The asynchronous gate first planned was
                                                         replaced by row 15.

9    scan_en rising 0.5 ns after a tclk edge   medium    Glitch-free OCC output with each enable   OCC simulation, sign-off    closed
     moves the select while tclk is high,                changed only while its clock is low, a    timing in shift and
     giving an extra shift edge. Case                    stated tester protocol, and case          capture
     analysis cannot reach a registered                  analysis on the fast-enable register
     select.                                             outputs.

10   The rule to come nearest 50,000 cells     medium    Not changed, because any setting from 6   placed and routed C loop    closed
     picks a 12-entry window, adding about               to 12 is allowed after trial synthesis.   timing (+60.7 ps at SS,
     1,500 cells for no throughput.                      The setting is taken only if the placed   run R006), trial
                                                         C loop meets 1.12 ns, else the largest    synthesis run record
                                                         that does.

11   The tclk-side OCC enable powers up set    high      tclk_enable is combinational from         OCC simulation with         closed
     while tclk is stopped. The fast side                test_mode and scan_en, which change only  stopped tclk and random
     waits to see it low and never starts, so            while tclk is low. The fast side is off   initial states
     clk_core never runs in func.                        before scan_en rises.

12   The DMA cannot tell which segment a beat  high      All beats of a closing segment leave      +test=rollover,             closed
     belongs to. An odd eviction record is               before any of the next. The odd record    +test=seed, page ownership
     stranded. New evictions overtake the                leaves as a half beat. TLAST is defined   Murphi model
     closing interior pages.                             for tdest 3, the level-2 TLAST is last,
                                                         and records carry the segment number.

13   After a line reset of two cycles,         high      The core copy of the line reset is held   +test=reset_line at the     closed
     inserts in flight write responses into              at least 8 core cycles and drops the      minimum length
     the cleared response FIFO, where they               responses and reservations of inserts in
     answer new descriptors.                             flight. The pipeline depth is in the
                                                         minimum length.

14   A core reset alone discards accepted      medium    A stated writer rule for core resets,     +test=reset_core            closed
     descriptors, and the writer waits for               and the sequence field restarts at 0
     responses that never come.                          after either reset.

15   A handshake output gated by an            high      The reset request is synchronized into    +test=reset_core,           closed
     asynchronous reset changes at any point             each port's clock, the handshake falls    +test=reset_line,
     of the neighbour's cycle, so a running              from a flop, and the logic behind is      +test=reset_all at random
     neighbour can sample it while it moves.             reset from the same copy. The             phases
                                                         synchronizer delay is in the minimum
                                                         lengths.

16   The spare fabric of 672 cells with open   high      Kept. The block is to take logic fixes    scripts/spare_cell_report   closed
     outputs serves no function of the                   after release in metal only, which needs  on run R017
     block.                                              spare gates in the base layers. The
                                                         fabric is 2% of the cells, and its cells
                                                         are counted apart from the logic.

17   The 48 spare flops stand outside every    medium    Kept out of the chains and unclocked, so  sign-off slack, clocks     closed
     chain, and OpenSTA reports each tied                they have no timing path. A used flop is  and constrained checks
     clock pin as an unclocked register pin.             clocked and stitched by the ECO that      on run R017
                                                         takes it (specification section 6.5).

18   The stated reach of 12 um fails: it is    medium    Reach restated as about 17 um of wire in  specification section 6.5   closed
     16.7 um of routed wire, and pin                     the logic band. Channel logic is stated
     registers at the north end of a RAM                 as out of reach of a metal-only fix.
     channel are about 97 um from a group.

19   The rule to clock a used spare flop from  medium    A used flop takes an ungated leaf         specification section 6.5   closed
     the nearest leaf can pick a clock gate              buffer (clock_leaf_*) of its domain.
     clone, whose enable belongs to other
     logic.

20   The spare report fails by construction    medium    An ECO lists the spares it uses, and the  ECO configuration of the    open
     on any ECO that uses a spare, and no own            report checks the rest. Base cells are    metal-only ECO
     check sees base cells moved.                        held by the sign-off command's frozen
                                                         check, not by an own script.

21   The IR text still places the low FIFO     low       Measured again on the facing pair and     run R017 record, sign-off   closed
     farther from its M7 strap than the high             section 7.9 restated from that run.       ir check
     one. Re-estimated VDD drop 18.3 mV.

22   A FIFO macro has 18 VDD and 19 VSS        low       Counts corrected in the specification.    specification sections      closed
     strips, a RAM 109 and 110, not 19 or 20             The floorplan script's comment keeps the  6.3, 7.9
     and 110.                                            old counts until its next change.

23   The 2% of the spare fabric rests on an    low       The base is named: the 33,299 cells       specification section 6.5   closed
     unnamed cell count.                                 placed at the spare stage of run R017.

24   With the facing pair, the two FIFO rclk   low       In run R017 the two wclk pins share one   run R017, tree stage        closed
     pins and the two wclk pins stand 10 um              leaf, so clk_line has 1 macro leaf. The   database
     apart, inside the 15 um pairing bound,              halving of the 12 clk_core pins still
     so the leaf counts of section 6.4 change.           gives each rclk pin a leaf, and clk_core
                                                         keeps 10 macro leaves.
===  ========================================  ========  ========================================  ==========================  ======


2 Corrected Figures
===================

The review also corrected four figures of the plan, which the specification
now carries.

* One descriptor per clk_line cycle is 1.143 core cycles per descriptor, so
  the figure of 1.05 could not be reached at the ports.
* The starting utilization counts the netlist with its scan flops, which moves
  the estimated core to 237 x 148 um.
* A 10 um channel has about 470 vertical tracks for 534 pin nets, so some nets
  cross the macros on M6 and M7.
* Static IR drop in the M4 supply strips of a macro was estimated to need M5
  straps at about 2 um pitch over the macros. The estimate took one strip per
  rail, where the kit gives a RAM 110, and with those the drop along a strip
  stays well under 1 mV at the core pitch too (specification section 7.9).


3 Found Sound
=============

The checks below found no fault: forwarding at every distance, including
write-backs delayed by same-bank reads, the absence of deadlock with a full
window, single-bank traffic at 2 cycles per insert, the field widths, 6 of 8
cycles from FIFO read to response, the macro area and the 221 um macro band
within the core width, the pin counts per edge, the C loop at about 0.95 ns,
the port budgets with registered ports, the chain counts, and the separate
clocks of the regfile.
