# the update is made from the installed kit, whichever product is built
unset -nocomplain ::env(PRODUCT)
source flow/settings.tcl

# every corner's Liberty, named as the flow loads them
set libs {}
foreach corner $corner_names {
  set tag [dict get $corner_tags $corner]
  foreach lib $slow_libs {
    set lib [string map [list _SS_ _${tag}_] $lib]
    if {$lib ni $libs} {
      lappend libs $lib
    }
  }
}
foreach lib $libs {
  puts "liberty $lib"
}

puts "tech_lef $tech_lef"
puts "layer_rc $rc_script"
puts "rules $kit_dir/rcx_patterns.rules"
