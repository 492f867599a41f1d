source [file dirname [info script]]/kit.tcl
set threads $::env(ROUTE_THREADS)
set_thread_count $threads

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# CORNERS
# The routed design is timed on its extracted parasitics. Hold held at the
# estimates of global routing but not on the real wires: the long nets from
# the west pins to the far lanes came out faster, and a few weak drivers on
# long routes passed the slew limit.
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
unset_case_analysis [get_ports {scan_en scan_mode}]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_worst_slack -max
report_worst_slack -min

# Each net's pins, with their cells' masters and places, to find what the
# repair touches.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap term [$net getITerms] {
      set inst [$term getInst]
      list [$inst getName] [[$inst getMaster] getName] [[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Cells that the repair left as they were are locked while the new and resized
# ones are legalized. Without that the legalizer undid the earlier mirroring
# and moved the pins of two thirds of the nets.
global_route -start_incremental

# Sign-off's extraction read up to 0.26 ns more slew and 4 fF more load than
# this estimate on pins that the repair had left just inside their limits,
# so slew and capacitance are repaired to 80% of the limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05

# Timing repair left one driver over the fanout limit (9 loads against 8), so
# the limits are repaired once more after it.
repair_design -slew_margin 20 -cap_margin 20
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# A net whose pins changed loses its wires, and the router draws it again.
set after [net_pins $block]
set changed 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "nets rerouted after repair: $changed"
global_route -end_incremental -congestion_report_file $reports/9_1_congestion.rpt

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/9_1_route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/9_1_antennas_$rounds.rpt] && $rounds < 3} {
  incr rounds
  repair_antennas sg13g2_antennanp
  global_connect
  check_placement
  detailed_route -output_drc $reports/9_1_route_drc.rpt -verbose 1
}
set remaining [check_antennas -report_file $reports/9_1_antennas.rpt]
puts "antenna repair rounds after repair: $rounds, nets still in violation: $remaining"
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
report_design_area
write_db $::env(OUTPUT)
