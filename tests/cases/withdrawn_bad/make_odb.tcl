set db [ord::get_db]
set tech [odb::dbTech_create $db withdrawn_tech]
set lib [odb::dbLib_create $db withdrawn_lib $tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip dmap]

# THE WITHDRAWN SHAPE
set master [odb::dbMaster_create $lib fakeram7_64x256]
$master setType BLOCK
$master setWidth 10000
$master setHeight 10000
$master setFrozen
odb::dbInst_create $block $master u_table_ram

write_db $::env(OUTPUT_ODB)
