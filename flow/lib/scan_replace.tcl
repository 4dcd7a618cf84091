# ==============================================================================
# scan_replace.tcl    Swap plain flops for their scan twins
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage $::env(FLOW_INPUT)

set block       [ord::get_db_block]
set db          [ord::get_db]
set enable_net  [port_net $scan_enable_port]
set replaced    [dict create]
set left_out    {}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so the swap is a new instance
# under the old name on the old nets. SE goes onto scan_en now. Until the
# chains are stitched after global placement, SI hangs on the flop's own QN,
# so that no endpoint is left unconstrained.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $clock_gate_pattern [$master getName]] || [$master findMTerm SI] ne "NULL"} {
        continue
    }
    if {![regexp $scan_flop_pattern [$master getName] -> drive vt]} {
        lappend left_out $name [$master getName] "no scan twin"
        continue
    }

    # The OCC's own registers run on the raw PLL clock, which never carries
    # tclk, so they could not shift and stay out of the chains
    set domain [clock_domain $inst]
    set roots  [clock_roots [[$inst findITerm CLK] getNet]]
    if {$scan_test_clock ni $roots} {
        lappend left_out $name [$master getName] "clock from [join $roots {, }] without $scan_test_clock"
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [format $scan_flop_format $drive $vt]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan]
        [$scan_flop findITerm QN] connect [dict get $nets QN]
    }
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    dict incr replaced $domain
}

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Synthesis ties SE of every inserted clock gate low. SE goes onto scan_en
# here, or the registers behind the gates would not shift.
set gate_count 0
set tie_nets   {}
foreach inst [$block getInsts] {
    if {![regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set old_net  [$test_pin getNet]
    if {$old_net eq $enable_net} {
        continue
    }
    if {$old_net ne "NULL"} {
        $test_pin disconnect
        lappend tie_nets $old_net
    }
    $test_pin connect $enable_net
    incr gate_count
}

# Tie cells left with no load go
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
puts "clock gates with SE on $scan_enable_port: $gate_count"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open [file dirname $::env(FLOW_OUTPUT)]/scan_flops.rpt w]
puts $report [format "%-12s %8s" domain "scan flops"]
dict for {domain count} $replaced {
    puts $report [format "%-12s %8d" $domain $count]
}
puts $report ""
puts $report "Registers left out of scan"
foreach {name master reason} $left_out {
    puts $report [format "  %-56s %-24s %s" $name $master $reason]
}
close $report

puts "Scan flops by domain: $replaced"
puts "Registers left out: [expr {[llength $left_out] / 3}]"

save_stage $::env(FLOW_OUTPUT)
