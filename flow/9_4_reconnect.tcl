source [file dirname [info script]]/kit.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# OPEN NETS
# A net that the extraction reads as open came back the same when it was
# routed again alone. Where a tie drives it, the pins apart from the tie's
# part move to the nearest other tie of its kind with room, and both nets are
# routed again. Any other open net is routed again as it is.
set stream [open $::env(OPEN_NETS)]
set lines [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
close $stream
# Where no tie of the group has room, as the insertion's ties hold up to 8
# pins, a new tie of the group goes to the centre of the pins, as the
# insertion places its ties, with every other cell held.
proc new_tie {group master pins} {
  global block
  set index 0
  while {[$block findInst ${group}_tielo_$index] ne "NULL"} {
    incr index
  }
  set tie [odb::dbInst_create $block $master ${group}_tielo_$index]
  set net [odb::dbNet_create $block ${group}_tie_$index]
  [$tie findITerm L_LO] connect $net
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $tie setPlacementStatus PLACED
  set held {}
  foreach inst [$block getInsts] {
    if {$inst eq $tie || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  global_connect
  check_placement -verbose
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  lassign [$tie getLocation] x y
  puts [format "new tie %s at %.2f %.2f um" [$tie getName] [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  return $net
}

# Global routing follows every change from here on, the new tie and its
# net included.
if {[llength $lines]} {
  global_route -start_incremental
}
set touched {}
foreach line $lines {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "no net [lindex $line 0]"
  }
  lappend touched $net
  set driver [$net getFirstOutput]
  set pins [lrange $line 1 end]
  if {![llength $pins] || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    puts "open net [$net getName]: routed again"
    continue
  }
  set master [[$driver getInst] getMaster]
  lassign [$driver getAvgXY] found x y
  # A spare's pins stay with the ties of their own group, which the spare
  # check asks for; a base tie's pins go to any base tie.
  set group ""
  if {[regexp {^(spare_.*)_tie_[0-9]+$} [$net getName] -> group]} {
    set pattern ${group}_tielo_*
  } else {
    set pattern ""
  }
  set best ""
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || $inst eq [$driver getInst]} continue
    if {$pattern ne "" ? ![string match $pattern [$inst getName]] : [string match spare_* [$inst getName]]} continue
    set other [[$inst getFirstOutput] getNet]
    if {$other eq "NULL" || [llength [$other getITerms]] + [llength $pins] > 9} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best ne ""} {
    set other [lindex $best 1]
  } elseif {$group ne ""} {
    set other [new_tie $group $master $pins]
    set best [list 0 $other]
  } else {
    error "no tie with room for the pins of [$net getName]"
  }
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [set term [$inst findITerm [file tail $pin]]] eq "NULL"} {
      error "no pin $pin"
    }
    # Spare gates and tie nets are dont_touch, which odb also holds against
    # a connection change, so it is lifted for the move alone.
    set kept [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch] $other [$other isDoNotTouch]]
    foreach {object flag} $kept {
      $object setDoNotTouch 0
    }
    $term disconnect
    $term connect $other
    foreach {object flag} $kept {
      $object setDoNotTouch $flag
    }
  }
  lappend touched $other
  puts [format "open net %s: %d pins moved to %s, %.1f um away" [$net getName] [llength $pins] [$other getName] \
    [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}

# REROUTE
if {[llength $touched]} {
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  detailed_route -output_drc $reports/9_4_route_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/9_4_antennas.rpt]} {
    error "antenna violations after routing the open nets again"
  }
  if {![design_is_routed -verbose]} {
    error "some nets are left unrouted"
  }
}
puts "nets routed again: [llength $touched]"
write_db $::env(OUTPUT)

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
