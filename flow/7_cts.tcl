source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORNERS
# Both corners are loaded with the SRAMs' views, so that repair sees setup at
# the slow corner and hold at the fast one in the same session.
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
read_sdc $::env(SDC)
source [file dirname [info script]]/clock_tolerance.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
unset_case_analysis [get_ports {scan_en scan_mode}]

# SPARE CELLS
# Spare cells carry the spare_ prefix and are on no clock net, since a spare
# flop's clock pin and a spare gate's inputs are tied and the gate's output is
# open. Every walk below over registers, clock gates or clock pins leaves them
# out and prints how many it left out, so that the stage also runs on a
# database that holds them.
set spares_skipped [dict create]
proc spare {inst walk} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  dict set ::spares_skipped $walk [$inst getName] 1
  return 1
}
proc report_spares {walk} {
  set count 0
  if {[dict exists $::spares_skipped $walk]} {
    set count [dict size [dict get $::spares_skipped $walk]]
  }
  puts "$walk: spare cells skipped: $count"
}

# SRAM CLOCKS
# Every SRAM clock pin is taken off its gated clock before the tree is built and
# joined to the register tree afterwards. On a macro branch of its own it came
# out up to 0.6 ns after the SRAM's registers, which cost the bank read its
# margin and broke the write port's 0.9 ns hold time after routing.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [spare $inst "sram clocks"]} continue
  foreach pin {A_CLK B_CLK} {
    set clock_pin [$inst findITerm $pin]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lappend sram_clocks [list [$inst getName] $pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
report_spares "sram clocks"

# LEAF GATE SPLIT
# Synthesis gives one gate to each enable, and several enables serve registers
# in every lane, so a gate's registers can lie 1.5 mm apart. Such a gate is
# copied once for each group of its registers, split at the widest gap until
# no group spans more than 300 um, and each copy is placed at its group's
# centre. The tree above then does the long distribution, and each gate drives
# a short local tree.
set dbu_um [expr {double($dbu)}]
proc sink_span {sinks axis} {
  set values [lsort -real [lmap sink $sinks {lindex $sink $axis}]]
  return [expr {[lindex $values end] - [lindex $values 0]}]
}
proc split_sinks {sinks limit} {
  set axis [expr {[sink_span $sinks 1] > [sink_span $sinks 2] ? 1 : 2}]
  if {[sink_span $sinks $axis] <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -real -index $axis $sinks]
  set cut 1
  set widest -1.0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_sinks [lrange $sorted $cut end] $limit]]
}
set gate_master [[ord::get_db] findMaster $clock_gate]
set split_gates 0
set gate_copies 0
foreach gate [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $clock_gate ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $gate]
  if {[string match u_gate_* $gate] || [spare $inst "leaf gate split"]} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach load [$output getITerms] {
    if {[$load isOutputSignal] || [spare [$load getInst] "leaf gate split"]} continue
    lassign [[$load getInst] getLocation] x y
    lappend sinks [list $load [expr {$x / $dbu_um}] [expr {$y / $dbu_um}]]
  }
  set groups [split_sinks $sinks 300.0]
  set index 0
  foreach group $groups {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block $gate_master ${gate}_split_$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_split_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set load [lindex $sink 0]
        $load disconnect
        $load connect $net
      }
      incr gate_copies
    }
    $copy setLocation [expr {int($centre_x * $dbu)}] [expr {int($centre_y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  if {$index > 1} {
    incr split_gates
  }
}
puts "leaf gates split: $split_gates, copies added: $gate_copies"
report_spares "leaf gate split"

# CLOCK ROOT
# The clock root stands at the channel's centre, west of the accumulator SRAM,
# the middle of the registers. The four root gates and one buffer for the
# ungated part stand there, fed by a trunk from the clk pin.
set core [$block getCoreArea]
set root_x [expr {int(1100.0 * $dbu)}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set clock_net [[$block findBTerm clk] getNet]
set buffer_count 0
# The net takes a name of its own, because SPEF names a net's inner nodes
# net:index and OpenSTA reads them as pins of an instance of the same name,
# which dropped the wires of every tap and branch net.
proc place_buffer {name x y input} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
set root_gates {}
set offset 0
foreach gate {u_gate_fill u_gate_lane u_gate_accum u_gate_out} {
  set inst [$block findInst $gate.u_cell]
  $inst setLocation $root_x [expr {int($root_y + $offset * 3.78 * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend root_gates $inst
  incr offset
}
set ungated_net [place_buffer clock_root_ungated $root_x [expr {$root_y - 3.78 * $dbu}] $clock_net]
foreach load [$clock_net getITerms] {
  if {[$load isOutputSignal]} continue
  set inst [$load getInst]
  if {[lsearch -exact $root_gates $inst] >= 0 || [$inst getName] eq "clock_root_ungated" || [spare $inst "clock root"]} continue
  $load disconnect
  $load connect $ungated_net
}
report_spares "clock root"

# REGIONAL TAPS
# Below each root gate, and below the ungated root, the loads are split into
# groups no wider than 350 um, and each group hangs on a tap buffer at its
# centre. The tree builder then builds only the short trees below the taps.
# A root gate drives a single buffer beside it, because the gate is a small
# cell and with the distribution on its output its slew reached 3 ns.
set sources [list $ungated_net]
foreach gate $root_gates {
  set gated [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  set driver [place_buffer clock_root_[string map {u_gate_ {} .u_cell {}} [$gate getName]] [expr {$x + 5 * $dbu}] $y $gated]
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal] || [[$load getInst] getName] eq [[[$driver getFirstOutput] getInst] getName] || [spare [$load getInst] "regional taps"]} continue
    $load disconnect
    $load connect $driver
  }
  lappend sources $driver
}
set tap_nets {}
set distributions {}
foreach source $sources {
  set sinks {}
  foreach load [$source getITerms] {
    if {[$load isOutputSignal] || [spare [$load getInst] "regional taps"]} continue
    lassign [[$load getInst] getLocation] x y
    lappend sinks [list $load [expr {$x / $dbu_um}] [expr {$y / $dbu_um}]]
  }
  set taps {}
  foreach group [split_sinks $sinks 350.0] {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group] * $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group] * $dbu}]
    set tap [place_buffer clock_tap_[incr buffer_count] $centre_x $centre_y $source]
    foreach sink $group {
      set load [lindex $sink 0]
      $load disconnect
      $load connect $tap
    }
    lappend tap_nets [$tap getName]
    lappend taps [list [[$tap getFirstOutput] getInst] [expr {$centre_x / $dbu_um}] [expr {$centre_y / $dbu_um}]]
  }
  lappend distributions [list $source $taps]
}
report_spares "regional taps"

