include = "signoff/twinspot_dof_eco1.limits.toml"
design = "eco/design.json"

# the two clocks come from one source, cfg_clk divided by two outside the block
related_clocks = [["core_clk", "cfg_clk"]]

# Equivalence compares the ECO's netlist with a fresh synthesis of the patched RTL, so that a missing part of the
# patch fails there and not only in simulation.
[files]
synth = "build/twinspot_dof_eco1/1_synth.v"
odb = "build/twinspot_dof_eco1/6_final.odb"
gds = "build/twinspot_dof_eco1/6_final.gds"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "build/views/fakeram_256x128_ss.lib", typical = "build/views/fakeram_256x128_tt.lib", fast = "build/views/fakeram_256x128_ff.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/views/fakeregfile_64x64_ss.lib", typical = "build/views/fakeregfile_64x64_tt.lib", fast = "build/views/fakeregfile_64x64_ff.lib" }
model = ["macros/fakeregfile_64x64.v"]

# The specification budgets the functional ports only. The scan ports get half of their clock's period in func,
# every port a quarter of the 10 ns scan period in shift, and every port the driver and load of the integration
# notes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# AXI4-Lite: the interface specification ("Twinspot-DOF interface", Ports and Registers) ignores the protection
# inputs and answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always low.
[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "AxPROT is ignored by the interface specification: the block has no protected registers"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2) only, so bit 0 is always low"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n", "fabric_rst_n"]
reason = "asynchronous reset pins, each taken as data by its own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_en is low in func"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[coverage.exclude]]
module = "dof_output"
text = ["round_state = sum[10] ? 10'd1023 : sum[9:0];"]
reason = "the state never exceeds 4092, so (y + 2) >> 2 never exceeds 1023 and the output saturation cannot act"

# The clock-gate and SRAM enable rules of the plan, checked by probes bound to the gate cells and bank macros. The
# bench issues no AXI write, so the release's copy serves the ECO unchanged.
[[extra_bench]]
top = "twinspot_dof_power_tb"
files = ["tb/twinspot_dof_power_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=spaced", "+test=stalls +seed=1"]

# The ECO is placed and routed on the released layout. Only u_regs changes: its write decode is taken out, and the
# ready flop on cfg_clk and its gates are added. The flop is a new sink of the cfg_clk tree. M8 and M9 carry only
# the supply grid, since signals and clocks are routed on M2 to M7.
[frozen]
start = "build/twinspot_dof/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_regs.write_ready*", "u_regs.eco1_*"]
reason = "the ECO registers the AXI write readies: the ready flop joins the cfg_clk tree, and the cells of the old write decode in u_regs are removed"

# size of the change

# the ready flop, its gates and any buffers that the ECO's repair adds
[[goal]]
figure = "cells_added"
max = 400

# the combinational write decode of 1.0 in u_regs
[[goal]]
figure = "cells_removed"
max = 400

# every cell of 1.0 that stays keeps its place, so the tree and the routing around it hold
[[goal]]
figure = "cells_moved"
max = 0

# the nets of the changed cells, and those that the router moves to clear room for them
[[goal]]
figure = "nets_rerouted"
max = 600
