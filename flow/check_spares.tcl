foreach name {INPUT SPARE_GROUPS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or missing"
    exit 1
  }
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# GROUP TABLE
# Spares are named spare_<group>_<master>_<index> and their ties
# spare_<group>_tielo_<index>, as the insertion counts them in its table.
set table [open $::env(SPARE_GROUPS)]
set lines [split [read $table] \n]
close $table
set columns [lrange [lindex $lines 1] 6 end]
set expected [dict create]
set places {}
foreach line [lrange $lines 2 end] {
  if {[lindex $line 0] eq "total" || [llength $line] != 6 + [llength $columns]} break
  lassign $line group kind x y
  lappend places [list $group $x $y]
  foreach column $columns number [lrange $line 6 end] {
    for {set index 0} {$index < $number} {incr index} {
      dict set expected spare_${group}_${column}_$index sg13g2_$column
    }
  }
}
if {![llength $places]} {
  puts "FAIL: no group in $::env(SPARE_GROUPS)"
  exit 1
}

# SPARES IN USE
# A change table names the spares that a metal-only change took, with the
# nets that each pin joined. Those must hold exactly these connections.
set used [dict create]
if {[info exists ::env(CHANGE)]} {
  set stream [open $::env(CHANGE)]
  foreach line [split [read $stream] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || [llength $fields] < 5 || [lindex $fields 0] eq "element" || [lindex $fields 1] eq "moved_pin"} continue
    dict set used [lindex $fields 2] [lrange $fields 4 end]
  }
  close $stream
  if {![dict size $used]} {
    puts "FAIL: no spare in $::env(CHANGE)"
    exit 1
  }
}

# SPARES IN THE DATABASE
set found 0
set in_use 0
set ties 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[string match spare_*_tielo_* $name]} {
    incr ties
  } else {
    incr found
  }
  # The open-net stage may give a group a tie beyond the table's count.
  if {[dict exists $expected $name]} {
    set master [dict get $expected $name]
    dict unset expected $name
  } elseif {[regexp {^spare_(.*)_tielo_[0-9]+$} $name -> group] && $group in [lmap place $places {lindex $place 0}]} {
    set master sg13g2_tielo
    incr added
  } else {
    lappend faults "$name is not in the group table"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  set flop [expr {$master eq "sg13g2_sdfrbpq_1"}]
  if {$flop == [$inst isDoNotTouch]} {
    lappend faults "$name has dont_touch [expr {[$inst isDoNotTouch] ? "set" : "unset"}]"
  }
  if {[dict exists $used $name]} {
    foreach pair [dict get $used $name] {
      lassign [split $pair =] pin wanted
      set term [$inst findITerm $pin]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $wanted as the change table gives"
      }
    }
    dict unset used $name
    incr in_use
    continue
  }
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$term getNet]
    if {[$mterm getIoType] eq "OUTPUT" || $master eq "sg13g2_antennanp"} {
      if {$master ne "sg13g2_tielo" && $net ne "NULL"} {
        lappend faults "$name/[$mterm getName] is on [$net getName], not open"
      }
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match spare_*_tielo_* [[$driver getInst] getName]]} {
      lappend faults "$name/[$mterm getName] is not tied by a spare tie"
    }
  }
}
foreach name [dict keys $expected] {
  lappend faults "$name is missing"
}
foreach name [dict keys $used] {
  lappend faults "$name of the change table is not a spare of the group table"
}

# DISTANCE
# The groups' places from the table against the cells placed now.
set farthest {0.0 ""}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match sg13g2_fill* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach place $places {
    set nearest [expr {min($nearest, abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y))}]
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest [$inst getName]]
  }
}

puts [format "spares %d and ties %d in %d groups, farthest standard cell %.1f um from a group (%s)" \
  $found $ties [llength $places] {*}$farthest]
# AREA
# The spares' own area, which the standard-cell area of the layout holds.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
puts "ties added after the insertion: $added"
puts [format "spare cell area, ties included: %.1f um2" $spare_area]
foreach fault [lrange $faults 0 19] {
  puts "FAIL: $fault"
}
if {[lindex $farthest 0] > 250.0} {
  puts "FAIL: [lindex $farthest 1] lies over 250 um from the nearest spare group"
  exit 1
}
if {[llength $faults]} {
  puts "FAIL: [llength $faults] spare faults"
  exit 1
}
if {[info exists ::env(CHANGE)]} {
  puts "used by the change: $in_use spares, each on the nets of the change table"
}
puts "PASS: every spare of the group table is in place, tied and open as inserted[expr {$in_use ? ", but for the $in_use that the change table names" : ""}]"
