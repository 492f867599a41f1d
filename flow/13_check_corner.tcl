source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/13_port_slacks.tcl
set_thread_count 4

# THE REPAIR STAGES' SESSION
# One corner, the extraction scaled as sign-off's, then the SDC, as the
# correlation with sign-off times it.
read_db $::env(INPUT)
set timing_corner $::env(CORNER)
set timing_spef $::env(SPEF)
set timing_sdc $::env(SDC)
set timing_work $::env(WORK)
set timing_repair 0
source [file dirname [info script]]/corner_timing.tcl

# PORT SLACKS OF THE VIEWS' SESSION
set stream [open $::env(REFERENCE)]
set views {}
foreach line [split [string trim [read $stream]] \n] {
  dict set views [lrange $line 0 2] [lindex $line 3]
}
close $stream

set faults {}
puts [format "%-16s %-3s %-5s %10s %10s" group way check corner views]
foreach line [port_slacks] {
  set key [lrange $line 0 2]
  set slack [lindex $line 3]
  set view missing
  if {[dict exists $views $key]} {
    set view [dict get $views $key]
  }
  puts [format "%-16s %-3s %-5s %10s %10s" {*}$key $slack $view]
  if {$slack eq $view} continue
  if {![string is double -strict $slack] || ![string is double -strict $view] || abs($slack - $view) > 0.001} {
    lappend faults "$key: worst slack $view ns in the views' session, $slack ns at sign-off's $timing_corner corner"
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] port groups of $::env(REFERENCE) differ from the $timing_corner corner's session"
}
puts "PASS: the views' port slacks equal those of sign-off's $timing_corner corner"
