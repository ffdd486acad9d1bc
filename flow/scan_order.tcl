# SCAN ORDER
# The chains were stitched by placement, before the tree. A hop between flops on different
# leaves of the tree loses most of its common-path credit and took a hold buffer on average,
# while a hop within a leaf took none. Each chain is therefore stitched again so that it visits
# each of its leaves once, with the flops of a leaf in their old order. The chains keep their
# flops, ports and ends.
#
# With scan_leaf_order "first" the leaves come in the order the chain first reached them.
# With "tree": between leaves, the credit is the clock path that the two leaves share. A hop
# between the gated tree and the free-running one shares only the port, and took up to eight
# buffers. The leaves between a chain's first and last are therefore visited in the order of
# their clock paths read from the root (each path as the names of its drivers, root first,
# sorted as text), so that neighbouring leaves part as low in the tree as the chain allows.
# The first and last leaf, nearest the chain's ports, keep their places.

# A leaf's clock path from the root: the drivers' names, root first, through buffers,
# inverters and clock gates, up to the port.
proc clock_path_key {iterm} {
    set names {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            lappend names [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend names [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [join [lreverse $names] "\x01"]
}

# The next flop's SI pin on a net, directly or behind buffers
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [next_scan_input $output]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

proc synchroniser_first_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [regexp {(^|/)u_(reset_)?sync_[^/]*/stage1} $name]
}

set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {

    # Chain as stitched
    set scan_input [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {$scan_input eq ""} {
        error "scan_order: scan_in\[$chain\] reaches no flop"
    }
    set head_net [$scan_input getNet]
    set flops {}
    while {$scan_input ne ""} {
        set flop [$scan_input getInst]
        lappend flops $flop
        set scan_input [next_scan_input [[$flop findITerm QN] getNet]]
    }

    # The output port's buffer, which the last flop drives
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail [[$iterm getInst] findITerm A]
        }
    }
    if {$tail eq ""} {
        error "scan_order: scan_out\[$chain\] has no buffer"
    }

    # Flops grouped by leaf
    set leaves [dict create]
    set keys [dict create]
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaf ne $previous} {
            incr leaf_changes_before
        }
        set previous $leaf
        dict lappend leaves $leaf $flop
        if {$scan_leaf_order eq "tree" && ![dict exists $keys $leaf]} {
            dict set keys $leaf [clock_path_key [$flop findITerm CLK]]
        }
    }
    set names [dict keys $leaves]
    if {$scan_leaf_order eq "tree" && [llength $names] > 2} {
        set ranked [lsort -index 1 [lmap name [lrange $names 1 end-1] {list $name [dict get $keys $name]}]]
        set names [concat [lrange $names 0 0] [lmap item $ranked {lindex $item 0}] [lrange $names end end]]
    }
    set order {}
    foreach leaf $names {
        lappend order {*}[dict get $leaves $leaf]
        incr leaf_changes_after
    }

    # A synchroniser's first stage never ends a chain.
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [synchroniser_first_stage [lindex $order $index]]} {
        incr index -1
    }
    set keep [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $keep]
    if {[llength $order] != [llength $flops]} {
        error "scan_order: chain $chain lost flops"
    }

    # Stitching
    set net $head_net
    foreach flop $order {
        set scan_pin [$flop findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
}
puts "scan_order: leaves in $scan_leaf_order order"
puts "scan_order: $leaf_changes_before leaf changes along the chains before, $leaf_changes_after after"

# Buffers that served only the old order
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            incr unloaded
        }
    }
}
puts "scan_order: $unloaded buffers left without loads taken out"