# DISTRIBUTION
# Each source reaches its taps through a tree built by halving the taps along
# their longer spread, with a buffer at the centre of each half.
proc distribute {source taps} {
  global buffer_count dbu
  if {[llength $taps] <= 4} {
    foreach tap $taps {
      set input [[lindex $tap 0] findITerm A]
      $input disconnect
      $input connect $source
    }
    return
  }
  set axis [expr {[sink_span $taps 1] > [sink_span $taps 2] ? 1 : 2}]
  set sorted [lsort -real -index $axis $taps]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap tap $part {lindex $tap 1}]] / [llength $part] * $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap tap $part {lindex $tap 2}]] / [llength $part] * $dbu}]
    set branch [place_buffer clock_branch_[incr buffer_count] $centre_x $centre_y $source]
    distribute $branch $part
  }
}
foreach entry $distributions {
  lassign $entry source taps
  distribute $source $taps
}
puts "clock taps: [llength $tap_nets], distribution buffers: [expr {$buffer_count - [llength $tap_nets]}]"
detailed_placement

# CLOCK TREE
# Below each tap, each leaf gate and the register clock's port, the loads are
# grouped by place into clusters of at most 8, the kit's fanout limit, and each
# cluster gets a buffer at its centre. The cluster buffers are grouped the same
# way, level by level, until at most 8 remain on the net. The tree builder's
# binary tree took 1,544 buffers of the largest size for 5,199 sinks; this one
# needs about one for every six.
proc build_tree {net} {
  global dbu dbu_um tree_buffers
  set sinks {}
  set cells {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [spare [$load getInst] "clock tree"]} continue
    set box [$load getBBox]
    set point [list $load [expr {([$box xMin] + [$box xMax]) / 2 / $dbu_um}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu_um}]]
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
      lappend sinks $point
    } else {
      lappend cells $point
    }
  }

  # Registers that share a net with clock cells get cluster buffers of their
  # own, so that the skew balance can delay them as a group. Registers behind
  # a leaf gate always get them: the gate is a small cell, and driving eight
  # clock pins itself it gave them up to 0.21 ns of slew at the typical
  # corner, over sign-off's 0.15 ns.
  set driver [$net getFirstOutput]
  set gated [expr {$driver ne "NULL" && [[$driver getInst] findITerm GATE] ne "NULL"}]
  set loads [concat $sinks $cells]
  set level 0
  while {[llength $loads] > 8 || ($level == 0 && [llength $sinks] && ([llength $cells] || $gated))} {
    set parents {}
    if {$level == 0} {
      set parts [expr {[llength $sinks] ? [split_loads $sinks] : {}}]
      set parents $cells
    } else {
      set parts [split_loads $loads]
    }
    foreach part $parts {
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
      set span [expr {[sink_span $part 1] + [sink_span $part 2]}]
      set master [expr {$level == 0 && $span < 150.0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set name clock_tree_[incr tree_buffers]
      set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
      set branch [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $branch setSigType CLOCK
      [$inst findITerm X] connect $branch
      [$inst findITerm A] connect $net
      $inst setLocation [expr {int($centre_x * $dbu)}] [expr {int($centre_y * $dbu)}]
      $inst setPlacementStatus PLACED
      foreach load $part {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $branch
      }
      lappend parents [list [$inst findITerm A] $centre_x $centre_y]
    }
    set loads $parents
    incr level
  }
}
# A cluster whose loads lie on both sides of an SRAM is split further: one
# of 8 accumulator registers on either side of the accumulator SRAM had its
# wire routed round the macro and gave 0.154 ns of clock slew at the typical
# corner, over sign-off's 0.15 ns.
proc across_macro {loads} {
  global macro_boxes
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}
proc split_loads {loads} {
  if {[llength $loads] <= 8 && ([llength $loads] == 1 || ![across_macro $loads])} {
    return [list $loads]
  }
  set axis [expr {[sink_span $loads 1] > [sink_span $loads 2] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu_um}}]
  }
}

