.. =============================================================================
.. integration.rst    Joliet-CIX chip integration notes
.. =============================================================================

============================
Joliet-CIX Integration Notes
============================

Joliet-CIX is a hard block, built flat in ASAP7 and placed four times in the
recorder, once per 400GbE port. Each instance sits between the capture front
end on its west edge and the storage DMA on its east edge, with the fabric's
AHB-Lite bus, the clocks, the resets and the test controller on its south
edge. Its function, ports and registers are given in the Joliet-CIX
Specification and the Joliet-CIX Interface.


1 Clocks
========

The block takes four asynchronous clocks, listed below. The fast clocks enter
their own OCC at the tree root, so no buffer may be added between the block pin
and the OCC.

=========  ===============  ===========  ==============================================
Clock      Source           Frequency    Note
=========  ===============  ===========  ==============================================
clk_core   core PLL         892.86 MHz   1.5 times the minimum-size packet rate
clk_line   front-end MAC    781.25 MHz   400 Gb/s on 512 bits
hclk       fabric           250 MHz      AHB-Lite
tclk       test controller  100 MHz      scan shift, hclk capture, OCC control
=========  ===============  ===========  ==============================================

The insertion delay from clock pin to flop is at most 350 ps, OCC included,
to match the front-end and DMA trees. The chip tree should therefore deliver
clk_line to the front end and to the block pin with the same latency, and
clk_core to the DMA and to the block pin likewise.


2 Resets
========

2.1 Sources
-----------

The resets are listed below. The minimum lengths are given in the Joliet-CIX
Specification, section 5.3, and apply with all named clocks running.

==========  ===================  =====================================================
Reset       Release              Also reset with it
==========  ===================  =====================================================
rst_core_n  asynchronous         the storage DMA of the same port
rst_line_n  asynchronous         the front end and the storage writer of the port
hresetn     synchronous to hclk  the AHB fabric, as AHB requires
==========  ===================  =====================================================

The DMA must be reset together with rst_core_n, because a core reset ends the
open egress packet of each destination without TLAST. The storage writer must
follow the writer rule for a core reset in the Joliet-CIX Interface, section
6.4.

2.2 Sequencing
--------------

At power-up the three resets are held asserted until the clocks run, and are
released in any order. Software then writes SEGMENT_PAGES and SEED before it
relies on their values. A core reset alone returns both registers and the
configuration in use to their reset values. An hresetn alone returns the
registers to their reset values while the core keeps the configuration in use,
so software writes both again after it to keep the read-back values true. A
write to SEED after an hresetn causes one table flush at the next segment end.


3 Test Mode
===========

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], each in one
clock domain. Shift runs on tclk with test_mode and scan_en high. At-speed
capture pulses one fast domain per pattern through its OCC, selected by
test_occ_core or test_occ_line, with one pulse or two (test_occ_double). The
hclk domain captures on tclk. The tester must follow the protocol in the
Joliet-CIX Specification, section 4.4. In test mode the reset synchronizers
are bypassed, so the tester drives the resets directly through the reset pins.


4 Pins and Budgets
==================

The pins stand on the edges given in the Joliet-CIX Specification, section
6.3. Signals use M1 to M7, and M8 and M9 carry power only.

The port budgets below are counted from the mean clock arrival at the port
registers. Minimum delays are zero. Each input is timed with a
BUFx4_ASAP7_75t_R driver.

=================  ========  ===========  ============  ===========
Ports              Clock     Input delay  Output delay  Output load
=================  ========  ===========  ============  ===========
desc_*             clk_line  560 ps       580 ps        4 fF
resp_*             clk_line  560 ps       640 ps        4 fF
m_axis_*           clk_core  450 ps       450 ps        10 fF
h*                 hclk      2.0 ns       2.0 ns        4 fF
scan_*, test_*     tclk      4.0 ns       4.0 ns        4 fF
=================  ========  ===========  ============  ===========

In shift mode all ports are timed on tclk with the 4.0 ns budget. The egress
load of 10 fF stands for the channel between the block and the DMA.


5 Hand-off Views
================

The Makefile builds the views below from a clean checkout.

=============  ========================================================
View           Content
=============  ========================================================
GDS            layout with the kit macros referenced by name
LEF            abstract with pins, blockages and the M8 and M9 grid
Liberty        timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
               and FF (0.77 V, 0 C)
netlist        routed netlist with scan chains stitched
SPEF           parasitics at the slow, typical and fast extraction
SDC            one file per mode (func, shift, capture)
=============  ========================================================

The constraints are constraints/joliet_cix_func.sdc,
constraints/joliet_cix_shift.sdc and constraints/joliet_cix_capture.sdc. Each
Liberty view is written in its own session for one corner, from an SDC
without the clock port's driving cell, since that cell would otherwise be
counted into each arc. Figures through the SRAM macros rest on their
typical-only view and are estimates.


6 Power
=======

The block has one supply, VDD, and one ground, VSS. Both are brought out on
the M8 and M9 mesh, which the chip grid meets from above. The macros share
VDD with the standard cells.

Static IR drop is held to 3% of the supply per rail inside the block,
measured from its M8 and M9 pins with an ideal source at those pins. The chip
grid's drop from the bumps to those pins adds to it, so the chip budget must
cover the sum. The block's analysis uses 3 mW for each active 256x128 macro
and 1 mW for each FIFO macro, 32 mW in all, which is 46 mA at 0.7 V, with the
standard-cell power taken from the workload activity of the testbench.


7 Sign-off Status
=================

The block is not signed off. Run R006 built the routed GDS and the hand-off
views, and the full sign-off run on it passed 24 checks. Four failed: static
drop on VSS (3.75% against 3%), setup and hold slack, clock slew and tree
structure at the OCCs, and slew on a scan enable branch together with the
missing port buffers. Each failing item is listed in signoff/pending. The
own clock report finds clk_core over its skew and insertion limits (201.7 ps
and 457.6 ps at SS). Timing through the RAMs rests on their typical-only
views with a 10% derate and is an estimate.


8 Outline
=========

The outline was fixed at RTL freeze from the 56% starting utilization and the
1.6:1 aspect at the frozen netlist.

==========  ======================  ============
Boundary    Width x height (um)     Area (um2)
==========  ======================  ============
die         239.166 x 150.390       35,968.2
core        237.006 x 148.230       35,131.4
==========  ======================  ============
