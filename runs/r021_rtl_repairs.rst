.. =============================================================================
.. r021_rtl_repairs.rst    RTL repairs laid out, register names kept
.. =============================================================================

R021 to R023: RTL Repairs Laid Out
==================================

R021 is the flow of commit a195f72, built from an empty build folder at 14
threads. It lays out three repairs to the RTL of release 1.2, each shown at
the ports:

#. A SEED write whose handshake reached the core at the edge where the
   segment control loads the seed was lost (``cix_counters`` cleared
   ``seed_pending`` on the next ``seed_applied``).
#. After hresetn alone, the next SEED write or ROLLOVER carried the AHB-side
   SEGMENT_PAGES (0xFFFF) into the core.
#. The seed-change flush read one bucket and sent one record a cycle, so it
   stopped FIFO reads for about 1,040 cycles on an empty table and 2,070 on a
   full one, against interface section 7.8.

The commit message of a195f72 gives each cause and mend. R021's sign-off
failed only on its rtl check. R022 is the same RTL built again from
synthesis with one register per memory word, and R023 is R022's build
through extraction with the ECO round and later stages of commit e896b05.

Bench Tests of the Repairs
--------------------------

Each test fails on release 1.2 and passes on the repaired RTL. The stop at a
seed-change segment end is measured at the ports, with the allowances that
interface sections 3.1 and 5.5 give for what the ports cannot show, so the
measured stop can only be shorter than the real one::

   measured end (run seed)                    release 1.2     repaired   bound
   full table (2,048 heads), SEED, ROLLOVER   2,065 cycles    1,296      1,382
   page-count end with a seed change          1,037           337        645
   near-empty table after a core reset        1,036           287        360

Release 1.2 fails the SEED race at an offset of -3.57 core cycles from the
flush TLAST (``response 7769 ... expected ... found 0 ..., seen ... found 0``
with the wrong seed in later records) and the hresetn case at 32567.203 ns
(no flush after 1,024 entries). The sweep of the SEED write from -7 to +6.5
core cycles applies the seed at that end from -7.00 to -4.00 and at the next
end from -3.57 to +6.43, both allowed by interface section 7.4.

The mutant draw then left the core's configuration acknowledge inverted
(``rtl/cix_counters.v`` line 153) as a survivor. At the rated periods the
core takes a write within one hclk cycle, which hides an acknowledge that
returns too early. Run ahb now also reads STATUS back to back behind SEED
writes at a quarter of the rated clk_core, where the mutant shows
SEED_PENDING clear in reads 4 to 6. By the design's bench alone 27 of 30
mutants and 18 of 20 control mutants are caught, and coverage is 99.5% of
lines and 98.7% of branches. The two control survivors change nothing that
an output shows: bank enables stuck at 1 add reads that no output uses, and
``push_source`` held while no beat is pushed changes only ``m_axis_tdata``
while ``m_axis_tvalid`` is low.

The bench's reset-entry checks judged a clock edge at the very time a reset
fell with the edge count from before the reset. The repaired RTL's timing
moved a core reset of run ahb onto a clk_line edge (9710.243 ns), and the
check reported desc_ready high in reset although it fell at the next edge as
interface section 6.1 requires. The check now counts such an edge as the
first after the reset.

Outline
-------

The floorplan sized the core from 56% of the netlist, so the larger netlist
(34,865 synthesized cells, +1,780) gave a die of 240.462 x 151.200 um in the
first placement, which ``scripts/check_floorplan.tcl`` failed::

   FAIL  frozen die outline           240.462 x 151.200 um, 36357.9 um2

That trial was stopped at the tree stage. The core is now set in
``flow/joliet_cix/setup.tcl`` at the frozen 237.006 x 148.230 um, and the
starting utilization is 56.57%.

Flush Timing
------------

The first version of the flush derived the bank enables, write enables and
addresses from the read data. At placement its worst path ran from one bank's
``rd_out`` to another bank's ``we_in``, +14.1 ps at the repair-design step
with ideal clocks. The banks now stay enabled through the flush and only the
write enable and the address wait for the data; the same step then read
+61.4 ps, and +92.6 ps after timing repair. Placement was not judged further
for the first version.

R021
----

R021 routed with no overflow at global route (+40.3 ps) and no router
violation. Extraction read -12.5 ps of setup at SS (the insert eviction
record into ``evict_data``) and -11.9 ps of hold at FF, and the ECO round
mended both in one routing attempt::

   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   final |  0 |  1 |  0 |  0 |  0 | +0.0% |  6.737 | ... | evict_data\[17\]_reg/D
   [INFO RSZ-0033] No hold violations found.

Its sign-off failed on one check::

   FAIL  rtl          4 of 6 items passed, 921 s
       fail registers: 690 of 6931 registers' next states differ from the RTL:
       u_bucket_engine.u_window.entry_bank[1][0], ...
   SIGNOFF FAIL joliet_cix (not signed off): 28 passed; failed: rtl