# Leaf gates first, so that each tap groups the gates' own cells.
set tree_buffers 0
set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate || [lsearch -exact $root_gates $inst] >= 0 || [spare $inst "clock tree"]} continue
  lappend tree_nets [[$inst findITerm GCLK] getNet]
}
foreach name $tap_nets {
  lappend tree_nets [$block findNet $name]
}
lappend tree_nets [[$block findBTerm s_axil_aclk] getNet]
foreach net $tree_nets {
  build_tree $net
}
puts "clock tree buffers: $tree_buffers"
report_spares "clock tree"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long clock wires, the trunk and the distribution among them, are buffered,
# with the largest buffer only, since smaller ones gave 0.2 ns of slew.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}]
repair_clock_nets -max_wire_length 350
unset_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}]
estimate_parasitics -placement

# TREE QUERIES
# The clock nets from the port down to a register, port first.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path [list $net]
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
    set path [linsert $path 0 $net]
  }
  return $path
}

# The gate nearest the port on a register's clock path, or "ungated".
proc root_gate {path} {
  foreach net [lrange $path 1 end] {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver findITerm GATE] ne "NULL"} {
      return [$driver getName]
    }
  }
  return ungated
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM PORT REGISTERS
# The registers that take a port's data outputs or drive its data inputs,
# through buffers only. The address and enable registers are left out: the
# fill's serve every lane, and they would pull each tap to the root.
proc port_registers {sram port} {
  set found {}
  foreach pin [$sram getITerms] {
    set name [[$pin getMTerm] getName]
    if {!([string match ${port}_DOUT* $name] || [string match ${port}_DIN* $name]) || [$pin getNet] eq "NULL"} continue
    if {[$pin isOutputSignal]} {
      set pending [list [$pin getNet]]
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
          if {[$load isOutputSignal] || [spare [$load getInst] "sram port registers"]} continue
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_buf_* $master]} {
            lappend pending [[$inst findITerm X] getNet]
          } elseif {[string match sg13g2_*df* $master] && [[$load getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        }
      }
    } else {
      set driver [[$pin getNet] getFirstOutput]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[spare $inst "sram port registers"]} break
        if {[string match sg13g2_*df* $master]} {
          lappend found $inst
          break
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
      }
    }
  }
  return [lsort -unique $found]
}

