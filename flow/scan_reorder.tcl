# A scan hop misses hold in shift mode when the capture flop's clock leaf
# arrives later than the launch flop's by more than the clock-to-Q time has
# to spare, so the chains are stitched again by leaf once the tree exists.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hop skew in ps at the fast corner that needs no hold buffer, and the scan
# wire in um that is worth spending to save 1 ps of skew beyond it
set hop_skew_free 3.0
set hop_skew_price 1.5
set hop_corner fast

# The first and last flop of a chain are port registers, held to
# port_register_window of the mean arrival. The SAD array's leaves came up
# to 57 ps late at SS (run signoff-16), so a window here, in ps, makes each
# chain end on a leaf within it at the slow and the fast corner. A third of
# the port window left the routed derivative's ends 15.3 ps off the mean,
# half of it at the slow corner alone 19.9 ps (run ends-1). Empty keeps
# the ends chosen by place alone, as release 1.8 was laid out.
set end_corner slow
set end_window {}

proc is_synchronizer {name} {
  foreach pattern $::scan_sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock nets from a leaf up to the port, through tree buffers and clock gates
proc tree_path {net} {
  set path {}
  while {1} {
    lappend path [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      return $path
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend input $iterm
        }
      }
      if {[llength $input] != 1} {
        error "[$inst getName] on clock net [$net getName] is no buffer"
      }
      set net [[lindex $input 0] getNet]
    }
  }
}

# early and late arrival of the rising clock edge at a pin
proc clock_edge {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

# the early-late spread at the driver of a shared clock net, which the
# common path pessimism removal gives back to every hop below it
proc shared_credit {net_name} {
  global credit
  if {![info exists credit($net_name)]} {
    set net [$::block findNet $net_name]
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set pin [get_ports [[lindex $bterms 0] getName]]
    } else {
      set driver [driver_of $net]
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    lassign [clock_edge $pin $::hop_corner] early late
    set credit($net_name) [expr {$late - $early}]
  }
  return $credit($net_name)
}

proc common_net {leaf_a leaf_b} {
  set others $::path_of($leaf_b)
  foreach net_name $::path_of($leaf_a) {
    if {$net_name in $others} {
      return $net_name
    }
  }
  return ""
}

# skew of a hop from a flop of leaf_a to one of leaf_b, as the hold check sees it
proc hop_skew {leaf_a leaf_b} {
  global skew_of
  set key $leaf_a,$leaf_b
  if {![info exists skew_of($key)]} {
    set common [common_net $leaf_a $leaf_b]
    if {$common eq ""} {
      set skew_of($key) 0.0
    } else {
      set skew_of($key) [expr {$::late_of($leaf_b) - $::early_of($leaf_a) - [shared_credit $common]}]
    }
  }
  return $skew_of($key)
}

# flops by clock leaf
array set members {}
array set place_of {}
array set leaf_of {}
set apb_leaves {}
set core_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {![info exists members($leaf)]} {
    set path_of($leaf) [tree_path [$block findNet $leaf]]
    switch -- [lindex $path_of($leaf) end] \
      $scan_core_clock {lappend core_leaves $leaf} \
      $scan_apb_clock {lappend apb_leaves $leaf} \
      default {error "[$inst getName] is clocked from [lindex $path_of($leaf) end]"}
  }
  lappend members($leaf) $inst
  set place_of($inst) [centre $inst]
  set leaf_of($inst) $leaf
}

# leaf arrivals, averaged over the flops of the leaf
foreach leaf [concat $apb_leaves $core_leaves] {
  set early_sum 0.0
  set late_sum 0.0
  set middle_sum 0.0
  foreach inst $members($leaf) {
    set pin [get_pins "[$inst getName]/CLK"]
    lassign [clock_edge $pin $hop_corner] early late
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    lassign [clock_edge $pin $end_corner] early late
    set middle_sum [expr {$middle_sum + ($early + $late) / 2.0}]
  }
  set count [llength $members($leaf)]
  set early_of($leaf) [expr {$early_sum / $count}]
  set late_of($leaf) [expr {$late_sum / $count}]
  set middle_of($leaf) [expr {$middle_sum / $count}]
}

