set ::clock_tree_built 1
source flow/load.tcl
source flow/port_references.tcl
source flow/gap_fill.tcl
source eco/procs.tcl
source $::env(ECO_CONES)
set db [ord::get_db]
set reports $flow_build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
if {![grt::have_routes]} {
    error "splice: the database holds no global route"
}

# PARASITICS
# The start block's extracted wires at each corner, so that repair before routing sees the
# unchanged paths as sign-off saw them.
foreach corner $corners {
    read_spef -corner $corner $::env(START_SPEF_STEM)_$corner.spef
}
align_port_references
report_figures splice "start"

# START CELLS
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_count [dict size $start_masters]

# FILL
# Fill and decaps come out while the new cells are placed, and go back where nothing new
# stands, under their own names.
set fill_before [record_fill]
remove_fillers

# NEW NETS
set new_nets [dict create]
proc new_net {name} {
    global block new_nets
    if {![dict exists $new_nets $name]} {
        if {[$block findInst $name] ne "NULL"} {
            error "splice: net $name would share a cell's name"
        }
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} {
            error "splice: net $name exists already"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "splice: no instance $name"
    }
    return $inst
}

# Loads that a net gains are kept, so that their wires are taken out and routed again.
set touched [dict create]
proc connect_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "splice: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

# CHAINS
# Each chain is traced from its scan input through SI and QN, and through buffers and
# inverters, to learn which chain a flop is on and how long each chain is.
proc next_flops {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[llength [set next [next_flops $net]]] == 1} {
        set flop [lindex $next 0]
        dict set chain_of [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    dict set chain_length $chain $length
}
puts "splice: chain lengths before, [dict values $chain_length]"

# NEW FLIP-FLOPS
# Names keep the block's escaped brackets. Each new register is the scan flop of its
# synthesised master's drive. It takes the clock net and scan enable of the register beside it
# in the RTL, so it stays behind that register's clock gate, and enters a chain just ahead of
# a flop on that clock leaf, so that each chain still visits each of its leaves once. The leaf
# offers a few chains; the chains are chosen together so that the clk chains stay within two
# flops of each other, as the floorplan check asks, and the nearest flop of the chosen chain
# is taken.
set neighbours {
    {^(.*)/ctrl_sign\$.*}  {\1/ctrl_page$}
    {^(.*)/group_sign\$.*} {\1/group_page$}
    {^(.*)/sign_taken\$.*} {\1/shift_taken\\[0\\]$}
    {^(.*)/sign\$.*}       {\1/shift\\[0\\]$}
    {^(.*)/sign_tone\$.*}  {\1/llr_tone\\[0\\]$}
}

proc neighbour_of {name} {
    global block neighbours
    foreach {pattern prefix} $neighbours {
        if {[regsub $pattern $name $prefix wanted]} {
            foreach inst [$block getInsts] {
                if {[string equal -length [string length $wanted] $wanted [$inst getName]]} {
                    return $inst
                }
            }
            error "splice: no neighbour $wanted* for $name"
        }
    }
    error "splice: no neighbour rule for $name"
}

# For each new flop, the nearest chained flop of each chain on its leaf, and where the leaf
# offers too few chains, on the other leaves of the same clock after it.
proc leaf_family {net} {
    if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> clock]} {
        return $clock
    }
    return [$net getName]
}

set leaves_by_family [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
        dict lappend leaves_by_family [leaf_family $net] $net
    }
}

