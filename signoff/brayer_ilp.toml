# ------------------------------------------------------------------------------
# brayer_ilp.toml    Sign-off configuration of the predictor block
# ------------------------------------------------------------------------------

include = ["signoff/brayer_ilp.limits.toml", "signoff/brayer_ilp.bumps.toml"]
design  = "design.json"
patience = 4

# Another stage's database and GDS can be judged by -D odb=... -D gds=...
[vars]
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[files]
synth = "build/flow/1_synth.v"
odb   = "$odb"
gds   = "$gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/brayer_ilp_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/brayer_ilp_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brayer_ilp_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/brayer_ilp_capture.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The chip's AXI4-Lite master aligns to cfg_phase, which leaves the block half a
# core cycle after the clock edge
[[timing.port]]
name      = "cfg_phase"
modes     = ["func", "mbist", "capture"]
output_ns = [0.0, 0.50]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------------
# Peak power window
# ------------------------------------------------------------------------------

# Peak power is the workload with requests back to back, so power and IR
# average only from its first prediction beat to its last, and leave out the
# reset and the first base MBs ahead of any response.
[power]
from_ns = "production_start_ns"
to_ns   = "production_end_ns"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The shipped fakeram models OR a write into the old word, and the 64x256 has
# none, so every macro is simulated by the project's own model. The Liberty is a
# run-time copy without internal power (make macro-views), because the power
# budget gives each macro a fixed figure; its timing is the platform's.
[[macro]]
name  = "fakeram7_2048x39"
lib   = { slow = "build/macros/fakeram7_2048x39.lib", typical = "build/macros/fakeram7_2048x39.lib", fast = "build/macros/fakeram7_2048x39.lib" }
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x32"
lib   = { slow = "build/macros/fakeram7_256x32.lib", typical = "build/macros/fakeram7_256x32.lib", fast = "build/macros/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
lib   = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
lib   = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are put in by the database scripts after synthesis"

# ------------------------------------------------------------------------------
# Unused port bits
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[3]", "axi_rdata[4]", "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[7]"]
reason = "responses are OKAY (00) or SLVERR (10) only, and no register has a readable bit 3 to 7"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]"]
reason = "every access is served whatever its protection type"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]"]
reason = "no register has a writable bit 3 to 7"

[[allow]]
what   = "unread_input"
names  = ["info_data[2]", "info_data[3]", "info_data[4]", "info_data[5]", "info_data[6]", "info_data[7]", "info_data[8]", "info_data[9]", "info_data[10]", "info_data[11]", "info_data[12]", "info_data[13]", "info_data[14]", "info_data[15]", "info_data[16]", "info_data[17]", "info_data[18]", "info_data[19]", "info_data[20]", "info_data[21]", "info_data[22]", "info_data[23]", "info_data[24]", "info_data[25]", "info_data[26]", "info_data[27]", "info_data[28]", "info_data[29]", "info_data[30]", "info_data[31]"]
reason = "reserved bits of the base MB information word, which the source sends as 0"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, each synchronized on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Committed by make views-commit, and compared with the views of this build
[[rebuilt]]
committed = "views/brayer_ilp.lef"
built     = "build/views/brayer_ilp.lef"

[[rebuilt]]
committed = "views/brayer_ilp_*.lib"
built     = "build/views/brayer_ilp_*.lib"
