source [file dirname [info script]]/kit.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set flop [$block findInst $::env(SPARE)]
if {$flop eq "NULL"} {
  error "no spare $::env(SPARE)"
}
set group [lindex [split [$flop getName] _] 1]
lassign [$flop getLocation] flop_x flop_y
proc distance {inst} {
  global flop_x flop_y dbu
  lassign [$inst getLocation] x y
  return [expr {(abs($x - $flop_x) + abs($y - $flop_y)) / double($dbu)}]
}
proc port_of {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}
proc loads {net} {
  return [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}]
}

# CLOCK CLUSTER
# The nearest tree net below the taps that drives only register clock pins,
# fewer than 8, Liberty's fanout limit.
set best ""
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getSigType] eq "GROUND"} continue
  set sinks [loads $net]
  if {![llength $sinks] || [llength $sinks] >= 8} continue
  set leaf 1
  foreach sink $sinks {
    if {[[$sink getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$sink getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
  }
  if {!$leaf || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set reach [distance [$driver getInst]]
  if {$best eq "" || $reach < [lindex $best 0]} {
    set best [list $reach $net]
  }
}
lassign $best clock_distance clock_net
set domain [port_of $clock_net]
puts [format "clock: %s (%d loads, driver %.1f um away) from %s" [$clock_net getName] [llength [loads $clock_net]] $clock_distance $domain]

# RESET LEAF
# The nearest reset tree buffer whose flops are in the same clock domain and
# number fewer than 8.
set best ""
foreach inst [$block getInsts] {
  if {![string match reset_buffer_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set sinks [loads $net]
  if {![llength $sinks] || [llength $sinks] >= 8} continue
  set same 1
  foreach sink $sinks {
    if {[[$sink getMTerm] getName] ne "RESET_B" || [port_of [[[$sink getInst] findITerm CLK] getNet]] ne $domain} {
      set same 0
      break
    }
  }
  if {!$same} continue
  set reach [distance $inst]
  if {$best eq "" || $reach < [lindex $best 0]} {
    set best [list $reach $net]
  }
}
lassign $best reset_distance reset_net
puts [format "reset: %s (%d loads, driver %.1f um away)" [$reset_net getName] [llength [loads $reset_net]] $reset_distance]

# CHAIN PLACE
# Between the two neighbours of a chain of the same clock that are together
# nearest to the spare.
set order [open $::env(ORDER)]
set best ""
foreach line [split [string trim [read $order]] \n] {
  if {[lindex $line 1] ne $domain} continue
  set members [lrange $line 2 end]
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [$block findInst [lindex $members [expr {$index - 1}]]]
    set next [$block findInst [lindex $members $index]]
    set reach [expr {[distance $previous] + [distance $next]}]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $previous $next [lindex $line 0]]
    }
  }
}
close $order
lassign $best chain_distance previous next chain
set previous_q [[$previous findITerm Q] getNet]
if {[[$next findITerm SCD] getNet] ne $previous_q} {
  error "[$next getName]/SCD is not on [$previous getName]/Q"
}
puts [format "chain %d: between %s and %s (%.1f um together)" $chain [$previous getName] [$next getName] $chain_distance]

# SCAN ENABLE
# The nearest branch of the scan_en tree with room.
set best ""
foreach net [$block getNets] {
  set sinks [loads $net]
  if {![llength $sinks] || [llength $sinks] >= 8} continue
  if {[lsearch -exact [lmap sink $sinks {[$sink getMTerm] getName}] SCE] < 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [port_of $net] ne "scan_en"} continue
  set reach [distance [$driver getInst]]
  if {$best eq "" || $reach < [lindex $best 0]} {
    set best [list $reach $net]
  }
}
lassign $best enable_distance enable_net
puts [format "scan enable: %s (%d loads, driver %.1f um away)" [$enable_net getName] [llength [loads $enable_net]] $enable_distance]

# DATA
# An inverter of the same group drives D. Its input stays tied low, so D is 1.
set gate [$block findInst spare_${group}_inv_1_0]
if {$gate eq "NULL"} {
  error "no spare inverter in group $group"
}

# CONNECTIONS
# The tie nets, the gate and the tie cells keep dont_touch; it is lifted only
# for the edit. No cell is added, removed or moved. The global router follows
# the edits from the start of its incremental round.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
set changed [list $clock_net $reset_net $enable_net $previous_q]
foreach term [$flop getITerms] {
  if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK} || [$term isOutputSignal]} continue
  set net [$term getNet]
  $net setDoNotTouch 0
  $term disconnect
  $net setDoNotTouch 1
  lappend changed $net
}
[$flop findITerm CLK] connect $clock_net
[$flop findITerm RESET_B] connect $reset_net
[$flop findITerm SCE] connect $enable_net
[$flop findITerm SCD] connect $previous_q
set flop_q [odb::dbNet_create $block [$flop getName]_q]
[$flop findITerm Q] connect $flop_q
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $flop_q
set data [odb::dbNet_create $block [$gate getName]_y]
$gate setDoNotTouch 0
[$gate findITerm Y] connect $data
$gate setDoNotTouch 1
[$flop findITerm D] connect $data
lappend changed $flop_q $data
set changed [lsort -unique $changed]

# ROUTING
# Only the changed nets lose their wires. The router keeps every other wire
# where it can, and the cells and fill stay as they are.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [llength $changed] ([join [lmap net $changed {$net getName}] {, }])"
global_route -end_incremental -congestion_report_file $reports/trial_congestion.rpt
detailed_route -output_drc $reports/trial_route_drc.rpt -verbose 1

# ANTENNAS
# A metal-only change can add no diode, so a violation on a changed net stops
# the trial; the group's spare diodes are there for it. A violation that the
# base layout had already is listed and left as it is.
check_antennas -report_file $reports/trial_antennas.rpt
set report [open $reports/trial_antennas.rpt]
set violating [lsort -unique [lmap {line name} [regexp -all -inline -line {^Net: (\S+)$} [read $report]] {set name}]]
close $report
set changed_names [lmap net $changed {$net getName}]
set own [lmap name $violating {expr {$name in $changed_names ? $name : [continue]}}]
puts "antenna violations: [llength $violating], on changed nets: [llength $own] ([join $violating {, }])"
if {[llength $own]} {
  error "antenna violations on changed nets [join $own {, }], see $reports/trial_antennas.rpt"
}
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
write_db $::env(OUTPUT)