# each leaf against the mean of its clock's flops, the larger gap of the two corners
foreach leaves [list $apb_leaves $core_leaves] {
  set end_sum 0.0
  set hop_sum 0.0
  set count 0
  foreach leaf $leaves {
    set weight [llength $members($leaf)]
    set end_sum [expr {$end_sum + $middle_of($leaf) * $weight}]
    set hop_sum [expr {$hop_sum + ($early_of($leaf) + $late_of($leaf)) / 2.0 * $weight}]
    incr count $weight
  }
  set end_mean [expr {$end_sum / $count}]
  set hop_mean [expr {$hop_sum / $count}]
  foreach leaf $leaves {
    set hop_gap [expr {($early_of($leaf) + $late_of($leaf)) / 2.0 - $hop_mean}]
    set gap_of($leaf) [expr {max(abs($middle_of($leaf) - $end_mean), abs($hop_gap))}]
  }
}

# A unit is a leaf's share of one chain: {leaf flops x y}, at the flops' centroid.
proc make_unit {leaf flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign $::place_of($inst) fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set count [llength $flops]
  return [list $leaf $flops [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc unit_size {units} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 1]]
  }
  return $total
}

# Takes flops from the units in the given order until count are taken; the
# unit where the count is reached is split, its flops nearest to split_at
# going first. Returns {taken rest}.
proc take_units {units count split_at} {
  set taken {}
  set rest {}
  set need $count
  foreach unit $units {
    lassign $unit leaf flops
    if {$need <= 0} {
      lappend rest $unit
    } elseif {[llength $flops] <= $need} {
      lappend taken $unit
      incr need -[llength $flops]
    } else {
      set ranked {}
      foreach inst $flops {
        lappend ranked [list $inst [{*}$split_at $inst]]
      }
      set ranked [lsort -real -index 1 $ranked]
      set first {}
      set second {}
      foreach item $ranked {
        if {[llength $first] < $need} {
          lappend first [lindex $item 0]
        } else {
          lappend second [lindex $item 0]
        }
      }
      lappend taken [make_unit $leaf $first]
      lappend rest [make_unit $leaf $second]
      set need 0
    }
  }
  return [list $taken $rest]
}

proc flop_x {inst} {
  return [lindex $::place_of($inst) 0]
}

# the walk of a strip as the placement stitch drew it: down the west half
# and up the east half, so that both ends lie near the north edge
proc strip_walk {units} {
  set by_x [lsort -integer -index 2 $units]
  set half [expr {[unit_size $units] / 2}]
  set west {}
  set east {}
  set count 0
  foreach unit $by_x {
    if {$count < $half} {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr count [llength [lindex $unit 1]]
  }
  return [concat [lsort -integer -decreasing -index 3 $west] [lsort -integer -increasing -index 3 $east]]
}

proc unit_place {unit} {
  return [lrange $unit 2 3]
}

# a hop between units, or from or to an anchor (a port or the lockup latch),
# which has no leaf
proc edge_cost {from to} {
  lassign $from leaf_a flops_a xa ya
  lassign $to leaf_b flops_b xb yb
  set length [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($::dbu)}]
  if {$leaf_a eq "" || $leaf_b eq "" || $leaf_a eq $leaf_b} {
    return $length
  }
  return [expr {$length + $::hop_skew_price * max(0.0, [hop_skew $leaf_a $leaf_b] - $::hop_skew_free)}]
}

proc anchor {place} {
  return [list "" {} {*}$place]
}

