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

# SCAN CONTROLS
# The flow leaves scan_en and scan_mode free, so that their nets are buffered
# and shift paths get repaired too; sign-off holds them by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

# BANK READ REGISTERS
# Each register that B_DOUT drives is put in the first row beside the bank,
# centred on its pin, and held there while the rest is legalized. The global
# placer pulled some of them towards the sample select, up to 330 um from the
# pin, and B_DOUT drives at most 64 fF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set read_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist"} continue
  set macro_box [$inst getBBox]
  set south [expr {[$inst getOrient] eq "MX"}]
  foreach term [$inst getITerms] {
    if {![string match B_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [[$term getNet] getITerms] $term]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      error "[$inst getName]/[[$term getMTerm] getName] does not drive one register alone"
    }
    set register [[lindex $loads 0] getInst]
    set pin_x [lindex [$term getAvgXY] 1]
    set width [[$register getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
      if {$south} {
        set distance [expr {[$box yMin] - [$macro_box yMax]}]
      } else {
        set distance [expr {[$macro_box yMin] - [$box yMax]}]
      }
      if {$distance < $halo} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x [$box yMin] [$row getOrient]]
      }
    }
    if {$best eq ""} {
      error "no row beside [$inst getName] for [$register getName]"
    }
    $register setOrient [lindex $best 3]
    $register setLocation [lindex $best 1] [lindex $best 2]
    $register setPlacementStatus LOCKED
    lappend read_registers $register
  }
}
puts "bank read registers placed under their pins: [llength $read_registers]"

# DELAY STREAM REGISTERS
# The offset registers of the first lane stage and TREADY are put in the rows
# at their west pins and held there while the rest is legalized. The placer
# pulled them to their lanes, where they were clocked up to 0.5 ns after the
# mean of the port registers and missed hold from the input.
set core_x1 [[$block getCoreArea] xMin]
set used [dict create]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match s_axis_delay_t* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  foreach term [[$bterm getNet] getITerms] {
    set register [$term getInst]
    if {![[$register getMaster] isSequential]} continue
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] > $core_x1 + $halo} continue
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row]
      }
    }
    if {$best eq ""} {
      error "no row at the west edge for [$register getName]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set x [$box xMin]
    if {[dict exists $used $row]} {
      set x [dict get $used $row]
    }
    dict set used $row [expr {$x + [[$register getMaster] getWidth]}]
    $register setOrient [$row getOrient]
    $register setLocation $x [$box yMin]
    $register setPlacementStatus LOCKED
    lappend port_registers $register
  }
}
puts "delay stream registers placed at their pins: [llength $port_registers]"
set read_registers [concat $read_registers $port_registers]

# PLACE QUERIES
proc load_points {net} {
  global dbu
  set points {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend points [list $load $x $y]
  }
  return $points
}
proc point_span {points axis} {
  set values [lsort -real [lmap point $points {lindex $point $axis}]]
  return [expr {[lindex $values end] - [lindex $values 0]}]
}

# Points halved along their longer spread until each part holds at most
# `size` points and spans at most `span` um in each direction.
proc split_points {points size span} {
  set axis [expr {[point_span $points 1] > [point_span $points 2] ? 1 : 2}]
  if {[llength $points] <= $size && [point_span $points $axis] <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_points [lrange $sorted $half end] $size $span]]
}
proc centre {points} {
  global dbu
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
  return [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
}

# SHARED TIES
# Scan swap gave every tied pin a tie cell of its own, most of them on the
# reset pins of flops without a reset. Pins within 80 um of each other now
# share one tie, at most 8 to a tie, the kit's fanout limit. The kept tie goes
# to the centre of its pins. SRAM pins share only with at most 3 others within
# 20 um, because with 8 over 80 um the BIST address pins of a bank saw 0.52 ns
# of slew at the typical corner, over the SRAM's 0.476 ns.
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lappend ties $inst
    lappend points {*}[load_points [[$inst findITerm $pin] getNet]]
  }
  set groups {}
  set macro_points [lmap point $points {expr {[[[[lindex $point 0] getInst] getMaster] isBlock] ? $point : [continue]}}]
  set cell_points [lmap point $points {expr {[[[[lindex $point 0] getInst] getMaster] isBlock] ? [continue] : $point}}]
  if {[llength $macro_points]} {
    set groups [split_points $macro_points 4 20.0]
  }
  if {[llength $cell_points]} {
    set groups [concat $groups [split_points $cell_points 8 80.0]]
  }
  foreach group $groups tie [lrange $ties 0 [expr {[llength $groups] - 1}]] {
    set net [[$tie findITerm $pin] getNet]
    foreach point $group {
      set load [lindex $point 0]
      if {[$load getNet] ne $net} {
        $load disconnect
        $load connect $net
      }
    }
    $tie setLocation {*}[centre $group]
    $tie setPlacementStatus PLACED
  }
  foreach tie [lrange $ties [llength $groups] end] {
    set net [[$tie findITerm $pin] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "$master: [llength $ties] cells before, [llength $groups] after"
}

# RESET TREES
# Each synchronized reset reaches its flops through a tree planned like the
# clock's. The reset pins are grouped by place, at most 8 within 150 um, and
# each group gets a buffer at its centre; the buffers are grouped the same way,
# level by level, and one buffer at their centre takes the reset from its
# synchronizer. repair_design gave the core reset a fanout tree of 72 cells,
# mostly sg13g2_buf_1, 4.9 ns long at the slow corner.
set reset_buffers 0
foreach name {core_rst_n u_regs.reset_n} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no reset net $name"
  }
  set points [load_points $net]
  set pins [llength $points]
  set level 0
  while {$level == 0 || [llength $points] > 1} {
    set parents {}
    set span [expr {$level == 0 ? 150.0 : 1e9}]
    foreach group [expr {[llength $points] > 8 ? [split_points $points 8 $span] : [list $points]}] {
      set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] reset_buffer_[incr reset_buffers]]
      set branch [odb::dbNet_create $block reset_buffer_${reset_buffers}_net]
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation {*}[centre $group]
      $buffer setPlacementStatus PLACED
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $branch
      }
      lappend parents [list [$buffer findITerm A] {*}[lmap value [centre $group] {expr {$value / double($dbu)}}]]
    }
    set points $parents
    incr level
  }
  puts "reset $name: $pins pins, $level levels"
}
puts "reset tree buffers: $reset_buffers"
global_connect

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
global_connect
report_design_area

detailed_placement
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# SETUP REPAIR
# Clocks are still ideal. The cells and SRAMs are timed by their slow corner
# views with the constraints' 5% derates, as at sign-off. Paths are repaired
# to 1 ns of slack, to leave room for the clock tree's skew and the routed
# wires, which an ideal-clock estimate from placement does not show.
estimate_parasitics -placement
puts "before setup repair:"
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -setup -setup_margin 1.0
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after setup repair:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
write_db $::env(OUTPUT)
