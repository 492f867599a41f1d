source [file dirname [info script]]/kit.tcl
set_thread_count 4

read_db $::env(INPUT)

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUTPUT)
write_def $::env(DEF)
write_verilog $::env(NETLIST)

# VIA CUTS
# The cuts of the signal and the supply wiring by layer, which the GDS must
# hold as well.
set block [ord::get_db_block]
set cuts [dict create]
proc count_cuts {boxes} {
  upvar cuts cuts
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      dict incr cuts [$layer getName]
    }
  }
}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        count_cuts [[$decoder getVia] getBoxes]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        count_cuts [[$decoder getTechVia] getBoxes]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      count_cuts [$via getBoxes]
    }
  }
}
set vias [open $::env(VIAS) w]
dict for {layer count} $cuts {
  puts $vias "$layer $count"
}
close $vias

# PARASITICS
# One extraction serves the timing of both corners.
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF)

# The SPEF header's date is written as a fixed one, so that two builds of one
# layout give the same file.
set spef [open $::env(SPEF)]
set text [read $spef]
close $spef
if {![regsub -line {^\*DATE ".*"$} $text {*DATE "Thu Jan  1 00:00:00 1970"} text]} {
  error "no *DATE line in $::env(SPEF)"
}
set spef [open $::env(SPEF) w]
puts -nonewline $spef $text
close $spef
