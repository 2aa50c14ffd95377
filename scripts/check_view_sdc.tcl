# DATABASE=frozen MODE=func CORNER=SS VIEW_DIR=build/views/frozen SIGNOFF_REPORT=.../report.json sta -no_init -exit scripts/check_view_sdc.tcl
# LIB_DIR names an updated kit's Liberty folder, VIEW_SDC another SDC than the view's,
# TOLERANCE_PS the largest difference that passes (2) and THREADS the timer's threads.

package require json
source flow/settings.tcl

set database $::env(DATABASE)
set mode $::env(MODE)
set tag [string toupper $::env(CORNER)]
set view_dir $::env(VIEW_DIR)
set label "$database $mode $tag"

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {item detail} {
  puts "FAIL $::label $item: $detail"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    fail inputs "$path is missing"
  }
  return $path
}

if {$tag ni [dict values $corner_tags]} {
  fail inputs "corner $tag is none of [dict values $corner_tags]"
}

# a view SDC must stand alone in the chip's timing session
set sdc [readable [setting VIEW_SDC $view_dir/${design_top}_$mode.sdc]]
set file [open $sdc]
set number 0
foreach line [split [read $file] \n] {
  incr number
  foreach {pattern meaning} {
    {\msource\M} "a source command"
    {\$::env\M} "an environment variable"
    {::} "a global variable"
    {\minfo\s+exists\M} "an info exists"
  } {
    if {[regexp $pattern $line]} {
      close $file
      fail sdc "line $number of $sdc holds $meaning, which the chip's session lacks: [string trim $line]"
    }
  }
}
close $file

set report [readable $::env(SIGNOFF_REPORT)]
set file [open $report]
if {[catch {json::json2dict [read $file]} signoff]} {
  fail inputs "$report is no JSON: $signoff"
}
close $file
set expected {}
foreach side {setup hold} {
  set key figures.${side}_slack_${mode}_${tag}_ns
  if {![dict exists $signoff figures ${side}_slack_${mode}_${tag}_ns]} {
    fail inputs "$report has no $key"
  }
  set value [dict get $signoff figures ${side}_slack_${mode}_${tag}_ns]
  if {![string is double -strict $value]} {
    fail inputs "$key in $report is no number: $value"
  }
  dict set expected $side $value
}
set tolerance [setting TOLERANCE_PS 2]
if {![string is double -strict $tolerance]} {
  fail inputs "the tolerance $tolerance is no number"
}

# the kit's Liberty of this corner, or an updated kit's copies of it; the
# memories keep their installed views. LIBERTY_COPIES names a folder that
# mirrors the installed paths with sign-off's own copies, which take the
# place of the library of the same file name, also where an updated kit's
# copy stands in for the installed one.
set lib_dir [setting LIB_DIR ""]
set copies [dict create]
if {[setting LIBERTY_COPIES ""] ne ""} {
  foreach path [exec find [setting LIBERTY_COPIES ""] -type f -name *.lib] {
    dict set copies [file tail $path] $path
  }
}
set libraries {}
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${tag}_] $lib]
  set tail [file tail $lib]
  set plain [regsub {\.gz$} $tail ""]
  if {[dict exists $copies $plain]} {
    lappend libraries [dict get $copies $plain]
  } elseif {$lib_dir eq "" || $lib in $macro_libs} {
    lappend libraries [readable $lib]
  } elseif {[file readable $lib_dir/$tail]} {
    lappend libraries $lib_dir/$tail
  } else {
    lappend libraries [readable $lib_dir/$plain]
  }
}
set netlist [readable $view_dir/$design_top.v]
set spef [readable $view_dir/${design_top}_[string tolower $tag].spef]

# An object that the SDC names and the netlist lacks is only a warning to the
# timer, and a reference pin lost that way would leave its ports' budgets on
# the clock's edge. Any warning while the SDC is read fails the check.
proc ::sta::sta_warn_in_sdc {id message} {
  fail sdc "reading $::sdc: warning $id: $message"
}

if {[catch {
  sta::set_thread_count [setting THREADS 1]
  sta::suppress_msg 1212
  foreach lib $libraries {
    read_liberty $lib
  }
  sta::suppress_msg 198
  read_verilog $netlist
  link_design $design_top

  rename ::sta::sta_warn ::sta::sta_warn_outside_sdc
  rename ::sta::sta_warn_in_sdc ::sta::sta_warn
  read_sdc $sdc
  rename ::sta::sta_warn ::sta::sta_warn_in_sdc
  rename ::sta::sta_warn_outside_sdc ::sta::sta_warn

  read_spef $spef

  # the analysis that sign-off's sessions set up
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set found [dict create setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]]
} message]} {
  fail timer [lindex [split $message \n] 0]
}

# slacks in ns, differences in ps
set row [list $database $mode $tag]
set failed {}
foreach side {setup hold} {
  set seconds [dict get $found $side]
  if {![string is double -strict $seconds] || abs($seconds) > 1e-6} {
    fail timer "the worst $side slack reads $seconds"
  }
  set view [expr {$seconds * 1e9}]
  set reference [dict get $expected $side]
  set difference [expr {($view - $reference) * 1e3}]
  lappend row [format %.6f $view] [format %.6f $reference] [format %+.3f $difference]
  if {abs($difference) > $tolerance} {
    lappend failed "$side [format %.6f $view] ns against [format %.6f $reference] ns, [format %+.3f $difference] ps"
  }
}
puts "row [join $row \t]"
if {[llength $failed]} {
  fail slack "[join $failed {; }], beyond $tolerance ps"
}
puts "pass $label slack: within $tolerance ps of sign-off"
