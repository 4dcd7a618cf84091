.. =============================================================================
.. integration.rst    Joliet-CIX chip integration datasheet
.. =============================================================================

============================
Joliet-CIX Integration Notes
============================

Joliet-CIX is a hard block, built flat in ASAP7 and placed four times in the
recorder, once per 400GbE port. Each instance takes descriptors from the
capture front end on its west edge, answers the storage writer on the same
edge, and streams index pages to the storage DMA on its east edge. The AHB-Lite
bus, the clocks, the resets and the test controller meet it on the south
edge. Its function, ports and registers are given in the Joliet-CIX
Specification and the Joliet-CIX Interface.

The hand-off views are those of run R024, committed at 5f0db2f. The
sign-off of R024's database with the current bench (run R027) ended in
SIGNOFF PASS in func, shift and capture at SS, TT and FF (29 passed, lock
included), with no open item, and every check script of the project passed.
Its RTL carries three repairs to that of release 1.2 (commit
a195f72). A SEED write that reaches the core in the cycle of a segment end's
seed load is no longer lost, a SEED write or ROLLOVER after hresetn alone no
longer replaces the core's SEGMENT_PAGES, and the seed-change flush reads the
four banks of a set in one cycle and sends two records a cycle. The flow of
R024 (commit b4dba1d) runs its ECO round twice, the second time on the
extraction of the first, because a single round read 12.3 ps better on its
own estimate than the routed block (R023). No release has been made of
R024. The last release is 1.2, run R020 at commit 45daa80, which ended in
SIGNOFF PASS with the release bars.

The tables below were measured on R024, on its final database and SPEF and
on the views that it built, and are labelled R024. The power, the static
drop and the checks of section 8 come from R024's sign-off run. Placement,
routing and timing differ from run to run, so a figure below is an example
of the block and not a limit. The outline, the pins, the budgets and the grid
are the same in every run. Figures that rest on the typical-only SRAM views
are estimates.


1 Outline and Placement
=======================

1.1 Outline
-----------

The outline was fixed at RTL freeze and does not change in later runs. Its
sizes are listed below.

========================  ======================  ==========================
Item                      Value                   Note
========================  ======================  ==========================
die                       239.166 x 150.390 um    35,968.2 um2, origin at
                                                  the south-west corner
core                      237.006 x 148.230 um    35,131.4 um2
core margin               1.08 um                 on every side
macros                    12                      10 fakeram_256x128,
                                                  2 fakeregfile_64x64
macro halo                1.08 um                 inside the core
utilization (R024)        59.7%                   cells, taps and macros,
                                                  with 42,175 placed cells,
                                                  728 of them spare
========================  ======================  ==========================

The ten large macros stand in one band along the north edge as five facing
pairs, and the two FIFO macros form a sixth pair halfway up the logic band,
near its west end. In each pair the west macro is mirrored (MY), so that the
pin edges of the two macros face each other across a channel of 10.0 um.
Every macro lies inside the core, so nothing of the block reaches beyond the
die. The places of R024 are listed below in block coordinates, with the
origin at the south-west corner of the die.

===================================  =================  ======  ==================  ==================
Macro                                Master             Orient  x (um)              y (um)
===================================  =================  ======  ==================  ==================
u_bucket_engine.u_bank0.u_macro      fakeram_256x128    MY      1.080 to 17.800     64.800 to 148.800
u_bucket_engine.u_bank1.u_macro      fakeram_256x128    R0      27.810 to 44.530    64.800 to 148.800
u_bucket_engine.u_bank2.u_macro      fakeram_256x128    MY      45.576 to 62.296    64.800 to 148.800
u_bucket_engine.u_bank3.u_macro      fakeram_256x128    R0      72.306 to 89.026    64.800 to 148.800
u_index_builder.u_leaf_a0.u_macro    fakeram_256x128    MY      90.072 to 106.792   64.800 to 148.800
u_index_builder.u_leaf_a1.u_macro    fakeram_256x128    R0      116.802 to 133.522  64.800 to 148.800
u_index_builder.u_leaf_b0.u_macro    fakeram_256x128    MY      134.568 to 151.288  64.800 to 148.800
u_index_builder.u_leaf_b1.u_macro    fakeram_256x128    R0      161.298 to 178.018  64.800 to 148.800
u_index_builder.u_level1.u_macro     fakeram_256x128    MY      179.064 to 195.784  64.800 to 148.800
u_index_builder.u_level2.u_macro     fakeram_256x128    R0      205.794 to 222.514  64.800 to 148.800
u_desc_fifo.u_regfile_low.u_macro    fakeregfile_64x64  MY      12.150 to 20.510    19.440 to 47.440
u_desc_fifo.u_regfile_high.u_macro   fakeregfile_64x64  R0      30.510 to 38.870    19.440 to 47.440
===================================  =================  ======  ==================  ==================

