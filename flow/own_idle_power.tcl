source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corner_spef.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach name {INPUT SDC VCD SCOPE REPORT CORNER} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach path [list $::env(INPUT) $::env(SDC) $::env(VCD)] {
  if {![file exists $path]} {
    error "missing file $path"
  }
}

# CORNER VIEWS
# One corner a session. The kit has no fast SRAM view at -40 C, so the fast
# corner pairs the cells at -40 C with the SRAMs at -55 C.
set corner_views [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_views $::env(CORNER)]} {
  error "unknown corner $::env(CORNER)"
}
lassign [dict get $corner_views $::env(CORNER)] cell_view sram_view

read_db $::env(INPUT)
set corner_cell_lib $platform/lib/sg13g2_stdcell_$cell_view.lib
if {![file exists $corner_cell_lib]} {
  error "missing cell view $corner_cell_lib"
}
read_liberty $corner_cell_lib
puts "cell view $corner_cell_lib"

# A missing SRAM view leaves its macros without power, and the report says so.
foreach lib $macro_libs {
  set corner_macro_lib [string map [list $sram_corner $sram_view] $lib]
  if {[file exists $corner_macro_lib]} {
    read_liberty $corner_macro_lib
    puts "SRAM view $corner_macro_lib"
  } else {
    puts "SRAM view missing $corner_macro_lib"
  }
}

# PARASITICS
# The final layout's SPEF goes with propagated clocks. Without one the wires
# are estimated from placement and the clocks stay ideal.
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$extracted} {
  read_corner_spef $::env(SPEF) $::env(CORNER) $::env(WORK)
  puts "parasitics read from $::env(SPEF), propagated clocks"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement, ideal clocks"
}

# ACTIVITY
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation

# POWER
report_power -digits 6
report_power -digits 6 -format json > $::env(REPORT)
