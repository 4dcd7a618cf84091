.. =============================================================================
.. r027_corrected_stop_sum.rst    Sign-off of R024 against the corrected stop sum
.. =============================================================================

R027: Sign-off Against the Corrected Stop Sum
=============================================

R027 is ``make signoff CORES=14 SIGNOFF_FLAGS=--record`` at commit acba756
on R024's database, netlist, SPEF, GDS and views (flow of commit b4dba1d,
``runs/r024_second_eco_round.rst``). No layout stage ran: the RTL and the
flow are those of R024. It ended in SIGNOFF PASS in func, shift and capture
at SS, TT and FF, with no open item.

.. image:: r024_routed.png
   :width: 480
   :alt: Routed Joliet-CIX, run R024, the database that R027 signed off

Change
------

Interface section 7.8's flush row now reads "flush set reads and clears
(seed change only): 256, and half a cycle for each set that holds an odd
number of heads". The flush reads the four banks of a set in one cycle,
sends two records a cycle, and writes the set clear after reading it when
it held a head, so a set with h heads takes ceil(h/2) + 1 cycles. The row
as it stood before gave no cycle to that write, and a table with one head in
every set stopped FIFO reads for 525 core cycles against 479 (R026).
Specification section 1.9 states the two cycles of a one-head set without
calling them a miss.

Commit 1261245 changes bench run seed to that row. ``check_stop`` adds half
a cycle for each set with an odd number of heads to the seed-change bound,
counted from the bench model's flush log for that segment end, and compares
as real. The five rows of ``signoff/pending`` that the failing step had held
(bench, the gate-level runs of seed on the synthesized and the final
netlist, coverage and mutants) were removed at commit acba756.

The corrected check was seen to fail on a bad input. In a scratch copy of
the RTL, never committed, the flush stopped reading for one cycle after each
set (``flush_read`` masked by a register set from ``set_done & ~last_set``).
Run seed then failed::

   BENCH FAIL 72164.170 ns: seed: one head in every set: FIFO reads stopped
   for at least 779 core cycles, above the bound of 607.0

The full-table step failed too (1,552 against 1,382.0), and so did the
near-empty step (532 against 368.5). The page-count end step passed with
that change (563 against 677.0): its margin is larger than the 256 cycles
that the change adds.

Bench Figures
-------------

Seed-change stops in run seed, from the bench's notes (the same on the RTL
and on both gate-level netlists)::

   seed: full table: FIFO reads stopped for at least 1296 core cycles,
         bound 1382.0 with 1042 beats and 0 odd sets
   seed: page-count end: FIFO reads stopped for at least 337 core cycles,
         bound 670.5 with 305 beats and 51 odd sets
   seed: near-empty table: FIFO reads stopped for at least 287 core cycles,
         bound 369.0 with 20 beats and 18 odd sets
   seed: one head in every set: FIFO reads stopped for at least 525 core
         cycles, bound 607.0 with 139 beats and 256 odd sets

The odd-set counts from the model's flush log equalled those of the flush
records seen at the port in all four steps (0, 51, 18 and 256), in a trial
line that was not kept. The near-empty table holds 18 heads at its flush
because inserts of the waiting descriptors land before the segment end.

Sign-off
--------

::

   PASS  bench        18 of 18 items passed, 145 s
   PASS  coverage     5 of 5 items passed, 154 s
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
           note: branches: 98.7% by the design's own bench alone, which is what binds at a release
   PASS  slack        66 of 66 items passed, 171 s
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  ir           2 of 2 items passed, 595 s
   PASS  drc          3 of 3 items passed, 617 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 646 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 814 s
   SIGNOFF PASS joliet_cix: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutants: 27 of 30 of the full draw and 18 of 20 of the control draw caught
by the design's bench alone; the test-mode bench catches the other three of
the full draw (10, 16 and 18), two are equivalent (26 and 27), and control
mutants 90 and 107 survive, as in R024. The record check wrote the same 18
figures as R024 to ``runs/signoff.csv``, which is unchanged: setup +7.8 ps
and hold +10.0 ps (FF) at the worst corners, 80.9 mW, cycles per descriptor
1.206.

The own scripts that ``make signoff`` runs after the command all passed with
R024's figures (floorplan check, clock skew and insertion, SLVT share 2.3%,
C loop +21.3 ps, scan_en 669.2 ps, OCC gates, hold buffers, cells, spare
cells, IR drop report, scan flush of the 16 chains, reset and OCC
simulations, view readback). ``make negatives`` at the same commit
gave 15 of 15 cases failing their bad input.

Not Checked
-----------

The seed-change stop is measured at the four segment ends above; other table
patterns are not run. The Murphi page model keeps one flush record a step
(specification section 9.3) and was not rerun. No release was made from
R024.
