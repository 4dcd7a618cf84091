.. =============================================================================
.. r012_tree_shift_hold.rst    Tree-stage shift repair with the gates timed
.. =============================================================================

R012 Tree-Stage Shift Repair with the Clock Gates Timed (stopped)
=================================================================

R012 tried the fix that R011 left open: the tree stage's shift hold repair
(``flow/lib/test_hold.tcl``) reads the shift SDC with scan_en held at 1, so
OpenSTA leaves every register behind a clock gate untimed there. R012 ran
that stage with the change of R011's ECO shift session, the SDC's scan_en
constant moved to the 7,675 SE pins while the SDC is read, from R010's tree
database (commit 82141a7 with that change in ``flow/lib/test_hold.tcl``, in
a build folder of its own, 8 threads). It was judged at the stage and
stopped before global route.

Result
------

The stage's own reports, shift mode, placement parasitics:

=================================  ==================  ==================
Item                               R010                R012
=================================  ==================  ==================
hold before repair, SS / FF        -58.1 / -64.5 ps    -39.7 / -64.5 ps
endpoints below 25 ps (RSZ-0046)   642                 6,669
hold buffers inserted (RSZ-0032)   1,193               7,954
hold after repair, SS / FF         +62.5 / +24.4 ps    +48.1 / +23.6 ps
standard cells after the stage     38,772              45,533
standard cell area                 5,934.1 um2         6,427.0 um2
utilization                        58.7%               60.1%
stage time                         43 s                142 s
=================================  ==================  ==================

With the gated registers timed, the stage finds ten times as many endpoints
under its 25 ps margin and inserts 6,761 more buffers. On R011's routed and
extracted database the ECO round's shift session, which times the same
registers against the same reference pin, needed 192 buffers to bring every
shift endpoint to 10 ps. The placement estimate and the stage's margin,
which were set for the untimed view, would so add about 6,600 buffers that
the routed block does not need, a sixth of the placed cells, and cost
setup and routing resources.

Decision
--------

The change is not taken into the flow. The tree stage keeps timing shift
with scan_en held at 1, and the ECO round's shift session stays the repair
that times the gated registers. A tree-stage version needs its margin for
these paths derived from the difference between the placement estimate and
the extracted figures, which R012 did not measure; that stays open as a
listed weakness.