# Units are moved one at a time to the place in the walk where they cost
# least, until no move gains. The walk holds start_unit and end_unit.
proc improve_walk {units start_unit end_unit} {
  for {set round 0} {$round < 50} {incr round} {
    set gained 0
    for {set index 0} {$index < [llength $units]} {incr index} {
      set walk [concat [list $start_unit] $units [list $end_unit]]
      set at [expr {$index + 1}]
      set unit [lindex $walk $at]
      set before [lindex $walk [expr {$at - 1}]]
      set after [lindex $walk [expr {$at + 1}]]
      set saving [expr {[edge_cost $before $unit] + [edge_cost $unit $after] - [edge_cost $before $after]}]
      set rest [lreplace $walk $at $at]
      set best_slot -1
      set best_gain 0.01
      for {set slot 1} {$slot < [llength $rest]} {incr slot} {
        if {$slot == $at} {
          continue
        }
        set left [lindex $rest [expr {$slot - 1}]]
        set right [lindex $rest $slot]
        set gain [expr {$saving - ([edge_cost $left $unit] + [edge_cost $unit $right] - [edge_cost $left $right])}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_slot $slot
        }
      }
      if {$best_slot > 0} {
        set units [lrange [linsert $rest $best_slot $unit] 1 end-1]
        set gained 1
      }
    }
    if {!$gained} {
      break
    }
  }
  return $units
}

# Flops of one unit: nearest neighbour from the point where the walk enters,
# then two-opt with both ends held.
proc order_unit {flops enter leave} {
  set left $flops
  set order {}
  set at $enter
  while {[llength $left] > 0} {
    set best_index 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      set step [distance $at $::place_of([lindex $left $index])]
      if {$best_distance < 0 || $step < $best_distance} {
        set best_index $index
        set best_distance $step
      }
    }
    set inst [lindex $left $best_index]
    lappend order $inst
    set at $::place_of($inst)
    set left [lreplace $left $best_index $best_index]
  }

  set points [list $enter]
  foreach inst $order {
    lappend points $::place_of($inst)
  }
  lappend points $leave
  set last [llength $order]
  for {set round 0} {$round < 10} {incr round} {
    set gained 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set a [lindex $points [expr {$i - 1}]]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set first [expr {$i - 1}]
          set second [expr {$j - 1}]
          set order [lreplace $order $first $second {*}[lreverse [lrange $order $first $second]]]
          set gained 1
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $order
}

proc walk_flops {units start end} {
  set flops {}
  set at $start
  for {set index 0} {$index < [llength $units]} {incr index} {
    set unit [lindex $units $index]
    if {$index + 1 < [llength $units]} {
      set leave [unit_place [lindex $units [expr {$index + 1}]]]
    } else {
      set leave $end
    }
    set order [order_unit [lindex $unit 1] $at $leave]
    lappend flops {*}$order
    set at $::place_of([lindex $order end])
  }
  return $flops
}

# no chain may end on a synchronizer flop, since scan_out would then read its first stage
proc settle_tail {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_synchronizer [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer flops"
  }
  if {$index != $last} {
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
  }
  return $order
}

# the unit nearest a chain end among those whose leaf lies within end_window
# of the mean, or the one nearest the mean where none does; a tail needs a
# flop that is no synchronizer
proc end_unit {units place tail} {
  set near -1
  set near_distance 0
  set close -1
  set close_gap 0.0
  for {set index 0} {$index < [llength $units]} {incr index} {
    set unit [lindex $units $index]
    lassign $unit leaf flops
    if {$tail} {
      set plain 0
      foreach inst $flops {
        if {![is_synchronizer [$inst getName]]} {
          set plain 1
          break
        }
      }
      if {!$plain} {
        continue
      }
    }
    set gap $::gap_of($leaf)
    if {$close < 0 || $gap < $close_gap} {
      set close $index
      set close_gap $gap
    }
    if {$gap <= $::end_window} {
      set step [distance $place [unit_place $unit]]
      if {$near < 0 || $step < $near_distance} {
        set near $index
        set near_distance $step
      }
    }
  }
  return [expr {$near >= 0 ? $near : $close}]
}

