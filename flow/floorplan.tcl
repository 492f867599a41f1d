source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA TO PLACE
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# The outline was fixed at RTL freeze, where 54% utilization at 1.25:1 gave a
# core of 477 rows by 4,695 sites. It is kept exactly, so that cells recovered
# later leave the die, the pins and the macro rows where they are.
set core_width 2253.60
set core_height 1803.06
set row_height 3.78
set site_width 0.48

# The margin holds the Metal5 and TopMetal1 ring. The core corner sits on the
# row grid, which also puts it on the tracks.
set margin_x 24.00
set margin_y [expr {7 * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
puts [format "core %.2f x %.2f um, %.3f mm2; macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $macro_area $cell_area \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

# TRACKS
# The platform's own tracks miss the cells' pin grid, so every routing layer up
# to Metal5 gets the site pitch across and the Metal1 pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PIN GROUPS
set west_pins [get_ports {s_axis_sample_* s_axis_delay_*}]
set east_pins [get_ports {m_axis_pixel_*}]
set south_west_pins [get_ports {s_axil_*}]
set south_east_pins [get_ports {clk rst_n scan_*}]
set south_count [expr {[llength $south_west_pins] + [llength $south_east_pins]}]

# BANK ROWS
# Each gap between banks is wide enough to carry every south pin at the Metal2
# pitch, with 5 um kept clear at each side.
set metal2_pitch 0.48
set pin_clearance 5.0
set gap [expr {ceil(($south_count * $metal2_pitch + 2 * $pin_clearance) / $site_width) * $site_width}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_1024x32_c2_bm_bist"} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "bank [$inst getName] has no lane index"
  }
  lappend banks [list $lane $inst]
}
set banks [lsort -integer -index 0 $banks]
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set per_row [expr {([llength $banks] + 1) / 2}]
set row_width [expr {$per_row * $bank_width + ($per_row - 1) * $gap}]
puts [format "bank row %.2f um (%d banks, gaps %.2f um), core width %.2f um, %.2f um spare" \
  $row_width $per_row $gap $core_width [expr {$core_width - $row_width}]]
if {$row_width > $core_width} {
  error "the bank row does not fit the core width"
}

# The south row stands on the core's bottom edge, mirrored so that its pins
# face north; the north row hangs from the top edge with its pins facing south.
set row_x1 [expr {$core_x1 + floor(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set gap_spans {}
foreach entry $banks {
  lassign $entry lane inst
  set column [expr {$lane % $per_row}]
  set x [expr {$row_x1 + $column * ($bank_width + $gap)}]
  if {$lane < $per_row} {
    place_macro -macro_name [$inst getName] -location [list $x $core_y1] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y2 - $bank_height}]] -orientation R0 -exact
  }
  if {$column < $per_row - 1 && $lane < $per_row} {
    lappend gap_spans [list [expr {$x + $bank_width}] [expr {$x + $bank_width + $gap}]]
  }
}

# ACCUMULATOR SRAM
# It lies in the east half of the channel at mid-height, its west edge on the
# core's centre line, pins facing south.
set accum [lindex [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *] 0]
set accum_inst [$block findInst [get_full_name $accum]]
set accum_height [expr {[[$accum_inst getMaster] getHeight] / double($dbu)}]
set accum_x [expr {$core_x1 + round($core_width / 2 / $site_width) * $site_width}]
set accum_y [expr {round(($core_y1 + $core_height / 2 - $accum_height / 2) / 0.42) * 0.42}]
place_macro -macro_name [$accum_inst getName] -location [list $accum_x $accum_y] -orientation R0 -exact

# KEEP-OUTS
# Rows are removed within 10 um of every macro. Cells in the band of each bank
# row are kept to the channel by soft blockages, so that the gaps stay free for
# the south pins and the routes between the rows; repair buffers may still go there.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set south_top [expr {$core_y1 + $bank_height + $halo}]
set north_bottom [expr {$core_y2 - $bank_height - $halo}]
create_blockage -region [list $core_x1 $core_y1 $core_x2 $south_top] -soft
create_blockage -region [list $core_x1 $north_bottom $core_x2 $core_y2] -soft

# PINS
# Both input streams enter on the west edge and the pixel stream leaves on the
# east edge, each between the bank rows. The register bus uses the western gap
# of the south row; the core clock, its reset and scan use the eastern one.
set channel "[expr {$south_top + $pin_clearance}]-[expr {$north_bottom - $pin_clearance}]"
lassign [lindex $gap_spans 0] west_gap_x1 west_gap_x2
lassign [lindex $gap_spans end] east_gap_x1 east_gap_x2
set_io_pin_constraint -pin_names $west_pins -region left:$channel
set_io_pin_constraint -pin_names $east_pins -region right:$channel
set_io_pin_constraint -pin_names $south_west_pins \
  -region bottom:[expr {$west_gap_x1 + $pin_clearance}]-[expr {$west_gap_x2 - $pin_clearance}]
set_io_pin_constraint -pin_names $south_east_pins \
  -region bottom:[expr {$east_gap_x1 + $pin_clearance}]-[expr {$east_gap_x2 - $pin_clearance}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

report_design_area
write_db $::env(OUTPUT)