set placements {}
foreach target $targets {
    lassign $target kind name master pins
    if {$kind ne "new"} {
        continue
    }
    if {[$block findInst $name] ne "NULL"} {
        error "splice: new register $name exists already"
    }
    set neighbour [neighbour_of $name]
    set leaf [[$neighbour findITerm CLK] getNet]
    lassign [$neighbour getLocation] x y
    set by_chain [dict create]
    set family [dict get $leaves_by_family [leaf_family $leaf]]
    foreach net [concat [list $leaf] $family] {
        set other [expr {$net ne $leaf}]
        foreach iterm [$net getITerms] {
            set candidate [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![dict exists $chain_of [$candidate getName]]} {
                continue
            }
            set chain [dict get $chain_of [$candidate getName]]
            lassign [$candidate getLocation] cx cy
            set rank [list $other [expr {abs($cx - $x) + abs($cy - $y)}] $candidate $net]
            if {![dict exists $by_chain $chain] || [lindex $rank 0] < [lindex [dict get $by_chain $chain] 0] || \
                    ([lindex $rank 0] == [lindex [dict get $by_chain $chain] 0] && \
                     [lindex $rank 1] < [lindex [dict get $by_chain $chain] 1])} {
                dict set by_chain $chain $rank
            }
        }
    }
    if {[dict size $by_chain] == 0} {
        error "splice: no chained flop on the clock of [$leaf getName] for $name"
    }
    lappend placements [list $name $master $neighbour $leaf $by_chain]
}

# Room on each chain: the fabric chain is alone in its domain; a clk chain may reach two flops
# over the shortest clk chain.
set shortest 1000000
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $fabric_chain} {
        set shortest [expr {min($shortest, [dict get $chain_length $chain])}]
    }
}
set room [dict create]
dict for {chain length} $chain_length {
    dict set room $chain [expr {$chain == $fabric_chain ? 1000000 : $shortest + 2 - $length}]
}

# Flops with the fewest chains on their own leaf are settled first, by a depth-first search
# that tries the own leaf's chains before other leaves', the roomier chain first.
proc own_chains {placement} {
    set count 0
    dict for {chain rank} [lindex $placement 4] {
        if {[lindex $rank 0] == 0} {
            incr count
        }
    }
    return $count
}
set placements [lsort -command {apply {{a b} {
    expr {[own_chains $a] - [own_chains $b]}
}}} $placements]

proc option_order {offered} {
    set keyed {}
    dict for {chain rank} $offered {
        lappend keyed [list [lindex $rank 0] [expr {-[dict get $::room $chain]}] [lindex $rank 1] $chain]
    }
    set order {}
    foreach item [lsort -integer -index 2 $keyed] {
        lappend order $item
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]
    return [lmap item $order {lindex $item 3}]
}

proc choose_chains {index} {
    global placements room chosen
    if {$index == [llength $placements]} {
        return 1
    }
    foreach chain [option_order [lindex $placements $index 4]] {
        if {[dict get $room $chain] <= 0} {
            continue
        }
        dict incr room $chain -1
        lappend chosen $chain
        if {[choose_chains [expr {$index + 1}]]} {
            return 1
        }
        set chosen [lrange $chosen 0 end-1]
        dict incr room $chain
    }
    return 0
}
set chosen {}
if {![choose_chains 0]} {
    error "splice: the leaves' chains cannot take the new flops within two of each other"
}

set new_cells {}
set new_flops 0
foreach placement $placements chain $chosen {
    lassign $placement name master neighbour leaf by_chain
    regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge drive flavour
    if {![info exists flavour]} {
        error "splice: $name has no scan twin for $master"
    }
    lassign [dict get $by_chain $chain] other distance next leaf
    dict incr chain_length $chain

    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    lappend new_cells $flop
    incr new_flops
    connect_pin $flop CLK $leaf
    connect_pin $flop SE [[$neighbour findITerm SE] getNet]
    set chain_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    connect_pin $flop SI $chain_net
    set output [new_net $name/QN]
    connect_pin $flop QN $output
    connect_pin $next SI $output
    $flop setLocation {*}[$next getLocation]
    $flop setPlacementStatus PLACED
    puts "splice: $name, [[$flop getMaster] getName], on [$leaf getName], chain $chain ahead of [$next getName]"
    unset flavour
}
puts "splice: chain lengths after, [dict values $chain_length]"

