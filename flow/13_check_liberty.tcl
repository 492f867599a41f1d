read_db $::env(INPUT)
set block [ord::get_db_block]
set design [$block getName]
set liberty $::env(LIBERTY)
set voltage $::env(VOLTAGE)
if {![file exists $liberty] || [file size $liberty] == 0} {
  error "$liberty is missing or empty"
}
set faults {}

# READ BACK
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
  } elseif {[regexp {^(Warning|Error)} $line]} {
    lappend faults "OpenSTA: $line"
  }
}
if {![dict size $pins]} {
  puts $listing
  error "OpenSTA read no cell $design from $liberty"
}

foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && ![dict exists $pins [$port getName]]} {
    lappend faults "[$port getName] has no pin"
  }
}

# CLOCK ARCS
set sdc [open $::env(SDC)]
set clock_ports [regexp -all -inline {create_clock [^\n]*\[get_ports \{?([^\]\}]+)\}?\]} [read $sdc]]
close $sdc
set clock_ports [lmap {match port} $clock_ports {string trim $port}]
foreach clock $clock_ports {
  foreach role {setup hold "Reg Clk to Q"} {
    if {![dict exists $arcs $clock $role]} {
      lappend faults "$clock has no $role arc"
    }
  }
}

# SUPPLY PINS
# Every pin group, inside a bus or not, must name both supplies, and each
# supply must be a pg_pin on its own voltage.
set file [open $liberty]
set stack {}
set voltages {}
set supplies {}
set related {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)} $line -> name value]} {
    dict set voltages $name $value
  } elseif {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
    lappend stack [list $group $name]
    if {$group eq "pin"} {
      dict set related $name {}
    }
  } elseif {[regexp {^\s*(voltage_name|pg_type|related_power_pin|related_ground_pin)\s*:\s*"?(\w+)"?} $line -> attribute value]} {
    lassign [lindex $stack end] group name
    if {$group eq "pg_pin"} {
      dict set supplies $name $attribute $value
    } elseif {$group eq "pin"} {
      dict set related $name $attribute $value
    }
  }
  set stack [lrange $stack 0 end-[regexp -all {\}} $line]]
}
close $file

foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  if {![dict exists $supplies $name]} {
    lappend faults "no pg_pin $name"
    continue
  }
  if {![dict exists $supplies $name pg_type] || [dict get $supplies $name pg_type] ne $type} {
    lappend faults "pg_pin $name is not $type"
  }
  if {![dict exists $supplies $name voltage_name] || ![dict exists $voltages [dict get $supplies $name voltage_name]]} {
    lappend faults "pg_pin $name has no voltage_map"
  } elseif {abs([dict get $voltages [dict get $supplies $name voltage_name]] - $level) > 1e-6} {
    lappend faults "pg_pin $name is at [dict get $voltages [dict get $supplies $name voltage_name]] V, not $level V"
  }
}

dict for {name attributes} $related {
  if {$name in {VDD VSS}} {
    lappend faults "$name is a signal pin"
    continue
  }
  foreach {attribute supply} {related_power_pin VDD related_ground_pin VSS} {
    if {![dict exists $attributes $attribute]} {
      lappend faults "$name has no $attribute"
    } elseif {[dict get $attributes $attribute] ne $supply} {
      lappend faults "$name has $attribute [dict get $attributes $attribute], not $supply"
    }
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in $liberty"
}
puts "PASS: $liberty has a pin for every port, setup, hold and output arcs on [join $clock_ports {, }], and [dict size $related] signal pins on VDD at $voltage V and VSS"
