.. =============================================================================
.. r024_second_eco_round.rst    Second ECO round, clean rebuild, flush bound
.. =============================================================================

R024 to R026: Second ECO Round, Clean Rebuild, Flush Bound
==========================================================

R024 is R023's build (flow of commit e896b05 through the first ECO round)
with the flow of commit b4dba1d, which runs the scripted ECO round a second
time on the extraction of the first. Its sign-off ended in SIGNOFF PASS at
every level in func, shift and capture at SS, TT and FF, and every own script
passed. It is the current block, with the RTL repairs of commit a195f72
(``runs/r021_rtl_repairs.rst``).

Cause
-----

R023's sign-off missed setup at SS by 2.3 ps on two flush endpoints
(``evict_second_data[31]_reg`` and ``[7]``). Its ECO round had repaired to
its 10 ps margin on its own estimate, and the routed block read 12.3 ps
less. Two causes were measured on R023's databases before any change:

#. The round changed no cell on the failing path. The endpoint read +3.8 ps
   on the extraction the round started from and -2.3 ps after it, with the
   same cells: the nets routed again beside the round's changed cells (6,116
   nets in R023) moved the delays of ``place4177``, ``_31981_`` and
   ``_31982_`` by 1 to 4 ps each.
#. The repair times a net whose driver or loads it changes without its
   wire. With the extracted parasitics read, the resizer has no estimate to
   put in their place (EST-0027). On R023's final database a single
   ``replace_cell`` of ``_31796_`` (AND2x2 to AND2x4), three stages before
   the failing endpoint, moved that endpoint from -2.3 to +25.9 ps and the
   block's worst slack from -2.3 to +6.2 ps. Placement estimates under the
   SPEF restored the extracted figures, but the repair then stopped with
   EST-0104 (inconsistent parasitics state), as the shift session had before.

Change
------

