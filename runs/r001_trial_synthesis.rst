.. =============================================================================
.. r001_trial_synthesis.rst    Trial synthesis and window setting
.. =============================================================================

R001 Trial Synthesis and INSERT_WINDOW
======================================

The full RTL was synthesized flat at SS with clock gating, the delay script
of section 3 of the flow (``map -B 0.9`` with buffering and sizing) and RVT
and LVT cells, once for each window setting at the ends of the allowed range
and once at the planned 8. The netlist at 8 is from ``make synth`` on the
RTL of commit 219a4ed; the other two are the same script with the top
parameter changed.

The synthesized counts are listed below, from ``synth_summary.txt`` of each
run.

=============  ======  =====  ===========  =======  ===========  ============
INSERT_WINDOW  Cells   Flops  Clock gates  Buffers  Other logic  Area (um2)
=============  ======  =====  ===========  =======  ===========  ============
6              26,247  6,792  65           5,706    13,682       3,744.5
8              28,717  7,097  69           6,518    15,031       4,005.8
12             33,085  7,719  77           7,326    17,961       4,584.2
=============  ======  =====  ===========  =======  ===========  ============

Each window entry costs about 1,100 cells. Even at 12 entries the netlist
is 17,000 cells short of the planned 50,000 placed cells before placement
adds taps, repair and hold buffers, so the setting that comes nearest is 12.
The C loop at 8 entries had 532 ps of slack at SS with ideal clocks in the
synthesized netlist (arrival 520 ps, ``c_tag`` to ``u_window.entry_bucket``).
The setting is 12, on condition that the placed C loop meets 1.12 ns, which
run R002 checks.

Nothing was padded or cut to approach the planned count. The shortfall is
a property of the function at these widths and is stated in the README.