# CUT NETS
# A cone's inputs are nets of the block: a register's or memory's output, a net between
# units, or an input port after its chain of hold and input buffers, so that new paths from a
# port keep the hold delay that the port's old paths have.
proc cut_net {name} {
    global block cone_cuts
    set cut [dict get $cone_cuts $name]
    switch [lindex $cut 0] {
        port {
            set net [[$block findBTerm [lindex $cut 1]] getNet]
            while {[llength [$net getITerms]] == 1} {
                set buffer [[lindex [$net getITerms] 0] getInst]
                if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
                    break
                }
                set net [[$buffer findITerm Y] getNet]
            }
            return $net
        }
        net {
            set net [$block findNet [lindex $cut 1]]
            if {$net eq "NULL"} {
                error "splice: no net [lindex $cut 1] in the block"
            }
            return $net
        }
        pin {
            set iterm [[find_inst [lindex $cut 1]] findITerm [lindex $cut 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "splice: cut pin [lindex $cut 1]/[lindex $cut 2] has no net"
            }
            return $net
        }
    }
}

proc eco_name {name} {
    set cut [string last / $name]
    return "[string range $name 0 $cut]eco_[string range $name [expr {$cut + 1}] end]"
}

proc cone_net {name} {
    global cone_cuts
    if {[dict exists $cone_cuts $name]} {
        return [cut_net $name]
    }
    return [new_net [eco_name $name]]
}

# CONES
# Gate names of the new synthesis do not match the block's, so every cone is built anew, each
# cell and net under its synthesised name with eco_ before the last part, with its inputs on
# the block's nets. The name keeps the unit's path: the timer finds a name with slashes only
# along the block's hierarchy, so a cell under a new top-level eco/ had no parasitics
# annotated from the extracted SPEF (STA-1648 and STA-1650 on every new cell and net). No
# new net shares a new cell's name: the reader takes a net's inner node "name:n" for a pin of
# the cell of that name (STA-1652).
dict for {name cell} $cone_cells {
    lassign $cell master pins
    if {[$block findNet [eco_name $name]] ne "NULL"} {
        error "splice: cell [eco_name $name] would share a net's name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
    if {$inst eq "NULL"} {
        error "splice: cannot create [eco_name $name] ($master)"
    }
    lappend new_cells $inst
    foreach {pin net_name} $pins {
        connect_pin $inst $pin [cone_net $net_name]
    }
}

# REGISTER INPUTS
# A changed register's old cone is swept back to the last cell that still has a load.
set removed {}
proc sweep {net} {
    global block removed touched
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers [$net getITerms]
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach input $inputs {
            sweep $input
        }
    }
}

foreach target $targets {
    lassign $target kind name master pins
    set flop [find_inst $name]
    set d_net [cone_net [dict get $pins D]]
    if {$kind eq "changed"} {
        set old [[$flop findITerm D] getNet]
        [$flop findITerm D] disconnect
        sweep $old
    }
    connect_pin $flop D $d_net
}

# OUTPUT SIGN
# Each LLR field is negated where the lane's sign_tone is set: bit j is inverted when the
# sign is set and any lower bit is 1, which is two's-complement negation. Bit 0 is unchanged.
# The gates take the llr_tone registers' true outputs, and the output reorder's loads move to
# the negated nets.
proc new_gate {name master inputs output} {
    global block db new_cells
    if {[$block findNet $name] ne "NULL"} {
        error "splice: cell $name would share a net's name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $inputs {
        connect_pin $inst $pin $net
    }
    connect_pin $inst Y $output
    lappend new_cells $inst
    return $inst
}

