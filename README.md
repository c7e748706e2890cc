# Twinspot-DOF

Twinspot-DOF is the recursive depth-of-field blur engine of the camera SoC's ISP. It takes 32 x 32 tiles of RGB
pixels with disparity from the disparity stage, gives each pixel a blur coefficient from its distance to the focus
plane, and runs a first-order recursive filter forward and backward along every row and every column of the 16 x 16
core, restarting at occlusion edges. The block is hardened flat as `twinspot_dof` on ASAP7 at 800 MHz, with about
48,700 placed cells and eight SRAMs. It also carries the noise reducer's 288-bit through-bus across its outline.

![Routed layout of run F2](runs/routed.png)

The picture is the GDS of run F2 (commit 0d93b4f), drawn by `make layout-image`: M2 grey, M3 light blue, M4 green,
M5 light orange, M6 orange, M7 purple, cell outlines black. The eight SRAMs are the open areas crossed only by M5 to
M7: the four transpose banks in the middle, the row lanes' reversal SRAMs west of them and the column lanes' east.
The placed design of run P4, with cells coloured by unit, is `runs/placed.png`.

## Targets

The sign-off figures are still those of run F2, the last `make signoff` that finished. Runs F3 and F4, which carry
the closure changes, stalled in detailed routing. Run F5 routed with 0 violations and was in its ECO stage when
this pass landed, so their figures stop before sign-off (run records "Third full pass (run F3)" and "Fourth and
fifth full passes (runs F4 and F5)").

| target | specification | measured | run |
|---|---|---|---|
| cells | about 50,000, at most 100,000 | 46,661 synthesized; 52,386 after global route (F5); 53,828 after routing in F2 | F5, F2 |
| sustained cycles per tile | at most 520 | 512 | bench `workload`, F2 |
| setup at SS in `func` | met | +15.3 ps after routing (sign-off, F2); +5.8 ps at global route (flow, F5) | F2, F5 |
| hold at SS, TT, FF | met | -5.6, -7.1 and -11.9 ps after routing in F2 (19 endpoints at FF, 16 of them port paths); after the ECO rounds on F2's database, +5.1 ps with every mode and corner passed (sign-off, S-E2) | F2, S-E2 |
| outline | rectangle 2:1, 52% at RTL freeze; die at most 25,922 um2 | core 218.86 x 109.62 um, die 227.50 x 113.94 um (25,921.6 um2) | P4, F2 |
| SLVT share | at most 32% | 7.04% (F2); 7.3% at global route (F5) | F2, F5 |
| flops behind clock gates | at least 90% | 99.45% (5,805 of 5,837) | F2 |
| west region density | at most 60%, at the first placement and on the final layout | 55.3% at the first placement (F5); 58.4% after global route in trial T3 with F3's floorplan; 63.49% on F2's final layout | F5, T3, F2 |
| idle power, share of full load | at most 15% | 6.67% on the routed netlist | F2 |
| quarter load, share of full load | at most 40% | 41.21% on F2's routed netlist (missed); 39.68% with F2's 576 inter-stage repeaters set to `BUFx2` on the same wires, a trial | F2 |
| slew | 320 ps at SS | 43 pins over in F2; none at any corner after three ECO rounds on F2's database (sign-off, S-E2) | F2, S-E2 |
| port buffers | every used port | 47 ports without in F2; 456 input and 408 output buffers placed by their pins in F3, F4 and F5 | F2, F5 |
| clock-pin slew | 60 ps at TT | 36.5 ps | F2 |
| port-register skew | sign-off's bar for ASAP7 | 53.4 ps, passed | F2 |
| static IR drop | 3% per rail | 1.30% (9.1 mV) | F2 |
| routing and DRC | no violation | 0 router violations and DRC 0 in the windows the tool checked (F2); 0 router violations after 14 iterations (F5) | F2, F5 |
| sign-off | SIGNOFF PASS | not reached: `SIGNOFF OPEN` on F2's layout (F2b), with slack and electrical open | F2b |

Runs S1, W1, P1 to P5, C2 to C4, G2 to G5, F1, F2, F2b, E1, S-E1, T1, T3, T4, E2, S-E2, F3, T5, T6, T7, F4 and F5
are recorded in `runs/`. F2 is
`make signoff RECORD=1` in a clean clone of commit 0d93b4f with an empty build folder, from 00:26 to 03:39 UTC on
2026-12-26 (run record "Second full pass (run F2)"). F3 is `make signoff RECORD=1` in a clean clone of commit
b7f50ee, started at 05:56 UTC and fast-forwarded to c94298e before its ECO stage. F4 and F5 are `make signoff
RECORD=1` in clean clones of commits 9b95f18 (stopped in detailed routing) and 621499f (started at 13:20 UTC). P4 is
the CI script's run on a clean clone of commit cc98e54.

SRAM power rests on scaled views of the kit's typical-only SRAM models and is an estimate throughout; the power
ratios use standard-cell power, as the specification asks.

## Status

The block is not signed off. The outline is fixed at 218.862 x 109.62 um (52% utilization of the synthesized cells
and macros, derived in `doc/plan.rst`). The RTL was frozen at commit 3e48ef8 and changed once after the freeze
(commit f0bdf1b): `u_regs.done_seen` takes the configuration reset, and the three assertions check only once their
domain was seen in reset, so that the reset runs start from random states with every assertion on.

Closed:

* the specification (`doc/plan.rst`, `doc/interface.rst`) and the design review table (`doc/design_review.rst`)
* the reference model with its tests at the extremes, and the committed generator of the bench's cases
* the whole RTL at full size with `LANES = 2`, bit-exact against the model in the 12 runs of the top testbench,
  which also pass at `LANES = 1`; PENDING after a configuration reset is specified and checked by the bench
* sign-off's function checks in CI: `signoff run signoff/twinspot_dof.toml --only lock,design,bench,mutants,coverage`
  passes (mutants 27 of 30, control 19 of 20, lines and branches 100% with the saturation of DR-13 excluded)
* the first whole `make signoff` to reach a verdict on every check (run F2)
* the closure changes of this pass, each judged in a trial before run F3: scan chains by clock gate (scan-link hold
  cells after the tree 1,338 in F2, 21 in F3), a buffer by every used port's pin, slew repair 20% under the limit
  before routing, `dof_input` and the through-bus's first stage in the north band with the pixel pins over the band's
  west end (west region 55.3% at the first placement in F5), M5 straps clear of the region edges, and an ECO stage in
  rounds that repairs slew, setup and hold on the extracted wires (on F2's database, sign-off then passed slack and
  every slew and capacitance item, run S-E2)
* the power report by group (`make power-groups-final`): on F2's routed netlist the through-bus's inter-stage nets
  are the largest fixed group (0.93 mW in the full and quarter windows), and their repeaters go to `BUFx2`
* hand-off views from `make handoff`, each read back in a fresh session and shown failing on a broken copy, built
  from F2's final database (integration notes, Hand-off views)
* CI from 35 to about 21 minutes with every check kept, by running independent steps side by side

Open (each stands in `signoff/pending` with its figure, or is named here):

* no run with the closure changes has reached sign-off. F3 stalled in detailed routing at 9 violations at the north
  band's west edge, and F4 at 732 after 10 iterations in the west region's north-west corner (both records give the
  cause). Run F5 finished detailed routing with 0 violations (14 iterations) and was in its ECO stage when this
  pass landed. Sign-off's reading of the closure changes, the quarter-load ratio with the smaller repeaters and the
  west region's final density wait for a finished run
* the quarter-load power ratio on the routed netlist, 41.21% in F2 against 40%
* the west region's density on the final layout, 63.49% in F2
* release 1.0 (issue 11): the release run, the measured power ratios from it and the hand-off views built from it
* the four mutants that survive because they change no port in any cycle of the bench (listed in
  `doc/verification.rst`), and the reset of `done_seen`, which no bench run can tell from its absence

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/twinspot_dof.toml` signs the block off. It also needs Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. No kit file is copied into the repository: the SRAM views are written into
`build/views` at run time.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's tests, checks that the committed cases are
what the generator writes, runs sign-off's function checks beside the flow, places the design, runs
`signoff run --early` on the placed database, and runs the project's floorplan check, placement report, four-state
reset check and scan shift simulation, each of whose checks is also shown failing on broken copies.

Each CI step starts as soon as the step that makes its input has passed, and a step whose input failed counts as
failed. The model's tests, the function checks and synthesis start together, the reset checks run on the
synthesized netlist beside placement, the broken scan chains are cut from the global placement's netlist beside
detailed placement, and the checks of the placed design run side by side at the end. The console gives each step's
verdict and time, and `build/ci` keeps its log. On a clean clone of commit 0ccae3c, with a layout run sharing the
machine, CI took 24 minutes against 35 before; global placement alone took 12. On commits 43fc5ac and a8965ee, beside run F3's
detailed routing, it took 21.5 and 20.9 minutes (14 passed, 0 failed), and on 9b95f18, beside run F4's tree and global
route, 21.8 minutes (14 passed, 0 failed, global placement at 6 threads), and on b39b546, beside run F5's detailed
routing on 5 cores at 4 threads, 24.2 minutes (14 passed, 0 failed).

| command | result |
|---|---|
| `make synth` | `build/twinspot_dof/1_synth.v` |
| `make floorplan` | `2_floorplan.odb`, with macros, pins, taps and the power grid |
| `make place` | `3_place.odb`, with scan chains, repaired and legal |
| `make image` | `3_place.png` |
| `make layout-image` | `6_final.png`, the final GDS drawn with its signal metals |
| `make tree`, `make cts` | `4_1_tree.odb` from the tree builder, `4_cts.odb` balanced and repaired |
| `make global-route`, `make route` | `5_1_grt.odb` balanced again and repaired, `5_route.odb` with fill and wires |
| `make eco` | `5_2_eco.odb`, repaired on the extracted wires and routed again |
| `make finish`, `make gds` | `6_final.odb`, `.def`, `.v` and `.spef`, and `6_final.gds` |
| `make handoff`, `make handoff-check` | the hand-off views in `handoff/`, each read back in a session of its own (integration notes, Hand-off views) |
| `make signoff` | the GDS, `signoff run signoff/twinspot_dof.toml` and the project's checks on the final layout |
| `make power-ratios` | idle and quarter-load ratios on the synthesized netlist |
| `make ci` | the checks above, ending in a line of passed and failed steps |

`build/` is a link to a cache folder in the working checkout and a plain folder elsewhere. Each stage saves its
database and reruns only when the content of its inputs changes. The thread count is pinned (`NUM_THREADS = 12`), so
a run repeats exactly.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural SRAM models and the script that writes them from the kit's pins |
| `model/` | the reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | the top testbench and its generated data |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the Tcl flow, its block settings and the SRAM view script |
| `scripts/`, `tests/checks/` | the project's own checks and the bad inputs that show them failing |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
