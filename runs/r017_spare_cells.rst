.. =============================================================================
.. r017_spare_cells.rst    Spare cells, facing FIFO pair and trials
.. =============================================================================

R017 Spare Cells and the Facing FIFO Pair
=========================================

R017 is the flow of commit 30e2a99, built from an empty build folder at 8
threads, through a new spare-cell stage after global placement, with the
descriptor FIFO macros as a facing pair and the ECO round's second shift hold
pass. Up to detailed routing it ran with the flow files of commit 2d4ef6c,
which differ from 30e2a99 only in the ECO round's shift session, and the ECO
round and every later stage ran with those of 30e2a99 in the same folder. Run R016 was rebuilt
beside it on the same machine from commit 3df2e2d as the reference
(R016b below), and its databases were byte for byte the inputs of the
comparisons here. This machine is slower than R016's: global routing took
1,164 s and detailed routing 2,969 s.

Spare Cells
-----------

The spare stage placed 48 groups of 14 cells, 672 cells, for 33,299 placed
cells, on a grid of 16 by 3 at 14.44 by 18.88 um (specification section
6.5)::

   Spare groups: 48 of 14 cells for 33299 logic cells, 16 x 3 at 14.44 x 18.88 um
   Spare cells placed: 672 in 48 groups

``scripts/spare_cell_report.tcl`` found every group whole and untouched on
the placed database, after both repair steps of placement. ``signoff run
--early`` passed on that database with the 48 tied spare flops in it
(constrained and sdc, 26 and 32 items). The negative case, one NAND2 sized up
and one inverter removed, fails the report as it should::

   NEGATIVE PASS spare_cells: spare_cells: 2 failed; FAIL cells present 671 of 672 spare_07_inv_1

Descriptor FIFO Pair
--------------------

