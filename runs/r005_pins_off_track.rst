.. =============================================================================
.. r005_pins_off_track.rst    Clock tree to detailed route, scan pins off track
.. =============================================================================

R005 Scan Pins Off the Track Grid
=================================

R005 ran the committed flow (``make gds views``, 8 threads) from the
floorplan, with the south pins moved inside the die, the OCC fast enables
held by case analysis in the func and flow constraints, and the hold of
``scan_in`` and ``test_occ_*`` cut in the flow SDC. It reached global route
with no overflow and stopped in detailed routing, as R004 did:

::

   [ERROR DRT-0255] Maze Route cannot find path of net scan_in[7] in worker of
   routeBox ( 111720 0 ) ( 115710 3990 ).
   Failed to find a path between pin scan_out[12] and source aps:
   Error: detail_route.tcl, 24 DRT-0255

Nine pins failed, all of them scan pins, and no pin placed by ``place_pins``.
The R004 diagnosis (pins half outside the die) was incomplete. ``place_pin``
keeps the location it is given, so the scan pins stood off the M7 track grid
(``scan_in[0]`` at x = 8.150 um, where the tracks lie at 0.016 + n x 0.064 um),
and ``scan_in[7]`` lay under the VDD strap at x = 111.832 to 112.376 um, which
starts 1.8 um above the die edge. The clock pins on M5 were off track too but
routed.

The floorplan now takes each clock and scan pin to the nearest track of its
layer that no core strap covers, from the strap table that also builds the
grid (``clear_track`` in ``flow/joliet_cix/floorplan.tcl``). A probe of the
new floorplan found every such pin on its track and clear of the straps.

Stage figures of R005 up to global route (slack in ps):

=====================================  ==========  ==========
Point                                  R004        R005
=====================================  ==========  ==========
placed, clk_core WNS (SS)              +124.1      +166.1
after the tree and repair, setup SS    +75.6       +98.4
after the tree and repair, hold FF     +9.5        +8.8
global route, before repair, setup SS  -4.7        +46.2
global route, before repair, hold FF   -120.3      -110.5
after global-route repair, setup SS    +3.4        +43.3
after global-route repair, hold FF     -48.5       -5.7
hold buffers, tree and global route    5,997       9,922
standard cells after global route      42,346      46,125
global-route overflow                  0           0
=====================================  ==========  ==========

The gain in setup comes from the case analysis on the OCC enables, which
removed the second, falling-edge arrival at every register. The worst hold
endpoints before repair at global route were scan inputs
(``u_index_builder.level1_promotion_entry[113]_reg/SI``, -110.5 ps at FF),
where the launching and capturing registers hang on different clock gates.
At the tree stage the same path met hold by 42.9 ps on placement estimates.

Open from this run: the hold figure at FF after global-route repair
(-5.7 ps) is left to the routed run and its ECO stage.
