include = "signoff/twinspot_dof_eco2.limits.toml"
design = "eco/eco2/design.json"

# the two clocks come from one source, cfg_clk divided by two outside the block
related_clocks = [["core_clk", "cfg_clk"]]

# Equivalence compares the ECO's netlist with a fresh synthesis of the RTL with both rounds of patches, so that a
# missing part of the patch fails there and not only in simulation.
[files]
synth = "build/twinspot_dof_eco2/1_synth.v"
odb = "build/twinspot_dof_eco2/6_final.odb"
gds = "build/twinspot_dof_eco2/6_final.gds"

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
# bench issues no AXI write, and the gates open during a core reset whatever the pixel ports do, so the release's
# copy serves both ECO levels unchanged.
[[extra_bench]]
top = "twinspot_dof_power_tb"
files = ["tb/twinspot_dof_power_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=spaced", "+test=stalls +seed=1"]


# The ECO is placed and routed on the ECO 1 layout. The four pixel ports that the core reset must hold low get an
# AND gate with the synchronized reset behind their port buffers, and the input's accept takes the same term, which
# changes the data inputs of the nine beat position flops of u_input, whose gates start beside their old cone.
# Nothing is added to a clock tree. The exceptions are the gates of the old cone that the sweep removes, with the
# hold cells in front of those flops.
[frozen]
start = "build/twinspot_dof_eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "hold*",
  "u_input.cell_129", "u_input.cell_130", "u_input.cell_131", "u_input.cell_132", "u_input.cell_133",
  "u_input.cell_134", "u_input.cell_157", "u_input.cell_158"
]
reason = "the ECO gates the core domain's ready and valid ports with the synchronized reset: the gates of the old beat position inputs in u_input are removed with the hold cells in front of them, and the new gates are added"

# Size of the change. The patch adds 16 gates and a hold cell on each of the nine changed flop inputs, and removes
# eight gates and the nine hold cells in front of those inputs: 25 added and 17 removed in run R6, as in trials X1
# and X3. The maxima were set from the trials, with a few cells spare.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 40

# every cell of ECO 1 that stays keeps its place
[[goal]]
figure = "cells_moved"
max = 0

# the nets of the changed cells (46 touched), the held nets that cross a new cell on M1 to M3, and the output nets
# of the removed cells: 130 in run R6
[[goal]]
figure = "nets_rerouted"
max = 150
