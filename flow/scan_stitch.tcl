source flow/load.tcl
read_db $::env(IN_DB)
source flow/constraints.tcl

set block [ord::get_db_block]

# clock domain of a flop: its clock net traced back through buffers,
# inverters and clock gates to a port
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root unknown
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set root [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[string match ICG* $master_name]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } else {
        set inputs {}
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs $pin
          }
        }
        if {[llength $inputs] == 1} {
          set root [clock_root [[lindex $inputs 0] getNet]]
        }
      }
    }
  }
  set root_of($name) $root
  return $root
}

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

# A strip is walked down its west half and up its east half, so that both
# ends of a chain lie near the north edge, where the scan ports are.
proc order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $down $up] {
    lappend order [lindex $entry 0]
  }
  return $order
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

set core_flops {}
set apb_flops {}
# spare flops stay off the chains
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  switch -- $root \
    $scan_core_clock {lappend core_flops [list $inst $x $y]} \
    $scan_apb_clock {lappend apb_flops [list $inst $x $y]} \
    default {error "[$inst getName] is clocked from $root"}
}

set total [expr {[llength $core_flops] + [llength $apb_flops]}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size($chain) [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}

# mixed chain: the pclk flops, then the clk flops nearest the end of their walk
set apb_order [settle_tail [order_strip $apb_flops]]
set core_share [expr {$size($scan_apb_chain) - [llength $apb_order]}]
if {$core_share < 1} {
  error "[llength $apb_order] $scan_apb_clock flops fill chain $scan_apb_chain"
}
set boundary [lindex $apb_order end]
lassign [centre $boundary] end_x end_y
set by_distance {}
foreach entry $core_flops {
  lassign $entry inst x y
  lappend by_distance [list $entry [expr {hypot($x - $end_x, $y - $end_y)}]]
}
set by_distance [lsort -real -index 1 $by_distance]
set near {}
foreach item [lrange $by_distance 0 [expr {$core_share - 1}]] {
  lappend near [lindex $item 0]
}
set core_flops {}
foreach item [lrange $by_distance $core_share end] {
  lappend core_flops [lindex $item 0]
}
set near_order [order_strip $near]
lassign [centre [lindex $near_order 0]] first_x first_y
lassign [centre [lindex $near_order end]] last_x last_y
if {hypot($last_x - $end_x, $last_y - $end_y) < hypot($first_x - $end_x, $first_y - $end_y)} {
  set near_order [lreverse $near_order]
}
set chains($scan_apb_chain) [concat $apb_order [settle_tail $near_order]]
set lockup_position [llength $apb_order]

set core_sorted [lsort -integer -index 1 $core_flops]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_apb_chain} {
    continue
  }
  set end [expr {$start + $size($chain) - 1}]
  set chains($chain) [settle_tail [order_strip [lrange $core_sorted $start $end]]]
  set start [expr {$end + 1}]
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

# The lockup latch is clocked by pclk and open while it is low. The last pclk
# flop's bit reaches the first clk flop half a period after its launch and
# holds until the next falling edge, so a clk edge up to 4 ns before or after
# the launching pclk edge takes the bit one shift cycle after its launch, and
# the latch adds no shift stage. The shift constraints hold that window on the
# latch's path. Without the latch, or with one open while pclk is high, a clk
# edge that trails pclk would take the new bit a cycle early.
set lockup_master [[ord::get_db] findMaster $scan_lockup_master]
if {$lockup_master eq "NULL"} {
  error "no master $scan_lockup_master"
}
set lockup [odb::dbInst_create $block $lockup_master $scan_lockup_name]
[$lockup findITerm CLK] connect [[$boundary findITerm CLK] getNet]
$lockup setOrient [$boundary getOrient]
$lockup setLocation {*}[$boundary getLocation]
$lockup setPlacementStatus PLACED

# stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

set loose_ties {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop $chains($chain) {
    if {$chain == $scan_apb_chain && $position == $lockup_position} {
      [$lockup findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${scan_lockup_name}_q"]
      [$lockup findITerm Q] connect $previous
    }
    incr position
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $flop]
  }

  # scan_out keeps the port buffer of its constant, now fed by the chain
  set out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out getNet]
  set driver NULL
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    lappend loose_ties [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$out_net ne "NULL"} {
      lappend loose_ties $out_net
      $out disconnect
    }
    $out connect $previous
  }
}

# tie cells that fed only the scan outputs go
foreach net [lsort -unique $loose_ties] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $ties] > 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Chain lists of the placed layout for the shift simulation and the checks.
# The clock tree stage stitches the chains again and writes the lists of the
# final layout without the prefix.
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/placed_scan_chains.txt w]
set listing [open $report_dir/placed_scan_chain_order.txt w]
puts $summary "# chain clocks length scan_in scan_out lockup (generated by flow/scan_stitch.tcl)"
puts $summary "# every scan flop stores the complement of SI and drives it on QN, so each stage inverts"
puts $summary "# clocks gives each clock's flops in shift order, and a lockup latch between two passes its bit unchanged"
puts $listing "# chain position instance, from scan_in to scan_out, flops only (generated by flow/scan_stitch.tcl)"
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
  foreach flop $chains($chain) {
    puts $listing "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $summary
close $listing
puts "scan chains: $shortest to $longest flops, chain $scan_apb_chain $lockup_position on $scan_apb_clock then [expr {[llength $chains($scan_apb_chain)] - $lockup_position}] on $scan_core_clock through $scan_lockup_name"

write_db $::env(OUT_DB)
