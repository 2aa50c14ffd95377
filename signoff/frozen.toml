# the RTL and its cases
design = "design.json"

[files]
synth = "build/flow/1_synth/lae.v"
def = "build/flow/final/lae.def"
gds = "build/flow/final/lae.gds"
