set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)

source flow/settings.tcl
set_thread_count $threads

# LIBRARIES
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
    foreach file $corner_files($corner) {
        read_liberty -corner $corner $file
    }
}

# DATABASE AND PARASITICS
# The port budgets count from the register nearest the clock's mean arrival, which the
# constraints pick from the routed tree, so the parasitics are read before them.
read_db $::env(INPUT_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
}

# CONSTRAINTS
# write_sdc resolves the mode's variables, the sourced files and the reference register into
# plain commands, so a top reads the result without the project's helpers.
read_sdc constraints/dmap.sdc
write_sdc -no_timestamp -digits 4 $::env(VIEWS)/dmap_$::SIGNOFF_MODE.sdc
