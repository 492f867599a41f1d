source [file dirname [info script]]/kit.tcl
set_thread_count 4

# One corner and one mode a session, as sign-off times them.
set timing_corner $::env(CORNER)
set timing_spef $::env(SPEF)
set timing_sdc $::env(SDC)
set timing_work $::env(WORK)
set timing_repair 0
read_db $::env(INPUT)
source [file dirname [info script]]/corner_timing.tcl

set report $::env(REPORT)
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
