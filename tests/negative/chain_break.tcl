# ==============================================================================
# chain_break.tcl    Placed database with one scan chain cut
# ==============================================================================

set chain    $::env(NEGATIVE_CHAIN)
set position 100

read_db $::env(NEGATIVE_INPUT)
set block [ord::get_db_block]

# Next scan flop on a chain net, through repair buffers
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set flop [next_flop $output]
                if {$flop ne ""} {
                    return $flop
                }
            }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Walk the chain from its scan input
# ------------------------------------------------------------------------------

set port [$block findBTerm "scan_in\[$chain\]"]
if {$port eq "NULL"} {
    puts "chain_break: no port scan_in\[$chain\]"
    exit 1
}
set net [$port getNet]
for {set index 1} {$index <= $position} {incr index} {
    set flop [next_flop $net]
    if {$flop eq ""} {
        puts "chain_break: chain $chain ends before flop $position"
        exit 1
    }
    set net [[$flop findITerm QN] getNet]
}

# ------------------------------------------------------------------------------
# Scan input onto functional data
# ------------------------------------------------------------------------------

# The flop's SI takes the net of its own D pin, so the chain ahead of it no
# longer reaches scan_out
set scan_input [$flop findITerm SI]
set data_net   [[$flop findITerm D] getNet]
set old_net    [$scan_input getNet]
$scan_input disconnect
$scan_input connect $data_net

puts "chain_break: chain $chain flop $position [$flop getName] SI moved from [$old_net getName] to [$data_net getName]"
write_db $::env(NEGATIVE_OUTPUT)