The FIFO macros stood back to back (R016), each pin edge facing away from
the other, and now face each other across a 10 um channel centred on the
M7 strap pair at 25.46 um from the core edge. ``scripts/fifo_net_report.tcl``
routed each tree-stage database afresh with the global route stage's
layers (without the router's pin access step) and measured the 284 FIFO
nets and the worst paths through the macro pins, at SS and FF. A net that
reaches both macros, such as the write address, counts once in the total.

=============================  ===========  ===========
FIFO nets at global route      R016b        R017
=============================  ===========  ===========
low rdata_out, um (max)        4,095 (141)  4,281 (145)
low wdata_in, um (max)         551 (19)     1,138 (47)
high rdata_out, um (max)       345 (7)      341 (7)
high wdata_in, um (max)        2,343 (71)   1,943 (55)
all nets, each once, um        7,920 (272)  8,241 (270)
setup into the ports, SS, ps   +124.8       +212.4
setup from rdata, SS, ps       +286.7       +270.8
hold into the ports, FF, ps    +30.3        +33.7
hold from rdata, FF, ps        +165.0       +172.7
=============================  ===========  ===========

The facing pair takes the high macro's write nets off their path round the
pair (2,343 to 1,943 um), but the low macro's write nets now cross it from
the line side (551 to 1,138 um), and the FIFO nets are 4.1% longer in all.
Most of their length is read data that fans out to the bucket engine and
the index builder, up to 142 um east of the macros, which no placement of
the pair shortens. Every path through the macro pins keeps more than 30 ps
of hold and 200 ps of setup. The pair is kept, since no macro's nets now
pass the other macro.

On the final databases, routed and extracted, the same comparison reads as
follows.

=============================  ===========  ===========
FIFO nets, routed              R016b        R017
=============================  ===========  ===========
low rdata_out, um (max)        3,972 (136)  4,118 (144)
low wdata_in, um (max)         462 (18)     1,058 (47)
high rdata_out, um (max)       297 (10)     265 (5)
high wdata_in, um (max)        2,202 (70)   1,925 (54)
all nets, each once, um        7,443 (272)  7,871 (270)
setup into the ports, SS, ps   +148.6       +269.6
setup from rdata, SS, ps       +261.0       +254.5
hold into the ports, FF, ps    +15.7        +19.1
hold from rdata, FF, ps        +173.4       +184.5
=============================  ===========  ===========

Clock Nets on the Estimate's Layers
-----------------------------------

The tree is built and trimmed with every clock net estimated on M5, while
the routed leaf nets run mostly on M2 and M3. The fourth attempt at closing
that gap routes the clock nets on M4 to M7. The global router applies its
clock layer range only to clock nets without a register clock pin, so 743
of R017's 941 clock nets, the leaf nets, take the signal range::

   TRIAL clock nets 941 leaf nets 743
   TRIAL leaf guide um by layer {'M1': 4621.6, 'M2': 13802.5, 'M3': 14782.4, 'M4': 4479.6, 'M5': 74.7, 'M6': 16.0}

The router has no command that gives one net its own layer range, and a
non-default rule has none either. Two ways round that were tried on R017's
tree-stage database. Routing the clock nets alone first, with the signal
range raised to M4 to M7, put all 941 on M4 to M7 (32,560 um, no overflow),
but adding the other nets incrementally stopped the router with signal 11
in ``addDirtyNet``, since the incremental router only knows the nets of the
first pass. Routing every net, then marking the clock nets for an
incremental reroute with the signal range raised, left their routes and the
arrivals unchanged (clk_core 270.0 to 322.9 ps, 185 hold buffers, as without
it). The clock layers therefore could not be matched to the estimate, and
the item stays listed. The trial scripts ran outside the flow and are not
kept.

Shift Hold at FF
----------------

R016 signed off with +0.8 ps of shift hold at FF on ``scan_in[13]`` to
``u_egress_packer.u_eviction_queue.even_record[4][109]_reg/SI``, where the
ECO round's shift session had repaired to +10.0 ps. On R016b the path holds
three buffers that the shift session inserted (hold11263, hold11106 and
hold11107, the last after the port buffer ``input6383``). The path was timed
three ways at FF with the shift session's constraints:

=======================================  ===========  =============
View of the path at FF                   input6383/Y  Hold slack, ps
                                         load, fF
=======================================  ===========  =============
shift session after its repair           whole net    +10.0
same database, parasitics read again     5.02         -2.4
final database, extracted                2.64         +1.1
=======================================  ===========  =============

The session reads the extracted parasitics once and then splits nets. A split
net keeps the parasitics of the whole net, so its driver looks slower than
once the new buffer is routed, and the session's 10 ps were 9 ps too
optimistic here. Placement estimates for the changed nets alone would be
the closer view, but once extracted parasitics are read the estimate stops
the repair with EST-0104. The session now reads the parasitics again after
its first pass, which drops the moved pins and gives the new nets no wire,
a view 3.5 ps pessimistic on this path, and repairs what it shows. On
R016b's database that second pass found 6 endpoints below the margin and
inserted 7 buffers::

   corner       setup (ps)     TNS (ps)    hold (ps)
   fast             5190.2          0.0         -2.4
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.

ECO Round on R017
~~~~~~~~~~~~~~~~~

On R017's own routed database the first shift pass inserted 180 buffers, the
re-read parasitics showed -0.4 ps at FF, and the second pass inserted 10 more.
Sign-off then measured shift hold at FF of +8.9 ps, on a path inside a chain
(``even_record[3][108]_reg`` to ``odd_record[5][2]_reg/SI``), where R016 had
+0.8 ps. The ECO round met DRT-1231 again, on the SI pin of
``u_egress_packer.u_eviction_queue.even_record[0][4]_reg``, and its second
routing attempt ended with no violation.

Stages
------

::

   done joliet_cix.v in 55 s
   done 3_1_global_place.odb in 257 s
   done 3_3_spare_cells.odb in 24 s
   done 3_5_repair_timing.odb in 156 s
   done 4_1_cts.odb in 588 s
   done 5_1_global_route.odb in 1164 s
   done 5_3_detail_route.odb in 3833 s
   done 7_1_eco.odb in 3271 s
   done joliet_cix.odb in 348 s

The flow took about 170 minutes, with other runs beside it on the machine's
15 cores. The routed database before the ECO round read -17.6 ps of setup at
SS, and the final one +9.2 ps.

Sign-off
--------

``make signoff`` on R017's build, with the views copied in and committed at
fae1717, ended as follows::

   FAIL  electrical   16 of 19 items passed, 325 s
           fail slew/func/SS: 1 pins over; worst far_slew_011279/A 0.3293 ns (at most 0.32)
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 2999, recorded as 3005 (within 0.02)
   SIGNOFF FAIL joliet_cix (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, levels, faults

The ECO round's far-load step found ``wire10537/A``, a repeater that
repair_design put at the far end of a long net, at 328.6 ps against its
304 ps trigger, and inserted ``far_slew_011279`` at that pin's own place. The
new buffer's input sits on the same wire and reads 329.3 ps at SS (320.0 at
TT, 315.9 at FF). The step helps pins that share a long net's end, not a pin
whose own wire is slow, and the fix, a repeater moved toward the driver or a
stronger driver, waits for the next ECO round. The item stands in
``signoff/pending``. ``make record`` then wrote R017's figures into
``runs/signoff.csv``, and the command ran again on the same build, at
commit 7f3aba1::

   OPEN  electrical   16 of 19 items passed, 218 s
   SIGNOFF OPEN joliet_cix (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults

Every own script passed on the final database: floorplan check, clock
report, SLVT share, C loop, scan enable, OCC gates in func, capture and
shift, hold buffers, cells, spare cells (48 of 48 groups, 672 cells
untouched), clock picture, IR, scan flush (16 of 16 chains), four-state reset
(9 of 9) and OCC simulation (8 of 8 seeds), and view read-back (10 of 10).
``make negatives`` showed each of the 15 own checks failing on its bad input.
The SLVT case first stopped in its prepare step, because the spare gates are
dont_touch and refuse a new master, and passed once that step left them
alone.

============================================  =================  =================
Figure                                        R016               R017
============================================  =================  =================
setup at SS, sign-off, ps                     +19.2              +9.2
hold SS / TT / FF, func and capture, ps       +32.2 / 19.2 / 9.3 +28.2 / 21.4 / 8.9
hold SS / TT / FF, shift, ps                  +32.2 / 17.8 / 0.8 +28.2 / 21.4 / 8.9
output hold in shift at FF, ps                met                +8.5
C loop at SS, ps                              +59.3              +70.3
clk_core skew and latest arrival at SS, ps    57.3, 322.6        61.9, 311.7
clk_line, hclk skew at SS, ps                 46.2, 56.0         33.3, 59.3
scan_en to the farthest SE pin, ps            695.4              671.4
OCC gates, least margin, ps                   +34.6 (func only)  +11.5 (shift, tclk)
hold buffers                                  3,624              3,563
placed cells, logic cells                     39,814, 34,695     40,280, 34,590
spare cells                                   none               672
IR drop VDD / VSS, sign-off                   2.54% / 2.30%      2.58% / 2.44%
power on the workload, mW                     80.3               80.4
data slew at SS                               within 320 ps      329.3 ps, open
============================================  =================  =================

The layout of the final database and the clk_core arrivals at SS are shown
below.

.. image:: r017_routed.png
   :width: 480

.. image:: r017_clock.png
   :width: 480

Not Run or Not Checked
----------------------

R017 was not built from a clean checkout in one run: the stages up to
detailed routing ran before the ECO change landed (above). No clean-checkout
run of this flow and no ``signoff run --release`` were made. The trial
scripts of the clock-layer attempt ran outside the flow. Shift hold was not
timed again at the tree stage. The spare groups' place against the edge
strips is not checked, and group 16 stands at x = 2.27 um, inside the west
strip. The spare flops stay unclocked and out of the chains.
