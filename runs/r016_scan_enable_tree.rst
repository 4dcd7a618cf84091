.. =============================================================================
.. r016_scan_enable_tree.rst    Clean rebuild with the scan_en tree
.. =============================================================================

R016 Rebuild with the scan_en Tree
==================================

R016 is the flow of commit 665ec91 from a clean checkout and an empty build
folder, at 8 threads pinned to cores 0 to 7. It carries the scan_en tree and
its 1.0 ns bound (R015, trial 2). Its first sign-off failed on clock slew at
TT, the ECO round gained a clock slew step (commit 237c8bd), and the ECO
round and what follows ran again in the same build folder.

Stages
------

::

   done joliet_cix.v in 24 s
   done 3_1_global_place.odb in 128 s
   done 3_3_repair_design.odb in 27 s
   done 3_4_repair_timing.odb in 125 s
   done 4_1_cts.odb in 324 s
   done 5_1_global_route.odb in 624 s
   done 5_3_detail_route.odb in 1453 s
   done 7_1_eco.odb in 1190 s
   done joliet_cix.odb in 152 s

The flow took 75 minutes. Up to global route the databases are byte for byte
those of R015's trial 2. The ECO round met DRT-1231 again, now on the SE pin
of ``u_egress_packer.u_eviction_queue.odd_record[7][74]_reg`` on a scan_en
leaf net, and its second routing attempt ended clean.

First sign-off
--------------

::

   FAIL  clocks       24 of 27 items passed
           fail slew/func/TT: 60.709 ps (at most 60), u_bucket_engine.u_window.entry_bucket[0][127]_reg/CLK; 2 of 7719 pins over
   FAIL  record       19 of 20 items passed
           fail excepted_endpoints: 3005, recorded as 3039 (within 0.02)
   SIGNOFF FAIL joliet_cix (not signed off): 27 passed; failed: clocks, record

Both pins hang on ``clock_gate_clone_237_clk_core``, an ICGx3 with 17
registers, the weakest size of its ladder. The tree stage sizes on placement
estimates and the repair sessions load SS and FF only, so no stage saw the
slew at TT on the routed wires. The ECO round now runs a session at TT on
the extracted parasitics (``flow/lib/eco_clock_slew.tcl``), which lists the
drivers of register and macro clock pins above 57 ps (5% under the limit),
and sizes each one step up its ladder before the repair. On R016 it named
that one clone, which became an ICGx4. The record item failed because the
scan_en tree removed 34 excepted endpoints, and ``runs/signoff.csv`` took
R016's figures.

Second sign-off
---------------

``make signoff`` at commit 50452c2 in the same checkout, after the ECO
round, the final database and the views were built again (ECO round 1,188 s):

::

   Clock driver clock_gate_clone_237_clk_core: ICGx3_ASAP7_75t_SL to ICGx4_ASAP7_75t_SL
   PASS  clocks       27 of 27 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS joliet_cix: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check found no lock from the build's checkout; ``signoff lock`` in
the repository gave LOCK PASS. Every own script passed, and ``make
negatives`` on the first round's databases gave 14 of 14.

Before and after
----------------

Sign-off and own figures of R016 beside R014, the last signed-off run.

=================================  ====================  ====================
Figure                             R014                  R016
=================================  ====================  ====================
setup at SS (func, capture)        +39.6 ps              +19.2 ps
hold, func and capture, SS/TT/FF   +34.1/+20.6/+9.7 ps   +32.2/+19.2/+9.3 ps
hold, shift, SS/TT/FF              +34.1/+20.6/+6.7 ps   +32.2/+17.8/+0.8 ps
clk_core at SS, own script         263.0 to 328.2 ps     265.3 to 322.6 ps
clk_core skew at TT, FF            61.7, 59.9 ps         46.7, 45.1 ps
scan_en to the farthest SE pin     2,280.8 ps            695.4 ps
C loop at SS                       +62.4 ps              +59.3 ps
hold buffers                       3,731                 3,624
placed cells, logic cells          39,717, 34,482        39,814, 34,695
IR drop VDD, VSS                   2.54%, 2.30%          2.54%, 2.30%
power                              80.46 mW              80.33 mW
OCC enable hold at FF, own script  not checked           +34.6 ps (core)
=================================  ====================  ====================

The least hold margin is now shift at FF, +0.8 ps from scan_in[13] to
``u_egress_packer.u_eviction_queue.even_record[4][109]_reg``. Setup at SS
fell by 20.4 ps on ``u_bucket_engine.c_tag[1]_reg`` to ``evict_data[3]_reg``
with the new placement, and stays met.

The routed layout of the final database and the clk_core arrivals at SS
are shown below.

.. image:: r016_routed.png
   :width: 480

.. image:: r016_clock.png
   :width: 480

Not checked
-----------

The second ECO round ran in the build folder of the first, from the same
extracted database, and not from a clean checkout. The hold in shift at FF
fell to 0.8 ps on a scan_in path, which the ECO round repairs to
10 ps before routing; its cause was not traced in this run. The tables of
the integration notes were measured on R011 and were not measured again.
