source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS OF RELEASE 1.2
# The chip has routed to release 1.2's pins, so they are read from its DEF in
# place of a pin placement. read_def -incremental adds a pin to a port that
# already has one, so every pin goes first.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
read_def -incremental $::env(PINS)

set density 0.60
global_placement -density $density

# REGISTER FILE BAND
# The band between the south bank row and the top of the register file's
# flops takes the register file, the read multiplexer and the coefficient
# nets to the filter, and release 1.2's change crowded it. It is placed at a
# lower density so that its spare cells find sites and a later change routes
# there quickly. The band is found from the first placement, and the cells
# are placed again around it.
set bank_top 0
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] < $die_middle} {
    set bank_top [expr {max($bank_top, [$box yMax])}]
  }
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {![llength $xs]} {
  error "no register file cells (u_regs.*)"
}
set margin [expr {40 * $dbu}]
set band [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] $bank_top \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set band_density 50
set blockage [odb::dbBlockage_create $block {*}$band]
$blockage setMaxDensity $band_density
set line [format "register file band %.1f %.1f %.1f %.1f um at %d%% of the sites" \
  {*}[lmap value $band {expr {$value / double($dbu)}}] $band_density]
puts $line
set stream [open $::env(BAND_REPORT) w]
puts $stream $line
close $stream
global_placement -density $density

# The detailed placer takes a blockage with a density limit for a full one
# and moved every cell out of the band, so the blockage goes once the cells
# are placed.
odb::dbBlockage_destroy $blockage

report_design_area
write_db $::env(OUTPUT)
