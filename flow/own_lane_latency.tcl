if {![info exists ::env(INPUT)] || ![file exists $::env(INPUT)]} {
  puts "FAIL: no database to read ([expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "INPUT unset"}])"
  exit 1
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set faults {}
set notes {}

# NAME PATTERNS
# E0 is the delay-word input register and the sequencer's broadcast of the
# word's half, slot, signal index and strobe, cloned per lane after global
# placement. E9 is the accumulator's pixel sum register.
set broadcast_pattern {^u_sequencer\.(word_strobe|half|slot|signal_base)(\\?\[[0-9]+\\?\])?(_lane[0-9]+)?_reg$}
set sink_pattern {^u_accum\.pixel_(root|magnitude)_(sum|carry)(\\?\[[0-9]+\\?\])?_reg$}
set lane_pattern {^g_lane\\?\[([0-9]+)\\?\]\.(u_lane|u_bank)\.}
set expected 9

# CELL KINDS
# A flop's stage input is D, a macro port's are its own pins other than the
# clock, and the macro's B_ADDR to B_DOUT is one stage. Scan pins are left out,
# so a stitched chain adds no path.
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match sg13g2_*lgcp* $name]} {
    return gate
  }
  if {[string match sg13g2_*df* $name] || [string match sg13g2_dlh* $name] || [string match sg13g2_dll* $name]} {
    return flop
  }
  return logic
}

array set master_kind {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  set master_kind([$master getName]) [kind $master]
}

# Endpoints reached from a net through logic, memoized by net. Reset pins
# and clock gate enables are marked, since they are not stage inputs.
proc endpoints {net} {
  global reached master_kind
  set id [$net getId]
  if {[info exists reached($id)]} {
    return $reached($id)
  }
  set reached($id) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch $master_kind([[$inst getMaster] getName]) {
      logic {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend found {*}[endpoints [$output getNet]]
          }
        }
      }
      flop {
        if {$pin eq "D"} {
          lappend found [$inst getName]
        } elseif {$pin in {RESET_B SET_B}} {
          lappend found "reset:[$inst getName]"
        }
      }
      macro {
        if {![string match *_CLK $pin]} {
          lappend found "[$inst getName]/[lindex [split $pin _] 0]"
        }
      }
      gate {
        if {$pin ne "CLK"} {
          lappend found "gate:[$inst getName]"
        }
      }
    }
  }
  set reached($id) [lsort -unique $found]
  return $reached($id)
}

# Stage registers fed by a stage register, or by a macro port's outputs.
proc successors {node} {
  global next_nodes block
  if {[info exists next_nodes($node)]} {
    return $next_nodes($node)
  }
  set found {}
  if {[string first / $node] >= 0} {
    lassign [split $node /] name port
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match ${port}_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[endpoints [$iterm getNet]]
      }
    }
  } else {
    set inst [$block findInst $node]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend found {*}[endpoints [$iterm getNet]]
      }
    }
  }
  set next_nodes($node) [lsort -unique $found]
  return $next_nodes($node)
}

proc lane_of {node} {
  global lane_pattern
  if {[regexp $lane_pattern $node -> lane]} {
    return $lane
  }
  return ""
}

# REGISTERS BY QUERY
set broadcast {}
set sinks {}
set lanes {}
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set what $master_kind([[$inst getMaster] getName])
  if {[string match spare_* $name]} {
    incr spares
    continue
  }
  if {$what eq "flop" && [regexp $broadcast_pattern $name]} {
    lappend broadcast $name
  } elseif {$what eq "flop" && [regexp $sink_pattern $name]} {
    dict set sinks $name 1
  } elseif {$what eq "macro" && [lane_of $name] ne ""} {
    lappend lanes [lane_of $name]
  }
}
set lanes [lsort -integer -unique $lanes]
if {[llength $broadcast] == 0} {
  lappend faults "no E0 broadcast register matches $broadcast_pattern"
}
if {[dict size $sinks] == 0} {
  lappend faults "no pixel sum register matches $sink_pattern"
}
if {[llength $lanes] == 0} {
  lappend faults "no bank macro matches $lane_pattern"
}
puts "[llength $broadcast] E0 broadcast registers, [dict size $sinks] pixel sum registers, banks of lanes [join $lanes {, }]"
puts "spare cells skipped: $spares"

