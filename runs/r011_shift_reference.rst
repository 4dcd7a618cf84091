.. =============================================================================
.. r011_shift_reference.rst    ECO shift session with the sign-off reference pin
.. =============================================================================

R011 ECO Shift Session with the Sign-off Reference Pin
======================================================

R011 (flow at commit f834836, 8 threads) reruns the ECO round, the final
extraction, the GDS, the views and ``make signoff`` on R010's extracted
routed database. Synthesis to extraction are R010's, built from a clean
checkout (``runs/r010_clean_rebuild.rst``); the only flow file changed since
is ``flow/lib/eco_shift.tcl``, so ``make`` reran from the ECO stage.

Cause
-----

R010 signed off with +2.9 ps of hold in shift at FF, on the output hold of
scan_out[6]. The sign-off command's path:

::

   Startpoint: read_select[2]_reg (clocked by tclk)     clock at  80.5 ps (hclk tree)
   Endpoint: scan_out[6] (output port clocked by tclk)
     0.1942   data arrival time (six hold buffers on the way)
     0.1833 ^ u_response_fifo.entries[12][45]_reg/CLK   reference pin (clk_core tree)
     0.0080   clock uncertainty
     0.0029   slack (MET)

Shift budgets count from the mean clock arrival at the registers
(``at_mean_arrival tclk``), which picks a register clock pin as reference
while the SDC is read. The ECO round's shift session read the SDC with
scan_en held at 1, as the SDC states, and only then moved the constant to
the SE pins of the scan registers. With scan_en at 1, OpenSTA passes no
rising edge through the clock gates, so the mean left out every gated
register. The session's reference pin at FF was
``u_bucket_engine.flush_slot[2]_reg/CLK`` at 174.8 ps, 8.5 ps ahead of the
command's, and it measured +19.4 ps on the same path.

A session of the flow with the constant moved before the SDC is read
reproduced the command: on R010's final database, with the fast corner
loaded, it picked ``u_response_fifo.entries[12][45]_reg/CLK`` and gave a
worst shift hold of +2.869 ps, the command's hold_slack_ns of 0.002869. With
the slow and the fast corner loaded together it gave +2.7 ps.

Fix
---

``flow/lib/eco_shift.tcl`` now redirects the SDC's ``set_case_analysis 1
[get_ports scan_en]`` to the 7,675 SE pins while it reads the SDC, both
times, and stops (FLW-97) unless it met that line exactly once in each
reading. Everything else in the round is R010's.

ECO round
---------

=====================================  ==================  ==================
Item                                   R010                R011
=====================================  ==================  ==================
shift view before, hold SS / FF        -71.7 / -64.6 ps    -53.0 / -48.1 ps
shift view after, hold SS / FF         +34.5 / +10.0 ps    +34.5 / +10.0 ps
shift hold buffers                     194                 192
slew repairs (RSZ-0034)                74                  74
functional hold buffers                1                   1
nets whose pins changed                532                 538
changed cells                          275                 273
routing attempts                       2                   2
router and antenna violations          0 and 0             0 and 0
stage time                             1,212 s             1,131 s
=====================================  ==================  ==================

The shift view before repair changed because the later reference pin makes
input hold better and output hold worse. The first routing attempt stopped
with DRT-1231 on ``u_egress_packer.u_eviction_queue.even_record[0][13]_reg/D``
once more; the second, with that pin's net unrouted too, ended clean. That
register and its neighbours stand where they stood after detailed routing,
in the extracted, shift-repaired and globally rerouted databases alike, so
no move by the round blocks the pin.

Sign-off
--------

``make signoff`` ended in SIGNOFF PASS, with every own script passing and
make exiting 0. The record check passed 20 of 20 against R009's figures,
and ``make record`` then wrote R011's figures into ``runs/signoff.csv``.

::

   SIGNOFF PASS joliet_cix: 30 passed; not applicable: frozen, antenna,
     levels, faults
   figures: ... setup_slack_ns=0.039595 hold_slack_ns=0.006742
     power_mw=80.457 cell_area_um2=6060.5 wire_length_um=5.6232e+05

