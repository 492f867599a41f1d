source $::env(FLOW)/kit.tcl
source $::env(FLOW)/13_port_slacks.tcl

# The port slacks of a views' session that reads the slow Liberty with the
# extraction as written, at nominal capacitance
read_db $::env(INPUT)
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set stream [open $::env(OUTPUT) w]
puts $stream [join [port_slacks] \n]
close $stream
