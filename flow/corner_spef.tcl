# EXTRACTION AT A CORNER
# Sign-off extracts with maximum RC at the slow corner and minimum RC at the
# fast one. The flow matches it by scaling every capacitance of its own
# extraction by 1.12 at the slow corner and by 0.88 at the fast one, through
# the SPEF's capacitance unit, and reads the typical corner's as written.
set spef_scales [dict create slow 1.12 typ 1 fast 0.88]

proc read_scaled_spef {spef scale work corner} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no *C_UNIT 1 PF line in $spef"
  }
  file mkdir $work
  set scaled $work/[file rootname [file tail $spef]]_$corner.spef
  set stream [open $scaled w]
  puts -nonewline $stream $text
  close $stream
  read_spef $scaled
}

# A session that times or measures power at a corner reads its extraction here.
proc read_corner_spef {spef corner work} {
  if {![dict exists $::spef_scales $corner]} {
    error "no extraction scale for the corner $corner"
  }
  set scale [dict get $::spef_scales $corner]
  if {$scale == 1} {
    read_spef $spef
  } else {
    read_scaled_spef $spef $scale $work $corner
  }
  puts "extraction $spef read at the $corner corner, capacitance scaled by $scale"
}
