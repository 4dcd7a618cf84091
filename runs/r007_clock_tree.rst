.. =============================================================================
.. r007_clock_tree.rst    Clock trees of one depth, shift hold and grid fix
.. =============================================================================

R007 Clock Trees, Shift Hold and Grid
=====================================

R007 (flow at commit 74dc4de, 8 threads) reruns the frozen RTL from the floorplan with a new clock stage, port
buffers, a hold repair pass in shift mode, the grid fix below and one ECO
round on the extracted block. It answers the four classes that R006 left
open (ir, slack, clocks, electrical).

Clock tree
----------

Cause
~~~~~

The R006 tree was built by the stock tree builder, one tree per clock gate
output, and its branches were then balanced by buffers in series, sized on
placement estimates. The R006 final database was timed twice, once on
placement estimates and once on its SPEF (SS, no derate). The estimate put
the clk_core sinks between 275 and 325 ps, while extraction spread them from
256 to 458 ps:

::

   sinks               estimate (ps)   SPEF (ps)   difference
   mean of 7,806           300.9         322.6        +21.7
   leaf_first_key[*]       ~307          442-458     +137 to +150
   first_entry[84..127]    ~306          ~400         +94
   bank0, bank1 macros     311-324       256-265      -55 to -59

The late groups hang on leaf nets of up to 70 um span (routed to some 300 um
on M2 to M7, 58.8 fF and 314 ps slew on ``leaf_first_key``) behind clock
gates whose registers spread over up to 125 um. The macro taps were one
buffer at the nearest trunk pin, up to 97 um from the macro clock pin at the
north end of its channel, which drives 25 fF.

Fix
~~~

``flow/lib/clock_tree.tcl`` builds each domain's tree so that every sink
lies at the same depth below a strong root buffer next to the OCC gate:

* every clock gate is cloned once per cluster of at most 16 of its
  registers within 20 um (752 leaves on clk_core, from 77 gates and 726
  free registers), and free registers get a leaf buffer per cluster;
* the two macro clock pins of a channel share a leaf buffer at the top of
  the channel, and the macro leaves get a trunk of their own, one level
  shorter, which joins at the root;
* the trunk is built level by level from the leaves, each buffer at the
  centre of the inputs it drives, a buffer with a single load halfway
  between its driver and that load;
* each clock port drives a port buffer, and the OCC control registers hang
  on a buffer of their own behind it;
* the tree is trimmed by sizing, level by level against the domain median,
  and a branch next to the root that arrives over 18 ps early takes one
  delay buffer; the trim runs again on global-route parasitics.

The tree stage on the R007 placement reads, on placement estimates at SS
with the SDC's derates:

::

   domain      sinks   min (ps)  mean (ps)   max (ps)  skew (ps)
   clk_core     7361      273.0      299.2      317.1       44.1
   clk_line      241      181.5      218.8      223.6       42.1
   hclk          107      146.3      159.7      203.1       56.8

On global-route parasitics (same report) the tree reads as below. The east
end of the logic band and the registers beside the macro band (x 187 to
218 um) arrive last, behind gate clones already at the strongest size, and
the cells next to the root (x 10 to 70 um) first. A second trim on these
parasitics stopped the next repair step with EST-0104 and moved the
extremes by under 3 ps, so the flow only reports them.

::

   domain      sinks   min (ps)  mean (ps)   max (ps)  skew (ps)
   clk_core     7361      277.5      306.1      340.9       63.3
   clk_line      241      192.3      230.3      235.6       43.3
   hclk          107      152.6      166.9      207.3       54.7

Stages
------

Each stage ran at 8 threads. Global routing ended without overflow (M2 to M6
at 21 to 32% use, M7 at 6%).

=====================  ========  =================================================
Stage                  Time      Result
=====================  ========  =================================================
floorplan, scan swap   1.8 min   die 239.166 x 150.390 um
placement and repair   9.4 min   597 port buffers (205 in, 392 out) and test_mode
clock tree and repair  10.6 min  SS setup +75.2 ps, hold +34.0 / +7.9 ps (SS/FF)
shift hold pass        1.2 min   shift hold -64.5 ps to +24.4 ps, 1,193 buffers
global route, repair   18.7 min  SS setup +58.5 ps, hold +35.5 / +10.1 ps
fill                   0.4 min
detailed route         51.5 min  0 router violations, 0 antenna violations
extraction, timing     5.2 min   SS setup +6.2 ps, hold +25.9 / +14.0 / +1.2 ps
ECO round              failed    DRT-1231, see below
=====================  ========  =================================================

