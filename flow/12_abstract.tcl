read_db $::env(INPUT)
file delete $::env(LEF)
write_abstract_lef $::env(LEF)
