# the RTL as the base builds it, with release 1.2's QP offset step, and its cases
design = "design_base.json"

[files]
synth = "build/flow/1_synth/lae.v"
def = "build/flow/final/lae.def"
gds = "build/flow/final/lae.gds"
