.. =============================================================================
.. runs.rst    Joliet-CIX run table
.. =============================================================================

Joliet-CIX Runs
===============

Each run below decided something. The table gives the last stage reached and
the figures of that stage. WNS and TNS are setup figures at SS for clk_core,
in ps, from the flow's own timing: with ideal clocks before the clock tree,
with the built tree after it, and on extracted parasitics once routed. Hold
is the worst of the slow and fast corners. Overflow and DRC columns stay
empty until a run reaches the stage that measures them. Area is the core area
with the standard-cell area in brackets. The sign-off figures of a run stand
in its record.

=====  =======  ==============  ======  =====  =====  ========  ===  =========  ==================  =========================
Run    Commit   Stage reached   WNS     TNS    Hold   Overflow  DRC  Hold bufs  Area (um2)          Record
=====  =======  ==============  ======  =====  =====  ========  ===  =========  ==================  =========================
R001   219a4ed  synthesis       +292.6  0      --     --        --   --         -- (4,005.8)        r001_trial_synthesis.rst
R002   d9b5761  placement       +138.6  0      --     --        --   --         35,131.4 (5,414.6)  r002_first_placement.rst
R003   f5b38ee  placement       +124.1  0      --     --        --   --         35,131.4 (5,375.5)  r003_scan_enable.rst
R004   1674b7e  global route    +3.4    0      -48.5  0         --   --         35,131.4 (--)       r004_first_clock_tree.rst
R005   fa2e87d  global route    +43.3   0      -5.7   0         --   --         35,131.4 (--)       r005_pins_off_track.rst
R006   2b00136  sign-off        -34.6   -273   -1.6   0         0    8,868      35,131.4 (6,565.3)  r006_first_signoff.rst
R007   74dc4de  extraction      +6.2    0      +1.2   0         0    3,538      35,131.4 (6,037.3)  r007_clock_tree.rst
R008   d3012d1  sign-off        +34.8   0      +9.7   0         0    3,686      35,131.4 (6,057.1)  r008_eco_signoff.rst
R009   1bd3780  sign-off        +38.1   0      +9.6   0         0    3,733      35,131.4 (6,060.6)  r009_shift_hold_eco.rst
R010   4a54eef  sign-off        +38.1   0      +9.6   0         0    3,733      35,131.4 (6,060.6)  r010_clean_rebuild.rst
R011   f834836  sign-off        +39.6   0      +9.7   0         0    3,731      35,131.4 (6,060.5)  r011_shift_reference.rst
R012   82141a7  tree (stopped)  --      --     --     --        --   7,954      35,131.4 (6,427.0)  r012_tree_shift_hold.rst
R013   0affd63  sign-off        +39.6   0      +9.7   0         0    3,731      35,131.4 (6,060.5)  r013_clean_rebuild.rst
R014   a474056  sign-off        +39.6   0      +9.7   0         0    3,731      35,131.4 (6,060.5)  r014_clean_rebuild.rst
R015   a163883  sign-off        +39.6   0      +9.7   0         0    3,731      35,131.4 (6,060.5)  r015_views_and_trials.rst
R016   50452c2  sign-off        +19.2   0      +9.3   0         0    3,624      35,131.4 (5,999.8)  r016_scan_enable_tree.rst
R017   fae1717  sign-off        +9.2    0      +8.9   0         0    3,563      35,131.4 (6,075.3)  r017_spare_cells.rst
R018   a386103  sign-off        +15.8   0      +2.9   0         0    3,937      35,131.4 (6,076.5)  r019_eco_clock_nets.rst
R019   45daa80  sign-off        +13.8   0      +7.2   0         0    3,947      35,131.4 (6,077.1)  r019_eco_clock_nets.rst
R020   45daa80  sign-off        +13.8   0      +7.2   0         0    3,947      35,131.4 (6,077.1)  r020_release_1_2.rst
R021   a195f72  sign-off        +3.6    0      +9.9   0         0    3,856      35,131.4 (6,303.9)  r021_rtl_repairs.rst
R022   a195f72  views           -4.9    -17    +7.8   0         0    --         35,131.4 (--)       r021_rtl_repairs.rst
R023   e896b05  sign-off        -2.3    -3     +8.1   0         0    3,869      35,131.4 (6,285.0)  r021_rtl_repairs.rst
R024   b4dba1d  sign-off        +7.8    0      +10.0  0         0    3,901      35,131.4 (6,288.2)  r024_second_eco_round.rst
R025   79dbae9  views           +7.8    0      +10.0  0         0    3,901      35,131.4 (6,288.2)  r024_second_eco_round.rst
R026   9acab5f  sign-off        +7.8    0      +10.0  0         0    3,901      35,131.4 (6,288.2)  r024_second_eco_round.rst
R027   acba756  sign-off        +7.8    0      +10.0  0         0    3,901      35,131.4 (6,288.2)  r027_corrected_stop_sum.rst
=====  =======  ==============  ======  =====  =====  ========  ===  =========  ==================  =========================