The flow (``flow/backend.mk``) now runs the ECO round twice: ``7_1_eco``
from the routed extraction, ``7_2_extract`` (the finish stage on the first
round's database), ``7_3_eco`` from that extraction, then the final
database. The round's scripts and margins are unchanged, so the second round
repairs what the extracted result of the first shows. The first round's
database and everything before it are R023's, byte for byte, since their
inputs did not change; ``make views`` started at ``7_2_extract``.

Second Round
------------

The extraction of the first round read R023's sign-off figures::

   corner       setup (ps)     TNS (ps)    hold (ps)
   slow               -2.3         -2.7         37.7
   fast              318.6          0.0          8.1

The shift session added 32 hold buffers (8.1 to 10.0 ps at FF against its
10 ps margin), repair_design 8 slew buffers, and the setup repair resized 12
cells (5 up, 7 to a faster threshold voltage)::

   [INFO RSZ-0094] Found 15 endpoints with setup violations.
       0* |  0 |  0 | 0 | 0 | 0 | +0.0% |  -2.304 | ... | evict_second_data\[31\]_reg/D
    final |  0 | 12 | 0 | 0 | 0 | +0.0% |  10.430 | ... | evict_second_data\[4\]_reg/D
   [INFO RSZ-0033] No hold violations found.

52 cells changed and 1,423 nets were routed again (1,294 of them beside the
changed cells). The router met DRT-1231 on
``u_egress_packer.first_entry[78]_reg/SE``, as the first round did, and
routed clean on its second attempt with that pin's net unrouted. The stage
took 1,181 s. The final database read +7.8 ps at SS, 2.6 ps below the
round's estimate, where the first round had lost 12.3 ps. The worst path is
still the flush's second record, now ending in an AO221x1 of the SLVT
library::

   _32082_/Y (AO221x1_ASAP7_75t_SL)   18.7 fF  208.1 ps  100.9 ps  1266.1 ^
   evict_second_data[12]_reg/D                            23.2 ps  1289.3 ^
   slack (MET)                                                        7.8

Sign-off
--------

``make signoff CORES=14 SIGNOFF_FLAGS=--record`` on the final database::

   PASS  slack        66 of 66 items passed, 198 s
   PASS  rtl          7 of 7 items passed, 760 s
       note: not a full proof: 1 of 25855 compare points rest on 20000
       random cycles (u_bucket_engine.flush_sent[7])
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS joliet_cix: 29 passed; not applicable: frozen, antenna, levels, faults, record

The least hold, +10.0 ps at FF, is the scan input of
``u_index_builder.level2_promotion_entry[71]_reg``, the endpoint that the
round's hold repair brings to its 10 ps margin. Every own script passed, the
read-back of the committed views among them::

   READBACK PASS sta views/joliet_cix_func.sdc: read; setup 7.8 ps, hold 25.0 ps at SS, as sign-off (7.8, 25.0)

``make negatives`` then ran each own script once on a deliberately bad
input made from R024's databases, and every script failed as it should::

   NEGATIVES PASS: 15 of 15 cases

R025: Clean Rebuild
-------------------

R025 is ``make views gds`` from a fresh clone of commit 79dbae9 (R024's
flow with its records) with an empty build folder, at the pinned 14
threads on the same machine, 87 minutes from synthesis to the GDS. It
rebuilt R024's final database, DEF, routed netlist and all seven views byte
for byte, and every intermediate database that was compared (synthesized
netlist, repaired placement, tree, global route, detailed route, both ECO
rounds) was equal as well. The SPEF files differ only in their ``*DATE``
line. The GDS differs only in the dates of its 161 library and structure
headers: with those dates zeroed, both files give the same MD5 sum. The
sign-off command was not run on R025, whose database and views are R024's.

R026: One Head in Every Set
---------------------------

The README listed, from reasoning, that the seed-change flush misses the
stop bound of interface section 7.8 on a table in which most sets hold one
head. Commit 9acab5f adds that case as the last step of bench run seed: from
a core reset, one flow in each of the 256 sets (way 0 of bank 0), a
ROLLOVER that closes the filling segment, a SEED write, and a ROLLOVER with
a backlog of descriptors and m_axis_tready high. The step fails on the RTL::

   BENCH FAIL 62840.170 ns: seed: one head in every set: FIFO reads stopped
   for at least 525 core cycles, above the bound of 479

The bound is 20 (INSERT_WINDOW + 8) + 139 beats (128 of flush records, 11 of
the backlog's pages) + 256 + 64. The flush spends a read and a clearing write
on every set that holds a head; a trial with two heads in every set stopped
for the same 525 cycles against a bound of 607 and passed. The step's count
check was seen to fail with a second head in set 0 (257 flush records). The
first version of the step filled the table in the measured segment itself;
its 128 leaf beats raised the bound to 607 and the step passed, so the
filling segment is now closed first.

R026 is ``make signoff CORES=14`` on R024's database with that bench. The
failing run also stops the coverage and mutant checks, which need every run
to pass, and fails the same step at gate level; all of them stand in
``signoff/pending``::

   OPEN  bench        17 of 18 items passed
   OPEN  gatesim      22 of 24 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   SIGNOFF OPEN joliet_cix (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

Every other check passed with R024's figures, the record check among them.

Figures
-------

::

   figure                          R020 (1.2)        R023              R024
   setup at SS, ps                 +13.8             -2.3              +7.8
   setup at TT / FF, ps            +208.5/+298.1     +219.0/+318.7     +228.5/+318.3
   hold at SS / TT / FF, ps        +26.8/+16.6/+7.2  +37.7/+22.0/+8.1  +25.0/+18.4/+10.0
   removal / output hold in shift  --                +41.0/+9.7        +41.2/+10.4 (FF)
   C loop at SS, ps                +80.4             +9.8              +21.3
   clk_core skew / insertion, ps   62.4/315.5        61.2/324.1        61.0/323.7
   placed cells                    40,544            42,135            42,175
   hold buffers                    3,947             3,869             3,901
   standard-cell area, um2         6,077.1           6,285.0           6,288.2
   IR drop VDD / VSS               2.57/2.43%        2.57/2.43%        2.57/2.43%
   data slew at SS, ps             --                276.2             276.2

Hold at SS fell from +37.7 to +25.0 ps. The second round's setup repair
swapped ``u_bucket_engine.c_tag[12]_reg`` to the SLVT flop, whose
clock-to-output at SS is 71.4 ps against 122.1 ps, and the scan path from it
to ``u_bucket_engine.u_window.entry_bucket[8][122]_reg/SI`` went from
+77.0 ps (``7_2_extract``) to +25.0 ps, the block's least hold at SS.

Not Checked
-----------

The Murphi page model keeps one flush record a step (specification section
9.3) and was not rerun. The flush bound is tested at four segment ends and
fails at one of them (R026); other table patterns are not tested. No release
was made from R024.
