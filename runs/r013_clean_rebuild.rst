.. =============================================================================
.. r013_clean_rebuild.rst    make signoff of the R011 flow from a clean checkout
.. =============================================================================

R013 Rebuild of the Signed-off Flow from a Clean Checkout
=========================================================

R013 is one ``make signoff`` at commit 0affd63, from a clean checkout and an
empty build folder, with every flow stage at 8 threads pinned to eight of
the machine's 15 cores. Its flow, constraint and RTL files are those of
R011 (commit f834836); the commits between the two add run records,
documents, ``scripts/view_readback.sh`` and negative cases. R011 had rerun
only the ECO round and what follows it on R010's routed database, so R013 is
the first run of that flow from synthesis to sign-off in one target.

Beside it, on the other seven cores, three trials on R010's databases
(which R013 repeats byte for byte up to extraction) looked again at the two
flow weaknesses that R011 left: DRT-1231 in the ECO round and the clock
trim on placement estimates. None of them changed the flow. They are in
section Trials.

Stages
------

::

   done joliet_cix.v in 25 s
   done 2_1_floorplan.odb in 46 s
   done 2_2_scan_replace.odb in 12 s
   done 3_1_global_place.odb in 184 s
   done 3_2_scan_stitch.odb in 11 s
   done 3_3_repair_design.odb in 41 s
   done 3_4_repair_timing.odb in 111 s
   done 4_1_cts.odb in 271 s
   done 4_2_test_hold.odb in 28 s
   done 5_1_global_route.odb in 580 s
   done 5_2_fill.odb in 9 s
   done 5_3_detail_route.odb in 1560 s
   done joliet_cix.odb in 151 s
   done 7_1_eco.odb in 1271 s
   done joliet_cix.odb in 159 s
   done joliet_cix.gds in 5 s
   ...                                     (seven views, 8 to 32 s each)

The flow took 4,638 s, the sign-off command 15 minutes at ``CORES=6`` and
the own scripts 4 minutes; the whole target ran from 01:28 to 03:05 UTC
(1 hour 37 minutes) and make exited 0. Stage times differ from R010's by up
to 68 s (global placement) with the same results.

The run repeated R010 and R011 exactly:

* the detailed-routed database is byte for byte R010's, and the ECO and
  final databases and the final netlist are byte for byte R011's (``cmp``);
* KLayout's ``strmcmp`` finds no difference between R013's GDS and R011's;
  the files differ only in their time stamps, and the SPEF files only in
  their ``*DATE`` line;
* the routed layout picture (``flow/lib/layout_image.tcl`` on the final
  database) and the clk_core arrival picture are byte for byte R011's, so
  ``r011_routed.png`` and ``r011_clock.png`` show R013 too;
* ``make record`` left ``runs/signoff.csv`` unchanged.

ECO round
---------

The round met DRT-1231 on
``u_egress_packer.u_eviction_queue.even_record[0][13]_reg/D`` in its first
routing attempt and ended clean in the second, as in every round before.
It inserted 192 shift hold buffers and one functional hold buffer, repaired
74 slew violations with 67 buffers on 65 nets, changed 273 cells, and routed
again 538 nets whose pins changed and 4,123 nets beside the changed cells,
with 0 router violations; all as in R011.

Sign-off
--------

::

   SIGNOFF PASS joliet_cix: 29 passed; not applicable: lock, frozen,
     antenna, levels, faults
   PASS  record       20 of 20 items passed
   figures: ... setup_slack_ns=0.039595 hold_slack_ns=0.006742
     power_mw=80.457 cell_area_um2=6060.5 wire_length_um=5.6232e+05

The clean checkout stood in a folder from which the command found no locked
limits to compare, so its lock check was not applicable there. The same
check in the working checkout at the same commit (``signoff run
signoff/joliet_cix.toml --only lock``) passed 2 of 2 items, and R010's clean
checkout had passed it within the full run.

Every figure of the command's record check equals R011's; the worst slack
of each mode and corner is R011's table (``r011_shift_reference.rst``):
setup at SS +39.6 ps in func and capture, hold +34.1, +20.6 and +9.7 ps in
func and capture and +34.1, +20.6 and +6.7 ps in shift at SS, TT and FF.

Own scripts on the final database, all passing:

=======================  ====================================================
Script                   Figure
=======================  ====================================================
check_floorplan.tcl      all passed; 16 chains, 7,675 of 7,675 scan flops
clock_report.tcl         clk_core 263.0 to 328.2 ps at SS (skew 65.2), skew
                         61.7 at TT and 59.9 at FF; clk_line skew 41.6, 39.9,
                         39.4; hclk 45.1, 42.5, 41.1
c_loop_report.tcl        +62.4 ps at SS
slvt_share.tcl           2.7% (1,089 of 39,717 cells)
hold_buffer_report.tcl   3,731 hold buffers in 2,489 chains
cell_report.tcl          34,482 logic cells of 39,717 placed
ir_report.py             flow VDD 1.49%, VSS 1.57%; sign-off 2.54%, 2.30%
scan flush               16 of 16 chains
four-state reset         9 of 9 checks
OCC simulation           8 of 8 seeds
view_readback.sh         10 of 10 checks
=======================  ====================================================

Clock tree routes
-----------------

``scripts/clock_route_report.py`` (``make clock-routes``, commit e17e552)
measures the routed length and the layers of every tree net. It was written
after R013 started and ran on R011's final database, which R013 repeats
byte for byte:

::

   domain    class           nets   HPWL um  routed um  ratio  worst  layers
   clk_core  root               1     317.4      379.9   1.20   1.20  M4 11% M5 15% M6 41% M7 33%
   clk_core  trunk            158    2893.5     3481.1   1.20   1.54  M3 7% M4 45% M5 43% M6 3%
   clk_core  macro trunk        3     420.3      443.5   1.06   1.13  M4 38% M5 34% M6 27%
   clk_core  macro leaf        10      40.2       37.4   0.93   1.02  M2 19% M3 11% M4 69%
   clk_core  register leaf     86     860.1     1208.7   1.41   2.13  M2 45% M3 52% M4 3%
   clk_core  clock gate       656   13149.6    19728.1   1.50   2.43  M2 26% M3 50% M4 22% M5 1%

(Layers under 1% left out here; clk_line and hclk in the report.) The three
nets of the clk_core macro branch run over the macro band on M4 to M6 at
1.00 to 1.13 times their HPWL, so the branch takes no detour. The trunk
keeps to the clock layers from M4, while the leaf nets, the clock gate and
register leaf nets, run three quarters of their length on M2 and M3. That
split agrees with the global router keeping the clock layer range to clock
nets that drive no register. The tree stage estimates every clock net on M5
(``set_wire_rc -clock -layer M5``), whereas M2 and M3 have 2.4 and 1.9 times
M5's resistance per micron in the platform's layer values, so the leaf nets
come out slower routed than estimated. This is one cause of the spread
growing from 44.1 ps on placement estimates to 63.3 ps on global-route
parasitics (R010's stage reports). Trial 3 below tests it.

A negative case (``clock_routes``: one macro trunk wire taken off the final
database) stops the report with FAIL as expected.

Trials
------

Each trial ran a stage script of the committed flow, changed as stated, on
R010's databases in a folder of its own.

1. DRT-1231. The ECO round's routing session on its globally routed
   database, without the retry, at 4 threads instead of 8: it stopped with
   the same DRT-1231 on the same pin in the first iteration, after 20% of
   it. Again with the fill placed before detailed routing, as the main flow
   places it before its own, at 3 threads: the same error at the same
   point. Pin access found an
   access point for every pin in both (``#stdCellPinNoAp = 0``; 398 and 440
   unique instances). Neither the thread count nor the missing fill causes
   it, and the round keeps its retry.

2. Trim on global-route parasitics. ``flow/lib/global_route.tcl`` with the
   tree's trim run on global-route parasitics, between
   ``global_route -start_incremental`` and ``-end_incremental``, followed by
   a new estimate. The trim widened the spread and cost setup and hold, and
   the repair after it stopped with EST-0104 once more:

   ==============================  ===============  ===============
   At global route, before repair  as built (R010)  trimmed
   ==============================  ===============  ===============
   clk_core spread, SS (ps)        277.5 to 340.9   277.3 to 344.4
                                   (63.3)           (67.1)
   hclk spread, SS (ps)            54.7             70.1
   setup at SS (ps)                +21.8            +13.8
   hold at FF (ps)                 -13.6            -20.0
   ==============================  ===============  ===============

   The latest clk_core leaves stand at the east end behind cells already at
   the strongest size, so a trim can only slow the early ones, and on these
   parasitics its per-level means moved whole branches the wrong way.

3. Leaf nets estimated on their routed layers. The tree stage and the shift
   hold stage with ``clock_wire_layer M3`` (``flow/joliet_cix/clock.tcl``),
   close to the leaf nets' routed mix, then global route:

   ==============================  ===============  ===============
   Item                            M5 (R010)        M3
   ==============================  ===============  ===============
   clk_core spread at tree stage,  273.0 to 317.1   320.7 to 389.2
   placement estimate (ps)         (44.1)           (68.5)
   hold buffers, tree stage        2,108            5,842
   hold buffers, shift pass        1,193            1,626
   clk_core spread at global       277.5 to 340.9   283.9 to 345.0
   route (ps)                      (63.3)           (61.1)
   setup at SS after global-route  +58.5            +4.3
   repair (ps)
   ==============================  ===============  ===============

   One wire value for every clock net makes the trunk, routed on M4 and M5,
   look as slow as the leaves, so the tree stage saw a late tree, inserted
   nearly three times the hold buffers, and lost 54 ps of setup for 2.2 ps
   of spread.

The tree therefore stays as built and trimmed on placement estimates with
the M5 wire, and the flow reports its arrivals at global route without a
second trim. These are the second and third attempts at balancing on
global-route parasitics; R007 made the first.

Weaknesses and what was not run
-------------------------------

* Hold in shift at FF passes by 6.7 ps, as in R011.
* The tree stage's shift repair still times shift with scan_en held at 1
  (``r012_tree_shift_hold.rst``).
* DRT-1231 recurs in every ECO round; trial 1 ruled out the thread count
  and the fill, and its cause in the router is not known.
* The clock tree is balanced on placement estimates. Three attempts to
  balance it on global-route parasitics or on a closer estimate were worse
  (trials 2 and 3, R007).
* A routing rule of wider spacing on the clock trunk was not tried. The
  routed clk_core tree meets its limits with 14.8 ps of skew and 21.8 ps of
  insertion delay to spare at SS.
* The trials ran on R010's databases at single stages and were not carried
  to sign-off.
