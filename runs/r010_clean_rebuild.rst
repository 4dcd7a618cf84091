.. =============================================================================
.. r010_clean_rebuild.rst    make signoff from a clean checkout
.. =============================================================================

R010 Rebuild from a Clean Checkout
==================================

R010 is one ``make signoff`` at commit 4a54eef, from a clean checkout and an
empty build folder, on a new machine of 15 cores. Every flow stage ran at 8
threads, pinned to eight of the cores, from synthesis to the views, and the
sign-off command and the own scripts followed. The flow files are those of
R009 (commit 1bd3780). Commit 4a54eef adds one bench check (section Bench)
and changes no flow, constraint or RTL file.

Stages
------

The flow stages as ``make`` printed them:

::

   done joliet_cix.v in 21 s
   done 2_1_floorplan.odb in 38 s
   done 2_2_scan_replace.odb in 7 s
   done 3_1_global_place.odb in 116 s
   done 3_2_scan_stitch.odb in 6 s
   done 3_3_repair_design.odb in 23 s
   done 3_4_repair_timing.odb in 95 s
   done 4_1_cts.odb in 294 s
   done 4_2_test_hold.odb in 43 s
   done 5_1_global_route.odb in 713 s
   done 5_2_fill.odb in 8 s
   done 5_3_detail_route.odb in 1628 s
   done joliet_cix.odb in 161 s
   done 7_1_eco.odb in 1212 s
   done joliet_cix.odb in 155 s
   done joliet_cix.gds in 7 s
   ...                                     (seven views, 10 to 29 s each)

The flow took 4,681 s, the sign-off command 1,011 s, and the whole target 1
hour 41 minutes (21:52 to 23:33 UTC), with make exiting 0.

The run repeated R007 and R009 exactly:

* global route ended at +58.5 ps of setup at SS, as R007's did;
* the ECO round met DRT-1231 on
  ``u_egress_packer.u_eviction_queue.even_record[0][13]_reg/D`` in its
  first routing attempt and ended clean in the second, with 194 shift hold
  buffers, 74 slew repairs, 532 nets whose pins changed and one functional
  hold buffer, as in R009;
* the command's ``rebuilt`` check found all seven views equal to the
  committed views of R009;
* the routed layout picture (``flow/lib/layout_image.tcl`` on the final
  database) and the clk_core arrival picture are byte for byte those of R009
  (``cmp``), so ``r009_routed.png`` and ``r009_clock.png`` show R010 too;
* every figure of the command's record check equals R009's.

Sign-off
--------

::

   SIGNOFF PASS joliet_cix: 30 passed; not applicable: frozen, antenna,
     levels, faults
   PASS  record       20 of 20 items passed
   figures: ... setup_slack_ns=0.038098 hold_slack_ns=0.002869
     power_mw=80.457 cell_area_um2=6060.6 wire_length_um=5.6233e+05

Own scripts on the final database, all passing:

=======================  ====================================================
Script                   Figure
=======================  ====================================================
check_floorplan.tcl      all passed (outline, macro order, chains)
clock_report.tcl         clk_core skew 65.0, 61.5, 59.7 ps and insertion
                         328.2 ps at SS; clk_line skew 41.6 ps; hclk 45.1 ps
slvt_share.tcl           2.7% (1,089 of 39,719 cells)
c_loop_report.tcl        +61.9 ps at SS
hold_buffer_report.tcl   3,733 (scan stitch 1,704, macro input 241, port 436,
                         reset 1, functional 1,844)
cell_report.tcl          34,482 logic, 906 clock, 3,733 hold, 598 port cells,
                         5,498 taps
ir_report.py             sign-off VDD 2.54%, VSS 2.30%
scan flush               16 of 16 chains
four-state reset         9 of 9 checks
OCC simulation           8 of 8 seeds
=======================  ====================================================

``make negatives`` on R010's databases passed 9 of 9 cases, the new case of
the port slack report among them (commit 675897e). A clean clone of 4a54eef
passed ``.ci/run`` with an empty HOME in 659 s.

Bench
-----

The one change of 4a54eef is a bench check: while m_axis_tvalid is low,
m_axis_tdest and m_axis_tlast keep the values of the last beat taken, and
are 0 after a core reset (Joliet-CIX Interface, section 4.1, which now says
so). It catches mutant 91, which survived in R009: push_dest bit 0 inverted
while no beat is granted. On that mutant the bench stops with

::

   BENCH FAIL 105.716 ns: idle m_axis_tdest 1, m_axis_tlast 0, after a beat with tdest 0, tlast 0

The mutants check of R010 catches 30 of 30 and 19 of 20. The one survivor,
mutant 106, holds push_source bit 0 at 0 while no beat is granted, which
changes only m_axis_tdata while m_axis_tvalid is low. The interface leaves
that value undefined, and in the design it follows the eviction queue's next
record rather than holding, so no test at the ports can tell the two apart.

Weaknesses
----------

* Hold in shift at FF passes by 2.9 ps, on the output hold of scan_out[6]:
  read_select[2]_reg, the last flop of the hclk chain, whose clock arrives at
  80.5 ps, against the port budget's reference pin
  u_response_fifo.entries[12][45]_reg/CLK on the clk_core tree at 183.3 ps.
  The cause of the small margin is in the ECO round's shift view, which
  picks that reference pin with scan_en held at 1 and so without the gated
  registers: it chose u_bucket_engine.flush_slot[2]_reg/CLK at 174.8 ps and
  measured +19.4 ps on the same path. Run R011 takes this up.
* The tree stage's shift repair still times shift with scan_en held at 1.
* DRT-1231 recurs on the same register pin in every ECO round.
