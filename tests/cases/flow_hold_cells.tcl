read_db $::env(INPUT)

# Add the hold repair's delay cells
set block [ord::get_db_block]
foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  odb::dbInst_create $block [[ord::get_db] findMaster $master] hold_$master
}

write_db $::env(OUTPUT)
