.. =============================================================================
.. r015_views_and_trials.rst    Views from the func SDC, two flow trials
.. =============================================================================

R015 Views from the Mode Constraints, and Two Flow Trials
==========================================================

R015 reran the view stage and ``make signoff`` on R014's final database at
commit a163883, and ran two trials from earlier stages in folders of their
own, each at 8 threads on cores 0 to 7. The trials looked at two faults of
R014's tree and scan enable network. The first was not kept, the second went
into the flow of run R016.

Views
-----

``flow/lib/views.tcl`` wrote the three Liberty models from the flow SDC,
which leaves scan_en free, while the integration notes state that they come
from the func SDC, which holds it at 0. R014's models therefore carried
setup arcs from scan_en to clk_core, clk_line and hclk (2,034.5 ps rising to
clk_core at SS). The models are now written from the func SDC, and each
loses those 30 lines and nothing else.

The same change gave the shift SDC view the sign-off command's reference pin
for the port budgets (``u_egress_packer.u_eviction_queue.odd_record[4][26]_reg/CLK``
at SS) by holding scan_en on the SE pins while the SDC is read, as the ECO
round's shift session does. That register sits behind a clock gate, which a
plain OpenSTA session leaves unclocked in shift, so the read-back of that
view found 12,790 unconstrained endpoints against 12,645 with the view's own
pin. The port budgets of the view would be lost to such a reader, so the
shift view keeps its own pin (commit b68b526) and the 14.2 ps difference at
SS stays listed.

The same commit adds the clock tree script to the make inputs of repair
design and global route, the shift SDC to the ECO round's, and
``constraints/*.tcl`` to the views'. ``scripts/check_floorplan.tcl`` read
routed wires with a method that dbWire lacks, so it stopped on any routed
database. R011 and R013 list it among the scripts run on the final database,
but ``make signoff`` ran it on the placed database, where it met no wire. It
now reads wires through a wire decoder, runs on the final database, and
fails on the new negative case ``route_layers`` (scan_en rerouted on M8).

::

   done joliet_cix.lef in 16 s
   done joliet_cix_slow.lib in 43 s
   ...
   SIGNOFF PASS joliet_cix: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  signal layers                none above M7: 0 found
   check_floorplan: all passed
   READBACK PASS: 10 of 10 checks

Every sign-off figure equals R014's, since the database is the same.

Trial 1: one clock leaf per RAM channel
---------------------------------------

The tree stage halves the 12 clk_core macro clock pins at the median into
clusters of at most two within 15 um. That keeps only two of the five RAM
channel pairs together, so R014 has 10 macro leaves, and the six RAMs on a
leaf of their own arrive about 20 ps before the paired ones. The trial
paired the pins by distance instead, which gave 7 leaves, and ran the tree
stage and global route on R014's placed database.

=================================  ===================  ===================
Figure                             R014                 Trial 1
=================================  ===================  ===================
macro leaves of clk_core           10                   7
clk_core at the tree stage, SS     272.9 to 318.3 ps    278.5 to 338.5 ps
hold buffers of the tree stage     2,108                2,579
clk_core at global route, SS       277.5 to 340.9 ps    285.6 to 356.0 ps
setup at SS after global route     +58.5 ps             +28.6 ps
=================================  ===================  ===================

The paired leaves carry twice the pin load and arrive late, which moved the
whole domain later and put the latest sink past the 350 ps insertion limit
at global route. The trial was stopped there and the halving stays. The
specification now describes the clustering as built.

Trial 2: scan_en as a tree
--------------------------

The tester changes scan_en while tclk is low, up to the 4.0 ns port budget
after the fall, which leaves 1.0 ns before the next rise. In R014 scan_en
reaches its farthest SE pin 2,280.8 ps after the pin on the final parasitics
at SS, through 29 BUFx16f in series that timing-driven placement inserted
and repair design kept (``scripts/scan_enable_report.tcl``):

::

   136.7  v load_slew1324/Y (BUFx16f_ASAP7_75t_R)
    56.3  v load_slew1323/Y (BUFx16f_ASAP7_75t_R)
   ...
    81.7  v load_slew1278/Y (BUFx16f_ASAP7_75t_R)
   FAIL  scan enable: 8331 SE pins, latest 2280.8 ps at m_axis_tdata[66]_reg/SE, budget 1000 ps at SS

The flow SDC bounded scan_en by the whole 6 ns after the rise, so the flow
saw no fault. Repair design now removes the buffers on scan_en and drives
its 7,756 loads through a clustered tree (leaves of at most 24 loads within
30 um, a trunk of fan-out 8), and the flow SDC bounds scan_en to the 1.0 ns.
The trial ran from global placement to global route.

=================================  ===================  ===================
Figure                             R014                 Trial 2
=================================  ===================  ===================
scan_en to the farthest SE pin,    2,114.3 ps           738.5 ps
placement estimate after the tree
buffers on scan_en                 290 in a chain       617 in 4 levels
clk_core at the tree stage, SS     272.9 to 318.3 ps    280.4 to 314.9 ps
hold buffers of the tree stage     2,108                2,062
clk_core at global route, SS       277.5 to 340.9 ps    279.7 to 336.0 ps
setup at SS after global route     +58.5 ps             +52.4 ps
hold at FF after global route      +10.1 ps             +9.4 ps
global route overflow              0                    0
=================================  ===================  ===================

The farthest load after the tree stage is a clock gate clone, which the tree
stage adds on the leaf net of its original gate. The change went into the
flow at commit 665ec91, with the own script in ``make signoff`` and the
negative case ``scan_enable``, and run R016 took it from synthesis to
sign-off.

Not checked
-----------

Neither trial went past global route. Trial 2's figure is a placement
estimate. The routed and extracted figure is R016's.
