read_db $::env(INPUT)

# Add one latch
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlhq_1]
odb::dbInst_create $block $master added_latch

write_db $::env(OUTPUT)
