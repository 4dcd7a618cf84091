.. =============================================================================
.. r004_first_clock_tree.rst    Clock tree and global route of R003
.. =============================================================================

R004 Clock Tree and Global Route
================================

The clock tree, post-tree repair and global route stages ran on the R003
placed database in a scratch build folder, at 2 to 4 threads, with the
scripts of the commit named in the run table. Detailed routing was started and
stopped, so no routed figure exists.

Each functional clock port drives one gate that roots its tree: the OCC output
gates of clk_core and clk_line and the hclk test mux. A BUFx16f root buffer
stands beside that gate. The 14 macro clock pins are taken off before the tree
and tapped afterwards from a trunk net near the root, each through its own
buffer. Tree buffers are SLVT BUFx12 with clock wires estimated on M5, and
every group of sinks on a leaf net is delayed in steps of one buffer towards
the latest group, up to 315 ps at SS.

The clock figures below come from placement-estimated parasitics without the
OCV derate, from a scratch copy of ``scripts/clock_report.tcl``, since the
script itself needs an extracted SPEF. They are estimates until extraction
after detailed routing.

=========  ======================  ==========  ==========
Domain     SS insertion (skew)     TT skew     FF skew
=========  ======================  ==========  ==========
clk_core   286.8 to 342.4 (55.6)   58.0        75.1
clk_line   246.7 to 259.7 (13.0)   11.5        10.8
hclk       175.6 to 195.6 (20.0)   19.4        19.0
=========  ======================  ==========  ==========

Before the branch balance, clk_core read 305 to 399 ps (skew 95 ps), over both
limits.

The stages gave the timing below (worst slack in ps).

==============================  ===========  ==========  ==========
Point                           Setup, SS    Hold, SS    Hold, FF
==============================  ===========  ==========  ==========
placed input (R003)             +124.1       --          --
after the tree, before repair   +91.9        -341.4      -242.9
after post-tree repair          +75.6        +27.8       +9.5
after global route, no repair   -4.7         -86.8       -120.3
after global-route repair       +3.4         +30.0       -48.5
==============================  ===========  ==========  ==========

The tree and repair added 924 tree buffers, 649 dummy loads, 821 balance
buffers, 14 macro tap buffers and 5,997 hold buffers, taking the design to
42,346 cells at 59.8% utilization. SLVT is 4.8% of cells after global route.

Global routing ended with no overflow on any layer (usage 24.3%, M7 7.4%).
With the platform's layer adjustment of 0.25 everywhere, a 10-iteration probe
had left 48 overflow on M4 and M6 over the east end of the macro band; the
stage now uses 0.25 on M2 and M3 and 0.15 on M4 to M7 with 30 congestion
iterations. Global route took 43 minutes, 8 of them in pin access.

The fast-corner hold miss of -48.5 ps is left by repair with RSZ-0064 on the
scan-in pins of the ``level1_promotion_entry`` registers.

Detailed routing stopped after 19 minutes with DRT-0255 (no path) on
``scan_in[13]`` and ``scan_out[14]``. The south pins stand at y = 0 with a
depth of 0.2 um, so half of each lies outside the die. The next run moves them
inside the die in ``flow/joliet_cix/floorplan.tcl``.

Open from this run:

* South pins half outside the die (blocks detailed routing).
* In func and in the flow SDC, clk_core and clk_line also reach the tree
  through the CLK to QN arc of ``u_occ_*.u_fast_enable``, which gives every sink
  a second arrival from the falling edge; case analysis on that pin, as shift
  and capture already have, removes it.
* In the flow SDC, ``scan_in`` to SI and ``test_occ_*`` to the OCC synchronizers
  keep hold checks against an ideal tclk. They account for much of the hold
  buffering.
* The stage report counts fill and decap cells as logic after fill.
