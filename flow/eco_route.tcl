source [file dirname [info script]]/kit.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# CHANGED NETS
# The edits were made in the placement stage, in a session of their own,
# since cells and nets removed while the router listens crashed it at the
# end of the incremental routing. Here each changed net of the base loses its
# wires and is taken off one pin and put back, which marks it for rerouting.
# The router knows only the nets that it routed or that are created while it
# listens, and in the first trial every net of the placement stage was left
# unrouted, so each new net is built again here under a temporary name and
# takes its own name back after the routing.
set stream [open $::env(CHANGED)]
set changed [split [string trim [read $stream]] \n]
close $stream
if {[llength $changed] == 0} {
  # A repair round that changed no net hands the routed database on as it
  # is; only the extraction below runs.
  puts "nets rerouted: 0"
  write_db $::env(OUTPUT)
  read_liberty $cell_lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $::env(SPEF)
  exit
}
# The global router's layers and adjustments of the base's routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Over the SRAMs only Metal5 is free, and its supply straps leave it little
# room. The first ECO routing drew new branches of reset and scan enable nets
# there and ended with 68 shorts to the straps, mostly on Metal5 above bank 1,
# that the router could not mend, so the rerouted nets go round the SRAMs.
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 1.0
}
global_route -start_incremental
set rebuilt {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    set term [lindex [$net getITerms] 0]
    $term disconnect
    $term connect $net
    continue
  }
  set copy [odb::dbNet_create $block eco_route_[llength $rebuilt]]
  $copy setSigType [$net getSigType]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $copy
  }
  foreach term [$net getBTerms] {
    $term disconnect
    $term connect $copy
  }
  lappend rebuilt $net $copy $name
}
puts "nets rerouted: [llength $changed], of them new: [expr {[llength $rebuilt] / 3}]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach {net copy name} $rebuilt {
  odb::dbNet_destroy $net
  $copy rename $name
}

# DETAILED ROUTING AND ANTENNAS
# As in the routed repair: up to three rounds of diodes, each followed by
# the router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/eco_antennas_$rounds.rpt] && $rounds < 3} {
  incr rounds
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  check_placement
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
}
set remaining [check_antennas -report_file $reports/eco_antennas.rpt]
puts "antenna repair rounds: $rounds, nets still in violation: $remaining"
write_db $::env(OUTPUT)
if {![design_is_routed -verbose]} {
  error "some nets are left unrouted"
}

# PARASITICS
# Extracted after the database is written, since extraction drops the
# router's patches, and a detailed routing later in the same session then
# stopped on non-orthogonal wires (DRT-1010).
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
