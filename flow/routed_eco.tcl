# Each net's pins, with their cells' masters and places, to find what a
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

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that the repair left as they were are locked while the new and resized
# ones are legalized. Without that the legalizer undid the earlier mirroring
# and moved the pins of two thirds of the nets.
proc legalize_repair {block masters} {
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
}

# A net whose pins changed loses its wires, and the router draws it again.
# Each antenna round repairs with a 10% margin and up to five iterations. With
# one plain diode a round, a bank read net's long Metal2 stayed over its ratio
# (880 against 200) through three rounds, and a scan input's net in lane 5
# was still at 528 after three rounds of the later diodes, so up to five
# rounds are run.
proc reroute_repair {block before reports stage} {
  set changed 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "nets rerouted after repair: $changed"
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas -report_file $reports/${stage}_antennas_$rounds.rpt] && $rounds < 5} {
    incr rounds
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    check_placement
    detailed_route -output_drc $reports/${stage}_route_drc.rpt -verbose 1
  }
  set remaining [check_antennas -report_file $reports/${stage}_antennas.rpt]
  puts "antenna repair rounds after repair: $rounds, nets still in violation: $remaining"
  if {![design_is_routed]} {
    error "some nets are left unrouted"
  }
}