# PATHS BY LANE
# Every node is visited once at each depth at which it is reached, and the
# first visit keeps its parent, so an example path can be printed for any
# depth that is not the expected one.
set table {}
foreach lane $lanes {
  set gate_enables {}
  set reset_pins {}
  set sources {}
  for {set bit 0} {$bit < 7} {incr bit} {
    set bterm [$block findBTerm "s_axis_delay_tdata\[[expr {8 * $lane + $bit}]\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "lane $lane: s_axis_delay_tdata\[[expr {8 * $lane + $bit}]\] is not in the database"
      continue
    }
    set first [endpoints [$bterm getNet]]
    if {[llength $first] == 0} {
      lappend faults "lane $lane: s_axis_delay_tdata\[[expr {8 * $lane + $bit}]\] reaches no register"
    }
    foreach node $first {
      if {[string match *:* $node]} {
        lappend faults "lane $lane: s_axis_delay_tdata\[[expr {8 * $lane + $bit}]\] reaches the [lindex [split $node :] 0] pin of [lindex [split $node :] 1]"
      } elseif {[string first / $node] >= 0} {
        lappend faults "lane $lane: s_axis_delay_tdata\[[expr {8 * $lane + $bit}]\] reaches $node with no register before it"
      } else {
        lappend sources $node
      }
    }
  }
  set offset_sources [lsort -unique $sources]
  foreach node $broadcast {
    foreach next [successors $node] {
      if {[lane_of $next] eq $lane && $next ni $offset_sources && ![string match *:* $next]} {
        lappend sources $node
        break
      }
    }
  }
  set sources [lsort -unique $sources]
  set broadcast_sources [expr {[llength $sources] - [llength $offset_sources]}]
  if {$broadcast_sources == 0} {
    lappend faults "lane $lane: no E0 broadcast register feeds the lane"
  }

  array unset parent
  array unset at_depth
  set frontier {}
  foreach node $sources {
    set parent($node,0) ""
    lappend frontier [list $node 0]
  }
  set sink_depths {}
  set sinks_reached {}
  set bank_depths {}
  while {[llength $frontier] > 0} {
    set following {}
    foreach item $frontier {
      lassign $item node depth
      lappend at_depth($depth) $node
      if {[string first / $node] >= 0} {
        lappend bank_depths $depth
      }
      foreach next [successors $node] {
        set step [expr {$depth + 1}]
        if {$next eq $node} continue
        if {[string match reset:* $next]} {
          dict set reset_pins "[string range $next 6 end] from $node" 1
          continue
        }
        if {[string match gate:* $next]} {
          dict set gate_enables "[string range $next 5 end] from $node" 1
          continue
        }
        if {[dict exists $sinks $next]} {
          if {![info exists parent($next,$step)]} {
            set parent($next,$step) $node,$depth
            dict set sinks_reached $next 1
            lappend sink_depths $step
          }
          continue
        }
        if {$next in $sources} {
          lappend faults "lane $lane: $node at E$depth feeds the E0 register $next"
          continue
        }
        if {[lane_of $next] ne $lane} {
          if {$depth > 0 || $node in $offset_sources} {
            lappend faults "lane $lane: $node at E$depth leaves the lane to $next"
          }
          continue
        }
        if {$step > 3 * $expected} {
          lappend faults "lane $lane: a loop through $next"
          continue
        }
        if {![info exists parent($next,$step)]} {
          set parent($next,$step) $node,$depth
          lappend following [list $next $step]
        }
      }
    }
    set frontier $following
  }

  set sink_depths [lsort -integer -unique $sink_depths]
  set bank_depths [lsort -integer -unique $bank_depths]
  set row [list $lane [llength $offset_sources] $broadcast_sources]
  for {set depth 1} {$depth < $expected} {incr depth} {
    lappend row [expr {[info exists at_depth($depth)] ? [llength [lsort -unique $at_depth($depth)]] : 0}]
  }
  lappend row [dict size $sinks_reached] [join $bank_depths ,] [join $sink_depths ,]
  lappend table $row

  if {[dict size $sinks_reached] == 0} {
    lappend faults "lane $lane: no path reaches a pixel sum register"
  }
  if {[llength $bank_depths] == 0} {
    lappend faults "lane $lane: no path passes through the bank"
  } elseif {$bank_depths ne "2"} {
    lappend faults "lane $lane: the bank is reached at E[join $bank_depths {, E}], not at E2 alone"
  }
  foreach depth $sink_depths {
    if {$depth == $expected} continue
    set path {}
    foreach sink [lsort [dict keys $sinks_reached]] {
      if {[info exists parent($sink,$depth)]} {
        set key $sink,$depth
        break
      }
    }
    while {$key ne ""} {
      lappend path [lindex [split $key ,] 0]
      set key $parent($key)
    }
    lappend faults "lane $lane: a path of $depth edges, [join [lreverse $path] { -> }]"
  }
  if {[dict size $reset_pins] > 0} {
    lappend faults "lane $lane: lane paths reach the reset pins of [join [lrange [dict keys $reset_pins] 0 2] {, }]"
  }
  if {[dict size $gate_enables] > 0} {
    lappend notes "lane $lane: clock gate enables reached and not counted as stages: [join [lrange [dict keys $gate_enables] 0 2] {, }]"
  }
}

# TABLE
puts [format "%-5s %6s %9s %5s %5s %5s %5s %5s %5s %5s %5s %6s %5s %7s" \
  lane offset broadcast E1 E2 E3 E4 E5 E6 E7 E8 E9 bank depth]
foreach row $table {
  puts [format "%-5s %6s %9s %5s %5s %5s %5s %5s %5s %5s %5s %6s %5s %7s" {*}$row]
}
puts "Registers at each edge from the delay word's acceptance at E0 (E2 counts the bank's address register),"
puts "pixel sum registers reached at E9, the edge of the bank, and every depth at which a pixel sum register is reached."

foreach note $notes {
  puts "note: $note"
}
foreach fault [lsort -unique $faults] {
  puts "FAIL: $fault"
}
if {[llength $faults] > 0} {
  puts "FAIL: [llength [lsort -unique $faults]] lane latency faults"
  exit 1
}
puts "PASS: every path from E0 reaches the pixel sum register in exactly $expected edges in each of [llength $lanes] lanes"
exit 0
