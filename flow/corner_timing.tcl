# ONE CORNER
# Sign-off times one corner a session on its scaled extraction. The caller
# sets timing_corner, timing_spef, timing_sdc, timing_work and timing_repair.
set corner_views [dict create \
  slow [list $cell_lib $macro_libs] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [string map {slow_1p08V_125C fast_1p32V_m55C} $macro_libs]]]
lassign [dict get $corner_views $timing_corner] corner_cell_lib corner_macro_libs
read_liberty $corner_cell_lib
foreach lib $corner_macro_libs {
  read_liberty $lib
}
set ::clock_tree_built 1

# NEW WIRES
# A repair session estimates every net from placement before it reads the
# extraction, which then replaces the estimate on every net that it holds.
# Without the estimate a net that a repair makes has no wire at all, and the
# net that it splits keeps its old load: repair_design put a sg13g2_buf_1 on
# a lane broadcast net that it timed at 0.02 pF, and sign-off read 0.57 pF
# and -1.14 ns of setup behind it.
if {$timing_repair} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# SCALED EXTRACTION
source [file dirname [info script]]/corner_spef.tcl
read_corner_spef $timing_spef $timing_corner $timing_work

# CONSTRAINTS
# The SDC is read after the extraction, since its port delays refer to the
# register nearest each clock's mean arrival, which it finds when it is read.
read_sdc $timing_sdc
