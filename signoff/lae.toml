include = "signoff/lae.limits.toml"
name = "lae-$variant"
design = "design.json"

[vars]
variant = "frozen"

# def and gds are placeholders until the flow's final stages are named
[files]
synth = "build/flow/1_synth/lae.v"
def = "build/flow/final/lae.def"
gds = "build/flow/final/lae.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with the testbench's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst", "m_axi_awsize", "m_axi_awburst"]
reason = "every burst is INCR with 32-byte beats, so size and burst type are tied"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters the first stage of its domain's lae_reset_sync and of the lae_sync that reports it to the other domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the logic reset from the pins, held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.*"]
to = ["*u_sync_*"]
reason = "handshake requests and acknowledges and the configuration request level pass two-flop lae_sync synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_seq.*"]
reason = "configuration and status words are held stable from before the request until the acknowledge and captured by an enable from the synchronized request"

[power]
workload = "+test=workload"
