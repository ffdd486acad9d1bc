source flow/settings.tcl

# NETLIST
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_verilog $::env(SCAN_NETLIST)
link_design dmap
set block [ord::get_db_block]

# NEXT STAGE
# From a net, the scan inputs and scan_out ports that it reaches through buffers and
# inverters, each with the number of inverters passed.
proc next_stages {start} {
    set found {}
    set pending [list [list $start 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set step [string match INV* $master]
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted + $step}]]
            }
        }
    }
    return $found
}

# CHAINS
# Each chain is followed from scan_in[i] to scan_out[i] through SI and QN. A chain that forks,
# loops, or ends anywhere else gets no line in the chain file.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chain_file [open $::env(CHAIN_FILE) w]
set on_chain {}
set problems 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "scan_shift_chains: scan_in\[$chain\] is not connected"
        incr problems
        continue
    }

    set length 0
    set inversions 0
    set ended 0
    set next [next_stages [$input getNet]]
    while {[llength $next] == 1} {
        lassign [lindex $next 0] kind item inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set ended [expr {[$item getName] eq "scan_out\[$chain\]"}]
            set end [$item getName]
            break
        }
        if {[dict exists $on_chain [$item getName]]} {
            set end "[$item getName] again"
            break
        }
        dict set on_chain [$item getName] $chain
        incr length
        incr inversions
        set next [next_stages [[$item findITerm QN] getNet]]
    }

    if {[llength $next] != 1} {
        set end "[llength $next] branches"
    }
    if {!$ended || $length == 0} {
        puts "scan_shift_chains: chain $chain stops at $end after $length flops"
        incr problems
        continue
    }
    puts $chain_file "$chain $length $inversions"
}
close $chain_file

# COVERAGE
set chained [dict size $on_chain]
puts "scan_shift_chains: $chained of $scan_flops scan flops on the chains"
if {$chained != $scan_flops} {
    incr problems
}
if {$problems} {
    puts "scan_shift_chains: FAIL ($problems problems)"
    exit 1
}
