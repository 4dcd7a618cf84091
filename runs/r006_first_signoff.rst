.. =============================================================================
.. r006_first_signoff.rst    First routed database, GDS and sign-off run
.. =============================================================================

R006 First Full Pass to GDS
===========================

R006 is the first run from the frozen RTL to a routed, filled and streamed
layout with its hand-off views, and the first full run of the sign-off
command. The flow ran at commit 2b00136 (``make gds views``, 8 threads), from
the floorplan of R005 with the clock and scan pins on clear tracks. The
sign-off run (``signoff run signoff/joliet_cix.toml --record``) and the own
scripts read its final database.

.. image:: r006_routed.png
   :width: 640

Stages
------

Detailed routing ended with no router violation (42.3 minutes of routing in a
48.4-minute stage). Each stage took the time below at 8 threads.

=====================  ========  ===============================================
Stage                  Time      Result
=====================  ========  ===============================================
floorplan, scan swap   1.7 min   die 239.166 x 150.390 um
placement and repair   8.2 min   33,972 cells, clk_core +152.6 ps (ideal)
clock tree and repair  11.2 min  hold buffers 6,165 (estimated parasitics)
global route, repair   31.5 min  no overflow, 2,407 hold buffers
fill                   0.3 min   75,087 decap and filler cells
detailed route         48.4 min  0 violations
final, GDS, views      14.8 min  45,302 cells, 60.5% utilization
=====================  ========  ===============================================

The flow's own timing of the extracted layout (``final/joliet_cix_timing.rpt``)
reads:

::

   corner       setup (ps)     TNS (ps)    hold (ps)
   slow              -34.6       -272.9         29.1
   typical           227.4          0.0         13.3
   fast              298.8          0.0         -1.6

The worst setup path runs from ``u_bucket_engine.u_window.bank_head[1]_reg``
to ``u_bucket_engine.u_bank0.u_macro/wd_in[35]``. Its launching register is
clocked at 315.8 ps through three balance buffers, the macro at 239.1 ps
through one tap buffer that drives 51 fF of wire (262 ps slew at the macro
pin). Between them the data passes four select buffers with fan-outs of 20
to 40 and four hold buffers in front of the macro pin.

Own scripts
-----------

Each own script read the final database and its SPEF.

=======================  =======  ===============================================
Script                   Result   Figure
=======================  =======  ===============================================
check_floorplan.tcl      pass     outline, macros, pins, 16 chains of 105 to 524
clock_report.tcl         fail     clk_core skew 201.7 ps, insertion 457.6 ps (SS)
slvt_share.tcl           pass     4.1% (1,873 of 45,302 cells)
c_loop_report.tcl        pass     +60.7 ps at SS
ir_report.py             pass     VDD 1.52%, VSS 2.96% (flow, TT, default activity)
scan flush, final        pass     16 of 16 chains
four-state reset, final  pass     9 of 9 checks
OCC simulation           pass     8 of 8 seeds
=======================  =======  ===============================================

The clock report gives, in ps:

::

   domain     corner   sinks   min (ps)   max (ps)  skew (ps)  result
   clk_core   SS        7361      255.9      457.6      201.7  FAIL
   clk_core   TT        7361      215.0      393.2      178.3  FAIL
   clk_core   FF        7361      190.1      362.0      171.9  FAIL
   clk_line   SS         241      192.2      218.4       26.2  PASS
   hclk       SS         107      132.9      174.7       41.8  PASS

Of the 7,361 clk_core sinks at SS, 7,050 arrive between 300 and 375 ps. The
five macros of the bank and leaf pairs come first (255.9 to 276.4 ps), and
the registers ``u_egress_packer.first_entry[84..127]`` (397 to 403 ps) and
``u_index_builder.leaf_first_key[*]`` (442 to 458 ps) last. The branch
balance of the tree stage, judged on placement estimates, put up to three
buffers ahead of these groups. Extraction made them later still, and the
macro taps, each a single buffer on a long wire, earlier.

The IR report sets the flow's figure beside the command's:

::

   net    corner      power (mW)  drop (mV)  drop (%)
   VDD    typical          38.50       9.58      1.52
   VSS    typical          38.50      18.60      2.96
   pass  drop/VDD    2.5356 % (at most 3), 17.7 mV at u_desc_fifo.u_regfile_low.u_macro
   fail  drop/VSS    3.7533 % (at most 3), 26.3 mV at clkbuf_1_1__f_core_clock

Sign-off
--------

