# ==============================================================================
# check_constraints.tcl    Stop on unconstrained endpoints or unmatched constraints
# ==============================================================================

# Sourced right after read_sdc of ::sdc_file. The file is read a second time in
# a child interpreter in which only the object queries run, so that every query
# and every path exception can be checked against the loaded netlist.

namespace eval constraint_check {
    variable empty_queries {}
    variable exceptions    {}
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Object query of the child, run on the real netlist
proc constraint_check::query {command args} {
    variable empty_queries
    set result [$command {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend empty_queries [concat $command $args]
    }
    return $result
}

# Anything else the child calls only sets up timing: exceptions are kept
proc constraint_check::record {location command args} {
    variable exceptions
    if {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
        lappend exceptions [list $location [concat $command $args]]
    }
    return ""
}

# Paths that an exception covers. A false path for one side is looked up on
# both, because the timer drops the side it cuts from the search.
proc constraint_check::path_count {exception} {
    set side  min_max
    set query {}
    set words [lrange $exception 1 end]
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-from -to -through}} {
            lappend query $word [lindex $words [incr i]]
        }
    }
    switch -- [lindex $exception 0] {
        set_max_delay {
            set side max
        }
        set_min_delay {
            set side min
        }
    }
    if {[catch {find_timing_paths {*}$query -path_delay $side -unconstrained -group_path_count 1} paths]} {
        return 0
    }
    return [llength $paths]
}

# Register held by case analysis on its clock pin, which the timer leaves out
# although check_setup still lists it. All kit registers clock on CLK.
proc constraint_check::clock_held {pin_name} {
    set clock_pin [sta::find_pin [string range $pin_name 0 [string last / $pin_name]]CLK]
    if {$clock_pin eq "NULL"} {
        return 0
    }
    return [expr {[sta::pin_sim_logic_value $clock_pin] in {0 1}}]
}

# ------------------------------------------------------------------------------
# Dry read of the SDC
# ------------------------------------------------------------------------------

set child [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    interp alias $child $command {} constraint_check::query $command
}
interp alias $child at_mean_arrival {} at_mean_arrival
interp alias $child constraint_record {} constraint_check::record

# The signoff helpers need the timer, which the child lacks. They were loaded
# by the real read already.
$child eval {
    rename source tcl_source
    proc source {file} {
        if {[string match /opt/signoff/* $file]} {
            return
        }
        uplevel #0 [list tcl_source $file]
    }
    proc unknown {command args} {
        set frame [info frame -1]
        set location [info script]
        if {[dict exists $frame line]} {
            append location :[dict get $frame line]
        }
        constraint_record $location $command {*}$args
    }
}
$child eval [list source $::sdc_file]
interp delete $child

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set faults {}

foreach query $constraint_check::empty_queries {
    lappend faults "$query matches nothing"
}

# A false path on both sides leaves its paths without any bound. The timer also
# drops them from every search, so it is reported as such.
foreach {location exception} [concat {*}$constraint_check::exceptions] {
    if {[lindex $exception 0] eq "set_false_path" && "-hold" ni $exception && "-setup" ni $exception} {
        lappend faults "set_false_path at $location leaves its paths without a bound"
    } elseif {[constraint_check::path_count $exception] == 0} {
        lappend faults "[lindex $exception 0] at $location matches no path"
    }
}

# Inputs that a path exception starts from are the asynchronous ones
set asynchronous_inputs {}
foreach {location exception} [concat {*}$constraint_check::exceptions] {
    set index [lsearch -exact $exception -from]
    if {$index >= 0} {
        foreach object [lindex $exception [expr {$index + 1}]] {
            if {![catch {get_full_name $object} name]} {
                lappend asynchronous_inputs $name
            }
        }
    }
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]

set category ""
foreach line [split $setup_report \n] {
    if {[string match Warning* $line]} {
        set category [lindex $line 4]
        if {$category ni {input output unclocked unconstrained}} {
            lappend faults [string trim [string range $line 8 end]]
        }
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    switch -- $category {
        input {
            if {$name ni $asynchronous_inputs} {
                lappend faults "$name has no input delay"
            }
        }
        output {
            lappend faults "$name has no output delay"
        }
        unclocked -
        unconstrained {
            if {![constraint_check::clock_held $name]} {
                lappend faults "$name is $category"
            }
        }
    }
}

if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "Constraint fault: $fault"
    }
    if {[llength $faults] > 20} {
        puts "Constraint fault: [expr {[llength $faults] - 20}] more"
    }
    utl::error FLW 30 "[llength $faults] constraint faults in $::sdc_file."
}
puts "Constraints clean: [llength $constraint_check::exceptions] exceptions match paths, no endpoint unconstrained"