set negated 0
foreach lane {0 1 2 3} {
    set prefix "gen_lane\\\[$lane\\\].u_lane/u_llr"
    set sign_flop NULL
    foreach target $targets {
        if {[string first $prefix/sign_tone [lindex $target 1]] == 0} {
            set sign_flop [find_inst [lindex $target 1]]
        }
    }
    set sign [new_net $prefix/eco_sign]
    new_gate $prefix/eco_sign_buffer INVx2_ASAP7_75t_L [list A [[$sign_flop findITerm QN] getNet]] $sign
    for {set field 0} {$field < 4} {incr field} {
        set bits {}
        for {set j 0} {$j < 5} {incr j} {
            set name "lane_llr_tone\\\[[expr {20 * $lane + 5 * $field + $j}]\\\]"
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "splice: no net $name"
            }
            lappend bits $net
        }
        set stem $prefix/eco_negate_$field
        set lower [new_net ${stem}_lower]
        new_gate ${stem}_or OR2x2_ASAP7_75t_L [list A [lindex $bits 0] B [lindex $bits 1]] $lower
        set flips {}
        foreach {j master inputs} [list \
            1 AND2x2_ASAP7_75t_L [list A $sign B [lindex $bits 0]] \
            2 OA21x2_ASAP7_75t_L [list A1 [lindex $bits 0] A2 [lindex $bits 1] B $sign] \
            3 OA31x2_ASAP7_75t_L [list A1 [lindex $bits 0] A2 [lindex $bits 1] A3 [lindex $bits 2] B1 $sign] \
            4 OA31x2_ASAP7_75t_L [list A1 $lower A2 [lindex $bits 2] A3 [lindex $bits 3] B1 $sign]] {
            set flip [new_net ${stem}_flip_${j}_net]
            new_gate ${stem}_flip_$j $master $inputs $flip
            lappend flips $j $flip
        }
        foreach {j flip} $flips {
            set bit [lindex $bits $j]
            set loads {}
            foreach iterm [$bit getITerms] {
                if {[$iterm isInputSignal] && ![string match eco_* [lindex [split [[$iterm getInst] getName] /] end]]} {
                    lappend loads $iterm
                }
            }
            set signed [new_net ${stem}_bit_$j]
            new_gate ${stem}_xor_$j XOR2x1_ASAP7_75t_L [list A $bit B $flip] $signed
            foreach iterm $loads {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                connect_pin $inst $pin $signed
            }
            dict set touched [$bit getName] $bit
            incr negated
        }
    }
}
puts "splice: $negated LLR bits negated behind their registers"

# PLACEMENT
# A new cell starts at the mean of the placed cells it connects to, and the legaliser finds it
# a free site with every start cell locked.
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [dict exists $start_masters [$other_inst getName]]} {
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
# Cells whose only links are other new cells follow them.
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            foreach other [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                if {[[$other getInst] getPlacementStatus] eq "PLACED"} {
                    $inst setLocation {*}[[$other getInst] getLocation]
                    $inst setPlacementStatus PLACED
                    break
                }
            }
            if {[$inst getPlacementStatus] eq "PLACED"} {
                break
            }
        }
    }
}

set start_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} {
        lappend start_cells $inst
    }
}
legalise_new $start_cells
puts "splice: [llength $new_cells] cells added ($new_flops flip-flops), [llength $removed] removed"

# REPAIR
# The new logic and the nets it joins are repaired before routing, on Steiner estimates over
# the start block's extracted wires, with the routed repair's margins over release 1.1's bars.
# The estimates come after the first repair, because estimating a net before any repair has
# run stops the session (signal 11 in est::EstimateParasitics::computeAverageCutResistance).
repair_new $start_masters 16 12 3
report_figures splice "repaired, estimated, hold on the ECO's endpoints"

# ROUTES
# The new cells stand where fill stood, so fill returns first, and then the block is routed
# again (eco/procs.tcl, route_all).
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} {
        lappend changed $inst
    }
}
set gap_spans [restore_fill $fill_before $changed]
route_all $reports splice

# GAPS
puts "splice: [gap_fill $gap_spans $plain_fill_cells ECO_SPLICE_FILL_] plain fill cells in [llength $gap_spans] gaps"
check_placement -verbose
global_connect

# RECORD
set stream [open $reports/splice_cells.txt w]
foreach inst $changed {
    puts $stream "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $removed {
    puts $stream "removed $entry"
}
close $stream
puts "splice: [llength $changed] cells added in all, [llength $removed] removed"

write_db $::env(OUTPUT_ODB)
