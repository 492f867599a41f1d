set port_groups {s_axis_sample_* s_axis_delay_* m_axis_pixel_* s_axil_* scan_* rst_n}

proc worst_port_slack {from_or_to ports delay} {
  set worst none
  if {![llength $ports]} {
    return $worst
  }
  foreach path [find_timing_paths $from_or_to $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return $worst
  }
  return [format %.4f $worst]
}

# One line for each group, direction and check: group, in or out, setup or
# hold, and the worst slack in ns from the group's inputs or to its outputs.
proc port_slacks {} {
  set lines {}
  foreach group $::port_groups {
    set inputs [lmap port [all_inputs -no_clocks] {expr {[string match $group [get_full_name $port]] ? $port : [continue]}}]
    set outputs [lmap port [all_outputs] {expr {[string match $group [get_full_name $port]] ? $port : [continue]}}]
    foreach {check delay} {setup max hold min} {
      lappend lines "$group in $check [worst_port_slack -from $inputs $delay]"
      lappend lines "$group out $check [worst_port_slack -to $outputs $delay]"
    }
  }
  return $lines
}
