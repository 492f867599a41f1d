source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(INPUT)
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop is traced through clock gates and buffers to its clock port.
proc clock_port {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Spare cells are tied and join no chain, so every walk below skips them.
set chain_clocks {clk clk clk clk clk clk clk s_axil_aclk}
set flops [dict create clk {} s_axil_aclk {}]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

# SYNCHRONIZER FIRST STAGES
# A chain that ends on the first stage of a synchronizer would carry a
# metastable value straight to its scan_out pin, so these never end a chain.
set first_stages {}
foreach port [dict keys $flops] {
  foreach inst [dict get $flops $port] {
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL" && [regexp {\.(first_stage|stages\\?\[0\\?\])$} [$output getName]]} {
      lappend first_stages [$inst getName]
    }
  }
}
puts "synchronizer first stages: [lsort $first_stages]"
if {[llength $first_stages] == 0} {
  error "no synchronizer first stage found"
}

# CHAIN ORDER
# Flops are ordered along a serpentine of vertical strips, bottom to top in
# even strips and top to bottom in odd ones, and the order is cut into equal
# chains for the domain, west to east.
set strip_width 40.0
proc serpentine {insts strip_width dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {int($x / ($strip_width * $dbu))}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $x $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 3}]
}

set chains {}
foreach port {clk s_axil_aclk} {
  set ordered [serpentine [dict get $flops $port] $strip_width $dbu]
  set indices [lsearch -all $chain_clocks $port]
  set count [llength $indices]
  set total [llength $ordered]
  for {set slot 0} {$slot < $count} {incr slot} {
    set members [lrange $ordered [expr {$slot * $total / $count}] [expr {($slot + 1) * $total / $count - 1}]]
    if {[[lindex $members end] getName] in $first_stages} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    if {[[lindex $members end] getName] in $first_stages} {
      error "chain [lindex $indices $slot] still ends on a synchronizer's first stage"
    }

    # The last flop of a chain drives scan_out in functional use as well, so
    # the nearest flop with a live reset is moved to the end, and scan_out is
    # known from the first reset on.
    set last_reset -1
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      set member [lindex $members $index]
      if {[$member getName] in $first_stages} continue
      set reset_net [[$member findITerm RESET_B] getNet]
      if {$reset_net eq "NULL"} continue
      set reset_driver [$reset_net getFirstOutput]
      if {$reset_driver ne "NULL" && [[[$reset_driver getInst] getMaster] getName] eq "sg13g2_tiehi"} continue
      set last_reset $index
      break
    }
    if {$last_reset < 0} {
      error "chain [lindex $indices $slot] has no flop with a live reset to end on"
    }
    set members [concat [lreplace $members $last_reset $last_reset] [list [lindex $members $last_reset]]]
    dict set chains [lindex $indices $slot] $members
  }
}

# STITCH
# Port buffers sit at the scan pins. Synthesis left each scan_out driven by a
# buffer from a tie cell, and the last flop of the chain takes the tie's place.
# A delay cell beside the first flop of each chain holds the port's path: the
# scan input's delay counts from the mean clock arrival, and with the chain's
# head on a late branch its hold came to 0.033 ns at the fast corner in
# sign-off, where the routed repair had read 0.08 ns.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]

  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [new_net $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous

  set delay [odb::dbInst_create $block $delay_master "scan_in_delay_$chain"]
  $delay setLocation {*}[[lindex $members 0] getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $previous
  set previous [new_net $block "scan_in_delayed_$chain"]
  [$delay findITerm X] connect $previous

  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [new_net $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  set out_driver [[$scan_out getNet] getFirstOutput]
  if {$out_driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set out_input [[$out_driver getInst] findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# SCAN ENABLE
# The earlier placement buffered scan_en for the clock gates alone. That tree
# is taken out, every flop joins the gates on the port buffer's net, and
# repair_design builds one tree for all of them.
set enable_port [$block findBTerm scan_en]
set enable_loads [[$enable_port getNet] getITerms]
if {[llength $enable_loads] != 1} {
  error "scan_en has [llength $enable_loads] loads, not one port buffer"
}
set port_buffer [[lindex $enable_loads 0] getInst]
set enable_net [[$port_buffer findITerm X] getNet]
set pending [list $enable_net]
set tree_nets {}
set tree_loads {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $inst ne $port_buffer} {
      set next [[$inst findITerm X] getNet]
      lappend pending $next
      lappend tree_nets $next
      $load disconnect
      odb::dbInst_destroy $inst
    } else {
      lappend tree_loads $load
    }
  }
}
foreach load $tree_loads {
  $load disconnect
  $load connect $enable_net
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}

set gates 0
foreach load $tree_loads {
  if {[[[$load getInst] getMaster] getName] eq $clock_gate && [[$load getMTerm] getName] eq "SCE"} {
    incr gates
  }
}
set all_gates 0
set spare_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_gates
  } else {
    incr all_gates
  }
}
puts "spare cells skipped: $spare_flops flops, $spare_gates clock gates"
puts "clock gates with SCE on scan_en: $gates of $all_gates"
if {$gates != $all_gates} {
  error "[expr {$all_gates - $gates}] clock gates have their test enable off scan_en"
}
dict for {chain members} $chains {
  foreach inst $members {
    [$inst findITerm SCE] connect $enable_net
  }
}

# REPORT
set report [open $::env(REPORT) w]
puts $report [format "%-6s %-12s %7s  %-24s %s" chain clock flops first last]
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
  puts $report [format "%-6d %-12s %7d  %-24s %s" $chain [lindex $chain_clocks $chain] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
set order [open $::env(ORDER) w]
dict for {chain members} $chains {
  puts $order "$chain [lindex $chain_clocks $chain] [lmap inst $members {$inst getName}]"
}
close $order

# BUFFERING AND LEGALIZATION
# The scan controls stay free here as in placement, so that the enable tree is
# sized and the shift paths are repaired with the rest.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_db $::env(OUTPUT)
