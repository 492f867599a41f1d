set_thread_count 4

read_db $::env(INPUT)
set block [ord::get_db_block]
set design [$block getName]
set microns [$block getDbUnitsPerMicron]

# ABSTRACT
set lef $::env(LEF)
file delete $lef
write_abstract_lef $lef

# READ BACK
if {![file exists $lef] || [file size $lef] == 0} {
  error "$lef is missing or empty"
}
read_lef -library $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef has no macro $design"
}
set faults {}

set die [$block getDieArea]
set die_size [format "%.2f x %.2f" [expr {double([$die dx]) / $microns}] [expr {double([$die dy]) / $microns}]]
set lef_size [format "%.2f x %.2f" [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}]]
if {$lef_size ne $die_size} {
  lappend faults "the macro is $lef_size um, the die $die_size um"
}

foreach port [$block getBTerms] {
  set name [$port getName]
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend faults "$name has no pin"
  } elseif {![llength [$pin getMPins]]} {
    lappend faults "$name has no shape"
  } elseif {[$pin getSigType] ne [$port getSigType]} {
    lappend faults "$name is [$pin getSigType], not [$port getSigType]"
  }
}

set supplies [lmap pin [$master getMTerms] {expr {[$pin getSigType] in {POWER GROUND} ? [$pin getName] : [continue]}}]
foreach type {POWER GROUND} {
  if {[lsearch [lmap pin [$master getMTerms] {$pin getSigType}] $type] < 0} {
    lappend faults "no pin has USE [string tolower $type]"
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in $lef"
}
puts "PASS: $lef is $lef_size um with all [llength [$block getBTerms]] ports, supplies [join $supplies {, }]"
