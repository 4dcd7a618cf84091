.. =============================================================================
.. r017_spare_cells.rst    Spare cells, facing FIFO pair and trials
.. =============================================================================

R017 Spare Cells and the Facing FIFO Pair
=========================================

R017 is the flow of commit 30e2a99, built from an empty build folder at 8
threads, through a new spare-cell stage after global placement, with the
descriptor FIFO macros as a facing pair and the ECO round's second shift hold
pass. Up to detailed routing it ran with the flow files of that commit
before the ECO change, which only the ECO round reads. Run R016 was rebuilt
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
