include = ["signoff/lae1g.limits.toml"]
name = "lae1g"
design = "design_lae1g.json"
# every time-out raised eightfold, as for the base, whose RTL this is
patience = 8

[[mode]]
name = "func"
sdc = ["constraints/lae1g/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lae1g/shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan, stitched by location after the first global placement, and stitched again by clock leaf once the clock tree is built"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst", "m_axi_awsize", "m_axi_awburst"]
reason = "every burst is INCR with 32-byte beats, so size and burst type are tied"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[3]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "read IDs run from 0 to 4 and write IDs from 0 to 1, fixed by requester"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "no burst is longer than 16 beats"

[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]",
         "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]",
         "apb_prdata[31]"]
reason = "no register has these bits, so they read as zero"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch of scan chain 15, clocked by pclk and open while it is low, between the last pclk flop and the first clk flop. The clk flop then takes each bit one shift cycle after its launch whether clk leads or trails pclk by up to 4 ns, a window that the shift constraints hold on the latch's path. In functional use the latch feeds only a scan input."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, and byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "the widest writable register has 16 bits"

[[allow]]
what = "unread_input"
names = ["desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]",
         "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]",
         "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]",
         "desc_data[63]"]
reason = "bits 63:48 of every descriptor word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[0]", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid[3]",
         "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "write responses are counted, not matched by ID, read IDs stay below 8, and only response bit 1 (SLVERR or DECERR) marks an error"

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

# power comes from the run named workload

[files]
synth = "build/lae1g/flow/1_synth/lae.v"
def = "build/lae1g/flow/final/lae.def"
gds = "build/lae1g/flow/final/lae.gds"

# wire capacitance of the updated kit, on which the speed grade is built
[[corner]]
name = "SS"
rcx = "build/lae1g/eco/kit/rcx/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/lae1g/eco/kit/rcx/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/lae1g/eco/kit/rcx/rcx_patterns.rules"

# outline of the first synthesis at 1.0 ns on the updated kit (run size1g-1)
[[goal]]
figure = "die_width_um"
min = 217.83
max = 217.84

[[goal]]
figure = "die_height_um"
min = 144.98
max = 145.0