# Each SRAM clock pin joins the deepest tree net that all of its port's
# registers share, so that it leads every one of them. The net must lie behind
# the pin's own gate and ahead of any other, or the SRAM would be gated by a
# register enable.
set taps {}
set buffered 0
foreach entry $sram_clocks {
  lassign $entry name pin gated
  set sram [$block findInst $name]
  set paths {}
  set registers {}
  foreach register [port_registers $sram [string index $pin 0]] {
    set path [clock_path $register]
    if {[lsearch -exact [lmap net $path {$net getName}] $gated] >= 0} {
      lappend paths $path
      lappend registers $register
    }
  }
  if {![llength $paths]} {
    error "$name/$pin has no port registers behind $gated"
  }
  set common [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set depth 0
    while {$depth < [llength $common] && [lindex $common $depth] eq [lindex $path $depth]} {
      incr depth
    }
    set common [lrange $common 0 [expr {$depth - 1}]]
  }
  set common [lrange $common [lsearch -exact [lmap net $common {$net getName}] $gated] end]
  for {set depth 1} {$depth < [llength $common]} {incr depth} {
    if {[[[[lindex $common $depth] getFirstOutput] getInst] findITerm GATE] ne "NULL"} {
      set common [lrange $common 0 [expr {$depth - 1}]]
      break
    }
  }
  while {[llength [[lindex $common end] getITerms]] > 8 && [llength $common] > 1} {
    set common [lrange $common 0 end-1]
  }

  # A tap more than 150 um from its pin reaches it through a buffer beside the
  # SRAM: the bare wire gave the pin 0.41 ns of slew at the fast corner, over
  # the SRAM's limit of 0.38.
  set clock_pin [$sram findITerm $pin]
  lassign [[[[lindex $common end] getFirstOutput] getInst] getLocation] tap_x tap_y
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs($pin_x - $tap_x) + abs($pin_y - $tap_y) > 150 * $dbu} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buffer_[incr buffered]]
    set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    $buffer setLocation $pin_x [expr {$pin_y + ($pin_y < $core_middle ? 15 : -15) * $dbu}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block sram_clock_$buffered]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    $clock_pin connect $branch
    set clock_pin [$buffer findITerm A]
  }
  $clock_pin connect [lindex $common end]
  lappend taps [list "$name/$pin" $clock_pin $common $registers]
}
report_spares "sram port registers"

# A tap whose wire to the SRAM leaves the pin less than 50 ps ahead of its
# registers at either corner moves one level up the tree.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set kept {}
  foreach tap $taps {
    lassign $tap pin_name clock_pin common registers
    set late 0
    foreach side {arrival_max_rise arrival_min_rise} {
      set first [tcl::mathfunc::min {*}[lmap register $registers {get_property [get_pins [$register getName]/CLK] $side}]]
      if {[get_property [get_pins $pin_name] $side] > $first - 0.05} {
        set late 1
      }
    }
    if {$late && [llength $common] > 1} {
      set common [lrange $common 0 end-1]
      $clock_pin disconnect
      $clock_pin connect [lindex $common end]
      incr moved
    }
    lappend kept [list $pin_name $clock_pin $common $registers]
  }
  set taps $kept
  if {!$moved} break
}
foreach tap $taps {
  lassign $tap pin_name clock_pin common registers
  puts "$pin_name on [[lindex $common end] getName] through [[$clock_pin getInst] getName], [llength $registers] port registers"
}

