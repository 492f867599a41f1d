source [file dirname [info script]]/kit.tcl
set_thread_count 4

# One corner a session, as sign-off times them.
read_db $::env(INPUT)
set corner $::env(CORNER)
set output $::env(OUTPUT)

# CHANGE
# The change table's cells and the nets routed again, with the nets that the
# router moved. A path through any of their pins passes through the change.
set cells {}
if {[info exists ::env(CHANGE)]} {
  set stream [open $::env(CHANGE)]
  foreach line [split [read $stream] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || [lindex $fields 0] eq "element" || [llength $fields] < 3} continue
    lappend cells [lindex $fields 2]
  }
  close $stream
}
set nets {}
if {[info exists ::env(REROUTED)]} {
  set stream [open $::env(REROUTED)]
  foreach line [split [read $stream] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || ![llength $fields]} continue
    lappend nets [lindex $fields 0]
  }
  close $stream
}

if {$corner eq "typ"} {
  read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach lib $macro_libs {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
  }
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  set timing_corner $corner
  set timing_spef $::env(SPEF)
  set timing_sdc $::env(SDC)
  set timing_work $::env(WORK)
  set timing_repair 0
  source [file dirname [info script]]/corner_timing.tcl
}

set block [ord::get_db_block]
set pins {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL: no cell $name"
    exit 1
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins [get_pins -quiet "$name/[[$term getMTerm] getName]"]
    }
  }
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL: no net $name"
    exit 1
  }
  foreach term [$net getITerms] {
    lappend pins [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
}
set pins [lsearch -all -inline -not [concat {*}$pins] {}]

set failures {}

# CLOCKED BY THE CHANGE
# Registers whose clock passes a rerouted net, found through the tree's
# buffers and clock gates. A path that they launch or capture passes through the change too.
set clocked {}
set pending [lmap name $nets {$block findNet $name}]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
      set driven [[$inst findITerm X] getNet]
      if {$driven ne "NULL"} {
        lappend pending $driven
      }
    } elseif {$pin eq "CLK" && [string match sg13g2_*lgcp* $master]} {
      set driven [[$inst findITerm GCLK] getNet]
      if {$driven ne "NULL"} {
        lappend pending $driven
      }
    } elseif {$pin eq "CLK" && [string match sg13g2_*df* $master]} {
      lappend clocked [$inst getName]
    }
  }
}
puts "registers clocked through a rerouted net: [llength $clocked]"

# ENDPOINT SLACKS
# Every endpoint's worst slack, for the comparison with the base, and the
# endpoints of paths through the change, which the comparison leaves out.
set delay [expr {$corner eq "fast" ? "min" : "max"}]
if {$corner ne "typ"} {
  report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 > $output.endpoints
  if {[llength $pins]} {
    report_checks -path_delay $delay -through $pins -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 \
      > $output.through
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
    set worst none
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "worst $delay slack through the change at the $corner corner: $worst ns"
    set bound [expr {$corner eq "fast" ? $::env(HOLD_MIN) : $::env(SETUP_MIN)}]
    if {$worst eq "none" || $worst < $bound} {
      lappend failures "the worst $delay slack through the change, $worst ns, is under $bound ns"
    }
    report_checks -path_delay $delay -through $pins -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output.path
  }
  if {[llength $clocked]} {
    set registers [lmap name $clocked {get_cells $name}]
    report_checks -path_delay $delay -from $registers -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 \
      >> $output.through
    report_checks -path_delay $delay -to [get_pins -of_objects $registers -filter "direction == input"] -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 4 >> $output.through
  }
}

# FLAG CLOCKS
# The clock pins of the change's flops, with their slew and arrival.
foreach name $cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![string match spare_* $name]} continue
  set pin [get_pins "$name/CLK"]
  set slew [get_property $pin slew_max_rise]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "flag clock %s/CLK: slew %.3f ns, arrival %.3f ns at the %s corner" $name $slew $arrival $corner]
  if {$corner eq "typ" && $slew > 0.15} {
    lappend failures [format "%s/CLK slew %.3f ns is over 0.15 ns" $name $slew]
  }
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: $corner corner"
