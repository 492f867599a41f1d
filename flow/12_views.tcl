source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corner_spef.tcl

# CORNER
# Each corner is written in a session of its own, since with several loaded the
# fast view gets the slow corner's delays and hides hold misses at the next level.
set corner $::env(CORNER)
set corner_libs [dict create \
  slow [list 1.08 $cell_lib $macro_libs] \
  typ [list 1.20 $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib [string map {slow_1p08V_125C typ_1p20V_25C} $macro_libs]] \
  fast [list 1.32 $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [string map {slow_1p08V_125C fast_1p32V_m55C} $macro_libs]]]
lassign [dict get $corner_libs $corner] voltage corner_cell_lib corner_macro_libs
foreach lib [list $corner_cell_lib {*}$corner_macro_libs] {
  if {![file exists $lib]} {
    error "the kit has no $lib"
  }
}

read_db $::env(INPUT)
read_liberty $corner_cell_lib
foreach lib $corner_macro_libs {
  read_liberty $lib
}

# CONSTRAINTS WITHOUT PORT DRIVERS
# The extraction comes first, as in sign-off's session, since the SDC picks
# the register nearest each clock's mean arrival when it is read.
read_corner_spef $::env(SPEF) $corner $::env(WORK)
set ::clock_tree_built 1
set sdc [open $::env(SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
uplevel #0 $constraints
set_propagated_clock [all_clocks]

# TIMING MODEL
set mode $::env(MODE)
set raw $::env(RAW)
set block [ord::get_db_block]
set design [$block getName]
file delete $raw $::env(LIBERTY)
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $raw

# SUPPLY PINS AND OUTLINE
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
puts [exec python3 [file dirname [info script]]/13_handoff_liberty.py --raw $raw --output $::env(LIBERTY) \
  --voltage $voltage --area $area --layout $::env(LAYOUT) --mode $mode --corner $corner]
