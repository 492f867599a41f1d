source [file dirname [info script]]/kit.tcl
set_thread_count 4

# One mode and one corner a session, as sign-off times them, on the final
# extraction scaled as sign-off scales it.
set corner $::env(CORNER)
set corner_libs [dict create \
  slow [list $cell_lib $macro_libs 1.12] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [string map {slow_1p08V_125C fast_1p32V_m55C} $macro_libs] 0.88]]
lassign [dict get $corner_libs $corner] corner_cell_lib corner_macro_libs scale
read_db $::env(INPUT)
read_liberty $corner_cell_lib
foreach lib $corner_macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1

# The extraction is read ahead of the SDC, since the SDC's port delays refer
# to the register nearest the clock's mean arrival, which the SDC finds when
# it is read. Read after it, the flow took another reference register than
# sign-off and read 0.0956 ns of hold at u_fir.hold_valid_reg/D, a path from
# m_axis_pixel_tready, where sign-off read 0.0624 ns.
set stream [open $::env(SPEF)]
set text [read $stream]
close $stream
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
  error "no *C_UNIT 1 PF line in $::env(SPEF)"
}
set scaled $::env(WORK)/final_$corner.spef
set stream [open $scaled w]
puts -nonewline $stream $text
close $stream
read_spef $scaled
read_sdc $::env(SDC)

# WORST PATHS
# The worst endpoints of each kind, and the endpoints that sign-off named.
foreach {kind delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    puts [format "worst %s %s %.4f" $kind $pin [get_property $path slack]]
  }
}
foreach {kind pin} $::env(PINS) {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths -path_delay $delay -to [get_pins $pin]] 0]
  if {$path eq ""} {
    error "no $kind path to $pin"
  }
  puts [format "named %s %s %.4f" $kind $pin [get_property $path slack]]
}