Up to R016 the FIFO macros stood back to back, each with its pins facing
away from the other. From R017 both ports of both macros open into the
channel between them (x = 20.51 to 30.51 um), where the write registers of
the line side and the read registers of the core side stand, so no FIFO net
passes the other macro. The low macro holds bits 63:0. Each channel, the
FIFO channel included, carries a soft placement blockage.

From R017 the logic band also holds groups of spare cells for a later fix in
metal only. Their number follows from the cells placed at the spare stage,
so it moves with the netlist. In R024 the band holds 52 groups, 728 cells in
all, on a grid of 13 by 4 at a pitch of about 17.8 by 14.2 um, in four rows
near y = 11, 25, 39 and 54 um. The four groups whose grid points fell on the
FIFO pair stand beside it in their own columns, two south of it near
y = 16.2 um and two north of it near y = 50.5 um. No group stands in the
3 um edge strips of the port buffers. Each group holds the 14 cells listed in
the Joliet-CIX Specification, section 6.5, with every input tied low and
every output open. The spare cells switch nothing and have no timing path,
and the spare flops are in no scan chain. ``scripts/spare_cell_report.tcl``
found every group whole and untouched on the final database of R024.

1.2 Layers
----------

Signals use M1 to M7. The power grid uses M1 and M2 rails, M5, M6 and M7
straps, and M8 and M9 for power only. Over the macros, M5 straps at 2.16 um
cross the macros' own M4 supply strips. The abstract obstructs M1 to M9 and
the implant layers over the whole block from y = 0 to y = 150.134 um in
R024's abstract, so the chip routes nothing across the block below the Pad
layer. V9 and the Pad layer are free above it. The top of the obstruction
follows the highest routed shape, so its figure moves from one run to the
next. In the committed abstracts from R011 to R024 it lies between
149.795 um (R017) and 150.134 um (R024), and it was 149.864 um in release
1.2 (R020).

1.3 Abutment
------------

