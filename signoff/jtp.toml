# Jasper-JTP sign-off configuration

include = ["signoff/jtp.limits.toml", "scripts/bumps.toml"]
design = "design.json"

# aclk is clk divided by two outside the block, rising with it
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/jtp_top.v"
def = "build/pd/final.def"
gds = "build/pd/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/jtp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtp_shift.sdc"]

# Buffer SRAM
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Reduced stack first, then the kit's cells and SRAM
[platform]
lef = [
  "build/stack/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan cells and stitched into chains after the floorplan"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["axil_bresp*", "axil_rresp*"]
reason = "the register slave answers every access with OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every access is to a whole 32-bit register, so address bits 1 and 0 are ignored, as the interface specifies"

# Port testbench. The power_up runs start every flip-flop and memory at random, from two fixed seeds.
[[extra_bench]]
top = "jtp_ports_tb"
files = ["tb/jtp_ports_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=commit_edge",
  "+test=power_up +verilator+rand+reset+2 +verilator+seed+147",
  "+test=power_up +verilator+rand+reset+2 +verilator+seed+169",
  "+test=reset_last_beat",
  "+test=commit_across_reset",
]
