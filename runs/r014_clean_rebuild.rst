.. =============================================================================
.. r014_clean_rebuild.rst    make signoff at a474056 with the lock compared
.. =============================================================================

R014 Rebuild with the Lock Compared
===================================

R014 is one ``make signoff`` at commit a474056, from a clean checkout and an
empty build folder, at 8 threads pinned to eight cores, like R013. Its
checkout stood in a folder from which the sign-off command finds the locked
limits, so that its lock check ran within the full run, where R013's was not
applicable. Since R013, the commits add the clock route report
(``scripts/clock_route_report.py``, ``make clock-routes``), its negative
case, and the R013 record and documents; no flow, constraint or RTL file
changed.

A fourth trial, a routing rule of double spacing on the clock trunk, ran
beside it on the other seven cores and was stopped (section Trial 4).

Stages
------

::

   done joliet_cix.v in 27 s
   done 2_1_floorplan.odb in 49 s
   done 2_2_scan_replace.odb in 8 s
   done 3_1_global_place.odb in 152 s
   done 3_2_scan_stitch.odb in 6 s
   done 3_3_repair_design.odb in 28 s
   done 3_4_repair_timing.odb in 88 s
   done 4_1_cts.odb in 291 s
   done 4_2_test_hold.odb in 35 s
   done 5_1_global_route.odb in 767 s
   done 5_2_fill.odb in 14 s
   done 5_3_detail_route.odb in 2065 s
   done joliet_cix.odb in 235 s
   done 7_1_eco.odb in 1696 s
   done joliet_cix.odb in 234 s
   done joliet_cix.gds in 11 s
   ...                                     (seven views, 16 to 45 s each)

The flow took 5,937 s, the sign-off command 22 minutes at ``CORES=6`` and
the own scripts 5 minutes; the whole target ran from 03:12 to 05:19 UTC
(2 hours 7 minutes) and make exited 0. Detailed routing and the ECO round
ran 505 s and 425 s longer than in R013 while trial 4 shared the machine.

The routed, ECO and final databases and the final netlist are byte for
byte R013's (``cmp``), and the ECO round met DRT-1231 on the same pin in its
first routing attempt and ended clean in the second, as before.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed
   PASS  record       20 of 20 items passed
   figures: ... setup_slack_ns=0.039595 hold_slack_ns=0.006742
     power_mw=80.457 cell_area_um2=6060.5 wire_length_um=5.6232e+05
   SIGNOFF PASS joliet_cix: 30 passed; not applicable: frozen, antenna,
     levels, faults

Every figure equals R013's and R011's. The own scripts gave R013's figures
again, all passing: floorplan check; clk_core 263.0 to 328.2 ps at SS (skew
65.2, 61.7 at TT, 59.9 at FF), clk_line and hclk as before; C loop +62.4
ps; 3,731 hold buffers; 34,482 logic cells of 39,717 placed; IR drop VDD
2.54% and VSS 2.30%; scan flush 16 of 16 chains; four-state reset 9 of 9;
OCC 8 of 8 seeds; view read-back 10 of 10. The clk_core arrival picture is
byte for byte ``r011_clock.png``, ``make record`` left ``runs/signoff.csv``
unchanged, and ``make clock-routes`` on R014's final database printed
R013's report.

Trial 4: double spacing on the clock trunk
------------------------------------------

``flow/lib/global_route.tcl`` on R010's tree-stage database, with a rule of
twice the default spacing at the default width on every layer
(``create_ndr -spacing {*2} -width {*1}``) assigned to the 178 trunk and
root nets of the three trees, then fill and detailed routing, each at 8
threads on seven cores while R014 ran on the other eight:

====================================  ===================  ===================
Item                                  default rule (R010)  double spacing
====================================  ===================  ===================
global route overflow, usage          0, 23.91%            0, 23.99%
clk_core spread at global route, SS   277.5 to 340.9 ps    286.5 to 354.3 ps
                                      (63.3)               (67.8)
setup at SS, global route, before     +21.8 ps             +22.1 ps
repair
hold at FF, same                      -13.6 ps             -9.3 ps
detailed route, iteration 0           7.7 min, 24,509      29.3 min, 27,276
                                      violations           violations
detailed route, iteration 1           7.0 min, to 5,999    half done after
                                      violations           21.6 min, 21,809
memory of detailed routing, most      11.7 GB (whole run)  22.0 GB (stopped)
====================================  ===================  ===================

On the global-route estimate the spaced trunk put the latest clk_core
sinks 13.4 ps later and widened the spread by 4.5 ps. It made detailed
routing about four times slower with twice the memory: after 51 minutes
of detailed routing, nearly twice R010's whole routing stage, its second
iteration had removed a fifth of the violations, so the trial was stopped
there, before extraction. Part of the slowdown
may come from sharing the machine with R014. The sign-off timing has no
crosstalk analysis, so the rule's benefit, less coupling on the trunk,
would not show in any figure here. The trunk stays on the default rule.

Weaknesses and what was not run
-------------------------------

* The weaknesses of R013 stand (``r013_clean_rebuild.rst``), except that
  the lock check now ran within the full run, and a trunk rule of wider
  spacing has now been tried once, to global route and part of detailed
  routing, not to extraction.
