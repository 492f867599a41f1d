source [file dirname [info script]]/kit.tcl
package require json
set_thread_count 4

read_db $::env(BASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set limit 8

set stream [open $::env(PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

# BASE STATE
# Every base cell keeps its place. The wires of a net are drawn again only
# where its pins changed.
source [file dirname [info script]]/routed_eco.tcl
remove_fillers
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set before [net_pins $block]

# NAMES
# Database names escape the brackets that are part of a name.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  set term [$net getFirstOutput]
  if {$term eq "NULL"} {
    return NULL
  }
  return [$term getInst]
}

set eco_nets [dict create]
proc patch_net {name} {
  global block eco_nets
  if {![dict exists $eco_nets $name]} {
    set net [odb::dbNet_create $block eco_[db_name $name]]
    if {$net eq "NULL"} {
      error "cannot create net eco_$name"
    }
    dict set eco_nets $name $net
  }
  return [dict get $eco_nets $name]
}

set new_flops [dict create]

# A leaf is a base register's output, an input port after its buffer, a new
# register's output or a net inside the patch.
proc resolve {reference} {
  global block new_flops
  set kind [lindex [dict keys $reference] 0]
  set what [dict get $reference $kind]
  switch $kind {
    register {
      set net [[[find_inst $what] findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "register $what drives no net"
      }
      return $net
    }
    new_register {
      return [[[dict get $new_flops $what] findITerm Q] getNet]
    }
    port {
      set net [[$block findBTerm $what] getNet]
      set loads {}
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          lappend loads [$term getInst]
        }
      }
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm X] getNet]
      }
      return $net
    }
    net {
      return [patch_net $what]
    }
    default {
      error "leaf $kind $what is not handled"
    }
  }
}

# NEW REGISTERS
# Every new register is a scan flop, named as in synthesis.
set added {}
set scan_master [$db findMaster $scan_flop]
foreach register [dict get $patch registers] {
  if {![dict get $register new]} continue
  set name [dict get $register name]
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  dict set new_flops $name $inst
  set q [odb::dbNet_create $block [db_name [dict get $register Q]]]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block [db_name [dict get $register Q]]_eco]
  }
  [$inst findITerm Q] connect $q
  lappend added $inst
}

# COPIED CONES
# The gates that synthesis gives the new and changed registers' inputs and
# the new clock gate's enable, with their synthesis names behind a prefix.
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master eco_[db_name [dict get $cell name]]]
  if {$inst eq "NULL"} {
    error "cannot create [dict get $cell name]"
  }
  lappend added $inst
}
foreach cell [dict get $patch cells] {
  set inst [$block findInst eco_[db_name [dict get $cell name]]]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# INPUTS OF CHANGED REGISTERS
# The new cone takes over the net ahead of any buffer or delay cell that sits
# alone in front of the D pin, so hold cells of the base stay in place. The
# old driver is left without a load and is swept below.
set swept_from {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set source [resolve [dict get $register D]]
  if {[dict get $register new]} {
    [[dict get $new_flops $name] findITerm D] connect $source
    continue
  }
  set pin [[find_inst $name] findITerm D]
  while {1} {
    set net [$pin getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [sinks $net] != 1} break
    if {![regexp {^sg13g2_(buf_|dlygate)} [[$driver getMaster] getName]]} break
    set pin [$driver findITerm A]
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect $source
  if {[sinks $old] == 0} {
    lappend swept_from [driver_of $old]
  }
}

# PORTS DRIVEN BY NEW REGISTERS
# The port's buffer leaves its tie for the new register's output.
foreach entry [dict get $patch port_drivers] {
  set net [[$block findBTerm [dict get $entry port]] getNet]
  set buffer [driver_of $net]
  set pin [$buffer findITerm A]
  set tie [driver_of [$pin getNet]]
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
    error "port [dict get $entry port] is not driven from a tie"
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect [[[dict get $new_flops [dict get $entry register]] findITerm Q] getNet]
  if {[sinks $old] == 0} {
    lappend swept_from $tie
  }
}

# SWEEP
# Cells left without a load go, and so do their drivers in turn. Registers,
# clock gates and macros never go.
set removed {}
while {[llength $swept_from]} {
  set inst [lindex $swept_from 0]
  set swept_from [lrange $swept_from 1 end]
  if {$inst eq "NULL" || [lsearch -exact $removed [$inst getName]] >= 0} continue
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^sg13g2_(s?dfrbp|slgcp)} $master]} continue
  set live 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [sinks [$term getNet]] > 0} {
      set live 1
    }
  }
  if {$live} continue
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$term isOutputSignal]} {
      $term disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[sinks $net] == 0} {
      lappend swept_from [driver_of $net]
    }
  }
}
puts "base cells removed: [llength $removed]"

