source [file dirname [info script]]/kit.tcl
set_thread_count 4

# CORNER
# Each corner is written in a session of its own, since with several loaded the
# fast view gets the slow corner's delays and hides hold misses at the next level.
set corner $::env(CORNER)
set corner_libs [dict create \
  slow [list $cell_lib $macro_libs] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [string map {slow_1p08V_125C fast_1p32V_m55C} $macro_libs]] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib [string map {slow_1p08V_125C typ_1p20V_25C} $macro_libs]]]
lassign [dict get $corner_libs $corner] corner_cell_lib corner_macro_libs
set missing [lmap lib [list $corner_cell_lib {*}$corner_macro_libs] {expr {[file exists $lib] ? [continue] : $lib}}]
if {$corner eq "typ" && [llength $missing]} {
  puts "typ: no view written, the kit has no [join [lmap lib $missing {file tail $lib}] {, }]"
  exit 0
}

read_db $::env(INPUT)
read_liberty $corner_cell_lib
foreach lib $corner_macro_libs {
  read_liberty $lib
}

# CONSTRAINTS WITHOUT PORT DRIVERS
set ::clock_tree_built 1
set sdc [open $::env(SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
uplevel #0 $constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING MODEL
set liberty $::env(LIBERTY)
set design [[ord::get_db_block] getName]
set library ${design}_$corner
file delete $liberty
write_timing_model -library_name $library -cell_name $design $liberty

# READ BACK
if {![file exists $liberty] || [file size $liberty] == 0} {
  error "$liberty is missing or empty"
}
set commands [string map [list LIBERTY $liberty DESIGN $design] {
  read_liberty LIBERTY
  foreach pin [get_lib_pins DESIGN/*] {
    puts "pin [get_name $pin]"
  }
  foreach arcs [[sta::find_liberty_cell DESIGN] timing_arc_sets] {
    if {[$arcs from] ne "NULL"} {
      puts "arc [[$arcs from] name] [$arcs role]"
    }
  }
}]
set listing [exec sta -no_init -no_splash << $commands 2>@1]
set pins {}
set arcs {}
foreach line [split $listing \n] {
  if {[regexp {^pin (\S+)$} $line -> name]} {
    dict set pins $name 1
  } elseif {[regexp {^arc (\S+) (.+)$} $line -> clock role]} {
    dict set arcs $clock $role 1
  }
}
if {![dict size $pins]} {
  puts $listing
  error "OpenSTA read no cell $design from $liberty"
}
set faults {}

foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && ![dict exists $pins [$port getName]]} {
    lappend faults "[$port getName] has no pin"
  }
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach clock $clock_ports {
  foreach role {setup hold "Reg Clk to Q"} {
    if {![dict exists $arcs $clock $role]} {
      lappend faults "$clock has no $role arc"
    }
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in $liberty"
}
puts "PASS: $liberty has a pin for every port and setup, hold and output arcs on [join $clock_ports {, }]"