R012 ran commit 82141a7 with one change to ``flow/lib/test_hold.tcl`` that
was not committed; its record gives the change, and its hold buffer count is
that of the tree stage alone.

R013 is ``make signoff`` from a clean checkout with R011's flow and repeats
R011's databases byte for byte; its record also holds three single-stage
trials on R010's databases that changed nothing in the flow. R014 repeats
R013 with the lock check run, and its record holds a fourth trial, stopped.
R015 reran the views and the sign-off command on R014's final database, and
its record holds two trials to global route, one of which went into the flow.
R016 built that flow from a clean checkout, and its ECO round and later
stages ran again after a clock slew step was added. R017 adds the
spare cells, the facing FIFO pair and the second shift hold pass; its
sign-off left one slew item open (``signoff/pending``), and a rebuild of R016
on the same machine (R016b in R017's record) gave the reference figures.
R018 adds the placement fixes of commit 8419caf and pins the flow at 14
threads; its ECO round put a data buffer on a clock net. R019 is R018's build
through extraction with the ECO round and later stages of commit d3e80e6,
which holds the clock nets in that round; its row gives the commit of its
views. R020 is release 1.2: ``make
signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 45daa80 with an empty
build folder, which rebuilt R019's netlist, DEF and views byte for byte and
ended in SIGNOFF PASS. R021 lays out the RTL repairs of a195f72 from an empty
build folder; its sign-off failed only on the rtl check. R022 ran a195f72
with the synthesis change and the first ECO change of e896b05 (one register
per memory word, no pin swaps in the ECO round's repair); its figures are
the flow's own, since its sign-off ran the rtl check alone. R023 is R022's
build through extraction with the ECO round and later stages of e896b05.
R024 is R023's build through the first ECO round with the flow of b4dba1d,
which runs the round a second time on the extraction of the first; its
sign-off ended in SIGNOFF PASS. R025 is ``make views gds`` from a fresh clone of
79dbae9 with an empty build folder, which rebuilt R024's database, netlist,
DEF and views byte for byte. R026 is the sign-off of R024's database with
the bench step of 9acab5f, which fails interface section 7.8 with one head
in every set; it ended in SIGNOFF OPEN. R027 is the sign-off of R024's
database with interface section 7.8's flush row corrected to count the set
clears and the bench of 1261245 checking it; it ended in SIGNOFF PASS with
no open item.

RTL Freeze
----------

The RTL is frozen at commit 2b00136, the netlist of runs R005 and R006
(33,085 synthesized cells, INSERT_WINDOW 12). At that netlist the starting
utilization of 56% and the 1.6:1 aspect give a core of 237.006 x 148.230 um
and a die of **239.166 x 150.390 um, 35,968.2 um2** (die_area_um2 in the
sign-off figures of R006). ``scripts/check_floorplan.tcl`` holds the die to
that outline. Later RTL changes need a reason from a report, a review or a
failing test. The RTL changed once since, at commit a195f72, for three
defects shown at the ports (R021). From that commit the flow takes the
frozen core from ``flow/joliet_cix/setup.tcl``, since the larger netlist
would otherwise have grown the die to 240.462 x 151.200 um.
