source [file dirname [info script]]/kit.tcl
package require json
set_thread_count 4

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# CORNERS
# Both corners are repaired in one round, so that the layout is routed once
# more and not twice. The new paths are inside the block, so the choice of the
# port delays' reference register, which differs between a session of one
# corner and one of two, does not reach them.
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C} $lib]
}
set ::clock_tree_built 1

# PARASITICS AS SIGN-OFF READS THEM
# Sign-off scales every capacitance of its extraction by 1.12 at the slow
# corner and 0.88 at the fast one, through the SPEF's C_UNIT. The extraction
# of the routing stage is scaled the same way, so that the repairs see
# sign-off's slacks.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set stream [open $::env(SPEF)]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no *C_UNIT 1 PF line in $::env(SPEF)"
  }
  set scaled [file rootname $::env(OUTPUT)]_$corner.spef
  set stream [open $scaled w]
  puts -nonewline $stream $text
  close $stream
  read_spef -corner $corner $scaled
}

# The SDC comes after the extraction, since its port delays refer to the
# register nearest each clock's mean arrival, which it finds when it is read.
# Read ahead of the extraction, the correlation run took another reference
# register than sign-off (flow/eco_correlation.tcl).
read_sdc $::env(SDC)
source [file dirname [info script]]/clock_tolerance.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# BASE CELLS UNTOUCHED
# The repairs may buffer a base net and resize the ECO's own cells. A base
# cell that they resize takes its master back before legalization, so that
# no base cell changes its footprint and none moves. A dont_touch on the base
# cells stopped repair_design, which then could not buffer a new net in front
# of a base pin (RSZ-3006).
set stream [open $::env(PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
set new_registers [dict create]
foreach register [dict get $patch registers] {
  if {[dict get $register new]} {
    dict set new_registers [string map {[ \\[ ] \\]} [dict get $register name]] 1
  }
}
set base_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [dict exists $new_registers $name]} continue
  dict set base_masters $name [$inst getMaster]
}

# REPAIR
# Setup is repaired to 1.0 ns, under the base's worst path (1.131 ns in
# sign-off), in functional use with the SDC's scan enable held low, so that
# only the ECO's own paths are touched. Hold is then repaired to 0.06 ns,
# under the base's worst (0.063 ns at the fast corner), on the scan paths as
# well, which the new registers joined, with the tolerance between the clocks
# added.
source [file dirname [info script]]/routed_eco.tcl
set before [net_pins $block]
set masters [cell_masters $block]

# Nets that the ECO left as they were in the base are held, as in the
# placement stage: they are signed off with the base. On the second ECO
# layout repair_design buffered the base net net10860, whose nine antenna
# diodes count as loads (13 against the fanout limit of 8), and so touched
# base wiring that sign-off had passed.
set stream [open $::env(ECO_CHANGED)]
set eco_nets [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set eco_nets $name 1
}
close $stream
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}

repair_design
set short [llength [find_timing_paths -path_delay max -slack_max 1.0 -group_path_count 1000 -endpoint_path_count 1]]
puts "endpoints under 1.0 ns of setup: $short"
if {$short} {
  repair_timing -setup -setup_margin 1.0 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}
unset_case_analysis [get_ports {scan_en scan_mode}]
set short [llength [find_timing_paths -path_delay min -slack_max 0.06 -group_path_count 1000 -endpoint_path_count 1]]
puts "endpoints under 0.06 ns of hold: $short"
if {$short} {
  repair_timing -hold -hold_margin 0.06 -skip_buffer_removal
}

set restored 0
dict for {name master} $base_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the repair removed the base cell $name"
  }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}
puts "base cells resized by the repair and restored: $restored"
foreach net $held {
  $net setDoNotTouch 0
}

# ROUTING HANDED ON
# The repaired nets are routed in a session of their own by the routing
# script. Routed here, with the timing engine listening to every wire, the
# router ran on little more than one thread and took 8 minutes an iteration,
# against one minute in the routing stage.
legalize_repair $block $masters
set stream [open $::env(CHANGED) w]
set touched 0
dict for {name terms} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  puts $stream $name
  incr touched
}
close $stream
puts "nets to reroute after repair: $touched"
report_design_area
write_db $::env(OUTPUT)
