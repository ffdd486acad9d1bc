# LIMIT
# The specification's share of SLVT among the standard cells.
set limit 0.28
set fast_suffix _ASAP7_75t_SL

# Logic cells and tie cells count. Macros and the physical-only taps, fill and decaps do not.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}

# DATABASE
set odb $::env(INPUT_ODB)
if {![file exists $odb]} {
    puts "slvt_share: FAIL, no database $odb"
    exit 2
}
read_db $odb
set block [ord::get_db_block]

# COUNT
set cells 0
set fast 0
array set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ni $counted_types} {
        incr skipped($type)
        continue
    }
    incr cells
    if {[string match *$fast_suffix [$master getName]]} {
        incr fast
    }
}

# RESULT
# Status 1 is a miss and 2 a check that could not run, so a bad case can tell them apart.
puts "slvt_share: $odb"
foreach type [lsort [array names skipped]] {
    puts [format "  %-28s %7d" "not counted, $type" $skipped($type)]
}
puts [format "  %-28s %7d" "standard cells" $cells]
puts [format "  %-28s %7d" "SLVT (*$fast_suffix)" $fast]
if {$cells == 0} {
    puts "slvt_share: FAIL, no standard cells to count"
    exit 2
}
set share [expr {double($fast) / $cells}]
puts [format "  %-28s %6.2f%%  limit %.0f%%" "SLVT share" [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
    puts "slvt_share: FAIL, SLVT share over the specification's limit"
    exit 1
}
puts "slvt_share: PASS"