# CLOCK FANOUT
# Where a tap's sinks lie close together, the tree builder's first buffer
# drove 16 or 32 cluster buffers, against the kit's fanout limit of 8, and an
# SRAM clock pin can join a full net. Such loads are halved by place until no
# part has more than 8, and each part gets a buffer at its centre.
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [spare [$load getInst] "clock fanout"]} continue
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list $load [expr {$x / $dbu_um}] [expr {$y / $dbu_um}]]
  }
  if {[llength $loads] <= 8} continue
  foreach part [split_loads $loads] {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part] * $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part] * $dbu}]
    set branch [place_buffer clock_fanout_[incr fanout_buffers] $centre_x $centre_y $net]
    foreach load $part {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
    }
  }
}
puts "clock fanout buffers: $fanout_buffers"
report_spares "clock fanout"
detailed_placement
estimate_parasitics -placement

# SKEW BALANCE
# Every register of each clock is brought up to the latest one of its clock,
# from that clock's own port. Delay buffers go in top-down, at the input of
# the highest clock cell whose registers all have at least one buffer delay to
# spare, so a branch that is early as a whole takes its delay once. Arrivals
# are the slow corner's. The delay cell is the smallest buffer that drives a
# clock cell cleanly: with sg13g2_buf_4 the padding took 2.7 mW at the typical
# corner, with sg13g2_buf_2 1.9 mW.
set delay_cell sg13g2_buf_2
set step 0.13
set balance_count 0
proc clock_cell_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}
proc balance_node {inst added} {
  global latest step delay_cell balance_count target inserted
  set name [$inst getName]
  if {![dict exists $latest $name]} return
  set room [expr {$target - [dict get $latest $name] - $added}]
  set count [expr {int(floor($room / $step))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/[[[clock_cell_input $inst] getMTerm] getName]] \
      -buffer_name clock_delay_[incr balance_count]
    incr inserted
  }
  set added [expr {$added + max(0, $count) * $step}]
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} return
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set child [$load getInst]
    if {[[$child getMaster] isBlock] || [string match sg13g2_*df* [[$child getMaster] getName]] || [spare $child "skew balance"]} continue
    balance_node $child $added
  }
}

# Each round's buffers are legalized before the next round measures. In
# release 1.1 the balance measured them where insert_buffer leaves them,
# overlapping and with no wire between the links of a chain, and the spread of
# 0.139 ns that it reached grew to 0.291 ns in the legalization after it.
proc balance_skew {label rounds} {
  global block latest target inserted
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set latest [dict create]
    set targets [dict create clk 0.0 s_axil_aclk 0.0]
    set earliest [dict create clk 1e9 s_axil_aclk 1e9]
    foreach inst [$block getInsts] {
      if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [spare $inst "skew balance"]} continue
      set path [clock_path $inst]
      set port [[lindex [[lindex $path 0] getBTerms] 0] getName]
      if {![dict exists $targets $port]} continue
      set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      dict set targets $port [expr {max([dict get $targets $port], $time)}]
      dict set earliest $port [expr {min([dict get $earliest $port], $time)}]
      foreach net [lrange $path 1 end] {
        set driver [[[$net getFirstOutput] getInst] getName]
        if {![dict exists $latest $driver] || [dict get $latest $driver] < $time} {
          dict set latest $driver $time
        }
      }
    }
    set inserted 0
    dict for {port target} $targets {
      foreach load [[[$block findBTerm $port] getNet] getITerms] {
        if {![$load isOutputSignal] && ![spare [$load getInst] "skew balance"]} {
          balance_node [$load getInst] 0.0
        }
      }
    }
    puts [format "skew balance %s round %d: clk registers %.3f to %.3f ns, s_axil_aclk registers %.3f to %.3f ns, %d buffers" \
      $label $round [dict get $earliest clk] [dict get $targets clk] [dict get $earliest s_axil_aclk] [dict get $targets s_axil_aclk] $inserted]
    if {!$inserted} break
    detailed_placement
  }
  report_spares "skew balance"
}

