run,commit,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),GR overflow,DRC markers,cell area (um2),record
lane count at four to seven lanes,65ab97e,synthesis,,,,,,388466,lane_count.rst
trial placement,e0dc890,detailed placement (ideal clocks),+1.273,0,-0.737,,,533583,placement_trial.rst
first whole sign-off,4ab267f,GDS and full sign-off,+0.877,0,-0.338,0,0,617106,signoff_first.rst
second whole sign-off,ffebc6f,GDS and full sign-off,+0.784,0,-0.264,0,0,618663,signoff_second.rst
RTL freeze,ffebc6f,floorplan,,,,,,394902,rtl_freeze.rst
third whole sign-off,71e3bec,GDS and full sign-off,+0.929,0,+0.016,0,0,618928,signoff_third.rst
fourth whole sign-off: make signoff from a clean checkout,86519e6,GDS and full sign-off (SIGNOFF OPEN),+0.929,0,+0.016,0,0,618966,signoff_fourth.rst
fifth whole sign-off: make signoff from a clean checkout,8a7d1b3,GDS and full sign-off (SIGNOFF PASS),+1.039,0,+0.029,0,0,621096,signoff_fifth.rst
sixth whole sign-off: make signoff from a clean checkout against the record,ff4fa6b,GDS and full sign-off (SIGNOFF PASS with record),+1.039,0,+0.029,0,0,621096,signoff_sixth.rst
two builds of the new clock tree from clean checkouts (the second with RELEASE=1),34bf723,GDS and full sign-off (SIGNOFF FAIL: clock net names and fanout),,,,0,0,612030,clock_tree.rst repeatability.rst
seventh whole sign-off: make signoff RECORD=1 from a clean checkout with the balanced clock tree,3831441,GDS and full sign-off (SIGNOFF PASS),+0.946,0,+0.053,0,0,614650,signoff_seventh.rst clock_tree.rst
release 1.0: make signoff RELEASE=1 from a clean checkout,4cd99f8,GDS and full sign-off with --release (SIGNOFF PASS with record),+0.946,0,+0.053,0,0,614650,release_1_0.rst
