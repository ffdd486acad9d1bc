source flow/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through clock gates and
# buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domain_flops(clk) {}
set domain_flops(hclk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![info exists domain_flops($source)]} {
        error "scan_chains: [$inst getName] is clocked from '$source', neither clk nor hclk"
    }
    lassign [$inst getLocation] x y
    lappend domain_flops($source) [list $inst $x $y]
}
puts "scan_chains: [llength $domain_flops(clk)] clk flops, [llength $domain_flops(hclk)] hclk flops"

# ORDER
# A chain covers a vertical strip of its domain's flops. It runs down the west half of the
# strip and back up the east half, so that both its ends lie towards the scan pins on the north
# edge.
proc strip_order {flops} {
    set sorted [lsort -integer -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $sorted $half end]]
    set order {}
    foreach flop [concat $west $east] {
        lappend order [lindex $flop 0]
    }
    return $order
}

# A synchroniser's first stage never ends a chain, because the scan output would then be a
# second load on a metastable node.
proc first_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [regexp {(^|/)u_(reset_)?sync_[^/]*/stage1} $name]
}

proc safe_end {order} {
    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index > 0 && [first_stage [lindex $order $index]]} {
        incr index -1
    }
    if {$index == 0} {
        error "scan_chains: every flop of a chain is a synchroniser's first stage"
    }
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    return [linsert $order end $keep]
}

set core_chains [expr {$scan_chains - 1}]
set clk_sorted [lsort -integer -index 1 $domain_flops(clk)]
set total [llength $clk_sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set chain_order($chain) [safe_end [strip_order [lrange $clk_sorted $first $last]]]
}
set chain_order($fabric_chain) [safe_end [strip_order $domain_flops(hclk)]]

# STITCHING
# SDFH has only QN, so each chain inverts at every stage.
proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    set index 0
    foreach inst $chain_order($chain) {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain${chain}_$index"]
        incr index
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    $output disconnect
    $output connect $previous
    puts "scan_chains: chain $chain has [llength $chain_order($chain)] flops, ends at [[lindex $chain_order($chain) end] getName]"
}

# The RTL tied scan_out low. Tie cells left with no load go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# PORT BUFFERS
# Every switching port gets its own buffer. buffer_ports leaves out test_mode, which the flow
# holds by case analysis, and insert_buffer crashes on a port's net, so that buffer is built
# in the database beside the pin.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

set port [$block findBTerm test_mode]
set outside [$port getNet]
set inside [odb::dbNet_create $block test_mode_buffered]
foreach iterm [$outside getITerms] {
    $iterm connect $inside
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] input_test_mode]
[$buffer findITerm A] connect $outside
[$buffer findITerm Y] connect $inside
set pin_box [[lindex [$port getBPins] 0] getBBox]
$buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2000}]
$buffer setPlacementStatus PLACED
global_connect

# LEGALIZATION
# The new buffers and the placer's cells are put on rows, so that what follows sees a legal
# placement and the keep-out clear.
detailed_placement
check_placement

write_db $::env(OUTPUT_ODB)
