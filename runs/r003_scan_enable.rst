.. =============================================================================
.. r003_scan_enable.rst    Clock gate test enables on scan_en
.. =============================================================================

R003 Clock Gate Test Enables
============================

The scan flush simulation (``make scan-flush``) on the placed database of R002
stopped in 14 of 16 chains, every one of them in clk_core:

::

   SCAN PASS chain  0 clk_line: 235 flops, inverting, 345 bits flushed
   SCAN FAIL chain  1 clk_core: marker never reached scan_out in 580 cycles
   ...
   SCAN FAIL: 14 of 16 chains failed

Synthesis inserts 77 ICGx1 clock gates and ties their SE pins low through a
TIELO cell. In shift the gated registers therefore see no tclk edge unless
their functional enable happens to be high, and the chain stops at the first
of them. The clk_line and hclk chains have no gated register in their path,
which is why they passed.

The scan replacement stage now disconnects SE of every clock gate from its
tie net, connects it to scan_en and removes tie cells left without a load
(``flow/lib/scan_replace.tcl``; the stage log prints "clock gates with SE on
scan_en: 77"). The flow reran from that stage; the floorplan was unchanged.

The stage reports and the flush give the figures below.

=====================  ==========  ==========
Figure                 R002        R003
=====================  ==========  ==========
chains flushed         2 of 16     16 of 16
standard cells         34,310      33,934
utilization            57.2%       57.1%
clk_core WNS (ps)      +138.6      +124.1
clk_line WNS (ps)      +180.8      +235.3
hclk WNS (ps)          +1,305.4    +1,221.2
SLVT share             0.3%        0.2%
=====================  ==========  ==========

.. image:: r003_placed.png
   :width: 640

The worst clk_core path is now the M stage into an eviction record bit
(``u_bucket_engine.arrival_bank[0]_reg`` to ``evict_data[54]_reg``, arrival
919.9 ps, slack +124.1 ps), through a select line buffered three times for its
fan-out of 76. The C loop has more slack than this path. ``signoff run --early``
on this database passed lock, placement (taps), exceptions, constrained and
sdc in every mode and corner (SIGNOFF PARTIAL, 4 min 10 s with 4 cores), and
``scripts/check_floorplan.tcl`` passed every item.

Not checked: hold, FF corner, clock tree, routing. The RSZ-0094 count of 7,417
setup-violating endpoints while every clock group meets is still unexplained.
