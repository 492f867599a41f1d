source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 250.0

# PLACED CELLS
# Centres in um, binned to 10 um, since the cover below only needs each
# occupied spot once.
set placed 0
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  incr placed
  set box [$inst getBBox]
  set x [expr {10.0 * round(([$box xMin] + [$box xMax]) / 20.0 / $dbu)}]
  set y [expr {10.0 * round(([$box yMin] + [$box yMax]) / 20.0 / $dbu)}]
  dict set bins "$x $y" 1
}
set spots [dict keys $bins]
puts "placed standard cells: $placed, [llength $spots] spots of 10 um"

# Nearest point of any row, so that a group lands on free sites and not on a
# macro.
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}]
proc on_rows {x y} {
  global row_boxes
  set best ""
  foreach box $row_boxes {
    lassign $box x1 y1 x2 y2
    set px [expr {min(max($x, $x1), $x2)}]
    set distance [expr {abs($px - $x) + abs($y1 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $y1]
    }
  }
  return [lrange $best 1 2]
}

# UNIT GROUPS
# Functional changes land in the register file and the sequencer, so each gets
# a dense pack at the centre of its cells; finalize and the filter get a
# standard group each.
proc unit_centre {unit} {
  global block dbu
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "no cell of $unit"
  }
  return [on_rows [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
set groups [dict create]
foreach {name unit kind} {regs u_regs pack sequencer u_sequencer pack finalize u_finalize standard fir u_fir standard} {
  dict set groups $name [list $kind {*}[unit_centre $unit]]
}

# GRID
# Rows of points i = 0..nx across and j = 0..ny up the channel between the bank
# rows, with i + j even, form a lattice of diamonds. Steps a across and b up
# cover every spot when (a + b) / 2 is within reach, about half the points of a
# square grid. The lattice keeps 10 um of the reach for legalization and takes
# the row count that needs the fewest points. Points on the channel's edges
# move 15 um inwards, where a legalized group has its centre.
set core [$block getCoreArea]
set south_top [expr {[$core yMin] / double($dbu)}]
set north_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu) + 10.0)}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu) - 10.0)}]
  }
}
set left [expr {[$core xMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {$north_bottom - $south_top}]
set planned [expr {$reach - 10.0}]
set best ""
for {set ny 1} {$ny <= 20} {incr ny} {
  set step_y [expr {$height / $ny}]
  if {$step_y >= 2 * $planned} continue
  set nx [expr {int(ceil($width / (2 * $planned - $step_y)))}]
  set points [expr {(($nx + 1) * ($ny + 1) + 1) / 2}]
  if {$best eq "" || $points < [lindex $best 0]} {
    set best [list $points $nx $ny]
  }
}
lassign $best points nx ny
set step_x [expr {$width / $nx}]
set step_y [expr {$height / $ny}]
puts [format "lattice %d by %d steps of %.1f x %.1f um over the channel from y %.1f to %.1f um" \
  $nx $ny $step_x $step_y $south_top $north_bottom]
proc covers {x y spot} {
  global planned
  return [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) <= $planned}]
}
set grid 0
for {set i 0} {$i <= $nx} {incr i} {
  for {set j [expr {$i % 2}]} {$j <= $ny} {incr j 2} {
    set x [expr {min(max($left + $i * $step_x, $left + 15.0), $left + $width - 15.0)}]
    set y [expr {min(max($south_top + $j * $step_y, $south_top + 15.0), $north_bottom - 15.0)}]
    foreach spot $spots {
      if {[covers $x $y $spot]} {
        dict set groups [format grid%02d [incr grid]] [list standard {*}[on_rows $x $y]]
        break
      }
    }
  }
}

