source flow/load.tcl
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}

# Each flop is replaced by its scan twin under the same name. Both store the
# complement of what they take in, so D and QN keep their nets unchanged. SI
# takes the D net until the chains are stitched, which leaves the function
# the same whatever scan_en holds.
array set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster [format $scan_twin_format $drive $vt]]
  if {$twin eq "NULL"} {
    error "$master_name of [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm SI] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  incr swapped($master_name)
}

# every register must now be a scan flop or a clock gate
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
    error "[$inst getName] ($master_name) is no scan flop"
  }
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set file [open $report_dir/scan_insert.txt w]
set total 0
foreach master_name [lsort [array names swapped]] {
  puts $file "$master_name $swapped($master_name)"
  incr total $swapped($master_name)
}
puts $file "total $total"
close $file
puts "scan flops: $total swapped"

write_db $::env(OUT_DB)
