set shape $::env(WITHDRAWN_SHAPE)

foreach odb $::env(ODB_FILES) {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set masters 0
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[string match *$shape* [$master getName]]} {
                incr masters
            }
        }
    }
    set instances 0
    set chip [$db getChip]
    if {$chip ne "NULL"} {
        foreach inst [[$chip getBlock] getInsts] {
            if {[string match *$shape* [$inst getName]] || [string match *$shape* [[$inst getMaster] getName]]} {
                incr instances
            }
        }
    }
    puts "withdrawn_search: found [expr {$masters + $instances}] in $odb ($masters masters, $instances instances)"
    odb::dbDatabase_destroy $db
}
