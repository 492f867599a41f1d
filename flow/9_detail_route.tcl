source [file dirname [info script]]/kit.tcl
set threads $::env(ROUTE_THREADS)
set_thread_count $threads

read_db $::env(INPUT)
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
set reports $::env(REPORTS)

# ROUTING
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/9_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# A diode goes beside each gate whose net still breaks the ratio, and the
# router then mends only the nets that changed.
# Each round repairs with a 10% margin and up to five iterations. With one
# plain diode a round, a bank read net's long Metal2 stayed over its ratio
# (880 against 200) through three rounds.
set rounds 0
while {[check_antennas -report_file $reports/9_antennas_$rounds.rpt] && $rounds < 3} {
  incr rounds
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  check_placement
  detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1
}
set remaining [check_antennas -report_file $reports/9_antennas.rpt]
puts "antenna repair rounds: $rounds, nets still in violation: $remaining"

if {![design_is_routed]} {
  error "some nets are left unrouted"
}
report_design_area
write_db $::env(OUTPUT)

# PARASITICS FOR REPAIR
# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
