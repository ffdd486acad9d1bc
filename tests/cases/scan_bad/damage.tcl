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

# The flop that takes scan_in[chain], through the input buffers.
proc first_flop {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    error "damage: no flop takes scan_in\[$chain\]"
}

# SWAPPED SCAN INPUTS
set flop_a [first_flop 3]
set flop_b [first_flop 5]
set net_a [[$flop_a findITerm SI] getNet]
set net_b [[$flop_b findITerm SI] getNet]
[$flop_a findITerm SI] disconnect
[$flop_b findITerm SI] disconnect
[$flop_a findITerm SI] connect $net_b
[$flop_b findITerm SI] connect $net_a
puts "damage: [$flop_a getName] and [$flop_b getName] swap their SI nets"

# SCAN ENABLE TIED LOW
# Chain 7 keeps its SI path, so only the simulation can see that one of its flops captures.
set low "NULL"
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set low [[$inst findITerm L] getNet]
        break
    }
}
set flop_c [first_flop 7]
[$flop_c findITerm SE] disconnect
[$flop_c findITerm SE] connect $low
puts "damage: [$flop_c getName] takes SE from [$low getName]"

write_verilog $::env(DAMAGED_NETLIST)
