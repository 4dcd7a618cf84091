# ==============================================================================
# eco.tcl    Joliet-CIX ECO edits on the routed block
# ==============================================================================

# Sourced by flow/lib/eco.tcl between the snapshot and legalization, with
# the extracted parasitics of the routed nets. The standing round repairs
# slew, setup and hold at both corners. A functional patch adds its cells
# and connections here ahead of the repair.

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization

repair_timing -setup -hold \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -max_utilization $max_utilization
