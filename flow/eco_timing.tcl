source [file dirname [info script]]/kit.tcl
package require json
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)
set corner $::env(CORNER)

# ONE CORNER
# Each round times one corner in a session of its own, as sign-off does, so
# that the port delays count from the same reference register.
set corner_libs [dict create \
  slow [list $cell_lib $macro_libs] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [string map {slow_1p08V_125C fast_1p32V_m55C} $macro_libs]]]
lassign [dict get $corner_libs $corner] corner_cell_lib corner_macro_libs
read_liberty $corner_cell_lib
foreach lib $corner_macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/clock_tolerance.tcl
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
unset_case_analysis [get_ports {scan_en scan_mode}]

# PARASITICS AS SIGN-OFF READS THEM
# Sign-off scales every capacitance of its extraction by 1.12 at the slow
# corner and 0.88 at the fast one, through the SPEF's C_UNIT. The extraction
# here is scaled the same way, so that the repairs see sign-off's slacks.
set scale [dict get {slow 1.12 fast 0.88} $corner]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF).nominal
set stream [open $::env(SPEF).nominal]
set text [read $stream]
close $stream
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
  error "no *C_UNIT 1 PF line in the extraction"
}
set stream [open $::env(SPEF) w]
puts -nonewline $stream $text
close $stream
read_spef $::env(SPEF)
file delete $::env(SPEF).nominal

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
# Setup is repaired to 1.0 ns at the slow corner, under the base's worst
# path (1.131 ns in sign-off), so that only the ECO's own paths are touched.
# Hold is repaired to 0.06 ns at the fast corner, under the base's worst
# (0.063 ns), with the tolerance between the clocks added.
source [file dirname [info script]]/routed_eco.tcl
set before [net_pins $block]
set masters [cell_masters $block]
if {$corner eq "slow"} {
  set short [llength [find_timing_paths -path_delay max -slack_max 1.0 -group_path_count 1000 -endpoint_path_count 1]]
  puts "endpoints under 1.0 ns of setup at the slow corner: $short"
} else {
  set short [llength [find_timing_paths -path_delay min -slack_max 0.06 -group_path_count 1000 -endpoint_path_count 1]]
  puts "endpoints under 0.06 ns of hold at the fast corner: $short"
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
if {$corner eq "slow"} {
  repair_design
  if {$short} {
    repair_timing -setup -setup_margin 1.0 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }
} elseif {$short} {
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
set touched 0
dict for {name terms} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    incr touched
  }
}
if {$touched} {
  legalize_repair $block $masters
  reroute_repair $block $before $reports eco_$corner
}
report_design_area
write_db $::env(OUTPUT)
