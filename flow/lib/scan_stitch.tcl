# ==============================================================================
# scan_stitch.tcl    Chains by domain and location after global placement
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage $::env(FLOW_INPUT)

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register whose D cone, a few gates deep, holds another domain's register or
# an asynchronous reset port. A chain ending there would put a synchronizer's
# first stage on a scan output. The synchronizers' own reset puts a gate in
# front of D, so buffers alone are not enough to look through.
proc first_stage {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set inputs {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $::async_input_ports} {
                    return 1
                }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[[$source getMaster] isSequential]} {
                if {[clock_domain $source] ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs [$iterm getNet]
                }
            }
        }
        set nets $inputs
    }
    return 0
}

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict lappend domains [clock_domain $inst] $inst
    }
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

# Enough chains to keep every domain under the limit, then one more at a time
# to the domain whose chains are longest
set chain_counts [dict create]
dict for {domain flops} $domains {
    dict set chain_counts $domain [expr {max(1, int(ceil([llength $flops] / double($scan_chain_limit))))}]
}
set used [tcl::mathop::+ {*}[dict values $chain_counts]]
if {$used > $scan_chain_count} {
    utl::error FLW 40 "$used chains are needed to stay under $scan_chain_limit flops, only $scan_chain_count ports exist."
}
while {$used < $scan_chain_count} {
    set longest ""
    set length 0
    dict for {domain flops} $domains {
        set chain_length [expr {double([llength $flops]) / [dict get $chain_counts $domain]}]
        if {$chain_length > $length} {
            set longest $domain
            set length  $chain_length
        }
    }
    dict incr chain_counts $longest
    incr used
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Each domain is cut into vertical strips of equal flop count. A chain climbs
# the west half of its strip and comes back down the east half, so it starts
# and ends near the scan pins on the south edge.
set chains {}
dict for {domain flops} $domains {
    set count  [dict get $chain_counts $domain]
    set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [center $flop] 0] [lindex [center $flop] 1]}]]
    set total  [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set strip  [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
        set half   [expr {[llength $strip] / 2}]
        set up     [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down   [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order  [lmap entry [concat $up $down] {lindex $entry 0}]

        set last [lindex $order end]
        if {[first_stage $last $domain]} {
            for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
                if {![first_stage [lindex $order $j] $domain]} {
                    set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
                    break
                }
            }
        }

        set mean_x [expr {[tcl::mathop::+ {*}[lmap entry $strip {lindex $entry 1}]] / double([llength $strip])}]
        lappend chains [list $mean_x $domain $order]
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Chains from west to east take the scan port pairs from west to east
set ports {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set bterm [find_port $scan_in_port\[$i\]]
    lappend ports [list $i [[$bterm getBBox] xMin]]
}
set ports  [lsort -integer -index 1 $ports]
set chains [lsort -real -index 0 $chains]

# SDFH has only QN, so every flop inverts the shifted data
set report [open [file dirname $::env(FLOW_OUTPUT)]/scan_chains.rpt w]
set order_file [open [file dirname $::env(FLOW_OUTPUT)]/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %-56s %-56s" chain domain length "first flop" "last flop"]
foreach chain $chains port $ports {
    lassign $chain mean_x domain order
    set index    [lindex $port 0]
    set previous [port_net $scan_in_port\[$index\]]
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL: free it from the tie net first
    set out_port [find_port $scan_out_port\[$index\]]
    set tie_net  [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    $out_port connect $previous

    puts $report [format "%-6d %-10s %7d  %-56s %-56s" $index $domain [llength $order] \
        [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
    puts $order_file "chain $index $domain [llength $order]"
    foreach flop $order {
        puts $order_file "  [$flop getName]"
    }
}
close $report
close $order_file

set file [open [file dirname $::env(FLOW_OUTPUT)]/scan_chains.rpt r]
puts [read $file]
close $file

save_stage $::env(FLOW_OUTPUT)
