# ==============================================================================
# spare_cell_report.tcl    Spare groups by kind and place
# ==============================================================================

source flow/joliet_cix/setup.tcl

set database [expr {[info exists ::env(SPARE_DB)]   ? $::env(SPARE_DB)   : "$build_dir/final/$design_name.odb"}]
set listing  [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/3_place/spare_cells.txt"}]

set failures 0
proc result {passed item detail} {
    if {$passed} {
        puts [format "PASS  %-24s %s" $item $detail]
    } else {
        puts [format "FAIL  %-24s %s" $item $detail]
        incr ::failures
    }
}

proc stop {message} {
    puts "FAIL  spare cells: $message"
    puts "spare_cells: 1 failed"
    exit 1
}

foreach file [list $database $listing] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}
if {[catch {read_db $database} message]} {
    stop "$database does not load ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells as placed by the spare stage
# ------------------------------------------------------------------------------

# Name, master, x and y in um, orientation
set expected [dict create]
set handle [open $listing r]
gets $handle
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 5 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        close $handle
        stop "unreadable line in $listing: $line"
    }
    dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $handle
if {[dict size $expected] == 0} {
    stop "$listing lists no spare cell"
}

# Masters of one group, ties included
set group_plan [dict merge $spare_group [dict create $spare_tie_low 1 $spare_tie_high 1]]
set group_size [tcl::mathop::+ {*}[dict values $group_plan]]

# ------------------------------------------------------------------------------
# Each cell
# ------------------------------------------------------------------------------

# A cell is touched when its master, place, orientation or dont_touch mark
# changed, or when any pin of it left the group's tie net. A spare flop has
# no dont_touch mark, so that the clock tree builder can pass it.
set groups  [dict create]
set kinds   [dict create]
set touched {}
set missing {}
dict for {name record} $expected {
    lassign $record master x y orient
    regexp "^${spare_prefix}(\\d+)_" $name -> group
    dict lappend groups $group $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    set faults {}
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
        lappend faults "master $actual"
    }
    lassign [$inst getLocation] actual_x actual_y
    if {abs($actual_x - round($x * $dbu)) > 0 || abs($actual_y - round($y * $dbu)) > 0} {
        lappend faults [format "moved to (%.3f, %.3f)" [expr {double($actual_x) / $dbu}] [expr {double($actual_y) / $dbu}]]
    }
    if {[$inst getOrient] ne $orient} {
        lappend faults "orientation [$inst getOrient]"
    }
    set flop [[$inst getMaster] isSequential]
    if {!$flop && ![$inst isDoNotTouch]} {
        lappend faults "dont_touch cleared"
    }
    set tie_net ${spare_prefix}${group}_tie
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net  [$iterm getNet]
        set pin  [$mterm getName]
        set type [$mterm getIoType]
        if {$master eq $spare_tie_low} {
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                lappend faults "$pin off $tie_net"
            }
        } elseif {$type eq "INPUT"} {
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                lappend faults "$pin off $tie_net"
            }
        } elseif {$net ne "NULL"} {
            lappend faults "$pin drives [$net getName]"
        }
    }
    if {[llength $faults] > 0} {
        lappend touched "$name: [join $faults {, }]"
        continue
    }
    regexp {^([A-Z0-9]+?)x} $master -> kind
    dict incr kinds $kind
}

# Tie nets carry the group's cells and nothing else
dict for {group names} $groups {
    set net [$block findNet ${spare_prefix}${group}_tie]
    if {$net eq "NULL"} {
        lappend touched "${spare_prefix}${group}_tie is missing"
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ni $names} {
            lappend touched "${spare_prefix}${group}_tie reaches [[$iterm getInst] getName]"
        }
    }
}

# Spare names that the stage did not make
set strays {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
        lappend strays [$inst getName]
    }
}

# ------------------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------------------

puts "Spare cells of $database against $listing"
puts ""
puts [format "%-10s %8s" kind cells]
foreach kind [lsort [dict keys $kinds]] {
    puts [format "%-10s %8d" $kind [dict get $kinds $kind]]
}
puts ""
puts [format "%-8s %10s %10s %6s" group x_um y_um cells]
dict for {group names} $groups {
    set xs {}
    set ys {}
    foreach name $names {
        lassign [dict get $expected $name] master x y
        lappend xs $x
        lappend ys $y
    }
    puts [format "%-8s %10.2f %10.2f %6d" $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [llength $names]]
}
puts ""

set whole 0
dict for {group names} $groups {
    set plan [dict create]
    foreach name $names {
        dict incr plan [lindex [dict get $expected $name] 0]
    }
    set match [expr {[dict size $plan] == [dict size $group_plan]}]
    dict for {master count} $group_plan {
        if {![dict exists $plan $master] || [dict get $plan $master] != $count} {
            set match 0
        }
    }
    incr whole $match
}
result [expr {$whole == [dict size $groups]}] "group contents" "$whole of [dict size $groups] groups hold $group_size cells"
result [expr {[llength $missing] == 0}] "cells present" "[expr {[dict size $expected] - [llength $missing]}] of [dict size $expected] [lrange $missing 0 9]"
result [expr {[llength $touched] == 0}] "cells untouched" "[llength $touched] touched"
foreach line [lrange $touched 0 19] {
    puts "      $line"
}
result [expr {[llength $strays] == 0}] "no other spare names" "[llength $strays] [lrange $strays 0 9]"
puts "spare_cells: $failures failed"
exit [expr {$failures > 0}]
