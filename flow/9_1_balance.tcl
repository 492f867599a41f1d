source [file dirname [info script]]/kit.tcl
set threads $::env(ROUTE_THREADS)
set_thread_count $threads

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# SLOW CORNER ALONE
set timing_corner slow
set timing_spef $::env(SPEF)
set timing_sdc $::env(SDC)
set timing_work $::env(WORK)
set timing_repair 1
source [file dirname [info script]]/corner_timing.tcl
source [file dirname [info script]]/clock_tolerance.tcl
set_dont_use [get_lib_cells $dont_use]
unset_dont_use [get_lib_cells sg13g2_dlygate4sd*]
unset_case_analysis [get_ports {scan_en scan_mode}]
report_worst_slack -max -digits 3

source [file dirname [info script]]/routed_eco.tcl
set before [net_pins $block]
set masters [cell_masters $block]
global_route -start_incremental

# LEAF GATE LOADS
# The tree stage sizes each leaf gate's clusters on placement estimates. On
# the build of 50b885d, one copy of a leaf gate (sg13g2_slgcp_1, which comes
# in one drive only) drove 7 cluster buffers round the accumulator SRAM at
# 173 fF and 1.088 ns of slew, so its 146 registers were clocked 0.5 ns after
# the rest and the clk register skew came to 0.934 ns against 0.5 ns. The
# next worst gate read 0.711 ns. A gate whose routed output slew is over
# 0.8 ns gets a sg13g2_buf_8 beside it, which takes all its loads.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate || [string match spare_* [$inst getName]]} continue
  set term [$inst findITerm GCLK]
  set net [$term getNet]
  set pin [sta::find_pin [$inst getName]/GCLK]
  set slew [get_property $pin slew_max]
  if {$net eq "NULL" || $slew <= 0.8} continue
  set loads [lmap load [$net getITerms] {
    expr {[$load isInputSignal] ? [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] : [continue]}
  }]
  set name leaf_gate_buffer_[incr gate_buffers]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $name -net_name ${name}_net
  set buffer [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
  lassign [$term getAvgXY] found x y
  [$buffer getInst] setLocation $x $y
  [$buffer getNet] setSigType CLOCK
  puts [format "leaf gate %s: slew %.3f ns, %d loads behind %s" [$inst getName] $slew [llength $loads] $name]
}
puts "leaf gate buffers: $gate_buffers"

