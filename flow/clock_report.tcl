source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/corner_spef.tcl
set_thread_count 4

# One corner a session, as sign-off times them, so that each arrival belongs
# to a single corner.
set corner $::env(CORNER)
set corner_libs [dict create \
  slow [list $cell_lib $macro_libs] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib [string map {slow_1p08V_125C typ_1p20V_25C} $macro_libs]] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [string map {slow_1p08V_125C fast_1p32V_m55C} $macro_libs]]]
read_db $::env(INPUT)
lassign [dict get $corner_libs $corner] corner_cell_lib corner_macro_libs
read_liberty $corner_cell_lib
foreach lib $corner_macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
if {[info exists ::env(SPEF)]} {
  read_corner_spef $::env(SPEF) $corner $::env(WORK)
  set source extracted
} else {
  estimate_parasitics -placement
  set source placement
}

# Arrival midway between the early and the late derate, in ns.
proc arrival {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# The clock port of a register and the first clock gate on its way there.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate ungated
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    } else {
      set gate [$driver getName]
    }
    set net [$input getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gate]
}

proc summary {values} {
  set count [llength $values]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "%6d %8.3f %8.3f %8.3f %8.3f" $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# REGISTERS BY CLOCK AND ROOT GATE
set arrivals [dict create]
set groups [dict create]
set slews [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  # A spare flop counts once its clock pin has left its tie
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {[string match spare_* [$inst getName]] && [string match sg13g2_tie* [[[$clock_driver getInst] getMaster] getName]]} {
    incr spare_flops
    continue
  }
  lassign [clock_source $inst] clock gate
  set pin "[$inst getName]/CLK"
  set time [arrival $pin]
  dict lappend arrivals $clock $time
  if {[string match u_gate_* $gate]} {
    dict lappend groups "$clock [string map {.u_cell {}} $gate]" $time
  } elseif {$gate eq "ungated"} {
    dict lappend groups "$clock ungated" $time
  } else {
    dict lappend groups "$clock leaf gates" $time
  }
  dict lappend slews $clock [get_property [get_pins $pin] slew_max_rise]
}

set failures {}
puts "CORNER $corner ($source parasitics)"
puts "spare flops skipped, clocked by a tie: $spare_flops"
puts ""
puts "REGISTER CLOCK INSERTION (ns)"
puts [format "%-28s %6s %8s %8s %8s %8s" clock registers min mean max skew]
foreach clock {clk s_axil_aclk} {
  puts [format "%-28s %s" $clock [summary [dict get $arrivals $clock]]]
}
foreach key [lsort [dict keys $groups]] {
  puts [format "  %-26s %s" $key [summary [dict get $groups $key]]]
}
puts ""
foreach clock {clk s_axil_aclk} {
  puts [format "%s largest clock pin slew %.3f ns" $clock [tcl::mathfunc::max {*}[dict get $slews $clock]]]
}

set values [dict get $arrivals clk]
set core_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set values [dict get $arrivals s_axil_aclk]
set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set difference [expr {$register_mean - $core_mean}]
puts [format "s_axil_aclk mean insertion less clk's: %+.3f ns (limit 0.3)" $difference]
if {abs($difference) > 0.3} {
  lappend failures [format "s_axil_aclk insertion differs from clk's by %.3f ns" $difference]
}

# BANK READ CLOCKS
# B_CLK must not arrive later than any read register that takes B_DOUT.
puts ""
puts "BANK READ CLOCKS (ns)"
puts [format "%-32s %8s %10s %10s %8s" bank B_CLK "read min" "read max" lead]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist"} continue
  set registers {}
  foreach output [$inst getITerms] {
    if {![string match B_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} continue
    set pending [list [$output getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set cell [$load getInst]
        if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          lappend pending [[$cell findITerm X] getNet]
        } elseif {[[$load getMTerm] getName] eq "D"} {
          lappend registers [arrival "[$cell getName]/CLK"]
        }
      }
    }
  }
  set bank_clock [arrival "[$inst getName]/B_CLK"]
  set earliest [tcl::mathfunc::min {*}$registers]
  set lead [expr {$earliest - $bank_clock}]
  puts [format "%-32s %8.3f %10.3f %10.3f %8.3f  %d registers" [string map {\\ {}} [$inst getName]] \
    $bank_clock $earliest [tcl::mathfunc::max {*}$registers] $lead [llength $registers]]
  if {$lead < 0} {
    lappend failures [format "%s/B_CLK arrives %.3f ns after its first read register" [$inst getName] [expr {-$lead}]]
  }
}

# PATHS BETWEEN THE CLOCKS
# Their worst slacks bound how far apart the chip may deliver the two clock
# edges at the pins. The integration notes allow s_axil_aclk 0.18 ns late and
# 0.28 ns early, so the fast corner's hold slacks may not fall below the
# 0.188 and 0.287 ns that those figures came from.
set hold_floors [dict create clk,s_axil_aclk 0.188 s_axil_aclk,clk 0.287]
puts ""
puts "PATHS BETWEEN THE CLOCKS (ns)"
puts [format "%-28s %10s %10s %10s" "launch to capture" setup hold "hold floor"]
foreach {launch capture} {clk s_axil_aclk s_axil_aclk clk} {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      lappend failures "no $delay path from $launch to $capture"
      lappend slacks -
      continue
    }
    lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
  }
  set floor [expr {$corner eq "fast" ? [dict get $hold_floors $launch,$capture] : "-"}]
  puts [format "%-28s %10s %10s %10s" "$launch to $capture" {*}$slacks $floor]
  if {$floor ne "-" && [lindex $slacks 1] ne "-" && [lindex $slacks 1] < $floor} {
    lappend failures [format "hold from %s to %s is %.3f ns, under the %.3f ns that the chip is allowed" \
      $launch $capture [lindex $slacks 1] $floor]
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $corner: $failure"
  }
  exit 1
}
puts "PASS $corner"
