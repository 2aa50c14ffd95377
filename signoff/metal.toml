# A change made on metal and via layers with the spare cells of the base.
# The changed netlist is checked against the RTL and cases of the design
# file, so this variant is run once they hold the change.
design = "design.json"

[files]
synth = "build/metal/1_synth/lae.v"
def = "build/metal/final/lae.def"
gds = "build/metal/final/lae.gds"

# Every cell, fill and tap stays where the ECO put it, and so do the
# power grid and the wires above M4, which the change does not use.
[frozen]
start = "build/eco/final/lae.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a functional change on metal and via layers alone, with the spares and tie cells of the base"

# wire capacitance of the kit update
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx/rcx_patterns.rules"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