Every own script passed. The equiv check (final netlist against the
synthesized one) and the gate-level runs of the bench passed, and the
differing registers are all in the insert window's entry arrays. Synthesis
had widened each of those arrays into three words of four entries, so that
the netlist's ``entry_bank[1][0]_reg`` held entry 4 while the RTL's
``entry_bank[1][0]`` is entry 1, and the check paired registers of the same
name that are not the same register. Release 1.2's netlist had the same
names and passed the check, so its pairing had then been found by other
means. Synthesis now maps memories to one register per word before it can
widen them (``memory -nowiden``), and every register keeps its RTL name.

R022
----

R022 ran the flow with ``memory -nowiden`` ahead of synthesis (34,839
synthesized cells). Placement read +91.7 ps and global route +39.5 ps with
no overflow, but extraction read -46.6 ps at SS on 173 endpoints, most of
them the insert window's bucket registers behind the C stage, whose entry
enables now fan out to single-entry registers. The ECO round first stopped::

   [ERROR ODB-0372] Attempt to disconnect iterm u_occ_core.u_clock_out/A1 of
   dont_touch net clk_core_port7112

The setup repair had tried to swap the inputs of the core OCC's output gate,
whose clock input net the round holds. With ``-skip_pin_swap`` the round
repaired to +0.3 ps on its estimate, but the routed block read -4.9 ps
(``evict_second_data[8]_reg``, the flush's second record). The rtl check,
run alone on R022's final netlist, passed::

   PASS  rtl          6 of 6 items passed
       note: not a full proof: 1 of 25855 compare points rest on 20000
       random cycles (u_bucket_engine.flush_sent[7])

R023
----

R023 is R022's build through extraction, with the ECO round and later
stages of commit e896b05: no pin swaps, and setup repaired to a margin of
10 ps. The round reached its margin on its estimate::

   final |  0 |  22 |  0 |  0 |  0 | +0.0% |  10.026 | ... | evict_second_data\[21\]_reg/D

and the routed block read -2.3 ps at SS, 12.3 ps below the estimate, on two
endpoints of the flush's second record (``evict_second_data[31]_reg`` and
one more at -0.4 ps). The path runs from bank 0's ``rd_out[63]`` through the
head selection, and its last gate, an AO221x1 of the LVT library, drives
16.5 fF at 212 ps of slew into the register's D pin::

   _31982_/Y (AO221x1_ASAP7_75t_L)   16.5 fF  211.9 ps  115.6 ps  1281.7 ^
   evict_second_data[31]_reg/D                          17.9 ps  1299.6 ^
   slack (VIOLATED)                                               -2.3

Its sign-off passed every check but one, and every own script passed::

   FAIL  slack        64 of 66 items passed, 158 s
       fail setup/func/SS: -0.002304 ns (at least 0),
       u_bucket_engine.u_bank0.u_macro/rd_out[63] to evict_second_data[31]_reg/D;
       2 of 17885 endpoints miss, by 0.002689 ns in all
   FAIL  rtl          7 of 9 items passed, 710 s
       fail pending/registers: nothing fails under the pending row
       joliet_cix:rtl:registers: remove the row
   SIGNOFF FAIL joliet_cix (not signed off): 27 passed; failed: rtl, slack

The rtl check itself passed. Its two failing items are the rows of
``signoff/pending`` left from R021, under which nothing fails any more. The slack rows now stand
there instead. Sizing up the driver of that register's D pin on the routed
database, as a scripted ECO stage, is the next step; it was not started in
this run. R024 mended the miss by a second ECO round instead
(``runs/r024_second_eco_round.rst``).

Figures
-------

The table gives the sign-off figures of R021 and R022 against release 1.2
(R020).

::

   figure                          R020 (1.2)   R021        R023
   setup at SS, ps                 +13.8        +3.6        -2.3
   setup at TT / FF, ps            +208.5/+298.1 +227.4/+303.2 +219.0/+318.7
   hold at SS / TT / FF, ps        +26.8/+16.6/+7.2 +38.3/+22.0/+9.9 +37.7/+22.0/+8.1
   C loop at SS, ps                +80.4        +26.7       +9.8
   clk_core skew / insertion, ps   62.4/315.5   72.6/326.7  61.2/324.1
   synthesized cells               33,085       34,865      34,839
   placed cells                    40,544       42,364      42,135
   hold buffers                    3,947        3,856       3,869
   starting utilization            55.95%       56.57%      56.55%
   IR drop VDD / VSS               2.57/2.43%   2.58/2.44%  2.57/2.43%
   rtl check                       pass         fail        pass

Not Checked
-----------

The Murphi page model keeps one flush record a step (specification section
9.3) and was not rerun, since the change to pairs did not go into it. The
flush bound is tested at three segment ends and not for every table
pattern. `make negatives` was not rerun on these databases.