# a walk from start to end whose named ends (head, tail) sit on leaves near
# the mean arrival
proc end_walk {units start end ends} {
  if {$::end_window eq ""} {
    return [improve_walk [strip_walk $units] [anchor $start] [anchor $end]]
  }
  set head {}
  set tail {}
  if {"head" in $ends} {
    set index [end_unit $units $start 0]
    set head [lindex $units $index]
    set units [lreplace $units $index $index]
  }
  if {"tail" in $ends} {
    set index [end_unit $units $end 1]
    if {$index >= 0} {
      set tail [lindex $units $index]
      set units [lreplace $units $index $index]
    }
  }
  set first [expr {[llength $head] ? $head : [anchor $start]}]
  set last [expr {[llength $tail] ? $tail : [anchor $end]}]
  set walk [improve_walk [strip_walk $units] $first $last]
  if {[llength $head]} {
    set walk [linsert $walk 0 $head]
  }
  if {[llength $tail]} {
    lappend walk $tail
  }
  return $walk
}

proc port_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

# chain lengths as the stitch set them
set total 0
foreach leaf [concat $apb_leaves $core_leaves] {
  incr total [llength $members($leaf)]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size($chain) [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}

# links, links within a leaf, skewed hops and scan wire from port to port
proc link_figures {} {
  set length 0
  set same 0
  set links 0
  set over 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set previous ""
    incr length [distance [port_place "scan_in\[$chain\]"] $::place_of([lindex $::chains($chain) 0])]
    incr length [distance $::place_of([lindex $::chains($chain) end]) [port_place "scan_out\[$chain\]"]]
    foreach inst $::chains($chain) {
      if {$previous ne ""} {
        incr length [distance $::place_of($previous) $::place_of($inst)]
        incr links
        if {$::leaf_of($previous) eq $::leaf_of($inst)} {
          incr same
        } elseif {[hop_skew $::leaf_of($previous) $::leaf_of($inst)] > $::hop_skew_free} {
          incr over
        }
      }
      set previous $inst
    }
  }
  return [list $links $same $over [expr {$length / double($::dbu)}]]
}

# the chains as the placement stitch left them
set report_dir $::env(REPORT_DIR)
set by_name {}
foreach inst [array names place_of] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set listing [open $report_dir/placed_scan_chain_order.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name]} {
    lappend chains($chain) [dict get $by_name $name]
  }
}
close $listing
set before [link_figures]
array unset chains

set lockup [$block findInst $scan_lockup_name]
if {$lockup eq "NULL"} {
  error "no lockup latch $scan_lockup_name"
}
set lockup_place [centre $lockup]

proc leaf_units {leaves} {
  set units {}
  foreach leaf $leaves {
    lappend units [make_unit $leaf $::members($leaf)]
  }
  return $units
}

# mixed chain: the pclk flops walked from scan_in to the lockup latch, then
# the clk leaves nearest the latch
set apb_start [port_place "scan_in\[$scan_apb_chain\]"]
set apb_end [port_place "scan_out\[$scan_apb_chain\]"]
set apb_units [end_walk [leaf_units $apb_leaves] $apb_start $lockup_place head]
set apb_order [settle_tail [walk_flops $apb_units $apb_start $lockup_place]]
set lockup_position [llength $apb_order]
set core_share [expr {$size($scan_apb_chain) - $lockup_position}]
if {$core_share < 1} {
  error "$lockup_position $scan_apb_clock flops fill chain $scan_apb_chain"
}

proc from_lockup {inst} {
  return [distance $::place_of($inst) $::lockup_place]
}
set ranked {}
foreach unit [leaf_units $core_leaves] {
  lappend ranked [list $unit [distance [unit_place $unit] $lockup_place]]
}
set near_units {}
foreach item [lsort -real -index 1 $ranked] {
  lappend near_units [lindex $item 0]
}
lassign [take_units $near_units $core_share from_lockup] near_units core_units
set near_units [end_walk $near_units $lockup_place $apb_end tail]
set chains($scan_apb_chain) [concat $apb_order [settle_tail [walk_flops $near_units $lockup_place $apb_end]]]

# the other chains take strips of whole leaves from west to east, and the
# leaf on a strip edge is split by x
set core_units [lsort -integer -index 2 $core_units]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_apb_chain} {
    continue
  }
  lassign [take_units $core_units $size($chain) flop_x] strip core_units
  set start [port_place "scan_in\[$chain\]"]
  set end [port_place "scan_out\[$chain\]"]
  set strip [end_walk $strip $start $end {head tail}]
  set chains($chain) [settle_tail [walk_flops $strip $start $end]]
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [llength $chains($chain)]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $scan_balance) * $shortest} {
  error "chains run from $shortest to $longest flops"
}
if {[tcl::mathop::+ {*}$lengths] != $total} {
  error "the chains hold [tcl::mathop::+ {*}$lengths] of $total scan flops"
}
set after [link_figures]

