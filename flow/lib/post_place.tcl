# ==============================================================================
# post_place.tcl    Corners, timing and fill after placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit names its corners in the Liberty file names. The macros have a
# typical view only, which every corner reads under its 10% derate.
proc corner_liberty {corner} {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach lib $::liberty_files {
        set file [string map [list _SS_ _${kit_corner}_] $lib]
        if {![file exists $file]} {
            utl::error FLW 40 "No $corner Liberty file $file."
        }
        lappend files $file
    }
    return $files
}

proc load_corners {db_file corners} {
    source $::platform_dir/liberty_suppressions.tcl
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $db_file
}

# ------------------------------------------------------------------------------
# Timing with the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers. The SDC
# is read a second time once parasitics are set, so that at_mean_arrival
# propagates the clocks and picks its reference pins on the built tree.
proc read_built_timing {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
}

# Worst setup slack, setup TNS and worst hold slack of each corner, in ps
proc corner_slacks {corners} {
    set result {}
    foreach corner $corners {
        lappend result $corner \
            [sta::worst_slack -corner $corner -max] \
            [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]
    }
    return $result
}

proc report_corner_slacks {corners file_name} {
    set report [open $file_name w]
    puts $report [format "%-10s %12s %12s %12s" corner "setup (ps)" "TNS (ps)" "hold (ps)"]
    foreach {corner setup tns hold} [corner_slacks $corners] {
        puts $report [format "%-10s %12.1f %12.1f %12.1f" $corner $setup $tns $hold]
    }
    close $report

    set file [open $file_name r]
    puts [read $file]
    close $file
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decaps and fillers of every threshold voltage in use. The placer fills
# each gap with cells of its neighbours' implant, so it needs all of them.
proc fill_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            foreach vt $::vt_flavours {
                if {[string match DECAP*_$vt $name] || [string match FILLER*_$vt $name]} {
                    lappend masters $name
                }
            }
        }
    }
    return [lsort $masters]
}
