source flow/load.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the kit's grid, then M7 and an M8 and M9 mesh.
# The block's supply pins are the M9 straps. The keep-out's routing blockages stop M1 to M7
# there, so only M8 and M9 cross it.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0

# No signal uses M8, so it is about three times as dense as M9. The memories' current reaches
# M9 over it.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0

# The M9 pitch puts a pair of straps over each column of reorder banks, at both edges. These
# banks draw the most current for their size, and the M8 run to a strap further away took
# most of their drop.
set bank_centers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set box [$inst getBBox]
        lappend bank_centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set units [$block getDbUnitsPerMicron]
set west_bank [expr {double([tcl::mathfunc::min {*}$bank_centers]) / $units}]
set east_bank [expr {double([tcl::mathfunc::max {*}$bank_centers]) / $units}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $units}]

set mesh_pairs 12
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_pitch [format %.3f [expr {($east_bank - $west_bank) / ($mesh_pairs - 1)}]]
set mesh_offset [format %.3f [expr {$west_bank - ($mesh_width + $mesh_spacing) / 2 - $core_west}]]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays from M6 up break the deck's cut spacing (V6 and V8), so the cuts are
# spread to the pitches that pass.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The memories' supply pins are M4 bars across the whole macro, and a bank draws 9.5 mA a rail.
# So each memory gets its own M5 and M6 straps, with a via at every bar they cross, and a pair
# of M5 straps stands at a bank's centre.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.004
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.2
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {0 0 0 0}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUTPUT_ODB)
