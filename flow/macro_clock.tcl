# Each memory's clock passes its own gate, hung on a net of the register
# tree. These procedures find the nets that a gate may hang on (the feed of
# the register leaf nearest the memory's clock pin and the nets above it),
# try each, and hang the gate where the memory leads the register mean at
# the fast corner by macro_clock_lead while its inputs and its gate's
# enable keep their setup margin. The tree stage chooses on the placement
# estimate; the global route stage chooses again on the routes.

proc macro_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc macro_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $master] || [string match {INV*} $master]}]
}

# the port net above a register leaf net through buffers only, or NULL
proc macro_leaf_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [macro_driver_of $net]
    if {$driver eq "NULL" || ![macro_is_buffer [$driver getInst]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# leaf nets of the register tree: driven by a tree buffer, with no clock
# gate between them and the clock port; leaf net name -> port net name
proc macro_leaf_nets {} {
  set leaf_nets [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaf_nets [$net getName]]} {
      continue
    }
    set root [macro_leaf_root $net]
    if {$root ne "NULL"} {
      dict set leaf_nets [$net getName] [$root getName]
    }
  }
  return $leaf_nets
}

# the input net of the leaf buffer of root_name nearest the memory's clock pin
proc macro_leaf_feed {macro leaf_nets root_name} {
  global macro_clock_pin
  set block [ord::get_db_block]
  lassign [[$macro findITerm $macro_clock_pin] getAvgXY] found x y
  set best_driver NULL
  set best_distance 0
  dict for {leaf root} $leaf_nets {
    if {$root ne $root_name} {
      continue
    }
    set driver [macro_driver_of [$block findNet $leaf]]
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best_driver eq "NULL" || $distance < $best_distance} {
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best_driver eq "NULL"} {
    error "no register leaf of $root_name for [$macro getName]"
  }
  return [list [$best_driver getInst] $best_distance]
}

# the feed and the nets above it, levels_up at most, below the port
proc macro_levels {feed levels_up} {
  set levels [list $feed]
  for {set level 1} {$level <= $levels_up} {incr level} {
    set driver [macro_driver_of $feed]
    if {$driver eq "NULL" || ![macro_is_buffer [$driver getInst]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    if {[llength [$feed getBTerms]] > 0} {
      break
    }
    lappend levels $feed
  }
  return $levels
}

proc macro_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clk arrival at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc macro_register_mean {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[sta::sta_to_db_inst $cell] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [macro_clock_arrival $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc macro_input_setup {inst} {
  set pins [get_pins -quiet [$inst getName]/* -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc macro_gate_enable_setup {gate} {
  global macro_gate_enable_pin
  set paths [find_timing_paths -to [get_pins [$gate getName]/$macro_gate_enable_pin] -path_delay max \
    -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no setup path to the enable of [$gate getName]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc macro_hang_gate {gate net} {
  global macro_gate_clock_pin
  set iterm [$gate findITerm $macro_gate_clock_pin]
  $iterm disconnect
  $iterm connect $net
}

# Tries every level of every memory at once, with the parasitics that
# estimate_options gives, and hangs each gate on the lowest level that puts
# its memory at least macro_clock_lead ahead of the register mean, or else
# on the highest level that keeps the margins. branches: macro gate levels.
# Returns lines of the choice and the trials.
proc macro_choose_leads {branches estimate_options setup_margin} {
  global macro_clock_lead macro_setup_guard macro_clock_pin
  set fast_mean [macro_register_mean fast]
  set trials [dict create]
  set top 0
  foreach {macro gate levels} $branches {
    set top [expr {max($top, [llength $levels] - 1)}]
  }
  for {set level 0} {$level <= $top} {incr level} {
    foreach {macro gate levels} $branches {
      macro_hang_gate $gate [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
    }
    estimate_parasitics {*}$estimate_options
    foreach {macro gate levels} $branches {
      if {$level >= [llength $levels]} {
        continue
      }
      set macro_arrival [macro_clock_arrival [get_pins [$macro getName]/$macro_clock_pin] fast]
      dict set trials [$macro getName] $level [list [expr {$macro_arrival - $fast_mean}] [macro_input_setup $macro] \
        [macro_gate_enable_setup $gate]]
    }
  }
  set lines {}
  foreach {macro gate levels} $branches {
    set best 0
    set highest ""
    set reached 0
    dict for {level trial} [dict get $trials [$macro getName]] {
      lassign $trial from_mean setup enable_setup
      if {$setup < $setup_margin + $macro_setup_guard || $enable_setup < $setup_margin + $macro_setup_guard} {
        continue
      }
      set highest $level
      if {!$reached && $from_mean <= -$macro_clock_lead} {
        set best $level
        set reached 1
      }
    }
    if {!$reached && $highest ne ""} {
      set best $highest
    }
    macro_hang_gate $gate [lindex $levels $best]
    set trial [dict get $trials [$macro getName] $best]
    lappend lines [format "%s/%s hung %d levels up: %.1f ps from the fast register mean, input setup %.1f ps, gate enable setup %.1f ps" \
      [$macro getName] $macro_clock_pin $best {*}$trial]
    dict for {level trial} [dict get $trials [$macro getName]] {
      lappend lines [format "  trial %d levels up: %.1f ps from the fast register mean, input setup %.1f ps, gate enable setup %.1f ps" \
        $level {*}$trial]
    }
  }
  estimate_parasitics {*}$estimate_options
  return $lines
}
