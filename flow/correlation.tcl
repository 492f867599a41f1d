source [file dirname [info script]]/kit.tcl
set_thread_count 4

# The repair stages' session: one corner, the scaled extraction, then the SDC.
# Their clock tolerance and free scan controls are left out, since sign-off
# times the SDC alone.
read_db $::env(INPUT)
set timing_corner $::env(CORNER)
set timing_spef $::env(SPEF)
set timing_sdc $::env(SDC)
set timing_work $::env(WORK)
set timing_repair 0
source [file dirname [info script]]/corner_timing.tcl
set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]

# NAMED PATHS
# Brackets in an instance name are escaped, those of a bus pin are not.
proc named_object {kind name} {
  switch $kind {
    port {
      return [get_ports $name]
    }
    cell {
      return [get_cells [string map {[ \\[ ] \\]} $name]]
    }
    pin {
      set instance [string range $name 0 [expr {[string last / $name] - 1}]]
      set terminal [string range $name [expr {[string last / $name] + 1}] end]
      return [get_pins [string map {[ \\[ ] \\]} $instance]/$terminal]
    }
  }
}

set stream [open $::env(PATHS)]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] start_kind start end_kind end
  set path [lindex [find_timing_paths -path_delay $delay -from [named_object $start_kind $start] \
    -to [named_object $end_kind $end]] 0]
  if {$path eq ""} {
    error "no $::env(CHECK) path from $start to $end"
  }
  puts [format "named\t%s\t%s\t%.4f" $start $end [get_property $path slack]]
}
close $stream

# WORST PATHS
foreach path [find_timing_paths -path_delay $delay -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "worst\t%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