The full run took 27 minutes at ``-j 8`` and ended in
``SIGNOFF FAIL joliet_cix (not signed off): 24 passed; failed: ir, slack,
clocks, electrical``. With the failing items listed in ``signoff/pending``
a second full run on the same database (24 minutes) ended in:

::

   SIGNOFF OPEN joliet_cix (not signed off): 25 passed; open: ir, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed there against the figures that the first run wrote.
The checks of the first run grouped by result:

==========================================  ==================================================
Result                                      Checks
==========================================  ==================================================
pass                                        lock, design, bench, coverage, mutants, gatesim,
                                            size, equiv, rtl, structure, crossings, placement,
                                            macros, grid, routing, power, drc, lvs, corners,
                                            parasitics, sdc, constrained, exceptions, goals
fail                                        ir (1 of 2 items), slack (17 of 66), clocks (5 of
                                            27), electrical (10 of 19)
nothing to judge                            frozen, antenna, rebuilt, levels, faults, record
==========================================  ==================================================

The failing items, as the command prints them:

::

   fail drop/VSS: 3.7533 % (at most 3), 26.3 mV at clkbuf_1_1__f_core_clock (183.384, 63.72)
   fail setup/func/SS: -0.03463 ns (at least 0), u_bucket_engine.u_window.bank_head[1]_reg/QN
        to u_bucket_engine.u_bank0.u_macro/wd_in[35]; 18 of 16979 endpoints miss
   fail hold/func/SS: -0.3883 ns (at least 0), scan_in[15] to
        u_egress_packer.second_data[102]_reg/SI; 20 of 16976 endpoints miss
   fail hold/shift/SS: -0.10108 ns (at least 0), scan_in[15] to
        u_egress_packer.second_data[102]_reg/SI; 54 of 16956 endpoints miss
   fail removal/shift/SS: -0.040271 ns (at least 0), rst_line_n to
        u_reset_line_core.chain[1]_reg/SETN; 13 of 20 endpoints miss
   fail output_hold/shift/FF: -0.058039 ns (at least 0), read_select[2]_reg/QN to scan_out[6]
   fail hold/capture/SS: -0.06537 ns (at least 0), scan_in[0] to resp_data[6]_reg/SI
   fail tree/func: clk_core, clk_line: drives 12 registers with no tree between
   fail slew/func/TT: 316.77 ps (at most 60), u_index_builder.leaf_first_key[33]_reg/CLK
   fail slew/func/SS: 36 pins over; worst u_index_builder.leaf_first_key[31]_reg/SE 0.7761 ns
   fail port_buffers: 58 ports meet logic with no buffer or pad between: clk_core, clk_line, ...

Notes of the command that bound these figures:

* DRC ran the kit deck on 77 of the die's 384 windows, which the command
  draws at random, and left 48,393 markers of 17 rules that stock blocks
  break too. The DRC figure therefore covers a sample of the die.
* LVS traced the GDS metal and vias to the cell pins. The kit has no LVS
  deck, so no device was extracted.
* Power is 82.2 mW on ``+test=workload`` at TT, 67.5 mW of it in the
  macros, and the drop (VDD 2.54%, VSS 3.75%) is figured at that power.
  The flow's own analysis, at default activity, read 38.5 mW.
* Paths through the RAMs rest on their typical-only views.
* The run wrote its main figures to ``runs/signoff.csv`` (``--record``).

Diagnosis and next run
----------------------

* Clock tree: the balance buffers are sized on estimated parasitics and
  overshoot after routing. The next run balances against the routed tree
  (or the global-route estimate), and buffers the macro taps along their
  wires so that the macros join the register tree's arrival window.
* Setup at SS: the bank macro write data pass a select net with fan-outs of
  20 to 40 and hold buffers in front of the macro pins. Both follow from the
  macro clock arriving 77 ps before its launching registers, which the
  clock fix above removes.
* Port buffers: the flow inserts no buffer at the ports, and the sign-off
  command asks for one at each port that switches. The placement stage will
  run ``buffer_ports``, and ``insert_buffer`` for the inputs held by case
  analysis.
* Scan inputs: the flow SDC cut the hold of ``scan_in`` in this run, and the
  first register of each chain misses hold in shift. The cut is taken out,
  and in func a false path from ``scan_in`` (scan_en held at 0) stands in the
  sign-off SDC with its reason.
* IR drop on VSS is twice the VDD figure in both analyses. A probe of the
  final database counted the same straps and vias on both nets (for
  example 11 M9 and 7 M8 straps, 15,175 and 15,263 M4 to M5 vias), so the
  cause is not found yet.