# Spots that no group reaches, such as those in the gaps between banks or
# under a point moved off the accumulator SRAM, get groups of their own. Each
# goes on the uncovered spot that reaches the most others.
set uncovered {}
foreach spot $spots {
  set covered 0
  dict for {name group} $groups {
    if {[covers [lindex $group 1] [lindex $group 2] $spot]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend uncovered $spot
  }
}
while {[llength $uncovered]} {
  set best ""
  foreach candidate $uncovered {
    set place [on_rows {*}$candidate]
    set reached [llength [lmap spot $uncovered {expr {[covers {*}$place $spot] ? 1 : [continue]}}]]
    if {$best eq "" || $reached > [lindex $best 0]} {
      set best [list $reached $place]
    }
  }
  set place [lindex $best 1]
  if {[lindex $best 0] == 0} {
    error "spot [lindex $uncovered 0] is out of reach of any row"
  }
  dict set groups [format grid%02d [incr grid]] [list standard {*}$place]
  set uncovered [lmap spot $uncovered {expr {[covers {*}$place $spot] ? [continue] : $spot}}]
}
# A grid point whose spots all have another group is dropped, the one that
# reaches the fewest spots first.
set count [dict create]
foreach spot $spots {
  dict set count $spot 0
  dict for {name group} $groups {
    if {[covers [lindex $group 1] [lindex $group 2] $spot]} {
      dict incr count $spot
    }
  }
}
while {1} {
  set drop ""
  dict for {name group} $groups {
    if {![string match grid* $name]} continue
    set reached 0
    set needed 0
    foreach spot $spots {
      if {![covers [lindex $group 1] [lindex $group 2] $spot]} continue
      incr reached
      if {[dict get $count $spot] < 2} {
        set needed 1
        break
      }
    }
    if {!$needed && ($drop eq "" || $reached < [lindex $drop 1])} {
      set drop [list $name $reached]
    }
  }
  if {$drop eq ""} break
  set group [dict get $groups [lindex $drop 0]]
  foreach spot $spots {
    if {[covers [lindex $group 1] [lindex $group 2] $spot]} {
      dict incr count $spot -1
    }
  }
  dict unset groups [lindex $drop 0]
}
puts "groups: [dict size $groups], [llength [lsearch -all -glob [dict keys $groups] grid*]] on the grid"

# MIX
# A standard group carries one cell of each kind that a change of release
# 1.2's size needed, two of the common ones, and diodes, since a metal-only
# change can add none. A pack carries a register's worth of flops and hold
# cells and a clock gate with its cluster buffers.
set mixes [dict create \
  standard {sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1
    sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 2
    sg13g2_antennanp 2} \
  pack {sg13g2_sdfrbpq_1 16 sg13g2_slgcp_1 2 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 4 sg13g2_dlygate4sd3_1 16 sg13g2_antennanp 4}]

# INSERTION
# Every spare starts on its group's point. The cells already placed are locked
# while the spares are legalized into free sites, then set back.
proc legalize_new {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

set spares {}
dict for {name group} $groups {
  lassign $group kind x y
  foreach {master number} [dict get $mixes $kind] {
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
        spare_${name}_[string range $master 7 end]_$index]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares [list $name $inst]
    }
  }
}
legalize_new