# FIRST PLACES
# Each new cell starts at the mean place of the base cells that it connects
# to, then of all its neighbours, and the legalizer finds it a free site.
proc neighbours {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getSigType] eq "RESET"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set places [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $base_status [$other getName]]} {
        lassign [centre $other] ox oy
      } elseif {[dict exists $places $other]} {
        lassign [dict get $places $other] ox oy
      } else {
        continue
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    if {$count} {
      dict set places $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $places $inst]} {
    error "[$inst getName] has no placed neighbour"
  }
}

# NEAREST NET WITH ROOM
# Clock clusters, reset tree leaves and scan enable buffers take a new sink
# where one of theirs has fewer than 8 and lies nearest.
proc nearest_with_room {nets place} {
  global limit
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {[sinks $net] >= $limit} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set gap [distance [centre $driver] $place]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "no net with room among [llength $nets]"
  }
  return $best
}

# Only the leaves of a buffer tree take new sinks, so that no trunk of the
# base is drawn again.
proc tree_nets {root} {
  set nets [list $root]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set buffered 0
    foreach term [[lindex $nets $index] getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend leaves [lindex $nets $index]
    }
  }
  return $leaves
}

proc clock_nets {siblings} {
  set nets {}
  foreach name $siblings {
    set net [[[find_inst $name] findITerm CLK] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# A leaf gate's clock comes from the level of the tree that feeds the
# base's own leaf gates of the same root, found through the sibling
# registers' cluster buffers. Hung on a cluster of registers instead, the
# copied gate and its cluster buffers put the count's registers 0.41 ns after
# the latest base register at the slow corner (4.153 against 3.745 ns), and
# the clk register skew rose from 0.406 to 0.812 ns.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc gate_clock_nets {siblings} {
  global block
  set root [clock_source [lindex [clock_nets $siblings] 0]]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match u_gate_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_source $net] ne $root || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    error "no leaf gate of the base shares the clock root of [lindex $siblings 0]"
  }
  return $nets
}

set scan_enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]

# A register without a reset shares a tie of the base, as the base's own do.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    lappend tie_nets [[$inst findITerm L_HI] getNet]
  }
}

