.. =============================================================================
.. r008_eco_signoff.rst    ECO round on R007 and the first sign-off of the new tree
.. =============================================================================

R008 ECO Round and Sign-off of the New Tree
===========================================

R008 (flow at commit d3012d1, 8 threads) starts from the extracted routed
database of R007 and runs the ECO round, the final extraction, the GDS, the
views and ``make signoff``. Floorplan to extraction are R007's, unchanged.

ECO round
---------

Cause of R007's stop
~~~~~~~~~~~~~~~~~~~~

R007's round stopped in its detailed routing with DRT-1231 on the D pin of
``u_egress_packer.u_eviction_queue.even_record[0][13]_reg``, whose net the
round had not touched: the router had ripped up a net beside a changed cell
and found no access point for one of its pins.

Fix
~~~

``flow/lib/eco.tcl`` now also takes the wires off the signal nets of every
cell within 1 um and one row of a new, resized or moved cell (clock nets
keep theirs), and detailed routing, fill and the save run in a session of
their own (``flow/lib/eco_route.tcl``). If the router still reports a pin
without access point, the session runs again from the round's globally
routed database with that pin's net unrouted too, at most four times.

Result
~~~~~~

=====================================  ===========================
Item                                   R008
=====================================  ===========================
slew repairs (RSZ-0034)                74 found; 12 resized, 67 buffers
hold buffers (RSZ-0032)                148
nets whose pins changed                464
changed cells                          227
nets beside them routed again          4,400
routing attempts                       1
router and antenna violations          0 and 0
stage time                             2,287 s
=====================================  ===========================

Flow timing before (``6_extract``) and after (``final``), extracted, in ps:

::

   corner      setup before  setup after   hold before  hold after
   slow             6.2          34.8          25.9         33.7
   typical        229.3         222.9          14.0         20.7
   fast           304.4         298.1           1.2          9.7

Sign-off
--------

``make signoff`` ended in SIGNOFF FAIL with 25 groups passing. The failures
were, in the command's own lines (shortened):

::

   FAIL  electrical   13 of 20 items passed
     fail slew/func/FF: 2 pins over; worst u_bucket_engine.word[34]_reg/SE
          0.3223 ns (at most 0.32), u_bucket_engine.word[88]_reg/SE 0.321 ns
     (the same two pins in shift and capture; one pin over at SS)
   FAIL  slack        63 of 72 items passed
     fail hold/shift/SS: -0.052581 ns (at least 0), scan_in[15] to
          u_egress_packer.second_data[102]_reg/SI; 9 of 17535 endpoints miss
     fail hold/shift/TT: -0.048095 ns; fail hold/shift/FF: -0.047614 ns
   FAIL  ir, clocks, electrical, slack: nothing fails under the pending rows
          of R006 (ir:drop/VSS, clocks:tree/*, clocks:slew/*,
          electrical:port_buffers, slack setup, hold in func and capture,
          removal and output hold in shift): remove the rows
   FAIL  record       runs/signoff.csv still held R006's figures

Every item that R006 left open passes on R008 except the two above:

=================================  ==================  ====================
Item                               R006                R008
=================================  ==================  ====================
setup func / capture SS            -34.6 ps            +34.8 ps
hold func / capture (worst, FF)    -388 ps (scan_in)   +9.7 ps
hold shift (SS)                    -101 ps             -52.6 ps, 9 endpoints
removal shift                      -40 ps              passes
output hold shift FF               -58 ps              passes
clock slew at TT (limit 60 ps)     317 ps              51.2 ps
SE slew (limit 320 ps)             780 ps, 36 pins     322.3 ps, 2 pins
port buffers                       58 ports missing    passes
IR drop VDD / VSS (limit 3%)       2.54% / 3.75%       2.54% / 2.30%
=================================  ==================  ====================

Own scripts on the final database, all passing: clk_core 263.6 to 327.6 ps
at SS (skew 64.0 ps; 60.7 at TT, 59.0 at FF), clk_line skew 41.9 ps, hclk
45.2 ps; SLVT 2.7% (1,089 of 39,671); C loop +60.3 ps at SS; 3,686 hold
buffers (scan stitch 1,685, macro input 241, port 407, reset 1, functional
1,845); 34,481 logic cells of 39,671 placed; scan flush 16 of 16 chains;
four-state reset 9 of 9 checks; OCC test 8 of 8 seeds. The own IR script
failed only on the stale pending row that it reads back.

Diagnosis
---------

Hold in shift
~~~~~~~~~~~~~

The nine misses are the paths from scan_in to the first register of nine
chains, each through its input port buffer alone. The flow's tree stage
had repaired hold in shift (``4_2_test_hold``), yet left these paths
without delay. On that stage's database, timed in the flow with the shift
SDC, the SI pin of ``u_egress_packer.second_data[102]_reg`` shows no hold
slack at all and its CLK pin no clock arrival: the shift SDC holds scan_en
at 1, and OpenSTA passes no rising edge through a clock gate whose SE pin
is held at 1, so every register behind a clock gate went untimed in the
flow's shift view. The sign-off command times them. With scan_en left free
and the constant put on the 7,675 SE pins of the scan registers instead,
the same database shows the path at -12.4 ps, and the R008 extraction shows
exactly the nine sign-off endpoints below 0 ps (worst -71.7 ps at SS, the
flow's view being some 19 ps more pessimistic than sign-off's), 65 below
5 ps, 301 below 10 ps and 10,454 below 25 ps.

SE slew
~~~~~~~

Both pins hang on ``net1053``, which a BUFx16f from placement repair drives
with 30 loads over 52 um (29.9 fF of wire). They read 322.5 and 321.3 ps at
SS on R007's extraction already, and 322.3 and 321.0 ps after the round:
the round's repair_design left them. It judges a net at its driver, whose
slew is small here, while the far pins see the wire's own slew.

What was not run
----------------

* The command's DRC ran on 77 of the die's 384 windows, as it draws them.
* LVS is connectivity only: the kit has no LVS deck.