# TIES
# Every input of a spare, reset included, is tied low, so a spare flop holds
# 0 and is clocked by nothing. The pins of a group share ties as the base's
# do, at most 8 to a tie within 80 um, and each tie goes to the centre of its
# pins. Outputs stay open and diodes unconnected.
proc split_points {points size span} {
  set spans {}
  foreach axis {1 2} {
    set values [lsort -real [lmap point $points {lindex $point $axis}]]
    lappend spans [expr {[lindex $values end] - [lindex $values 0]}]
  }
  set axis [expr {[lindex $spans 0] > [lindex $spans 1] ? 1 : 2}]
  if {[llength $points] <= $size && [tcl::mathfunc::max {*}$spans] <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set sorted [lsort -real -index $axis $points]
  set parts [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {$parts > 1 ? $size * (($parts + 1) / 2) : [llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_points [lrange $sorted $half end] $size $span]]
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set ties {}
dict for {name group} $groups {
  set points {}
  foreach entry $spares {
    lassign $entry group_name inst
    if {$group_name ne $name || [[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set box [$term getBBox]
      lappend points [list $term [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set index 0
  foreach part [split_points $points 8 80.0] {
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tielo_$index]
    set net [odb::dbNet_create $block spare_${name}_tie_$index]
    [$tie findITerm L_LO] connect $net
    foreach point $part {
      [lindex $point 0] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / [llength $part]}]
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    lappend ties [list $name $tie $net]
    incr index
  }
}

# The spares placed already are held while the ties are legalized.
foreach entry $spares {
  [lindex $entry 1] setPlacementStatus LOCKED
}
legalize_new
foreach entry $spares {
  [lindex $entry 1] setPlacementStatus PLACED
}
check_placement -verbose

# DONT TOUCH
# Gates, ties and tie nets are kept by every later repair. Flops stay free of
# it, because the tree builder and the repairs stop on a dont_touch flop.
set touched 0
foreach entry $spares {
  set inst [lindex $entry 1]
  if {[[$inst getMaster] getName] eq $scan_flop} continue
  $inst setDoNotTouch 1
  incr touched
}
foreach entry $ties {
  [lindex $entry 1] setDoNotTouch 1
  [lindex $entry 2] setDoNotTouch 1
}
puts "dont_touch spare gates: $touched, ties: [llength $ties]"

# TIE RULE
set faults {}
foreach entry $ties {
  lassign $entry name tie net
  set boxes [lmap term [$net getITerms] {$term getBBox}]
  set span_x [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / double($dbu)}]
  set span_y [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / double($dbu)}]
  set pins [expr {[llength $boxes] - 1}]
  if {$pins > 8 || $span_x > 80.0 || $span_y > 80.0} {
    lappend faults [format "%s ties %d pins over %.1f x %.1f um" [$tie getName] $pins $span_x $span_y]
  }
}

# GROUP PLACES
# A group's place is the centre of its spares after legalization.
set places [dict create]
dict for {name group} $groups {
  set members [lmap entry $spares {expr {[lindex $entry 0] eq $name ? [lindex $entry 1] : [continue]}}]
  set xs [lmap inst $members {set box [$inst getBBox]; expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}}]
  set ys [lmap inst $members {set box [$inst getBBox]; expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  dict set places $name [list $x $y $spread]
}

# DISTANCE
# Every placed standard cell other than the spares must lie within 250 um
# (Manhattan) of a group's place.
set farthest {0.0 ""}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  dict for {name place} $places {
    set nearest [expr {min($nearest, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest [$inst getName]]
  }
}
puts [format "distance to the nearest spare group: at most %.1f um (%s), limit %.0f um" {*}$farthest $reach]
if {[lindex $farthest 0] > $reach} {
  lappend faults [format "%s lies %.1f um from the nearest spare group" [lindex $farthest 1] [lindex $farthest 0]]
}

# TABLE
set masters {sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_mux2_1
  sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_antennanp sg13g2_tielo}
set columns [lmap master $masters {string range $master 7 end}]
proc counts_row {counts} {
  global masters columns
  return [join [lmap master $masters column $columns {format %[string length $column]d [dict get $counts $master]}] { }]
}
set report [open $::env(REPORT) w]
puts $report "spare cell groups written by flow/7_1_spares.tcl on $::env(INPUT)"
puts $report [format "%-10s %-8s %8s %8s %6s %6s  %s" group kind x_um y_um spread cells [join $columns { }]]
set totals [dict create {*}[concat {*}[lmap master $masters {list $master 0}]]]
dict for {name group} [lsort -stride 2 -dictionary $groups] {
  set counts [dict create {*}[concat {*}[lmap master $masters {list $master 0}]]]
  foreach entry [concat $spares $ties] {
    if {[lindex $entry 0] eq $name} {
      dict incr counts [[[lindex $entry 1] getMaster] getName]
      dict incr totals [[[lindex $entry 1] getMaster] getName]
    }
  }
  lassign [dict get $places $name] x y spread
  puts $report [format "%-10s %-8s %8.1f %8.1f %6.1f %6d  %s" $name [lindex $group 0] $x $y $spread \
    [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts sg13g2_tielo]}] [counts_row $counts]]
}
set total [expr {$placed + [llength $spares] + [llength $ties]}]
set share [expr {100.0 * [llength $spares] / $total}]
puts $report [format "%-10s %-8s %8s %8s %6s %6d  %s" total "" "" "" "" [llength $spares] [counts_row $totals]]
puts $report [format "spare cells %d and ties %d in %d groups, %.2f%% of %d placed standard cells; farthest cell %.1f um from a group" \
  [llength $spares] [llength $ties] [dict size $groups] $share $total [lindex $farthest 0]]
close $report
puts [format "spare cells: %d and %d ties in %d groups, %.2f%% of %d placed standard cells" \
  [llength $spares] [llength $ties] [dict size $groups] $share $total]

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] spare cell faults"
}

report_design_area
write_db $::env(OUTPUT)
