package require json

if {$argc != 3} {
  puts stderr "usage: tclsh prove.tcl WORK_DIR RELEASED_RTL_DIR GATED_RTL_DIR"
  exit 2
}
lassign $argv work_dir released_dir gated_dir
set start [clock milliseconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set product [setting PRODUCT lae]
set synth [setting SYNTH gatesyn]
set equiv [setting EQUIV eqcheck]
set defines [setting RTL_DEFINES ""]

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]
}

proc finish {status message} {
  puts "$::product: $message ([elapsed])"
  exit $status
}

# register name of a compare point or register: u_fetch.u_port.ar_entry1_reg[12]:data
proc register_name {point} {
  set name [lindex [split $point :] 0]
  regsub {(\[[0-9]+\])+$} $name {} name
  regsub {_reg$} $name {} name
  return $name
}

# names with their bit counts, the first ten of them
proc name_list {bits} {
  if {[dict size $bits] == 0} {
    return none
  }
  set shown {}
  foreach name [lrange [lsort [dict keys $bits]] 0 9] {
    set count [dict get $bits $name]
    lappend shown "$name ($count [expr {$count == 1 ? {bit} : {bits}}])"
  }
  if {[dict size $bits] > 10} {
    lappend shown "and [expr {[dict size $bits] - 10}] more"
  }
  return [join $shown ", "]
}

# The checker refuses paths through symbolic links and inputs in its working folder,
# so it runs in the real path of the work folder with its inputs in in/.
file delete -force $work_dir
file mkdir $work_dir/in $work_dir/ref
set work [exec realpath $work_dir]
set lower [file normalize tests/gate_proof/lower.tcl]
set job_template [file normalize tools/gate_proof/job.yaml.in]

# the base kit's Liberty for every product, since only the functions of its cells are read
set liberty [exec env -u PRODUCT tclsh << "source flow/settings.tcl\nputs \$slow_libs"]

# reference of each form
foreach form {released gated} dir [list $released_dir $gated_dir] {
  set sources [lsort [glob -nocomplain $dir/lae*.sv]]
  if {$sources eq ""} {
    finish 1 "NOT PROVED, no RTL in $dir"
  }
  set command [list $synth ref --top lae -o $work/ref/$form.v --findings $work/ref/$form.findings]
  foreach file $liberty {
    lappend command --lib $file
  }
  foreach define $defines {
    lappend command -D $define
  }
  if {[catch {exec {*}$command {*}$sources >& $work/$form.reference.log}]} {
    finish 1 "NOT PROVED, the reference of the $form form failed, see $work/$form.reference.log"
  }
  file copy $work/ref/$form.v.boxes $work/in/$form.v.boxes
}

# both forms lowered to gates side by side
set ::env(GATE_PROOF_LIBERTY) $liberty
set pipes {}
foreach form {released gated} {
  set ::env(GATE_PROOF_REFERENCE) $work/ref/$form.v
  set ::env(GATE_PROOF_NETLIST) $work/in/$form.v
  set ::env(GATE_PROOF_FLOPS) $work/$form.flops
  dict set pipes $form [open "|yosys -q -l $work/$form.lower.log -c $lower 2>@1" r]
}
dict for {form pipe} $pipes {
  read $pipe
  if {[catch {close $pipe}]} {
    finish 1 "NOT PROVED, the $form form could not be lowered, see $work/$form.lower.log"
  }
}
foreach form {released gated} {
  set handle [open $work/$form.flops]
  dict set flops $form [llength [split [string trim [read $handle]] \n]]
  close $handle
}

set handle [open $job_template]
set job [read $handle]
close $handle
set quoted [lmap file $liberty {string cat ' $file '}]
set handle [open $work/job.yaml w]
puts -nonewline $handle [string map [list @LIBERTY@ [join $quoted ", "]] $job]
close $handle

cd $work
set status 0
if {[catch {exec $equiv --config job.yaml >& run.log} message options]} {
  set code [dict get $options -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
set handle [open run.log]
set verdict_line [lindex [regexp -all -inline -line {Verdict: .*$} [read $handle]] end]
close $handle
if {![file exists report.json]} {
  finish 1 "NOT PROVED, exit status $status, [string range $verdict_line 9 end], see $work/run.log"
}
set handle [open report.json]
set report [json::json2dict [read $handle]]
close $handle

# compare points that differ, by register
set differing {}
foreach difference [dict get $report comparison differences] {
  set point [dict get $difference candidate]
  if {$point eq ""} {
    set point [dict get $difference golden]
  }
  dict incr differing [register_name $point]
}
set handle [open differing.txt w]
foreach name [lsort [dict keys $differing]] {
  puts $handle $name
}
close $handle

# Registers without partner, other than the clock gates that stand for enables. Those
# that nothing reads are only counted, because a failed pairing lists them all.
set unmatched [dict create released {} gated {}]
set unread [dict create released 0 gated 0]
if {[dict exists $report diagnosis unmatched]} {
  foreach entry [dict get $report diagnosis unmatched] {
    set cause [dict get $entry cause]
    if {[string match gate:* $cause]} {
      continue
    }
    set form [expr {[dict get $entry design] eq "golden" ? "released" : "gated"}]
    if {$cause eq "dead"} {
      dict incr unread $form
      continue
    }
    dict with unmatched {
      dict incr $form [register_name [dict get $entry register]]
    }
  }
}
set unpaired_text "unmatched registers: [name_list [dict get $unmatched released]] in the released form,\
  [name_list [dict get $unmatched gated]] in the gated form"
if {[dict get $unread released] + [dict get $unread gated] > 0} {
  append unpaired_text " (besides bits that nothing reads: [dict get $unread released] released,\
    [dict get $unread gated] gated)"
}

set verdict [dict get $report verdict]
if {$status != 0 || $verdict ne "EQUIVALENT"} {
  set text "NOT PROVED ($verdict, exit status $status)"
  if {[dict size $differing] > 0} {
    append text ", differing registers and pins: [name_list $differing]"
  }
  finish 1 "$text; $unpaired_text, see $work/eqcheck.log"
}

# The claim is for registers of one name, and every register left without partner
# must be a clock gate read as an enable.
set registers [dict get $report registers]
if {[dict get $registers renamed_count] != 0} {
  finish 1 "NOT PROVED, registers paired under other names: [join [dict get $registers renamed] {, }]"
}
if {[dict get $registers unpaired] ne [dict get $report opened_count]} {
  finish 1 "NOT PROVED, [dict get $registers unpaired] registers without partner against\
    [dict get $report opened_count] clock gates, see $work/eqcheck.log"
}
if {[dict get $flops released] != [dict get $flops gated]} {
  finish 1 "NOT PROVED, [dict get $flops released] register bits in the released form against\
    [dict get $flops gated] in the gated form"
}
lassign [dict get $report opened_count] released_gates gated_gates
finish 0 "PROVED equal, [dict get $flops released] register bits paired and proven, clock gates read as enables:\
  $released_gates released, $gated_gates gated; $unpaired_text"
