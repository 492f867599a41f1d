read_db $::env(INPUT)
set block [ord::get_db_block]

# A spare flop removed as a repair would remove an unloaded cell
set flop [$block findInst spare_regs_sdfrbpq_1_0]
foreach term [$flop getITerms] {
  if {[$term getNet] ne "NULL"} {
    [$term getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $flop
write_db $::env(OUTPUT)
