source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/13_port_slacks.tcl
source [file dirname [info script]]/corner_spef.tcl

set corner $::env(CORNER)
set corner_libs [dict create \
  slow [list $cell_lib $macro_libs] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib [string map {slow_1p08V_125C typ_1p20V_25C} $macro_libs]] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [string map {slow_1p08V_125C fast_1p32V_m55C} $macro_libs]]]
lassign [dict get $corner_libs $corner] corner_cell_lib corner_macro_libs
set sdc $::env(SDC)
set faults {}

# READ BACK
# Only the kit's Liberty and the hand-off netlist, parasitics and constraints.
# Every message while they are read is a fault, since OpenSTA goes on without
# a constraint whose object it does not find.
sta::redirect_string_begin
set status [catch {
  read_liberty $corner_cell_lib
  foreach lib $corner_macro_libs {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_sdc $sdc
  read_corner_spef $::env(SPEF) $corner $::env(WORK)
} message]
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults $line
  }
}
if {$status} {
  puts $messages
  error "$sdc could not be read: $message"
}

# CHECK SETUP
# An asynchronous reset is bounded by set_max_delay instead of an input delay,
# and so is the synchronizer flop that samples it.
proc bounded {from_or_to object} {
  foreach path [find_timing_paths $from_or_to $object -path_delay max] {
    if {[$path is_path_delay]} {
      return 1
    }
  }
  return 0
}

# Spare flops have their clock pins tied, so they are unclocked by design.
set spare_pins 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach name [lrange $error 1 end] {
    if {[string match spare_* $name]} {
      incr spare_pins
      continue
    }
    lappend objects $name
  }
  if {[string match "*missing set_input_delay*" [lindex $error 0]]} {
    set objects [lmap port $objects {expr {[bounded -from [get_ports $port]] ? [continue] : $port}}]
  }
  if {[string match "*unconstrained endpoint*" [lindex $error 0]]} {
    set objects [lmap name $objects {expr {[bounded -to [sta::find_pin $name]] ? [continue] : $name}}]
  }
  if {![llength $objects]} continue
  set problem [string trimright [regsub {^Warning: } [lindex $error 0] {}] .]
  set more [expr {[llength $objects] > 10 ? " and [expr {[llength $objects] - 10}] more" : ""}]
  lappend faults "$problem: [join [lrange $objects 0 9] {, }]$more"
}
puts "check_timing: spare cell pins skipped: $spare_pins"

# PORT SLACKS
set reference [open $::env(REFERENCE)]
set final {}
foreach line [split [string trim [read $reference]] \n] {
  dict set final [lrange $line 0 2] [lindex $line 3]
}
close $reference

puts [format "%-16s %-3s %-5s %10s %10s" group way check final handoff]
foreach line [port_slacks] {
  set key [lrange $line 0 2]
  set slack [lindex $line 3]
  set expected missing
  if {[dict exists $final $key]} {
    set expected [dict get $final $key]
  }
  puts [format "%-16s %-3s %-5s %10s %10s" {*}$key $expected $slack]
  if {$slack eq $expected} continue
  if {![string is double -strict $slack] || ![string is double -strict $expected] || abs($slack - $expected) > 0.001} {
    lappend faults "$key: worst slack $slack ns, final timing $expected ns"
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults in $sdc"
}
puts "PASS: $sdc reads cleanly on the hand-off netlist and parasitics, leaves nothing unconstrained, and gives the final timing's port slacks at the $corner corner"
