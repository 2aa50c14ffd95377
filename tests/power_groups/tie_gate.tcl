source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set memory $::env(MEMORY)

set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "$memory.*" [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq "NULL"} {
  error "no memory under $memory"
}

# up from the clock pin through the buffers to the gate
set net [[$macro findITerm $macro_clock_pin] getNet]
set gate NULL
while {$gate eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "the clock of [$macro getName] reaches [$net getName] without passing a gate"
  }
  if {[string match $macro_gate_masters [[$driver getMaster] getName]]} {
    set gate $driver
  } elseif {[$driver findITerm A] ne "NULL"} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "the clock of [$macro getName] passes [$driver getName], neither a buffer nor a gate"
  }
}

set tie NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $tie_high 0]} {
    set tie $inst
    break
  }
}
if {$tie eq "NULL"} {
  error "no [lindex $tie_high 0] in the layout"
}

set enable [$gate findITerm $macro_gate_enable_pin]
set tie_net [[$tie findITerm [lindex $tie_high 1]] getNet]
set old_net [[$enable getNet] getName]
$enable disconnect
$enable connect $tie_net
puts "tied [$gate getName]/$macro_gate_enable_pin high: from $old_net to [$tie_net getName] of [$tie getName]"

write_def $::env(OUT_DEF)
write_verilog $::env(OUT_VERILOG)
