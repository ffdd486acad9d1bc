# Reads the patched RTL's synthesised netlist and writes the fan-in cone of each register that
# the ECO adds or changes, back to flip-flops, memories, clock gates and ports, for
# eco/splice.tcl to build in the routed block.
read_db $::env(ECO_SYNTH_ODB)
set block [ord::get_db_block]

# REGISTERS
# New registers take their names from this netlist. The read-data bits carry CTRL.LLR_SIGN (1)
# and the ID's revision byte (8, 9).
set new_registers {
    u_ahb/ctrl_sign*
    u_table_writer/ctrl_sign*
    u_schedule/group_sign*
    gen_lane*.u_lane/sign_taken*
    gen_lane*.u_lane/sign$*
    gen_lane*.u_lane/u_llr/sign_tone*
}
set changed_registers {
    {u_ahb/hrdata\[1\]$*}
    {u_ahb/hrdata\[8\]$*}
    {u_ahb/hrdata\[9\]$*}
}

# Nets between units whose logic the change leaves alone are taken from the block as they
# stand, so that their cones are not built twice.
set block_nets {
    core_reset
    core_reset_fabric
    fabric_reset_core
    queue_valid
    queue_empty
    queue_push
    {queue_entry\[*\]}
    group_valid
    group_chain
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

# Instance and net names keep the escaped brackets of the netlist, as the block's do; the
# patterns match the names without them.
proc plain {name} {
    return [string map [list "\\" ""] $name]
}

proc registers_matching {patterns} {
    global block
    set found {}
    foreach pattern $patterns {
        set matched 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [plain [$inst getName]]] && [is_register $inst]} {
                lappend found $inst
                incr matched
            }
        }
        if {$matched == 0} {
            error "cones: no register matches $pattern"
        }
    }
    return $found
}

# CONES
# A cone stops at a register's, a memory's or a clock gate's output, at an input port and at
# the block nets above.
# Tie cells belong to the cone.
set cells [dict create]
set cuts [dict create]

proc walk_net {net} {
    global cells cuts block_nets
    set name [$net getName]
    if {[dict exists $cuts $name]} {
        return
    }
    foreach pattern $block_nets {
        if {[string match $pattern [plain $name]]} {
            dict set cuts $name [list net $name]
            return
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set cuts $name [list port [$bterm getName]]
            return
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "cones: net $name has no driver"
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        dict set cuts $name [list pin [$inst getName] [[$driver getMTerm] getName]]
        return
    }
    # Synthesis buffers only split fanout, so a cone passes through them.
    if {[string match BUFx* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        dict set cuts $name [list alias [$input getName]]
        walk_net $input
        return
    }
    dict set cuts $name [list cell]
    if {[dict exists $cells [$inst getName]]} {
        return
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            walk_net [$iterm getNet]
        }
    }
}

set targets {}
foreach {kind patterns} [list new $new_registers changed $changed_registers] {
    foreach inst [registers_matching $patterns] {
        set d [$inst findITerm D]
        walk_net [$d getNet]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        lappend targets [list $kind [$inst getName] [[$inst getMaster] getName] $pins]
    }
}

# OUTPUT
proc resolve {name} {
    global cuts
    while {[dict exists $cuts $name] && [lindex [dict get $cuts $name] 0] eq "alias"} {
        set name [lindex [dict get $cuts $name] 1]
    }
    return $name
}

set resolved_cells [dict create]
dict for {name cell} $cells {
    lassign $cell master pins
    set resolved {}
    foreach {pin net} $pins {
        lappend resolved $pin [resolve $net]
    }
    dict set resolved_cells $name [list $master $resolved]
}
set resolved_targets {}
foreach target $targets {
    lassign $target kind name master pins
    set resolved {}
    foreach {pin net} $pins {
        lappend resolved $pin [resolve $net]
    }
    lappend resolved_targets [list $kind $name $master $resolved]
}

set stream [open $::env(ECO_CONES) w]
puts $stream [list set targets $resolved_targets]
puts $stream [list set cone_cells $resolved_cells]
set cut_list [dict create]
dict for {name cut} $cuts {
    if {[lindex $cut 0] in {port pin net}} {
        dict set cut_list $name $cut
    }
}
puts $stream [list set cone_cuts $cut_list]
close $stream
puts "cones: [llength $targets] registers, [dict size $cells] cells, [dict size $cut_list] cut nets"
