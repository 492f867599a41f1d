source [file dirname [info script]]/kit.tcl
set threads $::env(ROUTE_THREADS)
set_thread_count $threads

read_db $::env(INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# SLOW CORNER ALONE
# Setup is repaired with the slow corner alone, as sign-off times it, so that
# the port delays take sign-off's reference register. Hold is repaired in the
# next stage with the fast corner alone.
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

# REPAIR
source [file dirname [info script]]/routed_eco.tcl
set before [net_pins $block]
set masters [cell_masters $block]
global_route -start_incremental

# Slew and capacitance are repaired here, where the slow corner gives the
# largest of both. The nets that this stage changes are timed on estimated
# wires and routed only afterwards, and after the routing of an earlier
# repair one flop's net read 331 fF at sign-off against its 300 fF limit.
# Both are therefore repaired to 70% of the limits.
repair_design -slew_margin 30 -cap_margin 30

# LONG DATA NETS
# A weak cell driving a long net slows with every femtofarad that its
# neighbours add. Such drivers set the worst stages of the lane pipeline
# (sg13g2_a22oi_1 and sg13g2_nor2_1 on 500 to 650 um nets, and a scan flop
# whose Q also drives a scan input 560 um away in the accumulator), and
# outside the lanes they take the setup slack that a hold delay cell on a
# port path needs at the slow corner. Each driver in the fan-in of a
# register's data input whose pins span over 300 um and whose output slew is
# over 0.6 ns gets a sg13g2_buf_4 beside it. Where every load over 100 um away
# is a scan input, only the scan loads go behind the buffer and the data path
# keeps its short wire.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set data_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst findITerm D] ne "NULL"} {
    lappend data_ends [sta::find_pin [$inst getName]/D]
  }
}
set long_nets {}
foreach cell [get_fanin -to $data_ends -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set slew [get_property [sta::find_pin [$inst getName]/[[$term getMTerm] getName]] slew_max]
    if {$length > 300.0 && $slew > 0.6} {
      lappend long_nets [list $term $length $slew]
    }
  }
}
set long_buffers 0
foreach driver $long_nets {
  lassign $driver term length slew
  set net [$term getNet]
  lassign [$term getAvgXY] found x y
  set scan_loads {}
  set loads {}
  set far_logic 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    lappend loads $pin
    lassign [$load getAvgXY] found load_x load_y
    if {[[$load getMTerm] getName] in {SCD SCE}} {
      lappend scan_loads $pin
    } elseif {abs($load_x - $x) + abs($load_y - $y) > 100 * $dbu} {
      set far_logic 1
    }
  }
  set fanout [llength $loads]
  if {[llength $scan_loads] && !$far_logic} {
    set loads $scan_loads
  }
  set name lane_driver_[incr long_buffers]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name $name -net_name ${name}_net

  # insert_buffer -location stops in the legalizer on a routed database, so
  # the buffer is moved beside its driver here and legalized with the repair.
  set buffer [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
  [$buffer getInst] setLocation $x $y
  puts [format "long net driver %s (%s): %.0f um, slew %.3f ns, %d of %d loads behind %s" [$term getName] \
    [[[$term getInst] getMaster] getName] $length $slew [llength $loads] $fanout $name]
}
puts "long data nets buffered: $long_buffers"

# SETUP
# The 1.3 ns target is no allowance for correlation. It is what lifts the
# enable of the leaf clock gate from s_axis_sample_tvalid from about
# +0.41 ns, where a repair of negative slack alone leaves it, to about
# +1.13 ns, over the +0.946 ns that sign-off's func slow setup must keep.
# This session times as sign-off does (its worst setup paths within 0.1 ps of
# sign-off's on the same wires), so the target holds that margin plus the gap.
# The fast-corner hold stage cannot see slow setup and spends some of the
# rest: one of its delay cells took 0.6 ns from a path of m_axis_pixel_tready.
repair_timing -setup -setup_margin 1.3 -repair_tns 100
report_worst_slack -max -digits 3

# Timing repair left one driver over the fanout limit (9 loads against 8), so
# the limits are repaired once more after it.
repair_design -slew_margin 30 -cap_margin 30
legalize_repair $block $masters
reroute_repair $block $before $reports 9_1
report_design_area
write_db $::env(OUTPUT)

# The next stage times the repaired wires, extracted after the database is
# written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
