.. =============================================================================
.. r019_eco_clock_nets.rst    Placement fixes, far-load step, clock nets held
.. =============================================================================

R018 and R019: Placement Fixes and Clock Nets Held in the ECO Round
===================================================================

R018 is the flow of commit a386103, built from an empty build folder at 14
threads. Against R017 it carries the two placement fixes of commit 8419caf
(the pin-register rule of global placement skips held clock nets and tie
nets, and the spare stage searches only inside the spare region), the ECO
round's far-load step with its buffer halfway between the driver and the
slow pins, and a flow pinned at 14 threads instead of 8. Its sign-off showed
a data buffer on a clock net, which the ECO round's setup repair had put
there. R019 is R018's build through extraction, with the ECO round and every
later stage run again by the flow of commit d3e80e6, which holds the clock
nets through the ECO round's repairs. Every flow file of the stages up to
extraction is the same at a386103 and d3e80e6, so a build of d3e80e6 from an
empty folder makes R019's database.

Thread Count
------------

The detailed router takes most of a run on this 15-core machine, and at 8
threads a run of the flow took about 170 minutes (R017). The flow is now
pinned at 14 threads. A run repeats exactly at its pinned count, and the
release run (R020) is the test of that at 14. R018's stages, against R017's
at 8 threads::

   stage                      R017 (8)   R018 (14)
   3_1_global_place.odb         257 s      221 s
   4_1_cts.odb                  588 s      507 s
   5_1_global_route.odb        1164 s     1088 s
   5_3_detail_route.odb        3833 s     2055 s
   7_1_eco.odb                 3271 s     1892 s
   final joliet_cix.odb         348 s      375 s

R018's flow took 123 minutes from synthesis to the last view. R017's ECO
round had needed a second routing attempt after DRT-1231; R018's and R019's
routed in one attempt.

Placement Fixes
---------------

The reset synchronizers now stand with both stages side by side. On R018's
placed database every stage of the six synchronizers lies between
(65.7, 7.3) and (80.7, 10.0) um, where R017 had first stages in the
level-macro channel at about (203, 113) um and second stages near
(22, 43) um. The hclk skew at SS fell from 59.3 ps (R017) to 2.8 ps, since
the core reset synchronizer of the AHB domain was the late hclk sink.

Every spare group lies inside the spare region, and none in the 3 um edge
strips of the port buffers. The three groups that the FIFO pair displaces
stand north of it (groups 16 and 17 at y = 50.49 um, beside groups 32 and 33
of the next row at y = 54.27 um) and east of it (group 18 at x = 41.15 um).
``scripts/spare_cell_report.tcl`` found 48 of 48 groups whole and untouched,
672 cells, on the placed and the final databases.

Far-Load Step
-------------

R017's open slew pin came from the far-load step putting its buffer at the
slow pin's own place. The step now puts it halfway between the net's driver
and the centroid of the slow pins. In R018 and R019 no data pin came within
5% of the slew limit after the repairs, so the step inserted nothing::

   Far-load slew buffers: 0 on 0 nets

The new placement rule has therefore not run on a real net. The worst data
slew at SS is 260.3 ps in R018 and 261.8 ps in R019, against 320 ps.

A Data Buffer on a Clock Net (R018)
-----------------------------------

R018's sign-off run passed every check but two, both expected: the committed
views were still R017's (rebuilt) and the three pending rows of R017's slew
pin had nothing left under them (electrical)::

   FAIL  rebuilt      0 of 7 items passed, 2 s
   FAIL  electrical   19 of 22 items passed, 263 s
           fail pending/slew/func/SS: nothing fails under the pending row joliet_cix:electrical:slew/func/SS: remove the row
   SIGNOFF FAIL joliet_cix (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults

Its least hold was +2.9 ps at FF in every mode, where R017 had +8.9. The
path ends at a register whose clock passes a cell that no tree stage
builds::

   202.3 v u_bucket_engine.m_set[1]_reg/QN (SDFHx1_ASAP7_75t_R)
   218.4 v u_bucket_engine.c_forward[0]_reg/SI (SDFHx1_ASAP7_75t_R)
   ...
   193.4 ^ clock_gate_clone_91_clk_core/GCLK (ICGx3_ASAP7_75t_SL)
   215.1 ^ split/Y (BUFx2_ASAP7_75t_L)
   217.1 ^ u_bucket_engine.c_forward[0]_reg/CLK (SDFHx1_ASAP7_75t_R)
     2.9   slack (MET)

The ECO round's setup repair found 3 endpoints below its margin (-15.6 ps at
SS, the worst at ``clock_gate_clone_162_clk_core/ENA``). Its load-splitting
move took the output net of another clock gate as a data net and inserted
a BUFx2 of the data library, named ``split``, in front of six of its
registers::

   [WARNING RSZ-0075] makeBufferedNet failed for driver clock_gate_clone_91_clk_core/GCLK
   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.