# NEW CLOCK GATES
# A gate copied from synthesis drives clusters of at most 8 registers through
# buffers of its own, as the clock tree's leaf gates do.
set gate_master [$db findMaster $clock_gate]
set buffer_master [$db findMaster sg13g2_buf_4]
set gate_index 0
set cluster_index 0
set gate_outputs [dict create]
foreach gate [dict get $patch gates] {
  set inst [odb::dbInst_create $block $gate_master eco_clock_gate_[incr gate_index]]
  lappend added $inst
  set members [lmap name [dict get $gate registers] {dict get $new_flops $name}]
  set x 0
  set y 0
  foreach member $members {
    lassign [dict get $places $member] mx my
    set x [expr {$x + $mx}]
    set y [expr {$y + $my}]
  }
  set place [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  dict set places $inst $place
  [$inst findITerm CLK] connect [nearest_with_room [gate_clock_nets [dict get $gate clock siblings]] $place]
  [$inst findITerm GATE] connect [resolve [dict get $gate GATE]]
  [$inst findITerm SCE] connect [nearest_with_room $scan_enable_nets $place]
  set gated [odb::dbNet_create $block eco_clock_gate_${gate_index}_net]
  $gated setSigType CLOCK
  [$inst findITerm GCLK] connect $gated

  # Clusters in order of place along x, at most 8 each
  set ordered [lsort -command {apply {{a b} {
    global places
    expr {[lindex [dict get $places $a] 0] - [lindex [dict get $places $b] 0]}
  }}} $members]
  set count [expr {([llength $ordered] + $limit - 1) / $limit}]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set group [lrange $ordered [expr {$cluster * [llength $ordered] / $count}] [expr {($cluster + 1) * [llength $ordered] / $count - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master eco_clock_buffer_[incr cluster_index]]
    lappend added $buffer
    set net [odb::dbNet_create $block eco_clock_buffer_${cluster_index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach member $group {
      [$member findITerm CLK] connect $net
      lassign [dict get $places $member] mx my
      set x [expr {$x + $mx}]
      set y [expr {$y + $my}]
    }
    dict set places $buffer [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  puts "clock gate [$inst getName]: [llength $members] registers in $count clusters"
}

# CLOCKS, RESETS AND SCAN ENABLE OF NEW REGISTERS
foreach register [dict get $patch registers] {
  if {![dict get $register new]} continue
  set inst [dict get $new_flops [dict get $register name]]
  set place [dict get $places $inst]
  set clock [dict get $register clock]
  if {[dict exists $clock siblings]} {
    [$inst findITerm CLK] connect [nearest_with_room [clock_nets [dict get $clock siblings]] $place]
  }
  set reset [dict get $register reset]
  if {[dict exists $reset constant]} {
    [$inst findITerm RESET_B] connect [nearest_with_room $tie_nets $place]
  } else {
    set root [$block findNet [db_name [dict get $reset net]]]
    if {$root eq "NULL"} {
      error "no reset net [dict get $reset net] in the base"
    }
    [$inst findITerm RESET_B] connect [nearest_with_room [tree_nets $root] $place]
  }
  [$inst findITerm SCE] connect [nearest_with_room $scan_enable_nets $place]
}

# SCAN CHAINS
# New registers join the chain of their clock that passes nearest, in one
# run for the registers of one clock gate and alone otherwise.
set stream [open $::env(ORDER)]
set chains {}
while {[gets $stream line] >= 0} {
  lassign $line index clock
  set members {}
  foreach name [lrange $line 2 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chain $index: no flop $name"
    }
    lappend members $inst
  }
  lappend chains [list $index $clock $members]
}
close $stream

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

set runs {}
foreach gate [dict get $patch gates] {
  lappend runs [lmap name [dict get $gate registers] {dict get $new_flops $name}]
}
foreach register [dict get $patch registers] {
  if {![dict get $register new] || ![dict exists $register clock siblings]} continue
  lappend runs [list [dict get $new_flops [dict get $register name]]]
}
foreach run $runs {
  set port [clock_port [lindex $run 0]]
  set x 0
  set y 0
  foreach member $run {
    lassign [dict get $places $member] mx my
    set x [expr {$x + $mx}]
    set y [expr {$y + $my}]
  }
  set place [list [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]]
  set best {}
  set best_distance 0
  foreach chain $chains {
    lassign $chain index clock members
    if {$clock ne $port} continue
    for {set position 1} {$position < [llength $members]} {incr position} {
      lassign [centre [lindex $members [expr {$position - 1}]]] ax ay
      lassign [centre [lindex $members $position]] bx by
      set gap [distance [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]] $place]
      if {$best eq "" || $gap < $best_distance} {
        set best [list $index $position]
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "no chain of clock $port for [[lindex $run 0] getName]"
  }
  lassign $best index position
  set chain_index [lsearch -index 0 $chains $index]
  set members [lindex $chains $chain_index 2]
  set next [lindex $members $position]
  set scan_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  foreach member $run {
    [$member findITerm SCD] connect $scan_in
    set scan_in [[$member findITerm Q] getNet]
  }
  [$next findITerm SCD] connect $scan_in
  lset chains $chain_index 2 [concat [lrange $members 0 [expr {$position - 1}]] $run [lrange $members $position end]]
  puts "chain $index: [llength $run] registers ahead of [$next getName]"
}

set stream [open $::env(ECO_ORDER) w]
set table [open $::env(ECO_CHAINS) w]
puts $table [format "%-6s %-14s %5s  %-24s %s" chain clock flops first last]
foreach chain $chains {
  lassign $chain index clock members
  set names [lmap inst $members {$inst getName}]
  puts $stream [list $index $clock $names]
  puts $table [format "%-6s %-14s %5d  %-24s %s" $index $clock [llength $names] [lindex $names 0] [lindex $names end]]
}
close $stream
close $table

# PLACEMENT
# The soft blockages over the bank rows keep the placer out of the channels
# between the SRAMs, but the legalizer ignores them. The first ECO placement
# put 92 new cells in the channel between banks 0 and 1, and their nets were
# routed over bank 1, where only Metal5 is free, with shorts to its straps
# that the router could not mend. A new cell whose first place falls in such
# a blockage starts 40 um beyond its nearer edge instead. With 10 um, 160 new
# cells sat in the band above bank 1 where its pins leave, and the routing of
# the repairs there ran at 8 minutes an iteration.
set margin [expr {40 * $dbu}]
foreach inst $added {
  lassign [dict get $places $inst] x y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set core [$block getCoreArea]
    set choices {}
    if {[$box yMin] > [$core yMin]} {
      lappend choices [expr {[$box yMin] - $margin}]
    }
    if {[$box yMax] < [$core yMax]} {
      lappend choices [expr {[$box yMax] + $margin}]
    }
    set nearest [lindex $choices 0]
    foreach choice $choices {
      if {abs($choice - $y) < abs($nearest - $y)} {
        set nearest $choice
      }
    }
    set y $nearest
  }
  dict set places $inst [list $x $y]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
dict for {name status} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
global_connect
check_placement -verbose
set moved 0
foreach inst $added {
  lassign [dict get $places $inst] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts [format "new cells: %d, base cells removed: %d, largest legalizing move %.1f um" [llength $added] [llength $removed] [expr {double($moved) / $dbu}]]
set stream [open $reports/eco_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

# ELECTRICAL REPAIR
# The copied cones come from synthesis unbuffered, and some base nets took
# new loads past the fanout limit. They are repaired here on placement
# estimates, so that the routing stage draws the buffers with the rest. The
# nets that the ECO did not touch are held, and a base cell that the repair
# resizes takes its master back.
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/clock_tolerance.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
set held {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} continue
  set net [$block findNet $name]
  $net setDoNotTouch 1
  lappend held $net
}
estimate_parasitics -placement
set masters [cell_masters $block]
repair_design

# Hold of the new paths is repaired here too, on the routed clock tree and
# placement estimates, to 0.1 ns against the flow's 0.06 ns after routing.
# Repaired only after routing, the delay cells of the first trials landed in
# the band above bank 1 and their routing took 8 minutes an iteration.
#
# Placement estimates put clk's tree later than its routed wires do: at the
# fast corner u_sequencer.saturated[5]_reg/CLK was 1.488 ns estimated and
# 1.320 ns routed on the second ECO layout, while s_axil_aclk's registers
# moved little. Hold from clk to s_axil_aclk therefore read 0.08 to 0.11 ns
# better on estimates than after routing (s_axil_rdata[5]_reg/D 0.106 against
# -0.003 ns, [0] 0.224 against 0.142, [16] 0.314 against 0.218), and the
# repair after routing had to add 10 delay cells, whose reroute did not end.
# For this repair only, those paths carry 0.15 ns more uncertainty than the
# flow's tolerance between the clocks. Sign-off and the later rounds time
# the SDC and the tolerance as they are.
set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks s_axil_aclk] [expr {0.188 + 0.15}]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.1 -skip_buffer_removal
set restored 0
dict for {name status} $base_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $masters $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr restored
  }
}
puts "base cells resized by the repair and restored: $restored"
legalize_repair $block $masters
foreach net $held {
  $net setDoNotTouch 0
}

# Nets whose pins changed, for the routing stage to draw again
set stream [open $::env(CHANGED) w]
dict for {name terms} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  puts $stream $name
}
close $stream
write_db $::env(OUTPUT)

