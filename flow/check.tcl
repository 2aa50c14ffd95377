source flow/load.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set failures {}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
file delete -force $report_dir/ci_checks.txt

# constraints that match nothing
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[WARNING STA-\d+\].*(not found|does nothing|is empty)} $line]} {
    lappend failures "constraint: $line"
  }
}
source $rc_script
set_dont_use $layout_dont_use

# unconstrained endpoints; one that a set_max_delay bounds counts as timed,
# as for a reset pin or a crossing
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {There (is|are) \d+ unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [string match "  *" $line]} {
    set pin [string trim $line]
    set object [expr {[string first / $pin] < 0 ? [get_ports -quiet $pin] : [get_pins -quiet $pin]}]
    if {[llength $object] == 0
        || [catch {find_timing_paths -to $object -path_delay max -group_path_count 1} paths]
        || [llength $paths] == 0} {
      lappend failures "unconstrained: $pin"
    }
  } else {
    set listing 0
  }
}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# macros stay where and as the floorplan put them
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 && [$inst getPlacementStatus] ne "FIXED"} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[lsearch -exact $fp_macro_orients [$inst getOrient]] < 0} {
    lappend failures "macro: $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  # macros stand on the site grid across and on the M4 track grid up,
  # since their pins are on M4
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || [$box yMin] % $m4_pitch != 0} {
    lappend failures "macro: $name is off the site or M4 track grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# every supply pin on a supply net of its kind, and each grid whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose > 20} {
  lappend failures "supply: [expr {$loose - 20}] more pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply: $net_name grid is not whole: $message"
  }
}

# The layout steps cut setup from the reset ports to the outputs, so mode
# func must have no such path: test_mode at 0 has to block every one. At 1
# the reset bypass joins them, which shows that the search finds them.
set reset_ports [get_ports {rst_n presetn}]
if {[llength [find_timing_paths -from $reset_ports -to [all_outputs] -unconstrained -group_path_count 1]] > 0} {
  lappend failures "exception: a path joins a reset port to an output in mode func"
}
set_case_analysis 1 [get_ports test_mode]
if {[llength [find_timing_paths -from $reset_ports -to [all_outputs] -unconstrained -group_path_count 1]] == 0} {
  lappend failures "exception: no path joins a reset port to an output even with test_mode at 1"
}
set_case_analysis 0 [get_ports test_mode]

set file [open $report_dir/ci_checks.txt.new w]
foreach failure $failures {
  puts $file $failure
}
puts $file "failures [llength $failures]"
close $file
if {[llength $failures] > 0} {
  puts "[llength $failures] flow checks failed, see $report_dir/ci_checks.txt.new"
  exit 1
}
file rename -force $report_dir/ci_checks.txt.new $report_dir/ci_checks.txt
puts "flow checks passed"
