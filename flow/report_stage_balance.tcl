source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corner_spef.tcl
set_thread_count 4

read_db $::env(INPUT)
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}

# PARASITICS
# On the final layout the clocks are propagated and the wires extracted at
# sign-off's slow corner, so an arrival includes its launch clock's insertion
# delay.
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
  read_corner_spef $::env(SPEF) slow $::env(WORK)
  set clocking "propagated clocks, extracted wires scaled as sign-off's"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set clocking "ideal clocks, placement estimates"
}
set block [ord::get_db_block]

# STAGE REGISTERS
# Each stage after the bank read register is named by the registers it ends
# in. E4 to E7 are the lane's *_eN registers and E8 its root and magnitude
# outputs. E9 is the accumulator's pixel sum register, which every lane feeds
# through the tree, so E9 is timed from each lane's E8 registers.
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 1.5}]
set stages {
  E3-E4 {lane {^[a-z_]+_e4(\\?\[[0-9]+\\?\])?_reg$}}
  E4-E5 {lane {^[a-z_]+_e5(\\?\[[0-9]+\\?\])?_reg$}}
  E5-E6 {lane {^[a-z_]+_e6(\\?\[[0-9]+\\?\])?_reg$}}
  E6-E7 {lane {^[a-z_]+_e7(\\?\[[0-9]+\\?\])?_reg$}}
  E7-E8 {lane {^(root|magnitude)(\\?\[[0-9]+\\?\])?_reg$}}
  E8-E9 {accum {^u_accum\.pixel_(root|magnitude)_(sum|carry)(\\?\[[0-9]+\\?\])?_reg$}}
}

# Registers by lane and stage, from the names in the database
set faults {}
set lanes {}
set spare_registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[string match spare_* $name]} {
    incr spare_registers
    continue
  }
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.(.*)$} $name -> lane local]} {
    lappend lanes $lane
    dict for {stage rule} $stages {
      lassign $rule kind pattern
      if {$kind eq "lane" && [regexp $pattern $local]} {
        lappend registers($stage,$lane) [sta::find_instance $name]
      }
    }
  } else {
    dict for {stage rule} $stages {
      lassign $rule kind pattern
      if {$kind eq "accum" && [regexp $pattern $name]} {
        lappend registers($stage) [sta::find_instance $name]
      }
    }
  }
}
set lanes [lsort -integer -unique $lanes]
puts "spare flops and clock gates skipped: $spare_registers"
if {[llength $lanes] == 0} {
  error "no lane registers named g_lane\[N\].u_lane.*"
}

# WORST ARRIVALS
proc worst_arrival {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] data_arrival_time] * 1e9}]
}

set stage_worst {}
dict for {stage rule} $stages {
  lassign $rule kind pattern
  if {$kind eq "accum" && ![info exists registers($stage)]} {
    lappend faults "$stage matches no register ($pattern)"
  }
  foreach lane $lanes {
    set table($stage,$lane) ""
    if {![info exists registers([expr {$kind eq "lane" ? "$stage,$lane" : "E7-E8,$lane"}])]} {
      lappend faults "[expr {$kind eq "lane" ? $stage : "E7-E8"}] matches no register in lane $lane"
      continue
    }
    if {$kind eq "lane"} {
      set arrival [worst_arrival -to $registers($stage,$lane)]
    } elseif {[info exists registers($stage)]} {
      set arrival [worst_arrival -from $registers(E7-E8,$lane) -to $registers($stage)]
    } else {
      continue
    }
    if {$arrival eq ""} {
      lappend faults "$stage has no timed path in lane $lane"
      continue
    }
    set table($stage,$lane) $arrival
    if {![dict exists $stage_worst $stage] || $arrival > [dict get $stage_worst $stage]} {
      dict set stage_worst $stage $arrival
    }
  }
}

# TABLE
proc cell {value} {
  if {$value eq ""} {
    return [format " %8s" -]
  }
  return [format " %8.3f" $value]
}

puts -nonewline [format "%-7s" stage]
foreach lane $lanes {
  puts -nonewline [format " %8s" "lane $lane"]
}
puts [format " %8s" worst]
dict for {stage rule} $stages {
  puts -nonewline [format "%-7s" $stage]
  foreach lane $lanes {
    puts -nonewline [cell $table($stage,$lane)]
  }
  puts [cell [expr {[dict exists $stage_worst $stage] ? [dict get $stage_worst $stage] : ""}]]
}
puts "Worst setup arrival in ns at each stage's registers, slow corner, func mode, $clocking."

# SPREAD
if {[dict size $stage_worst] > 0} {
  set ordered [lsort -real -stride 2 -index 1 $stage_worst]
  lassign [lrange $ordered 0 1] shortest shortest_arrival
  lassign [lrange $ordered end-1 end] longest longest_arrival
  set spread [expr {$longest_arrival - $shortest_arrival}]
  puts [format "spread %.3f ns, from %s at %.3f ns to %s at %.3f ns, limit %.2f ns" \
    $spread $shortest $shortest_arrival $longest $longest_arrival $limit]
  if {$spread > $limit} {
    lappend faults [format "the spread of %.3f ns is over the %.2f ns limit" $spread $limit]
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] stage balance faults"
}
puts "PASS: the stages after the bank read register lie within [format %.2f $limit] ns of each other"
