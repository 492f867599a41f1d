source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(INPUT)
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use]

# SCAN CONTROLS
# The flow leaves scan_en and scan_mode free, so that their nets are buffered
# and shift paths get repaired too; sign-off holds them by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

# BANK READ REGISTERS
# Each register that B_DOUT drives is put in the first row beside the bank,
# centred on its pin, and held there while the rest is legalized. The global
# placer pulled some of them towards the sample select, up to 330 um from the
# pin, and B_DOUT drives at most 64 fF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set read_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist"} continue
  set macro_box [$inst getBBox]
  set south [expr {[$inst getOrient] eq "MX"}]
  foreach term [$inst getITerms] {
    if {![string match B_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [[$term getNet] getITerms] $term]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      error "[$inst getName]/[[$term getMTerm] getName] does not drive one register alone"
    }
    set register [[lindex $loads 0] getInst]
    set pin_x [lindex [$term getAvgXY] 1]
    set width [[$register getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
      if {$south} {
        set distance [expr {[$box yMin] - [$macro_box yMax]}]
      } else {
        set distance [expr {[$macro_box yMin] - [$box yMax]}]
      }
      if {$distance < $halo} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x [$box yMin] [$row getOrient]]
      }
    }
    if {$best eq ""} {
      error "no row beside [$inst getName] for [$register getName]"
    }
    $register setOrient [lindex $best 3]
    $register setLocation [lindex $best 1] [lindex $best 2]
    $register setPlacementStatus LOCKED
    lappend read_registers $register
  }
}
puts "bank read registers placed under their pins: [llength $read_registers]"

# DELAY STREAM REGISTERS
# The offset registers of the first lane stage and TREADY are put in the rows
# at their west pins and held there while the rest is legalized. The placer
# pulled them to their lanes, where they were clocked up to 0.5 ns after the
# mean of the port registers and missed hold from the input.
set core_x1 [[$block getCoreArea] xMin]
set used [dict create]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match s_axis_delay_t* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  foreach term [[$bterm getNet] getITerms] {
    set register [$term getInst]
    if {![[$register getMaster] isSequential]} continue
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] > $core_x1 + $halo} continue
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row]
      }
    }
    if {$best eq ""} {
      error "no row at the west edge for [$register getName]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set x [$box xMin]
    if {[dict exists $used $row]} {
      set x [dict get $used $row]
    }
    dict set used $row [expr {$x + [[$register getMaster] getWidth]}]
    $register setOrient [$row getOrient]
    $register setLocation $x [$box yMin]
    $register setPlacementStatus LOCKED
    lappend port_registers $register
  }
}
puts "delay stream registers placed at their pins: [llength $port_registers]"
set read_registers [concat $read_registers $port_registers]

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
global_connect
report_design_area

detailed_placement
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# SETUP REPAIR
# Clocks are still ideal. The cells and SRAMs are timed by their slow corner
# views with the constraints' 5% derates, as at sign-off. Paths are repaired
# to 1 ns of slack, to leave room for the clock tree's skew and the routed
# wires, which an ideal-clock estimate from placement does not show.
estimate_parasitics -placement
puts "before setup repair:"
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -setup -setup_margin 1.0
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after setup repair:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
write_db $::env(OUTPUT)
