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
# ready flop on cfg_clk, its gates and the hold cells in front of the changed flops are added. The flop is a new
# sink of the cfg_clk tree. M8 and M9 carry only the supply grid, since signals and clocks are routed on M2 to M7.
# The exceptions are the new flop, a new sink of the cfg_clk tree, and the 1.0 write decode that the sweep removes:
# its 122 synthesized gates by name, and the hold cells in its cones, whose names the 1.0 flow numbers anew in each
# run. The ECO's other new cells change no start cell and need no exception. Run E1 also removed the synthesized
# port buffers u_regs.cell_1336 and u_regs.cell_1346, which the ECO stage now keeps.
[frozen]
start = "build/twinspot_dof/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "u_regs.write_ready*", "hold*",
  "u_regs.cell_0", "u_regs.cell_10", "u_regs.cell_11", "u_regs.cell_1314", "u_regs.cell_1317", "u_regs.cell_1318",
  "u_regs.cell_1320", "u_regs.cell_1323", "u_regs.cell_1324", "u_regs.cell_1327", "u_regs.cell_1328",
  "u_regs.cell_1331", "u_regs.cell_1332", "u_regs.cell_1333", "u_regs.cell_1334", "u_regs.cell_1335",
  "u_regs.cell_1338", "u_regs.cell_1339", "u_regs.cell_1340", "u_regs.cell_1341",
  "u_regs.cell_1343", "u_regs.cell_1344", "u_regs.cell_1345", "u_regs.cell_1347",
  "u_regs.cell_1349", "u_regs.cell_1350", "u_regs.cell_1351", "u_regs.cell_1352", "u_regs.cell_1353",
  "u_regs.cell_1356", "u_regs.cell_1357", "u_regs.cell_1358", "u_regs.cell_1359", "u_regs.cell_1360",
  "u_regs.cell_1361", "u_regs.cell_1362", "u_regs.cell_1363", "u_regs.cell_1364", "u_regs.cell_1365",
  "u_regs.cell_1366", "u_regs.cell_1367", "u_regs.cell_1368", "u_regs.cell_1369", "u_regs.cell_1370",
  "u_regs.cell_1371", "u_regs.cell_1372", "u_regs.cell_1373", "u_regs.cell_1375", "u_regs.cell_1376",
  "u_regs.cell_1377", "u_regs.cell_1378", "u_regs.cell_1379", "u_regs.cell_1380", "u_regs.cell_1381",
  "u_regs.cell_1382", "u_regs.cell_1383", "u_regs.cell_1384", "u_regs.cell_1385", "u_regs.cell_1386",
  "u_regs.cell_1388", "u_regs.cell_1389", "u_regs.cell_1390", "u_regs.cell_1392", "u_regs.cell_1393",
  "u_regs.cell_1394", "u_regs.cell_1396", "u_regs.cell_1397", "u_regs.cell_1398", "u_regs.cell_1399",
  "u_regs.cell_1400", "u_regs.cell_1401", "u_regs.cell_1402", "u_regs.cell_1403", "u_regs.cell_1405",
  "u_regs.cell_1406", "u_regs.cell_1408", "u_regs.cell_1409", "u_regs.cell_1410", "u_regs.cell_1411",
  "u_regs.cell_1412", "u_regs.cell_1436", "u_regs.cell_1437", "u_regs.cell_1438", "u_regs.cell_1439",
  "u_regs.cell_1457", "u_regs.cell_1459", "u_regs.cell_1460", "u_regs.cell_1461", "u_regs.cell_1466",
  "u_regs.cell_1469", "u_regs.cell_1470", "u_regs.cell_1471", "u_regs.cell_1472", "u_regs.cell_1473",
  "u_regs.cell_1474", "u_regs.cell_1475", "u_regs.cell_1476", "u_regs.cell_1477", "u_regs.cell_1479",
  "u_regs.cell_1480", "u_regs.cell_1481", "u_regs.cell_1482", "u_regs.cell_1483", "u_regs.cell_1485",
  "u_regs.cell_1486", "u_regs.cell_1487", "u_regs.cell_1488", "u_regs.cell_1489", "u_regs.cell_1490",
  "u_regs.cell_1491", "u_regs.cell_1492", "u_regs.cell_1494", "u_regs.cell_1495", "u_regs.cell_1496",
  "u_regs.cell_1497", "u_regs.cell_1498", "u_regs.cell_1499", "u_regs.cell_1500", "u_regs.cell_1501",
  "u_regs.cell_1502", "u_regs.cell_1503", "u_regs.cell_1505"
]
reason = "the ECO registers the AXI write readies: the ready flop joins the cfg_clk tree, the cells of the old write decode in u_regs are removed and the new decode and its hold cells are added"

# size of the change
# the ready flop and the 127 gates of the new write decode, and up to one hold cell on each changed flop input and
# a few spare for the rebuilt database
[[goal]]
figure = "cells_added"
max = 150

# the 1.0 write decode in u_regs, 122 gates and the hold cells in its cones
[[goal]]
figure = "cells_removed"
max = 150

# every cell of 1.0 that stays keeps its place, so the tree and the routing around it hold
[[goal]]
figure = "cells_moved"
max = 0

# Sign-off counts a net as rerouted if its wiring changed, if it is new, or if it is gone. The ECO routes the nets
# of the changed cells (E1 173, E1b 170; up to 180) and the held nets that cross a new cell on M1 to M3 (E1 143,
# E1c 145; up to 150), and the sweep removes the output net of each removed cell (up to 150, as cells_removed).
# The first figure of this goal, 400, left the removed nets out: E1's 438 were 179 changed, 132 new and 127 gone
# nets, read by comparing the start and final DEF that sign-off's frozen check writes.
[[goal]]
figure = "nets_rerouted"
max = 480
