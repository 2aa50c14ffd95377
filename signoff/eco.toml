# The ECO changes no register and no logic function, so the frozen
# synthesized netlist and the RTL stay the references.
design = "design.json"

[files]
synth = "build/flow/1_synth/lae.v"
def = "build/eco/final/lae.def"
gds = "build/eco/final/lae.gds"

[frozen]
start = "build/flow/final/lae.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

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

# Frozen cells moved or removed, over the ECO's placed cells less those
# added and with those removed, which leaves the memories out. The
# specification allows 10%. make eco-moved-check judges the exact count.
[[goal]]
figure = "frozen_cells_moved_share"
value = "(cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 0.10

[[goal]]
figure = "nets_rerouted"
