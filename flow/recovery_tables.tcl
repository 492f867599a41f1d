source [file dirname [info script]]/kit.tcl
set_thread_count 1

foreach name {INPUT SDC VCD SCOPE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# VIEWS
# The typical corner, as in the integration notes' power table.
read_db $::env(INPUT)
set block [ord::get_db_block]
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $macro_libs {
  read_liberty [string map [list $sram_corner typ_1p20V_25C] $lib]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Without a SPEF the wires are estimated from placement, for a layout that
# is not routed yet.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "parasitics from $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "parasitics estimated from placement"
}
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]

proc milliwatts {value} {
  return [format "%8.3f" [expr {$value * 1e3}]]
}

# CLOCK NETWORK
# Cells are found by walking both trees from their ports, and each takes the
# group that its name or kind gives. A cell's switching power is that of the
# net it drives, so the register and SRAM clock pins are counted with their
# drivers and shown apart by their share of each net's capacitance.
proc clock_group {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern group} {
    u_gate_*.u_cell "root gates" clock_root_* "root buffers" clock_branch_* "distribution"
    clock_tap_* "taps" clock_fanout_* "fanout buffers" sram_clock_buffer_* "SRAM clock buffers"
    clock_delay_* "clk delay buffers" s_axil_aclk_delay_* "s_axil_aclk delay buffers"
    clock_tree_* "cluster tree buffers" clkbuf_* "tree builder buffers"
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  if {[string match sg13g2_*gcp* $master]} {
    return "leaf gates"
  }
  return "wire buffers"
}

set groups [dict create]
set pin_share [dict create]
set pending {}
foreach port {clk s_axil_aclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set sink_count 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set pin_cap 0.0
  set sinks 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
      set port [[sta::find_pin [$inst getName]/[[$load getMTerm] getName]] liberty_port]
      set pin_cap [expr {$pin_cap + [$port capacitance [sta::cmd_scene] max]}]
      incr sinks
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend pending [$output getNet]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  set group [clock_group $inst]
  dict lappend groups $group [list $inst $power]
  if {$sinks} {
    # The sink pins' share of the switching power of the net that this cell drives
    set total_cap [[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max]
    set share [expr {$total_cap > 0 ? $pin_cap / $total_cap : 0.0}]
    dict set pin_share [$inst getName] [expr {$share > 1.0 ? 1.0 : $share}]
    incr sink_count $sinks
  }
}

set report [open $::env(REPORT) w]
puts $report "clock network of $::env(INPUT), typical corner, activity from $::env(VCD), $wires"
puts $report [format "%-32s %6s %10s %10s %10s %10s" group cells internal switching leakage "total mW"]
set sums {0.0 0.0 0.0 0.0}
set sink_power 0.0
dict for {group members} $groups {
  set row {0.0 0.0 0.0 0.0}
  foreach member $members {
    lassign $member inst power
    set row [lmap value $row part $power {expr {$value + $part}}]
    if {[dict exists $pin_share [$inst getName]]} {
      set sink_power [expr {$sink_power + [lindex $power 1] * [dict get $pin_share [$inst getName]]}]
    }
  }
  set sums [lmap value $sums part $row {expr {$value + $part}}]
  puts $report [format "%-32s %6d %s %s %s %s" $group [llength $members] {*}[lmap value $row {milliwatts $value}]]
}
puts $report [format "%-32s %6d %s %s %s %s" "clock network" [tcl::mathop::+ {*}[lmap {key value} $groups {llength $value}]] \
  {*}[lmap value $sums {milliwatts $value}]]
puts $report [format "of which register and SRAM clock pins (%d pins), switching: %s mW" $sink_count [milliwatts $sink_power]]
puts $report ""

# REGISTERS BY UNIT
# Each flop's clock edges are those its CLK pin sees, and a load is counted
# where Q changes, both as a share of the core clock's cycles.
proc unit_of {name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^(u_[a-z]+)} $name -> unit]} {
    return $unit
  }
  return top
}
set units [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spare_flops
    continue
  }
  set power [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
  set clock [lindex [get_property [get_pins $name/CLK] activity] 0]
  set data [lindex [get_property [get_pins $name/Q] activity] 0]
  dict lappend units [unit_of $name] [list [lindex $power 3] $clock $data]
}
puts $report "registers by unit, typical corner, $spare_flops spare flops left out"
puts $report [format "%-14s %6s %10s %14s %14s" unit flops "total mW" "clocked edges" "new values"]
set total 0.0
foreach unit [lsort -dictionary [dict keys $units]] {
  set members [dict get $units $unit]
  set power [tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]
  set total [expr {$total + $power}]

  # A clock toggles twice a period and a changing Q once a load
  set clocked [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / 2.0 / [llength $members]}]
  set loaded [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  puts $report [format "%-14s %6d %s %13.1f%% %13.1f%%" $unit [llength $members] [milliwatts $power] \
    [expr {100.0 * $clocked * $period}] [expr {100.0 * $loaded * $period}]]
}
puts $report [format "%-14s %6s %s" registers "" [milliwatts $total]]
close $report