# GROUP ARRIVALS
# Late arrivals at the slow corner, by clock and by the gate nearest the port.
proc report_groups {label} {
  global block
  estimate_parasitics -placement
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [spare $inst "group arrivals"]} continue
    set path [clock_path $inst]
    set port [[lindex [[lindex $path 0] getBTerms] 0] getName]
    set gate [root_gate $path]
    if {![string match u_gate_* $gate] && $gate ne "ungated"} {
      set gate "leaf gates"
    }
    set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend groups [list $port all] $time
    dict lappend groups [list $port [string map {.u_cell {}} $gate]] $time
  }
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    puts [format "%s arrivals %-12s %-14s %5d registers, %.3f mean %.3f to %.3f ns, spread %.3f" $label {*}$key \
      [llength $times] [mean $times] $minimum $maximum [expr {$maximum - $minimum}]]
  }
  report_spares "group arrivals"
}

balance_skew tree 8
report_groups "after balance"

# REGISTER CLOCK INSERTION
# s_axil_aclk reaches far fewer registers than clk, so its tree is short. A
# chain of buffers at its root brings its mean insertion to within one buffer
# delay of clk's at the slow corner, which keeps hold repair between the
# domains small.
set ::clock_tree_built 1
set root_net [[$block findBTerm s_axil_aclk] getNet]
set root_box [[lindex [[$block findBTerm s_axil_aclk] getBPins] 0] getBBox]
set chain_x [expr {[$root_box xMin] / double($dbu)}]
set chain_y [expr {[$root_box yMax] / double($dbu) + 30.0}]
proc insertion_gap {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival s_axil_aclk slow]}]
}
proc delay_buffers {count first net x y} {
  for {set index $first} {$index < $first + $count} {incr index} {
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x [expr {$y + 4.0 * $index}]] \
      -buffer_name s_axil_aclk_delay_$index
  }
  return [expr {$first + $count}]
}

set gap [insertion_gap]
set inserted [delay_buffers 1 0 [$root_net getName] $chain_x $chain_y]
set buffer_delay [expr {$gap - [insertion_gap]}]
set inserted [delay_buffers [expr {max(0, int(round([insertion_gap] / $buffer_delay)))}] $inserted [$root_net getName] $chain_x $chain_y]
set gap [insertion_gap]
puts [format "s_axil_aclk delay buffers: %d of %.3f ns; clk leads s_axil_aclk by %.3f ns at the slow corner" \
  $inserted $buffer_delay $gap]

# PORT NETS
# The tree builder gives its root nets double spacing, but the clock pins stand
# one track from their neighbours, so the router could not meet it at the pin.
foreach port {clk s_axil_aclk} {
  [[$block findBTerm $port] getNet] setNonDefaultRule NULL
}

# CONSTRAINTS AFTER THE TREE
# Port delays are taken again from the propagated clock arrivals.
source $::env(SDC)
source [file dirname [info script]]/clock_tolerance.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# Hold is repaired to 0.05 ns here and at global routing, as after routing.
# With 0.1 ns, about 390 delay cells went in here for paths that the routed
# wires leave with enough slack, mostly scan shift paths.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement

# CLOCK CELLS FIXED
# Every cell of both clock networks is set FIRM once legal. optimize_mirroring
# takes nets of equal length in the order of their memory addresses, so
# stacked clock buffers whose flip changes no length came out mirrored
# differently from one run to the next. FIRM cells are neither mirrored nor
# moved by the later stages.
proc fix_clock_cells {} {
  global block
  set fixed 0
  set pending [lmap port {clk s_axil_aclk} {[$block findBTerm $port] getNet}]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [spare $inst "clock cells fixed"]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
      lappend pending [$output getNet]
    }
  }
  puts "clock cells fixed: $fixed of [dict size $seen]"
  report_spares "clock cells fixed"
}
fix_clock_cells

# SKEW BALANCE AFTER REPAIR
# The tree is measured again after the last legalization, with its cells
# fixed, and any register that the hold cells' legalization left early is
# padded. Setup and hold are then repaired once more for the registers that
# this delays, and only new cells move in the legalization after that.
report_groups "after repair"
balance_skew repair 4
fix_clock_cells
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
report_groups "end of stage"
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(OUTPUT)