Hold buffers
------------

``scripts/hold_buffer_report.tcl`` counts the hold buffers by what their
chain drives. The tree stage of R007 inserted 2,108 (R006: 6,165), and the
shift-mode pass 1,193 more, and global routing 237:

============  ==========  ============  ===============  ============
Class         R006 final  R007 tree     R007 shift pass  R007 routed
============  ==========  ============  ===============  ============
scan stitch   6,137       694           1,331            1,544
macro input   414         239           241              241
port          598         349           406              407
reset         0           0             1                1
functional    2,647       868           1,814            1,838
total         8,868       2,108         3,301            3,538
============  ==========  ============  ===============  ============

In shift every register runs on tclk, so the functional paths between
domains become paths of one clock between trees of different insertion
(hclk about 140 ps earlier than clk_core), and their D pins are checked
for hold even though scan_en selects SI. The shift pass adds 946
functional-class buffers for them.

The macros ask for 50 ps of hold at every corner (typical view, taken with
the 10% derate), and a register's clock to output at FF is shorter than
that, so every macro input that a register drives over a short path needs
delay. That part, one chain per such pin (239 of the macro input pins at
the tree stage), is unavoidable while the macro clock stands in the
register window.

Static IR drop
--------------

The two nets have the same M9 block pins (11 each), strap counts and via
counts from M5 up. The difference lies below the macros: the macros stand on
the 2.16 um grid with a four-row halo, so the rail on the lower halo edge of
every macro is VSS, and pdngen ended the core M5 straps one rail short of
it. Two VSS rails (y 63.72 under the macro band, 9 via stacks against 44 on
every other full rail, and y 18.36 under the FIFO) then fed their rows over
up to 43 um of M1 and M2 rail. The R006 sign-off VSS map rises along the y
63.72 rail from 3.5 mV to its worst of 26.3 mV at x 183.4. The macro grid now
keeps half a halo below each macro. On the R006 database rebuilt with the
new grid, the flow's analysis reads VSS 1.59% (from 2.96%), VDD 1.52%
(unchanged).

Routed result
-------------

The extracted routed database (``build/joliet_cix/6_extract``, before the
ECO round) reads, in the flow's own timing (SS, TT, FF):

::

   corner       setup (ps)     TNS (ps)    hold (ps)
   slow                6.2          0.0         25.9
   typical           229.3          0.0         14.0
   fast              304.4          0.0          1.2

The own scripts on the same database:

=======================  =======  ====================================================
Script                   Result   Figure
=======================  =======  ====================================================
clock_report.tcl         pass     clk_core 263.2 to 327.9 ps at SS (skew 64.7), 61.3
                                  at TT, 59.6 at FF; clk_line skew 41.7, hclk 50.5
c_loop_report.tcl        pass     +64.3 ps at SS
slvt_share.tcl           pass     2.7% (1,074 of 39,456 cells)
hold_buffer_report.tcl   pass     3,538 hold buffers (R006: 8,868)
cell_report.tcl          pass     34,414 logic, 906 clock, 3,538 hold, 598 port cells
flow IR analysis         pass     VDD 1.49%, VSS 1.57% (R006: 1.52%, 2.96%)
=======================  =======  ====================================================

The clk_core arrivals at SS on the SPEF, from ``scripts/clock_picture.tcl``
(median 287.9 ps, 10 ps bins around it):

::

   < 273           108
   273 - 283      1507
   283 - 293      3724
   293 - 303      1043
   >= 303          979

.. image:: r007_clock.png
   :width: 640

Against R006 the clk_core skew fell from 201.7 to 64.7 ps and the insertion
delay from 457.6 to 327.9 ps, both inside the specification's 80 and 350 ps.
The hold buffers fell from 8,868 to 3,538, and the cell count from 45,302
to 39,456, of which 34,414 are logic.

What failed and what was not run
--------------------------------

* The ECO round stopped ten seconds into its detailed routing with
  DRT-1231 (``u_egress_packer.u_eviction_queue.even_record[0][13]_reg/D``
  has no access point), on a net that the round did not touch. The next
  round destroys the wires of such nets too and routes again.
* The sign-off command was not run on R007, so ``signoff/pending`` still
  gives the R006 sign-off items. The final database, GDS and views of R007
  were not built, since they follow the ECO round.
* Clock-pin slew at TT (the command's 60 ps limit) and the shift and
  capture modes were not measured on R007 by the flow.
