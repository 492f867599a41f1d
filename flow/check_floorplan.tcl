read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}

proc microns {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

set banks {}
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops {}
set latches {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
      lappend banks $inst
    } else {
      set accum $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[string match sg13g2_*df* [$master getName]]} {
    incr flops
    if {[$master getName] ne "sg13g2_sdfrbpq_1"} {
      lappend plain_flops [$inst getName]
    }
  }

  # Latches are sg13g2_dlh* and sg13g2_dll*. The hold delay cells,
  # sg13g2_dlygate*, share the prefix sg13g2_dl and are not latches.
  if {[string match {sg13g2_dl[hl]*} [$master getName]]} {
    lappend latches [$inst getName]
  }
}

# OUTLINE AND UTILIZATION
# The outline is the one fixed at RTL freeze, to the database unit. Utilization
# at that outline is reported, 54.0% for the frozen RTL before any recovery.
set outline_die {0.00 0.00 2301.60 1855.98}
set outline_core {24.00 26.46 2277.60 1829.52}
foreach {name box expected} [list die $die $outline_die core $core $outline_core] {
  set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [microns $value]}]
  set wanted [lmap value $expected {format %.2f $value}]
  puts "$name [join $found { }] um"
  if {$found ne $wanted} {
    lappend faults "the $name is [join $found { }] um, not the fixed outline's [join $wanted { }] um"
  }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]
puts [format "utilization %.2f%% at the fixed outline, aspect %.3f, core %.2f x %.2f um" $utilization \
  [expr {$core_width / $core_height}] $core_width $core_height]

# MACRO ROWS AND ORIENTATION
# South banks stand on the core's bottom edge, mirrored so that their pins face
# north; north banks hang from the top edge with pins facing south.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_banks {}
set north_banks {}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    lappend south_banks $inst
    if {[$inst getOrient] ne "MX" || [$box yMin] != [$core yMin]} {
      lappend faults "[$inst getName] is not mirrored on the core's bottom edge"
    }
  } else {
    lappend north_banks $inst
    if {[$inst getOrient] ne "R0" || [$box yMax] != [$core yMax]} {
      lappend faults "[$inst getName] is not upright on the core's top edge"
    }
  }
}
set box [$accum getBBox]
if {[$accum getOrient] ne "R0" || [$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
  lappend faults "[$accum getName] is not upright in the east half"
}
if {abs(([$box yMin] + [$box yMax]) / 2 - $middle) > 4 * 3.78 * $dbu} {
  lappend faults "[$accum getName] is not at mid-height"
}

# KEEP-OUTS
set halo [expr {round(10.0 * $dbu)}]
set near 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr near
    }
  }
}
if {$near > 0} {
  lappend faults "$near rows come within 10 um of a macro"
}

# GAPS
foreach row {south north} {
  set edges [lsort -integer -index 0 [lmap inst [set ${row}_banks] {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  set ${row}_gaps {}
  for {set i 1} {$i < [llength $edges]} {incr i} {
    lappend ${row}_gaps [list [lindex $edges [expr {$i - 1}] 1] [lindex $edges $i 0]]
  }
}

# PIN SIDES
# The register bus, clocks, resets and scan enter through the gaps of the south row.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    s_axis_sample_* - s_axis_delay_* { set side west }
    m_axis_pixel_* { set side east }
    default { set side south }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend faults "pin $name is on $layer"
      }
      set placed [expr {
        $side eq "west" ? [$box xMin] == [$die xMin] :
        $side eq "east" ? [$box xMax] == [$die xMax] :
        [$box yMin] == [$die yMin]}]
      if {!$placed} {
        lappend faults "pin $name is not on the $side edge"
      }
      if {$side eq "south"} {
        set in_gap 0
        foreach gap $south_gaps {
          if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} {
            set in_gap 1
          }
        }
        if {!$in_gap} {
          lappend faults "pin $name is not in a gap of the south row"
        }
      }
    }
  }
}

# ROUTING LAYERS
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$top eq "NULL" || [$top getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
  lappend faults "signal routing reaches above Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend faults "[$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}

# SUPPLY STRAPS OVER THE GAPS
# Every gap between banks carries at least two TopMetal1 straps of each net.
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  foreach gap [concat $south_gaps $north_gaps] {
    set over 0
    foreach strap $straps {
      if {[lindex $strap 0] >= [lindex $gap 0] && [lindex $strap 1] <= [lindex $gap 1]} {
        incr over
      }
    }
    if {$over < 2} {
      lappend faults "$over $net straps over the gap at [microns [lindex $gap 0]] um"
    }
  }
}

# SCAN
puts "flops $flops, without scan [llength $plain_flops], latches [llength $latches], spare cells skipped $spares"
if {[llength $plain_flops] > 0} {
  lappend faults "[llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
}
if {[llength $latches] > 0} {
  lappend faults "latches in the design: [llength $latches], such as [lindex $latches 0]"
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] floorplan or scan faults"
}
puts "PASS: outline, macros, keep-outs, pins, layers, straps and scan flops hold their targets"
