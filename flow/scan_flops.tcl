source flow/load.tcl

# SCAN FLOPS
# scan_replace crashes on this kit, and odb cannot swap to a master with more pins, so each
# flop is rebuilt under its own name as the scan flop of the same drive. SE joins scan_en, and
# SI waits for the chains, which are stitched after global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# CHECK
# Every register must now be a scan flop. Clock gates and memories stay out of the chains.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$master isSequential] && ![string match SDF* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "scan_flops: [llength $plain] registers have no scan flop: [lrange $plain 0 9]"
}
puts "scan_flops: $swapped flops replaced by scan flops"

write_db $::env(OUTPUT_ODB)
