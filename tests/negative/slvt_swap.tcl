# ==============================================================================
# slvt_swap.tcl    Placed database pushed over the SLVT limit
# ==============================================================================

set target_share 40.0

read_db $::env(NEGATIVE_INPUT)
set database [ord::get_db]
set block    [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells counted as the check counts them
# ------------------------------------------------------------------------------

set cells 0
set slvt  0
set rvt   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {[string match *_ASAP7_75t_R $name] && ![$inst isDoNotTouch]} {
        # dont_touch cells, the spare gates, refuse a new master
        lappend rvt $inst
    }
}

# ------------------------------------------------------------------------------
# RVT to SLVT twins
# ------------------------------------------------------------------------------

set needed  [expr {int(ceil($target_share * $cells / 100.0)) - $slvt}]
set swapped 0
foreach inst $rvt {
    if {$swapped >= $needed} {
        break
    }
    set twin [$database findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
if {$swapped < $needed} {
    puts "slvt_swap: only $swapped of $needed RVT cells have an SLVT twin"
    exit 1
}

puts [format "slvt_swap: %d cells swapped, SLVT %d of %d cells (%.1f %%)" \
    $swapped [expr {$slvt + $swapped}] $cells [expr {100.0 * ($slvt + $swapped) / $cells}]]
write_db $::env(NEGATIVE_OUTPUT)