Those six registers then arrive 21.7 ps later at FF than the tree built
them, and the hold repair of the same round bought back only part of that.
A walk over the final database from every register and macro clock pin to
its driver found ``split`` to be the only driver of a clock pin that is
neither a tree cell nor a clock gate. The placement repairs hold the clock
nets (``hold_clock_nets`` in ``flow/lib/common.tcl``), but the ECO round did
not. Commit d3e80e6 holds the same 905 clock nets through the ECO round's
repair_design and repair_timing, and releases them before the far-load step,
which skips clock nets itself.

R019
----

With the clock nets held, the setup repair met its 3 endpoints by resizing
two cells (one up, one to a faster threshold) and inserted no buffer, and the
hold repair inserted 16 buffers::

   Clock nets held: 905
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 16 hold buffers.

The same walk found no driver of a clock pin on R019's final database other
than tree cells, clock gates and the spare flops' tie cells. ``make signoff``
on R019's build, with the views of R018 still committed, ended as follows::

   FAIL  rebuilt      2 of 7 items passed, 1 s
   SIGNOFF FAIL joliet_cix (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

The run was made from a checkout outside the project's usual place, so the
lock check had no lock copy to compare with and did not apply; the release
run covers it. Commit 45daa80 brings R019's views and figures and empties
``signoff/pending``. Every own script passed on R019's final database:
floorplan check, clock report, SLVT share, C loop, scan enable, OCC gates in
func, capture and shift, hold buffers, cells, spare cells (48 of 48 groups
untouched), clock picture, IR, scan flush (16 of 16 chains), four-state reset
(9 of 9), OCC simulation (8 of 8 seeds) and view read-back (10 of 10).

============================================  =================  =================  =================
Figure                                        R017               R018               R019
============================================  =================  =================  =================
setup at SS, sign-off, ps                     +9.2               +15.8              +13.8
hold SS / TT / FF, func, ps                   +28.2 / 21.4 / 8.9 +25.5 / 12.2 / 2.9 +26.8 / 16.6 / 7.2
hold SS / TT / FF, shift, ps                  +28.2 / 21.4 / 8.9 +25.5 / 12.2 / 2.9 +26.8 / 18.5 / 7.2
output hold and removal in shift at FF, ps    +8.5, +41.8        +10.8, +37.4       +10.8, +37.8
C loop at SS, ps                              +70.3              +81.0              +80.4
clk_core skew and latest arrival at SS, ps    61.9, 311.7        65.6, 317.6        62.4, 315.5
clk_line, hclk skew at SS, ps                 33.3, 59.3         24.7, 2.8          24.8, 2.8
scan_en to the farthest SE pin, ps            671.4              683.4              679.7
OCC gates, least slack, ps                    +11.5              +11.8              +11.9
hold buffers                                  3,563              3,937              3,947
placed cells, logic cells                     40,280, 34,590     40,535, 34,507     40,544, 34,506
clock tree cells                              857                821                821
worst data slew at SS, ps                     329.3 (open)       260.3              261.8
IR drop VDD / VSS, sign-off                   2.58% / 2.44%      2.57% / 2.43%      2.57% / 2.43%
power on the workload, mW                     80.4               80.2               80.2
============================================  =================  =================  =================

R019's least hold at FF is on
``u_bucket_engine.u_window.entry_bucket[0][296]_reg`` to the ``wd_in[40]``
pin of the bank 3 macro, whose hold figure rests on the macro's typical-only
view.

The layout of R019's final database and its clk_core arrivals at SS:

.. image:: r019_routed.png
   :width: 480

.. image:: r019_clock.png
   :width: 480

Not Run or Not Checked
----------------------

R018 and R019 were not built from a clean checkout; R018 was built in the
project's working checkout from an empty build folder, and R019 reused
R018's stages up to extraction. The far-load step's new placement of its
buffer has not run on a real net. The walk above was a one-off query;
``scripts/clock_report.tcl`` has since made the same check on every run
(clock cells), after the views of R019 were committed, and fails on R018's
final database::

   FAIL  clock cells: 1 of 902 cells in the clock network are not tree cells, clock gates or clock wrapper gates: split (BUFx2_ASAP7_75t_L)

and passes on R019's (901 cells). Its negative case, eight data buffers put
ahead of one register clock pin, fails it as well as the skew row. The spare flops stay unclocked and out of the chains.