# chain ends against their clock's mean
set end_gap_max 0.0
set ends_outside 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach inst [list [lindex $chains($chain) 0] [lindex $chains($chain) end]] {
    set gap $gap_of($leaf_of($inst))
    set end_gap_max [expr {max($end_gap_max, $gap)}]
    if {$end_window ne "" && $gap > $end_window} {
      incr ends_outside
    }
  }
}

# restitch; the nets that lose a scan load are kept to clear what fed only them
proc scan_input_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # the port's buffer, or the delay cell that hold repair may have made of it
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc move_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    lappend ::loose $old
    $iterm disconnect
  }
  $iterm connect $net
}

set loose {}
set latch_input [$lockup findITerm D]
set latch_output [[$lockup findITerm Q] getNet]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [scan_input_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $chains($chain) {
    if {$chain == $scan_apb_chain && $position == $lockup_position} {
      move_input $latch_input $previous
      set previous $latch_output
    }
    incr position
    move_input [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out keeps its port buffer
  set out [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$out getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  move_input [[$driver getInst] findITerm A] $previous
}

# buffers that fed only old scan links go
set removed 0
while {[llength $loose] > 0} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend loose $input
  incr removed
}

# chain lists for the shift simulation and the checks, as the stitch writes them
set summary [open $report_dir/scan_chains.txt w]
set listing [open $report_dir/scan_chain_order.txt w]
puts $summary "# chain clocks length scan_in scan_out lockup (generated by flow/scan_reorder.tcl)"
puts $summary "# every scan flop stores the complement of SI and drives it on QN, so each stage inverts"
puts $summary "# clocks gives each clock's flops in shift order, and a lockup latch between two passes its bit unchanged"
puts $listing "# chain position instance, from scan_in to scan_out, flops only (generated by flow/scan_reorder.tcl)"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [llength $chains($chain)]
  if {$chain == $scan_apb_chain} {
    set clocks "$scan_apb_clock:$lockup_position,$scan_core_clock:[expr {$length - $lockup_position}]"
    set latch $scan_lockup_name
  } else {
    set clocks "$scan_core_clock:$length"
    set latch -
  }
  puts $summary "$chain $clocks $length scan_in\[$chain\] scan_out\[$chain\] $latch"
  set position 0
  foreach inst $chains($chain) {
    puts $listing "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $summary
close $listing

set figures [open $report_dir/scan_reorder.txt w]
puts $figures "# scan links at the placement stitch and after the tree; skewed hops over $hop_skew_free ps at the $hop_corner corner"
puts $figures "leaves [llength [concat $apb_leaves $core_leaves]]"
foreach {stage values} [list placed $before restitched $after] {
  lassign $values links same over length
  puts $figures "${stage}_links $links"
  puts $figures "${stage}_same_leaf $same"
  puts $figures "${stage}_skewed_hops $over"
  puts $figures "${stage}_scan_wire_um [format %.0f $length]"
}
puts $figures "chain_length_min $shortest"
puts $figures "chain_length_max $longest"
puts $figures "buffers_removed $removed"
puts $figures "end_gap_max_ps [format %.1f $end_gap_max]"
if {$end_window ne ""} {
  puts $figures "ends_outside_[format %g $end_window]_ps $ends_outside"
}
close $figures
puts "scan chains restitched by clock leaf: [lindex $after 1] of [lindex $after 0] links within a leaf (before [lindex $before 1]), [lindex $after 2] skewed hops (before [lindex $before 2]), scan wire [format %.0f [lindex $after 3]] um (before [format %.0f [lindex $before 3]]), $removed buffers removed, chain ends [format %.1f $end_gap_max] ps at most from the mean at $end_corner and $hop_corner"
