.. =============================================================================
.. r009_shift_hold_eco.rst    ECO round with shift hold and far-load slew
.. =============================================================================

R009 ECO Round with Shift Hold and Far-Load Slew
================================================

R009 (flow at commit 1bd3780, 8 threads) reruns the ECO round on R007's
extracted routed database with the two fixes that R008's sign-off asked for
(``runs/r008_eco_signoff.rst``), then the final extraction, the GDS, the
views and ``make signoff``. Floorplan to extraction are R007's, unchanged.

Fixes
-----

Hold in shift
~~~~~~~~~~~~~

The round now starts with a session of its own under the shift SDC
(``flow/lib/eco_shift.tcl``), since one session holds one mode's
constraints. It leaves scan_en free and holds the SE pins of the 7,675 scan
registers at 1 instead, so that the clock passes the clock gates and every
gated register is timed, as in sign-off. It repairs hold on the extracted
parasitics to 10 ps, the functional round's margin. The functional session
then starts from its database and reroutes the nets that it changed.

Far-load slew
~~~~~~~~~~~~~

The functional edits end with a pass over the load pins within 5% of the
kit's 320 ps slew limit (``7_1_eco_far_slew.rpt``):

::

   Pin                                    Limit    Slew   Slack
   u_bucket_engine.word[34]_reg/SE       304.00  322.54  -18.54 (VIOLATED)
   u_bucket_engine.word[88]_reg/SE       304.00  321.27  -17.27 (VIOLATED)
   u_bucket_engine.word[84]_reg/SE       304.00  316.53  -12.53 (VIOLATED)
   u_bucket_engine.word[80]_reg/SE       304.00  314.17  -10.17 (VIOLATED)
   load_slew1052/A                       304.00  313.36   -9.36 (VIOLATED)
   u_bucket_engine.word[39]_reg/SE       304.00  305.24   -1.24 (VIOLATED)

All six hang on ``net1053`` and now share one BUFx4f at their centroid.
``insert_buffer -load_pins`` crashed with signal 11 in makeNewName until it
was given ``-buffer_name`` and ``-net_name``. Nets of more than 16 pins are
no longer routed again as neighbours of changed cells.

ECO round
---------

=====================================  ===========================
Item                                   R009
=====================================  ===========================
shift session: endpoints below 10 ps   159
shift session: hold buffers            194
shift hold, flow view (SS / FF)        -71.7 / -64.6 ps before, +34.5 / +10.0 ps after
slew repairs (RSZ-0034)                74 found; 12 resized, 67 buffers
functional hold buffers                1
far-load slew buffers                  1
nets whose pins changed                532
changed cells                          275
nets beside them routed again          3,937
routing attempts                       2
router and antenna violations          0 and 0
stage time                             2,538 s
=====================================  ===========================

The first routing attempt stopped again with DRT-1231 on
``u_egress_packer.u_eviction_queue.even_record[0][13]_reg/D``, the pin of
R007's stop. The round took the wires off that pin's net (net4675) as well,
and the second attempt, from the same globally routed database, ended clean.

Flow timing, func, extracted, in ps:

::

   corner      setup before  setup after   hold before  hold after
   slow             6.2          38.1          25.9         34.2
   typical        229.3         211.2          14.0         20.5
   fast           304.4         291.7           1.2          9.6

Sign-off
--------

The first ``make signoff`` on R009 failed only the record check, which still
compared with R006's figures in ``runs/signoff.csv``:

::

   SIGNOFF FAIL joliet_cix (not signed off): 29 passed; failed: record;
     not applicable: frozen, antenna, levels, faults
   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       13 of 20 items passed
     fail setup_slack_ns: 0.038098, recorded as -0.03463 (within 0.0224)

``make record`` then wrote the run's figures into ``runs/signoff.csv``
(commit d448069), and the second ``make signoff`` on the same database
ended in SIGNOFF PASS, with every own script passing and make exiting 0:

::

   SIGNOFF PASS joliet_cix: 30 passed; not applicable: frozen, antenna,
     levels, faults

A run of ``signoff run signoff/joliet_cix.toml --release`` on the same
database, with its own output folder, ended in SIGNOFF PASS as well (30
passed, record 20 of 20), and the release is tagged v1.0.

The figures of the sign-off command, in ps unless marked:

================================  ======================  ======================
Item                              R008                    R009
================================  ======================  ======================
setup func / capture SS           +34.8                   +38.1
setup func TT / FF                +223.0 / +297.9         +211.8 / +291.8
hold func / capture SS, TT, FF    +33.7, +20.7, +9.7      +34.2, +20.5, +9.6
hold shift SS, TT, FF             -52.6, -48.1, -47.6     +34.2, +20.5, +2.9
setup shift SS                    +4,803.5                +4,779.8
SE slew, worst (limit 320)        322.3, 2 pins           passes
clock slew at TT (limit 60)       51.2                    50.6
IR drop VDD / VSS (limit 3%)      2.54% / 2.30%           2.54% / 2.30%
power, sustained workload         80.46 mW                80.46 mW
DRC                               0 on 77 windows         0 on 77 windows
================================  ======================  ======================

Own scripts on the final database, all passing:

=======================  ====================================================
Script                   Figure
=======================  ====================================================
clock_report.tcl         clk_core 263.2 to 328.2 ps at SS (skew 65.0), skew
                         61.5 at TT and 59.7 at FF; clk_line skew 41.6, 39.9,
                         39.4; hclk 45.1, 42.5, 41.1
c_loop_report.tcl        +61.9 ps at SS
slvt_share.tcl           2.7% (1,089 of 39,719 cells)
hold_buffer_report.tcl   3,733 (scan stitch 1,704, macro input 241, port 436,
                         reset 1, functional 1,844)
cell_report.tcl          34,482 logic, 906 clock, 3,733 hold, 598 port cells,
                         5,498 taps
ir_report.py             flow VDD 1.49%, VSS 1.57%; sign-off 2.54%, 2.30%
scan flush               16 of 16 chains
four-state reset         9 of 9 checks
OCC simulation           8 of 8 seeds
=======================  ====================================================

The clk_core arrivals at SS on the SPEF (``scripts/clock_picture.tcl``,
median 288.1 ps):

.. image:: r009_clock.png
   :width: 640

The routed layout:

.. image:: r009_routed.png
   :width: 640

Weaknesses and what was not run
-------------------------------

* Hold in shift at FF passes by 2.9 ps, the least margin of any mode and
  corner. The round repaired to 10 ps in the flow's view, which reads the
  shift budgets against the flow's own reference pin.
* The tree stage's shift repair (``flow/lib/test_hold.tcl``) still times
  shift with scan_en held at 1 and so leaves every register behind a clock
  gate untimed. The ECO round's shift session makes up for it on the routed
  block, and the tree stage was not changed in R009, so that floorplan to
  extraction stay R007's.
* DRT-1231 recurs on the same register pin in every ECO round so far. The
  retry covers it, and its cause in the router was not found.
* The command's DRC ran on 77 of the die's 384 windows. LVS is
  connectivity only, because the kit has no LVS deck.
* R009 reuses R007's routed database from the build folder, since the
  inputs of those stages are unchanged in the committed flow. A rebuild
  from a clean checkout was not run for R009.