# HOLD CELLS
# Each hold delay cell is followed forward through buffers and delay cells to
# the pins it feeds and back to the register or port that launches its data.
# A path ends in scan shift where it reaches a scan input, and between the
# clocks where the launching and capturing registers take different clocks.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [[lindex [$net getBTerms] 0] getName]}]
}
proc is_path_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
# Spare delay cells are tied and drive nothing.
set hold_classes [dict create]
set spare_delays 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_delays
    continue
  }

  # Launch: back through buffers and delay cells
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set launch port
  while {$driver ne "NULL"} {
    set source [$driver getInst]
    if {[string match sg13g2_*df* [[$source getMaster] getName]]} {
      set launch [clock_port $source]
      break
    }
    if {![is_path_cell $source]} {
      set launch logic
      break
    }
    set driver [[[$source findITerm A] getNet] getFirstOutput]
  }

  # Capture: forward to every pin that is not a buffer or delay cell
  set pending [list [[$inst findITerm X] getNet]]
  set ends {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set target [$load getInst]
      if {[is_path_cell $target]} {
        lappend pending [[$target findITerm X] getNet]
      } elseif {[string match sg13g2_*df* [[$target getMaster] getName]]} {
        lappend ends [list [[$load getMTerm] getName] [clock_port $target]]
      } elseif {[[$target getMaster] isBlock]} {
        lappend ends [list SRAM SRAM]
      } else {
        lappend ends [list logic logic]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend ends [list port port]
    }
  }
  set pins [lsort -unique [lmap end $ends {lindex $end 0}]]
  set captures [lsort -unique [lmap end $ends {lindex $end 1}]]
  if {$pins eq "SCD"} {
    set class "scan shift, $launch to $captures"
  } elseif {$pins eq "SRAM"} {
    set class "SRAM inputs, from $launch"
  } elseif {$launch ne "logic" && $launch ne "port" && [llength $captures] == 1 && $captures ne $launch
            && $captures ne "logic"} {
    set class "between the clocks, $launch to $captures"
  } else {
    set class "functional, from $launch to [join $pins /]"
  }
  dict incr hold_classes $class
}
set report [open $::env(REPORT) a]
puts $report ""
puts $report "hold delay cells by path, $spare_delays spare delay cells left out"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $hold_classes] {
  puts $report [format "%6d  %s" $count $class]
}
puts $report [format "%6d  hold delay cells" [tcl::mathop::+ 0 {*}[dict values $hold_classes]]]
close $report

# CELL AREA BY KIND
# Filler, decap and tap cells are left out.
set dbu [$block getDbUnitsPerMicron]
set clock_cells [dict create]
dict for {group members} $groups {
  foreach member $members {
    dict set clock_cells [[lindex $member 0] getName] 1
  }
}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  if {[string match spare_* [$inst getName]]} {
    set kind "spares and their ties"
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    set kind "clock network"
  } elseif {[string match sg13g2_*df* $name]} {
    set kind flops
  } elseif {[string match sg13g2_tie* $name]} {
    set kind ties
  } elseif {[string match sg13g2_dlygate* $name]} {
    set kind "hold delay cells"
  } elseif {[string match reset_buffer_* [$inst getName]]} {
    set kind "reset trees"
  } elseif {[string match sg13g2_antenna* $name]} {
    set kind "antenna diodes"
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind "other buffers"
  } else {
    set kind logic
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0.0}}] count sum
  dict set kinds $kind [list [incr count] [expr {$sum + $area}]]
}
set report [open $::env(REPORT) a]
puts $report ""
puts $report "standard-cell area by kind"
set total 0.0
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] count sum
  set total [expr {$total + $sum}]
  puts $report [format "%-18s %6d %10.0f um2" $kind $count $sum]
}
puts $report [format "%-18s %6s %10.0f um2" "standard cells" "" $total]
close $report