Worst slack of each mode and corner in the command's reports, in ps:

==========  ==============  ==============  ==============
Mode        SS setup/hold   TT setup/hold   FF setup/hold
==========  ==============  ==============  ==============
func        +39.6 / +34.1   +229.8 / +20.6  +304.8 / +9.7
capture     +39.6 / +34.1   +229.8 / +20.6  +304.8 / +9.7
shift       +4805 / +34.1   +5084 / +20.6   +5232 / +6.7
==========  ==============  ==============  ==============

(R010: func and capture +38.1 / +34.2, +211.8 / +20.5, +291.8 / +9.6;
shift hold +34.2, +20.5, +2.9.) The least margin is now the input hold of
scan_in[11] at u_egress_packer.u_eviction_queue.record_data[118]_reg/SI at
FF, +6.7 ps. A fast-corner session of the flow on R011's final database
gives the same +6.7 ps; the round itself had seen +10.0 ps or more on every
shift endpoint before the new buffers were routed and extracted, so the
3.3 ps are the cost of routing them. Clock slew at TT is 50.7 ps, and the
IR drop is VDD 2.54% and VSS 2.30%.

Own scripts on the final database, all passing:

=======================  ====================================================
Script                   Figure
=======================  ====================================================
check_floorplan.tcl      all passed
clock_report.tcl         clk_core 263.0 to 328.2 ps at SS (skew 65.2), skew
                         61.7 at TT and 59.9 at FF; clk_line skew 41.6, 39.9,
                         39.4; hclk 45.1, 42.5, 41.1
c_loop_report.tcl        +62.4 ps at SS
slvt_share.tcl           2.7% (1,089 of 39,717 cells)
hold_buffer_report.tcl   3,731 (scan stitch 1,702, macro input 241, port 431,
                         reset 1, functional 1,854)
cell_report.tcl          34,482 logic, 906 clock, 3,731 hold, 598 port cells,
                         5,498 taps
ir_report.py             flow VDD 1.49%, VSS 1.57%; sign-off 2.54%, 2.30%
scan flush               16 of 16 chains
four-state reset         9 of 9 checks
OCC simulation           8 of 8 seeds
=======================  ====================================================

The clk_core arrivals at SS on the SPEF (``scripts/clock_picture.tcl``):

.. image:: r011_clock.png
   :width: 640

The routed layout:

.. image:: r011_routed.png
   :width: 640

A run of ``signoff run signoff/joliet_cix.toml --release`` on the same
database, with its own output folder, ended in SIGNOFF PASS as well (30
passed, record 20 of 20), and the release is tagged v1.1.

``scripts/view_readback.sh`` (commit 64d15ab), run by hand on R011's
views after this sign-off run, passed 10 of 10 checks; func and capture read
from the views equal the sign-off figures. ``make negatives`` on R011's
databases passed 10 of 10 cases, the read-back's among them.

Weaknesses and what was not run
-------------------------------

* Hold in shift at FF passes by 6.7 ps. The ECO round repairs to 10 ps
  before its buffers are routed, and routing them cost up to 3.3 ps here.
* The tree stage's shift repair (``flow/lib/test_hold.tcl``) still reads the
  shift SDC with scan_en held at 1, so it leaves the gated registers untimed
  and takes the port budgets from the same early reference pin. R008's
  extracted shift view, with the gated registers timed, had 10,454 endpoints
  below that stage's 25 ps margin, so timing them there may add thousands of
  buffers; the change needs a run of its own from the tree stage, which
  R011 was not. Run R012 made it (``runs/r012_tree_shift_hold.rst``).
* DRT-1231 recurs on the same register pin in every ECO round; its cause in
  the router is not known.
* R011 reuses R010's routed database from the build folder. The stages it
  reuses have the same inputs in the committed flow, and R010 rebuilt them
  from a clean checkout, but R011 itself is not a clean-checkout run.
