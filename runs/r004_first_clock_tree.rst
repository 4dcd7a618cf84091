.. =============================================================================
.. r004_first_clock_tree.rst    First clock tree on the placed design
.. =============================================================================

R004 First Clock Tree
=====================

The clock tree and post-tree repair stages were developed on a copy of the
R003 placed database. The figures below come from the last of those trial runs
(4_1_cts in a scratch build folder). The scripts were still changing between
trials, and the committed versions have not been run end to end from a clean
build, so this record is a status, not a reproducible result.

Each functional clock port drives one gate that roots its tree: the OCC output
gates of clk_core and clk_line and the hclk test mux. Clock buffers are SLVT
BUFx12 and BUFx16f with clock wires estimated on M5, and the macros' clock
pins are on the register tree.

The stage report gives the figures below (SS with the SDC's derates).

=====================  ==============
Figure                 After the tree
=====================  ==============
standard cells         44,796
buffers, inverters     18,811
utilization            60.4%
SLVT share             5.7%
clk_core setup WNS     +62.2 ps
clk_line setup WNS     +174.8 ps
hclk setup WNS         +1,193.6 ps
hold, slow corner      +33.8 ps
hold, fast corner      +7.6 ps
=====================  ==============

The skew report shows the tree far from its targets:

::

   Clock clk_core
     350.4 source latency u_response_fifo.write_pointer[3]_reg/CLK ^
    -155.4 target latency _55194_/CLK ^
    215.6 setup skew

clk_core latencies spread from 155 to 350 ps at the registers and reach 419 ps
at the level-1 macro's clock pin, against the 80 ps skew and 350 ps insertion
limits. Hold repair then added about 10,000 buffers. Global routing of this
database was still removing overflow (extra iteration 21 of 50) when the
work stopped, so no routed figure exists.

Open: balance the gated branches and the macro taps of the clk_core tree to
80 ps, then global route without overflow before detailed routing.
