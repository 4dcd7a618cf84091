.. =============================================================================
.. r002_first_placement.rst    First placement of the full design
.. =============================================================================

R002 First Placement at INSERT_WINDOW 12
========================================

The netlist of R001 at 12 window entries went through the flow to the
repaired placement (``make place`` with 6 threads, 10 min 42 s in all, global
placement 270 s). The run decides the window setting, because the rule takes
12 entries only if the placed C loop meets 1.12 ns.

The layout of this run is the same as R003's picture, since R003 changed
only the clock gate test pins.

The floorplan stage sized the core at 233.2 x 145.8 um (aspect 1.600) for
56.4% utilization once the flops are scan flops. The ten RAMs stand in the
north band as five facing pairs, the descriptor FIFO regfiles in the west of
the logic band.

The stage reports give the figures below (SS, ideal clocks, 5% OCV, 10% on
the typical-only macro views, locked setup uncertainty).

=================  ===========  ===========  ==============
Figure             Floorplan    Global       Repaired
                                placement    placement
=================  ===========  ===========  ==============
standard cells     33,085       33,298       34,310
scan flops         0            7,675        7,675
taps               5,498        5,498        5,498
utilization        54.8%        56.8%        57.2%
clk_core WNS (ps)  --           -102.8       +138.6
clk_line WNS (ps)  --           +187.2       +180.8
hclk WNS (ps)      --           +1,307.1     +1,305.4
SLVT share         0.0%         0.0%         0.3%
=================  ===========  ===========  ==============

The worst clk_core path after repair is the C loop, from the tag register to
a window bucket bit:

::

   Startpoint: u_bucket_engine.c_tag[9]_reg
   Endpoint: u_bucket_engine.u_window.entry_bucket[1][7]_reg
      139.8  139.8 v u_bucket_engine.c_tag[9]_reg/QN (SDFHx1_ASAP7_75t_R)
       ...   15 cells: XNOR tag compare, AND trees, way select, merge
      885.0          data arrival time
     1023.6          data required time
      138.6          slack (MET)

The C loop therefore meets 1.12 ns at 12 entries with 138.6 ps to spare, and
INSERT_WINDOW stays at 12. Setup at placement is met in every domain, within
the issue's bound of 5% of each period.

The placed design holds 34,310 standard cells and 5,498 taps, against the
planned 50,000 placed cells. The largest legal window leaves it about 15,700
cells short before the clock tree and hold repair add their buffers. Nothing
was added to approach the count.

Not checked in this run: hold (ideal clocks; hold repair belongs to the
clock tree stage), the FF corner, routing. The repair step reports 7,417
endpoints with setup violations (RSZ-0094) while every clock group has
positive slack; the cause was not found and is open.

The scan flush simulation on this database failed 14 of 16 chains (every
clk_core chain): synthesis ties SE of the 77 inserted clock gates low, so the
gated registers get no shift clock. Run R003 joins those SE pins to scan_en.