The pins sit on the west, east and south edges and reach at most 0.2 um into
the block. On these three edges a neighbour must leave a channel wide enough
for the chip wires to the pins (section 2.1). The north edge carries no pin,
and the block holds no shape within 0.256 um of it (R024's abstract), so a
neighbour can abut there under its own spacing rules.


2 Pins and Port Budgets
=======================

2.1 Pin Map
-----------

The pins are grouped by interface below, with the worst setup and hold slack
of each group in func. The budgets count from the mean clock arrival at the
port registers, with zero minimum delay. A positive slack means that the
budget is met. The slacks were measured on the final database of run R024
with its SPEF and the func constraints, one corner a session, by
``scripts/port_slack_report.tcl``.

==============================  ===  ====  =====  =======  ========  =======  =============  =============
Ports                           Dir  Bits  Edge   Layer    Clock     Budget   SS (R024) ps   FF (R024) ps
                                                                              setup / hold   setup / hold
==============================  ===  ====  =====  =======  ========  =======  =============  =============
desc_valid, desc_data           in   129   west   M4       clk_line  560 ps   +470 / +59     +570 / +18
desc_ready                      out  1     west   M4       clk_line  580 ps   +397 / +216    +537 / +99
resp_ready                      in   1     west   M4       clk_line  560 ps   +131 / +151    +388 / +67
resp_valid, resp_data           out  49    west   M4       clk_line  640 ps   +235 / +199    +439 / +92
m_axis_tready                   in   1     east   M6       clk_core  450 ps   +74 / +100     +318 / +31
m_axis outputs                  out  292   east   M4, M6   clk_core  450 ps   +295 / +132    +463 / +71
AHB inputs                      in   53    south  M7       hclk      2.0 ns   +795 / +42     +946 / +16
AHB outputs                     out  34    south  M7       hclk      2.0 ns   +1492 / +282   +1697 / +134
test_mode, scan_en, test_occ    in   5     south  M5       tclk      4.0 ns   +5794 / +71    +5903 / +16
scan_in                         in   16    south  M7       tclk      4.0 ns   +5767 / none   +5889 / none
scan_out                        out  16    south  M7       tclk      4.0 ns   +5623 / +361   +5826 / +207
rst_core_n, rst_line_n          in   2     south  M5, M7   none      1.12 ns  +894 / none    +1010 / none
clk_core, clk_line, hclk, tclk  in   4     south  M5       own       none     none           none
==============================  ===  ====  =====  =======  ========  =======  =============  =============

The m_axis outputs are tvalid, tdata, tkeep, tlast and tdest. The AHB inputs
are hsel, haddr, htrans, hwrite, hsize, hwdata, hready and hresetn, all on
M7 but htrans[0], which stands on M5 and drives nothing. The AHB outputs are
hreadyout, hresp and hrdata. The resets carry a bound of one core period
instead of a budget. In func the hold of scan_in is not checked, because
scan_en is held low and no scan flop selects its SI pin. It is checked in
shift (section 7.5). test_mode and scan_en are held constant in func, so
their row gives the test_occ inputs, which enter synchronizers.


2.2 Drivers and Loads
---------------------

Every input is timed with a BUFx4_ASAP7_75t_R driver and every output with a
4 fF load, except the egress outputs, which drive 10 fF for the channel to the
DMA. From run R007 each switching port meets one buffer next to its pin,
so the chip sees the same input load on every port of a kind.


3 Clocks
========

3.1 Clock Ports
---------------

The four clocks are asynchronous to each other. Each clock pin drives a port
buffer at the pin. Behind it, each fast clock enters its own OCC, whose
output gate roots the domain's tree, and hclk enters a static mux that
selects tclk in test mode. tclk reaches the registers through the OCCs and
the mux.

=========  ========  ===============  ===========  ===============================
Clock      Period    Source           Tree root    Domain
=========  ========  ===============  ===========  ===============================
clk_core   1.12 ns   core PLL         u_occ_core   core logic, 10 RAM macros, FIFO
                                                   read side
clk_line   1.28 ns   front-end MAC    u_occ_line   ingress, FIFO write side,
                                                   response output
hclk       4.0 ns    fabric           u_hclk_mux   AHB-Lite slave, registers
tclk       10 ns     test controller  both OCCs,   every chain in shift, the hclk
                                      u_hclk_mux   domain in capture
=========  ========  ===============  ===========  ===============================

3.2 Insertion Delay and Skew
----------------------------

The insertion delay runs from the clock pin to the register and macro clock
pins, with the port buffer and the OCC or the mux included. The chip tree
should deliver clk_line to the front end and to the block pin with the same
latency, and clk_core to the DMA and to the block pin likewise. The limits
are 350 ps of insertion delay and 80 ps of skew in each domain.

The table below gives the earliest and latest arrival of run R024 without OCV
derates, from the project's clock report (``scripts/clock_report.tcl``) on the
final database and its SPEF.

=========  ======  ===================  ===================  ===================  =====================
Clock      Sinks   SS (R024) ps         TT (R024) ps         FF (R024) ps         Skew SS / TT / FF
=========  ======  ===================  ===================  ===================  =====================
clk_core   7,542   262.7 to 323.7       214.0 to 271.5       185.2 to 245.3       61.0 / 57.5 / 60.1
clk_line   241     170.8 to 188.9       136.9 to 155.1       119.1 to 137.4       18.1 / 18.2 / 18.2
hclk       108     119.1 to 121.1       88.4 to 90.4         71.9 to 74.0         2.1 / 2.0 / 2.0
=========  ======  ===================  ===================  ===================  =====================

Every domain meets both limits at every corner. The skews are computed
before rounding. The latest clk_core sinks are twelve first-key registers of
the leaf level (u_index_builder.leaf_first_key), which stand in the channel
between the two macros of the second leaf page (u_leaf_b0 and u_leaf_b1)
near (159, 135) um. The earliest is another register of that group, in the
same channel near (159, 113) um, followed by the read pointer and the read
pointer synchronizer of the response FIFO near (56 to 65, 27) um.

Every hclk sink arrives within 2.1 ps of the others at SS. The fix to the
pin-register rule of global placement (commit 8419caf) places the stages of
each reset synchronizer side by side, between x = 76 and 90 um near
y = 10 um in R024, beside the AHB block, and the ten stages of
u_reset_line_core run from x = 66 to 76 um.
In R017 the first stage of the AHB domain's core reset synchronizer
(u_reset_core_ahb) stood in the channel between the two interior level
macros, and it arrived 32 ps after every other hclk sink, which gave most
of that run's 59.3 ps of hclk skew at SS.

The OCC control registers are clocked ahead of the OCC, on a buffer of their
own that the port buffer drives, so that neither the pin nor the tree root
carries them. They are not counted above.


4 Resets
========

4.1 Each Reset
--------------

Each domain has its own active-low reset. rst_core_n and rst_line_n are
asserted asynchronously and released through synchronizers inside the block.
hresetn may be asserted at any time and must be released synchronously to
hclk, as AHB requires. Each reset
must be held for the minimum length below with every clock that it reaches
running. The third column lists the ports of the block while the reset is
asserted.

==========  =====================  ========  =============================================
Reset       Minimum length         Time      Ports while asserted
==========  =====================  ========  =============================================
rst_core_n  16 clk_core, 8         17.92 ns  desc_ready, resp_valid and m_axis_tvalid are
            clk_line and 4 hclk              low. The AHB slave answers, with ERROR for
            cycles                           counter reads and configuration writes while
                                             CORE_RESET is set. An open egress packet ends
                                             without TLAST.
rst_line_n  16 clk_line and 16     20.48 ns  desc_ready and resp_valid are low. The egress
            clk_core cycles                  and AHB ports run on.
hresetn     4 hclk and 8           16.0 ns   hreadyout is high. The descriptor, response
            clk_core cycles                  and egress ports run on.
all three   each count above       20.48 ns  desc_ready, resp_valid and m_axis_tvalid are
                                             low, and hreadyout is high.
==========  =====================  ========  =============================================

A handshake output (desc_ready, resp_valid, m_axis_tvalid) is low from the
second rising edge of its own clock after its reset input falls, at the
latest. After a core reset desc_ready rises only once the flow table has been
cleared, which takes 256 clk_core cycles. With the reset synchronizers it
rises at most 260 clk_core and 4 clk_line cycles after the release, as the
Joliet-CIX Interface states. The release order of the three resets is free.

4.2 Power-Up
------------

All three resets are held asserted until the clocks run. The counts of
section 4.1 start once each fast clock passes its OCC, by the fourth rising
edge of the fast clock. Software then writes SEGMENT_PAGES and SEED before it
relies on their values.

4.3 Neighbours in Reset
-----------------------

The storage DMA must be reset together with rst_core_n, because a core reset
ends the open packet of each destination without TLAST. The front end and the
storage writer are reset with rst_line_n.

The writer rule applies to every core reset. The writer drops every header
that awaits a response when rst_core_n asserts, treats the descriptors
accepted from then until desc_ready rises again as discarded, and ignores the
responses taken in that time.


5 Power
=======

5.1 Supply Pins
---------------

The block has one supply and one ground, shared by the standard cells and the
macros. Both are pins on M9 only, as listed below. The chip grid meets them
from the Pad layer through V9.

=====  =====  ======  ======  =======  ============================
Net    Layer  Straps  Width   Pitch    Extent
=====  =====  ======  ======  =======  ============================
VDD    M9     11      1.6 um  21.6 um  x = 5.48 to 223.08 um,
                                       y = 1.071 to 149.319 um
VSS    M9     11      1.6 um  21.6 um  x = 2.28 to 219.88 um,
                                       y = 1.071 to 149.319 um
=====  =====  ======  ======  =======  ============================

5.2 Power
---------

The power below was computed by the sign-off run of R024 on the sustained
workload of the testbench (func, TT, with the extracted parasitics). The
macro figures are estimates, because the kit views of both macros carry
typical timing and power only. The parts are summed from the command's
per-instance power table.

==================================================  ============
Part                                                Power (R024)
==================================================  ============
standard cells, clock tree included                 13.5 mW
clock tree alone                                    4.7 mW
macros by their kit Liberty views                   35.4 mW
macro allowance, 10 x 3 mW and 2 x 1 mW             32.0 mW
total                                               80.9 mW
==================================================  ============

The macro power is counted as the sum of the kit views' own figures and the
specification's allowance, 67.4 mW in all. The flow's own analysis, at
its default activity and with the allowance in place of the kit views'
macro power, gives 38.4 mW, of which 32.0 mW is the allowance.

5.3 Static IR Drop
------------------

The static drop is measured inside the block from its M9 pins, with an ideal
source at every pin shape. The drop of the chip grid from the bumps to those
pins adds to it, so the chip budget must cover the sum. The limit is 3% of the
supply on each rail.

=====  ==========================  ==========================
Rail   Sign-off, 80.9 mW (R024)    Flow analysis, 38.4 mW
                                   (R024)
=====  ==========================  ==========================
VDD    2.57% (18.0 mV)             1.49% (9.4 mV)
VSS    2.43% (17.0 mV)             1.57% (9.9 mV)
=====  ==========================  ==========================

Both rails meet the limit. Their worst sign-off point lies on the
low-address FIFO macro (u_desc_fifo.u_regfile_low.u_macro, at 16.33, 33.36 um).


6 Timing Model and Views
========================

6.1 Views
---------

The views listed below are committed under views/ from the final database.
The first line of each names its generator, and the sign-off
command compares each with the view that the flow has just built. Liberty
figures may differ by 1% or 0.5 ps there, and the other views must be equal.

======================  ==================================================
File                    Content
======================  ==================================================
joliet_cix.lef          abstract: outline, 603 signal pins, VDD and VSS,
                        obstructions on M1 to M9 and the Vt layers
joliet_cix_slow.lib     timing model at SS, 0.63 V, 100 C
joliet_cix_typical.lib  timing model at TT, 0.70 V, 25 C
joliet_cix_fast.lib     timing model at FF, 0.77 V, 0 C
joliet_cix_func.sdc     constraints of func
joliet_cix_shift.sdc    constraints of shift
joliet_cix_capture.sdc  constraints of capture
======================  ==================================================

The GDS, the routed netlist and the SPEF are built by make in the final
folder of the build and are not committed. The GDS refers to the macros by
name only, because the kit ships no layout of them.

6.2 How the Model Is Written
----------------------------

Each Liberty file is written by write_timing_model in an OpenROAD session of
its own, with one corner loaded. With several corners loaded, every model
would get the slow corner's clock-to-output. The session reads the final
database and its SPEF, then the func constraints as on the built tree, so
that each budget counts from the mean clock arrival. The SDC's set_driving_cell
commands are skipped while it is read, because write_timing_model would add
the driver's delay (about 25 ps) to every arc, and the chip would count it a
second time. Source latency is set to zero, so the model carries only the
latency inside the block. write_timing_model gives the two supply pins as
signal inputs, and the script turns them into pg_pin groups on the corner's
voltage.

The models of R024 hold the arcs below, the same at every corner.

===============================  ================================================
Ports                            Arcs
===============================  ================================================
desc, resp, m_axis, AHB inputs   setup and hold to their clock, and for hresetn
                                 also to clk_core
outputs                          clock-to-output tables over the load, for
                                 scan_out to each functional clock
clk_core, clk_line, hclk         minimum and maximum clock tree path
rst_core_n, rst_line_n           setup to each domain's clock, from their bound
scan_in                          setup to the functional clocks
test_occ                         setup and hold to the clock of each OCC that
                                 the input reaches
scan_en, test_mode               none
tclk, htrans[0]                  none
===============================  ================================================

The maximum clock tree path at SS is 314.3 ps for clk_core, 179.7 ps for
clk_line and 111.7 ps for hclk, and the minimum 32.5, 51.1 and 103.0 ps
(R024, rising edge). A chip tree is balanced to the insertion delays of
section 3.2, not to the minimum figures.

6.3 What the Model Leaves Out
-----------------------------

The model describes func only. Shift and capture, and every tclk path, are
timed on the block's netlist with their own SDC views. Paths through the
macros rest on their typical-only views, which every corner reads under a 10%
derate, so the figures of every corner are estimates there. The model holds
no hold arc for the resets and scan_in, whose hold is cut in func, and no
arc at all for scan_en and test_mode, which func holds constant. Paths that stay inside the
block are not in the model, and the block's own sign-off covers them.

6.4 Read-Back
-------------

Each view of run R024 was read back by ``scripts/view_readback.sh`` (``make
readback``, also run by ``make signoff``), from the project's root, in plain
sessions that source nothing of the flow. In R024 the committed views that
the script reads are the ones that R024 built. The SDC views were read on
the routed netlist with the kit's SS Liberty files and the R024 SPEF. The
script takes its expected figures from the final database.

=======================  =========================================  ================================
View                     Command                                    Result (R024)
=======================  =========================================  ================================
each Liberty file        sta: read_liberty FILE                     no warning, one cell, 36 ports
                                                                    with 603 signal bits, as the
                                                                    database
each Liberty file        yosys -p "read_liberty -lib FILE"          no warning, module joliet_cix
                                                                    with the database's 36 ports
joliet_cix.lef           openroad: read_lef of the kit's            one macro, 239.166 x 150.39 um,
                         technology LEF, then read_lef FILE         603 signal and 2 supply pins
each SDC file            sta: read_liberty, read_verilog,           read without error or warning
                         link_design joliet_cix, read_spef,
                         read_sdc FILE, check_setup -verbose
=======================  =========================================  ================================

check_setup reports on R024, and the script does not judge:

* in func and capture, the two resets without an input delay, since they
  carry a bound of one core period instead;
* in func and capture, 52 unclocked register clock pins, those of the spare
  flops, which are tied low;
* in func and capture, 7,889 and 7,781 register clock pins with multiple
  clocks. In func on R024, ``all_registers -clock tclk`` returned 7,889
  registers, the same count, while ``get_property clocks`` gave exactly one
  clock at each of their clock pins (clk_core at 7,542, clk_line at 239 and
  hclk at 108), and ``report_checks -path_group tclk`` found no path. This
  points to structural searches that follow tclk through the tclk inputs of
  the OCC output gates and the hclk mux, which the mode's case analysis
  closes for timing. It was not traced further. The sign-off command's clock
  and constraint checks pass;
* in shift, 76 unclocked register clock pins, those of the 24 OCC control
  registers, whose fast clocks are held at 0 there, and of the 52 spare
  flops;
* in shift, 11,007 unconstrained endpoints. With scan_en held at 1, OpenSTA
  passes no clock edge through the clock gates, so the registers behind them
  go untimed in a plain session. The sign-off command times them.

Each SDC view was then timed at SS, and its worst slack is compared below
with the slack check of R024's sign-off run. The script fails if func or
capture differ by more than 0.5 ps.

=======  ===============  ===============  ===============  ===============
Mode     Setup, view      Setup, sign-off  Hold, view       Hold, sign-off
=======  ===============  ===============  ===============  ===============
func     +7.8 ps          +7.8 ps          +25.0 ps         +25.0 ps
capture  +7.8 ps          +7.8 ps          +25.0 ps         +25.0 ps
shift    +4661.4 ps       +4640.3 ps       +54.8 ps         +25.0 ps
=======  ===============  ===============  ===============  ===============

The shift view of R024 counts every budget from
u_response_fifo.read_pointer_core[4]_reg/CLK, the reference pin that the
view's session resolved for the mean tclk arrival with scan_en held at 1,
which leaves the gated registers out of the mean (R011 record). The sign-off
command resolves another pin (u_response_fifo.entries[7][19]_reg/CLK in
R024) and times the registers behind the clock gates, so the view's shift
figures differ from the sign-off's, by 29.8 ps for hold at SS in R024, and
are not a sign-off.

Each SDC view states its units (ps and fF) on its second line and sources no
other file. It names the block's internal pins as reference pins and for case
analysis, so it applies only to the block's netlist. The reasons for its
exceptions stand in the constraint sources.


7 Test
======

7.1 Modes
---------

The mode follows from test_mode and scan_en. In shift and capture the reset
synchronizers are bypassed, so the reset pins drive the resets directly, and
the tester holds every reset inactive while it pulses clocks.

=======  =========  =======  ================================================
Mode     test_mode  scan_en  Clocks at the registers
=======  =========  =======  ================================================
func     0          0        clk_core, clk_line and hclk
shift    1          1        tclk on every register
capture  1          0        clk_core or clk_line through its OCC, one
                             domain per pattern, or tclk on the hclk domain
=======  =========  =======  ================================================

7.2 Scan Chains
---------------

The block has 16 chains, each in one clock domain, as listed below. Chain n
runs from scan_in[n] to scan_out[n]. The OCC registers, the reset
synchronizer flops and the 52 spare flops are in no chain. The lengths were
traced on the final database of R024 by ``scripts/check_floorplan.tcl``.

=====  ========  ==============  ===========  ============
Chain  Domain    Length (R024)   Input        Output
=====  ========  ==============  ===========  ============
0      clk_line  235             scan_in[0]   scan_out[0]
1      clk_core  536             scan_in[1]   scan_out[1]
2      clk_core  537             scan_in[2]   scan_out[2]
3      clk_core  537             scan_in[3]   scan_out[3]
4      clk_core  537             scan_in[4]   scan_out[4]
5      clk_core  537             scan_in[5]   scan_out[5]
6      hclk      106             scan_in[6]   scan_out[6]
7      clk_core  537             scan_in[7]   scan_out[7]
8      clk_core  537             scan_in[8]   scan_out[8]
9      clk_core  536             scan_in[9]   scan_out[9]
10     clk_core  537             scan_in[10]  scan_out[10]
11     clk_core  537             scan_in[11]  scan_out[11]
12     clk_core  537             scan_in[12]  scan_out[12]
13     clk_core  537             scan_in[13]  scan_out[13]
14     clk_core  537             scan_in[14]  scan_out[14]
15     clk_core  537             scan_in[15]  scan_out[15]
=====  ========  ==============  ===========  ============

A full load or unload takes 537 tclk cycles in R024, 5.37 us at 10 ns. The
chains are stitched after global placement, so the number of the hclk chain
follows the placement. It is chain 6 in R024, was chain 5 in release 1.2
(R020) and chain 6 in R011, so the test program must take the chain map of
the netlist that it tests.

7.3 OCC Programming
-------------------

The test_occ inputs select the capture of a pattern. They are loaded during
shift, synchronized inside each OCC, and must stay static from the start of
the shift until the end of the capture that follows it.

=============  =============  ===============  ===============================
test_occ_core  test_occ_line  test_occ_double  Capture
=============  =============  ===============  ===============================
0              0              any              one tclk pulse on the hclk
                                               domain, no fast pulse
1              0              0                one clk_core pulse
1              0              1                two clk_core pulses
0              1              0                one clk_line pulse
0              1              1                two clk_line pulses
1              1              any              not allowed
=============  =============  ===============  ===============================

The OCC passes exactly the programmed pulses at full width and then holds its
output low until scan_en rises. The other OCC passes nothing.

7.4 Tester Sequence
-------------------

The tester drives each pattern as listed below. test_mode, scan_en and the
test_occ inputs change only while tclk is low, and at most 4.0 ns after its
fall, so that scan_en reaches every scan flop and clock gate in the 1.0 ns
left before the next rise (section 7.5).

====  ==============================================================
Step  Action
====  ==============================================================
1     Raise test_mode with tclk low, and wait at least 20 ns before
      the first tclk pulse, while the fast side of each OCC stops.
2     Raise scan_en, set the test_occ inputs, and shift as many tclk
      cycles as the longest chain has flops (537 in R024).
3     For a fast capture, drop scan_en with tclk low and keep tclk
      low. The pulses end within 8 cycles of the slower fast clock
      (10.24 ns).
4     For an hclk capture, keep both test_occ inputs low, drop
      scan_en, and give one tclk pulse.
5     After a fast capture, wait at least 20 ns (two tclk periods)
      before scan_en rises or tclk pulses. Then continue at step 2.
6     To return to func, hold rst_core_n, rst_line_n and hresetn
      asserted, lower test_mode with tclk low, and release the resets
      as at power-up.
====  ==============================================================

7.5 Test-Mode Timing
--------------------

The test modes meet every slack check of the sign-off command on R024 at SS,
TT and FF, with the OCC enables held by case analysis. Their worst slacks are
listed below. The hold of scan_in is checked in shift only, because scan_en
is held low in func and capture, so no scan flop selects its SI pin.

==========================  ==========================  =====================================
Item                        Slack (R024)                Note
==========================  ==========================  =====================================
setup, shift                +4640.3 ps at SS            10 ns tclk, 4.0 ns port budgets
hold, shift                 +25.0 / +18.4 / +10.0 ps    SS / TT / FF
setup, capture              +7.8 ps at SS               the func paths
hold, capture               +25.0 / +18.4 / +10.0 ps    SS / TT / FF
removal                     +41.2 ps at FF              shift, the least of the three corners
output hold                 +10.4 ps at FF              shift, hrdata[9]
==========================  ==========================  =====================================

The worst setup path in func and capture runs in the seed-change flush, from
the read data of the bank 0 macro (rd_out[63]) through the selection of the
set's heads to a register of the second record of a pair
(evict_second_data[12]). It starts at a macro output, whose timing rests on
the macro's typical-only view, so this figure is an estimate. The least
margin of the block is the hold of +10.0 ps at FF in every mode, on the scan
path from u_index_builder.level2_promotion_entry[69] to the scan input of
level2_promotion_entry[71]. That path joins two registers and passes no
macro.


8 Verification Status
=====================

The checks below were run by R024's sign-off, or were not run. That run
passed every check that applied (29 passed). It was not a release run, so the
release bars were not applied.

==============================  ===============  =====================================================
Check                           Run              Result and limits of the check
==============================  ===============  =====================================================
DRC                             sampled          Clean in R024 on the 77 of 384 windows that the
                                                 sign-off command drew. 49,284 markers of 16 rules
                                                 that stock blocks break too are not judged. The
                                                 rest of the die is unchecked.
LVS                             connectivity     Pass in R024. The kit has no LVS deck, so the GDS
                                                 metal was traced to the cell pins and no device was
                                                 extracted. The macros are black boxes.
antenna                         not run          The kit has no antenna rules.
setup and hold                  yes              Pass in R024 in func, shift and capture at SS, TT
                                                 and FF, as in sections 2.1 and 7.5. Paths through
                                                 the macros are estimates.
slew and capacitance            yes              Pass in R024. No pin is over its limit at any
                                                 corner, and the worst slew is 276.2 ps at SS
                                                 against 320 ps.
power and IR drop               yes              Estimates in R024, since the macro power rests on
                                                 the kit views and the allowance.
view read-back                  yes              Pass in R024, section 6.4.
committed views against built   yes              Pass in R024 on all seven views.
locked files                    yes              Pass in R024.
chip timing with the model      not run          No top has read the model against a flat netlist of
                                                 the four instances.
==============================  ===============  =====================================================
