.. =============================================================================
.. r020_release_1_2.rst    Release 1.2: the release run
.. =============================================================================

R020: Release 1.2
=================

Release 1.2 is commit 45daa80 and run R020. R020 is one ``make signoff``
from a fresh clone of the repository at 45daa80, with an empty build folder
and an empty home folder, and no stage run by hand::

   make signoff SIGNOFF_FLAGS=--release CORES=14

``SIGNOFF_FLAGS=--release`` makes the sign-off command of that run apply the
release bars, so the one run is both the sign-off of the release and its
``signoff run signoff/joliet_cix.toml --release``. The clone stood beside the
locked copies, so the lock check ran. The flow ran at its pinned 14 threads,
on 14 of the machine's 15 cores.

Result
------

The sign-off command, with the release bars, passed every check that
applies::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        66 of 66 items passed, 207 s
   PASS  rtl          6 of 6 items passed, 1222 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS joliet_cix: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` held no row. The four checks that did not apply give
their reasons in the run: the configuration of release 1.2 freezes nothing,
the kit has no antenna rules, no macro is a hardened block, and no fault is
listed. At a release the mutant and coverage bars count the design's bench
alone: 27 of 30 and 19 of 20 mutants caught (bars 85% and 70%), 99.5% of
lines and 98.7% of branches (bar 90%). The three mutants that only the
OCC, scan and reset benches catch are 10, 16 and 18, all in test-mode logic.

Every own script that ``make signoff`` runs after the command passed:
the floorplan check (outline, macros, pins, layers, 16 chains of 7,675
scan flops), the clock report (clk_core 62.4 ps skew and 315.5 ps insertion
at SS), the SLVT share (2.4%), the C loop (+80.4 ps), scan enable
(679.7 ps), the OCC output gates in func, capture and shift, the hold buffer
and cell reports, the spare cells (48 of 48 groups untouched), the clock
picture, the IR report, the scan flush (16 of 16 chains), the four-state
reset simulation (9 of 9), the OCC simulation (8 of 8 seeds) and the view
read-back (10 of 10). ``make signoff`` ended with exit status 0.

Against R019
------------

R019's database was made from R018's stages up to extraction and an ECO
round of commit d3e80e6; R020 built every stage afresh from 45daa80.
The netlist, the DEF and the seven committed views of R020 equal R019's byte
for byte (``cmp``), and so the rebuilt check compared R019's views with
R020's. The GDS differs only in the dates that the stream writes into its
library and cell headers, and the SPEF only in its ``*DATE`` line. The
sign-off figures of R020 equal R019's in every digit
(``runs/signoff.csv``). Up to global route R020's databases equal R018's; the
global-route database differs from R018's in 375 bytes, an ordering inside
the database, while its reports and every later figure are the same.

Stages
------

::

   done joliet_cix.v in 43 s
   done 2_1_floorplan.odb in 80 s
   done 3_1_global_place.odb in 306 s
   done 3_5_repair_timing.odb in 150 s
   done 4_1_cts.odb in 442 s
   done 5_1_global_route.odb in 976 s
   done 5_3_detail_route.odb in 2180 s
   done joliet_cix.odb in 363 s        (extraction)
   done 7_1_eco.odb in 1751 s
   done joliet_cix.odb in 311 s        (final)

The flow took 119 minutes from synthesis to the last view, and the sign-off
command 20 minutes at ``CORES=14``. The ECO round routed in one attempt.

Hand-off Views
--------------

The SHA-256 of each hand-off view of R020, by ``sha256sum`` on its build
folder. The LEF, the Liberty files and the SDC files are the ones committed in
``views/``; the GDS, the netlist and the SPEF are built by ``make signoff``
(``build/joliet_cix/final/``) and are not committed.

==============================  ================================================================
View                            SHA-256
==============================  ================================================================
GDS, joliet_cix.gds             58666b813c6cae5ce39fc21a99a4d05a5039b5206b7750d5cc3904f359060ac5
LEF, joliet_cix.lef             68842d0db85cce52c6996c43b2cab3e3720cb2eeb92722e250b384499945f4cb
Liberty SS, joliet_cix_slow     34df1420c3d45df66b8559219b1980c57546518d336bd1a751bef880a6d1ec98
Liberty TT, joliet_cix_typical  62a4b66121e7e0a733d1e9b49835524f6712df3c89bd291bd923d559f3d8f6eb
Liberty FF, joliet_cix_fast     9ba663a5affe564fba7aa9101ccd408db1ecbdacf98e9ebc2968710ba5d0aca2
netlist, joliet_cix.v           4159b050f9d680f8d1c91f791087bea4f71b29862ba074c90a1fe4de9f77081c
SPEF, joliet_cix.spef           00af926425041209ec4a0648dd19f185dfdc2dc991dfd31526de578271fa08e1
SDC func                        4d77323d8cc8d0c782813807006db5889ea185d0e0c0ed0be0a6167a9fdeb951
SDC shift                       b0535ee43b2c9723d9ebc57235cba5937242426bc9dd6d3648e144fb2a3ceab3
SDC capture                     c37cdb5ba57cd3be58b31f9e0e482254bd1e709674a315a88cfc02695c13bdd2
==============================  ================================================================

The GDS and the SPEF carry the date of the run in their headers, so their
checksums name R020's files and not a rebuild's, whose content is otherwise
the same.

Figures
-------

The figures of R020 are R019's (``runs/r019_eco_clock_nets.rst``):

============================================  ==========================================
Figure                                        R020
============================================  ==========================================
setup at SS, sign-off                         +13.8 ps (+208.5 at TT, +298.1 at FF)
hold SS / TT / FF, func                       +26.8 / +16.6 / +7.2 ps
hold SS / TT / FF, shift                      +26.8 / +18.5 / +7.2 ps
hold SS / TT / FF, capture                    +26.8 / +16.9 / +7.2 ps
output hold and removal in shift at FF        +10.8 ps, +37.8 ps
C loop at SS                                  +80.4 ps
clk_core skew and insertion at SS             62.4 ps, 315.5 ps
clk_line, hclk skew at SS                     24.8 ps, 2.8 ps
clock cells (check added after 45daa80)       901, all tree cells, clock gates or wrappers
scan_en to the farthest SE pin                679.7 ps
OCC gates, least slack                        +11.9 ps (shift, tclk-side hold at FF)
worst data slew at SS                         261.8 ps
placed cells                                  40,544 (34,506 logic, 3,947 hold, 672 spare)
IR drop VDD / VSS, sign-off                   2.57% / 2.43% at 80.2 mW
mutants, coverage (design's bench alone)       27 of 30, 19 of 20; 99.5% lines, 98.7% branches
============================================  ==========================================

Not Checked
-----------

- The command's DRC ran its 258 rules on 77 of the die's 384 windows, not on
  the whole die.
- LVS is the command's traced connectivity of the GDS against the netlist:
  the kit has no LVS deck, and the installed flow's LVS target fails.
- No antenna check: the kit has no antenna rules. No current-density check:
  its technology LEF has no limits. IR drop is static only.
- Timing has no crosstalk analysis, and one set of RC rules serves the slow
  and the fast corner. Paths through the SRAM macros rest on their
  typical-only views, derated 10%, and the macro power on the kit views and
  an allowance, so those figures are estimates.
- The clock cell check of ``scripts/clock_report.tcl`` came in the commit
  after 45daa80, so ``make signoff`` in R020 did not run it. It was run on
  R020's final database afterwards and passed (901 cells).
- ``make negatives`` ran on R019's databases with the scripts of 45daa80
  (15 of 15 cases), and the clock case again with the clock cell check; not
  on R020's, whose databases from the ECO round on equal R019's.
- The ECO round's far-load step placed no buffer in R018, R019 or R020, so its
  placement of a buffer between driver and pins has not run on a real net.
- The 48 spare flops are unclocked and out of the chains, so their faults are
  untestable until an ECO takes one.
