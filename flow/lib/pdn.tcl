# ==============================================================================
# pdn.tcl    Taps, power grid and supply checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The tap cell also serves as end cap, so every row segment, however short,
# gets a tap at each end
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

global_connect
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