# STAGE BALANCE
# The lane stages' worst arrivals must lie within 1.5 ns of each other, and
# setup repair never reaches them, as their slack is over 3 ns. The stage
# works on the extraction of the repaired wires, since the long data net
# buffers of the repair stage speed up E3-E4 by about 0.8 ns only once they
# are routed, and before that no stage lies over the target. On the build
# of 50b885d, E5-E6 of lane 1 came in at 8.970 ns against 7.315 ns at E3-E4,
# through a sg13g2_nor4_1 driving 8 loads at 1.154 ns of slew and a
# sg13g2_xor2_1 driving 5 at 0.661 ns. So each stage and lane whose worst
# arrival lies over 1.2 ns above the earliest stage's worst gets every driver
# on that path with over 0.5 ns of output slew sized up one drive, or, where
# the kit has no stronger cell of its kind, its loads put behind a
# sg13g2_buf_4. Up to four rounds of each are run, each on the paths that
# the last one left. The stages' own logic depth is left as it is.
set stage_patterns {
  E3-E4 {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.[a-z_]+_e4(\\?\[[0-9]+\\?\])?_reg$}
  E4-E5 {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.[a-z_]+_e5(\\?\[[0-9]+\\?\])?_reg$}
  E5-E6 {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.[a-z_]+_e6(\\?\[[0-9]+\\?\])?_reg$}
  E6-E7 {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.[a-z_]+_e7(\\?\[[0-9]+\\?\])?_reg$}
  E7-E8 {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.(root|magnitude)(\\?\[[0-9]+\\?\])?_reg$}
}
set stage_ends [dict create]
set stage_starts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst findITerm D] eq "NULL"} continue
  set name [$inst getName]
  dict for {stage pattern} $stage_patterns {
    if {[regexp $pattern $name -> lane]} {
      dict lappend stage_ends "$stage lane $lane" [sta::find_pin $name/D]
      dict lappend stage_starts "$stage lane $lane" [sta::find_pin $name/CLK]
    }
  }
}
set accum_ends {}
foreach inst [$block getInsts] {
  if {[regexp {^u_accum\.pixel_(root|magnitude)_(sum|carry)(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]]} {
    lappend accum_ends [sta::find_pin [$inst getName]/D]
  }
}
# Path ends do not outlive the next search, so each group's worst arrival and
# the output pins of its worst path are taken at once.
proc stage_paths {stage_ends stage_starts accum_ends} {
  set paths [dict create]
  dict for {group ends} $stage_ends {
    set searches [list $group [list -to $ends]]
    if {[lindex $group 0] eq "E7-E8"} {
      lappend searches "E8-E9 [lrange $group 1 end]" [list -from [dict get $stage_starts $group] -to $accum_ends]
    }
    foreach {name search} $searches {
      set path [lindex [find_timing_paths {*}$search -path_delay max -group_path_count 1 -sort_by_slack] 0]
      set outputs {}
      foreach pin [[$path path] pins] {
        if {[$pin instance] ne "NULL" && [get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      dict set paths $name [list [expr {[$path data_arrival_time] * 1e9}] $outputs]
    }
  }
  return $paths
}
# A cell's next drive up of the same kind, or nothing where the kit has none.
proc stronger_cell {master} {
  global dont_use
  if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} {
    return ""
  }
  foreach name [lsort -dictionary [lmap cell [get_lib_cells -quiet ${kind}_*] {get_name $cell}]] {
    set unused 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set unused 1
      }
    }
    if {[regexp "^${kind}_(\[0-9\]+)\$" $name -> other] && $other > $drive && !$unused} {
      return $name
    }
  }
  return ""
}

# insert_buffer stopped with EST-0104 (inconsistent parasitics state) right
# after a replace_cell, so every buffer goes in before the first resize.
set balance_buffers 0
set balance_sized 0
foreach phase {buffer size} {
  for {set round 0} {$round < 4} {incr round} {
    set paths [stage_paths $stage_ends $stage_starts $accum_ends]
    set stage_worst [dict create]
    dict for {group path} $paths {
      set stage [lindex $group 0]
      set arrival [lindex $path 0]
      if {![dict exists $stage_worst $stage] || $arrival > [dict get $stage_worst $stage]} {
        dict set stage_worst $stage $arrival
      }
    }
    set earliest [tcl::mathfunc::min {*}[dict values $stage_worst]]
    set target [expr {$earliest + 1.2}]
    puts [format "stage balance %s round %d: stages %s, target %.3f ns" $phase $round \
      [join [lmap {stage arrival} $stage_worst {format "%s %.3f" $stage $arrival}] ", "] $target]
    set weak {}
    dict for {group path} $paths {
      lassign $path arrival outputs
      if {$arrival <= $target} continue
      foreach pin $outputs {
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isSequential]} break
        if {[$db_inst isDoNotTouch] || [get_property $pin slew_max] <= 0.5 || [lsearch -exact $weak $pin] >= 0} continue
        set stronger [stronger_cell [[$db_inst getMaster] getName]]
        if {($phase eq "size") == ($stronger ne "")} {
          lappend weak $pin $stronger
        }
      }
    }
    set changed 0
    foreach {pin stronger} $weak {
      set term [sta::sta_to_db_pin $pin]
      set master [[[$term getInst] getMaster] getName]
      set slew [get_property $pin slew_max]
      if {$phase eq "size"} {
        replace_cell [get_full_name [$pin instance]] $stronger
        incr balance_sized
        incr changed
        puts [format "stage balance: %s %s to %s (slew %.3f ns)" [get_full_name $pin] $master $stronger $slew]
        continue
      }
      set loads [lmap load [[$term getNet] getITerms] {
        expr {[$load isInputSignal] ? [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] : [continue]}
      }]
      if {[llength $loads] < 2} continue
      set name balance_driver_[incr balance_buffers]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name $name -net_name ${name}_net
      lassign [$term getAvgXY] found x y
      [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst] setLocation $x $y
      incr changed
      puts [format "stage balance: %s %s, %d loads behind %s (slew %.3f ns)" [get_full_name $pin] $master [llength $loads] $name $slew]
    }
    if {!$changed} break
  }
}
puts "stage balance: drivers sized $balance_sized, buffered $balance_buffers"

legalize_repair $block $masters
reroute_repair $block $before $reports 9_1_balance
report_worst_slack -max -digits 3
write_db $::env(OUTPUT)

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
