# Twinspot-DOF

Twinspot-DOF is the recursive depth-of-field blur engine of the camera SoC's ISP. It takes 32 x 32 tiles of RGB
pixels with disparity from the disparity stage, gives each pixel a blur coefficient from its distance to the focus
plane, and runs a first-order recursive filter forward and backward along every row and every column of the 16 x 16
core, restarting at occlusion edges. The block is hardened flat as `twinspot_dof` on ASAP7 at 800 MHz, with about
52,500 placed cells and eight SRAMs. It also carries the noise reducer's 288-bit through-bus across its outline.

![Routed layout of run F6b](runs/routed.png)

The picture is the GDS of run F6b (commits e8f85c4 and e3bab5f), drawn by `make layout-image`: M2 grey, M3 light
blue, M4 green, M5 light orange, M6 orange, M7 purple, cell outlines black. The eight SRAMs are the open areas
crossed only by M5 to M7: the four transpose banks in the middle, the row lanes' reversal SRAMs west of them and the
column lanes' east. The placed design of run P4, with cells coloured by unit, is `runs/placed.png`.

## Targets

The figures are those of run F6b, `make signoff RECORD=1` in a clean clone of commit e8f85c4 (pulled to e3bab5f,
which only empties the pending list, before its sign-off step) whose build folder held run F6's stages through
detailed routing (F6: a clean clone of commit 8935b7e with an empty build folder, the same stage inputs). F6b ran
the ECO stage, the final stage, the GDS, sign-off and the project's checks, and gave `SIGNOFF PASS` with every
project check passed (run record "Sixth full pass and the release run"). Sign-off figures
are at the corner named; the power ratios are standard-cell power at TT on the routed netlist with its SPEF.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 50,000, at most 100,000 | 46,661 synthesized; 52,473 standard cells on the final layout, 116,950 with fill and decap | F6b |
| sustained cycles per tile | at most 520 | 512 | bench `workload`, F6b |
| setup at SS in `func` | met | +14.8 ps (`u_params.gain[1]` to `u_coef.c2_product[0][31]`) | F6b |
| hold at SS, TT, FF | met | +20.1, +12.0 and +3.4 ps, in `func` and `shift` | F6b |
| outline | rectangle 2:1, 52% at RTL freeze; die at most 25,922 um2 | core 218.86 x 109.62 um, die 227.50 x 113.94 um (25,921.6 um2) | P4, F6b |
| SLVT share | at most 32% | 7.26% (3,811 of 52,473) | F6b |
| flops behind clock gates | at least 90% | 99.45% (5,805 of 5,837) | F6b |
| west region density | at most 60%, at the first placement and on the final layout | 55.3% at the first placement, 57.44% on the final layout (2,941.6 of 5,121.2 um2) | F6b |
| idle power, share of full load | at most 15% | 6.36% (0.746 of 11.74 mW) | F6b |
| quarter load, share of full load | at most 40% | 39.61% (4.65 of 11.74 mW) | F6b |
| slew | 320 ps at SS | 0 pins over at every mode and corner; worst 288.1 ps at SS | F6b |
| port buffers | every used port | 0 ports meet logic without a buffer | F6b |
| clock-pin slew | 60 ps at TT | 44.8 ps | F6b |
| port-register skew | sign-off's bar for ASAP7 | `core_clk` 35.6 ps (bar 62.5), `cfg_clk` 11.9 ps (bar 125) at SS | F6b |
| static IR drop | 3% per rail | 1.30% on VDD (9.12 mV), 1.22% on VSS | F6b |
| routing and DRC | no violation | 0 router violations, 0 opens and shorts; DRC 0 judged markers in the 56 windows the tool checked | F6b |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS twinspot_dof: 27 passed` (lock, frozen, antenna, rebuilt, levels, faults and record not applicable) | F6b |

Total power in the workload window at TT is 43.2 mW, with the SRAMs' share an estimate from scaled views of the
kit's typical-only models (SRAM estimates 9.42, 3.14 and 1.03 mW in the full, quarter and idle windows).

Runs S1, W1, P1 to P5, C2 to C4, G2 to G5, F1, F2, F2b, E1, S-E1, T1, T3, T4, E2, S-E2, F3, T5, T6, T7, F4, F5, F6,
F6b, F7, F8 and R1 are recorded in `runs/`. F7 and F8, `make signoff RECORD=1` in clean clones of commits e8f85c4
and 489fb40 with empty build folders, ended before sign-off (record "Sixth full pass and the release run"). Run
R1, the release run, is the same in a clean clone of commit 0856b4a. It started at 22:20 UTC on 2026-12-26 and was
in its ECO stage's second round at 04:15 on this slower machine, with 0 router violations after detailed routing and
after the first round (record "Release run").

## Status

The block passes sign-off on run F6b's layout: `SIGNOFF PASS`, with the scan shift simulation, the four-state reset
check, the final report and both power ratios passed, and `signoff/pending` empty. F6b resumed from run F6's routed
stages, so no single `make signoff` from an empty build folder has yet given `SIGNOFF PASS`, and release 1.0 is not
declared. The outline is fixed at 218.862 x 109.62 um (52% utilization of the synthesized cells and macros, derived
in `doc/plan.rst`). The RTL was frozen at commit 3e48ef8 and changed once after the freeze (commit f0bdf1b):
`u_regs.done_seen` takes the configuration reset, and the three assertions check only once their domain was seen in
reset, so that the reset runs start from random states with every assertion on.

Closed:

* the specification (`doc/plan.rst`, `doc/interface.rst`) and the design review table (`doc/design_review.rst`)
* the reference model with its tests at the extremes, and the committed generator of the bench's cases
* the whole RTL at full size with `LANES = 2`, bit-exact against the model in the 12 runs of the top testbench,
  which also pass at `LANES = 1`; PENDING after a configuration reset is specified and checked by the bench
* sign-off's function checks in CI: `signoff run signoff/twinspot_dof.toml --only lock,design,bench,mutants,coverage`
  passes (mutants 27 of 30, control 19 of 20, lines and branches 100% with the saturation of DR-13 excluded)
* closure (issue 10): hold, slew, port buffers, the quarter-load ratio and the west region's density, each met on
  F6b's layout (before-and-after table by class against F2 in the run record). The changes: scan chains by clock
  gate, a buffer by every used port's pin, slew repair 20% under the limit before routing, `dof_input` and the
  through-bus's first stage in the north band with the pixel pins over the band's west end, M5 straps clear of the
  region edges, the through-bus repeaters set to `BUFx2`, and an ECO stage in rounds that repairs slew, setup and
  hold on the extracted wires and routes the design again from the guides
* the power report by group on the final layout (`make power-groups-final`, `runs/power_groups_f6b.txt`)
* hand-off views from `make handoff`, each read back in a fresh session and shown failing on a broken copy, built
  from F6b's final database (integration notes, Hand-off views)
* CI under its 20-minute aim with every check kept: 13.4, 13.0, 11.7 and 13.3 minutes on commits 8935b7e, 9398e4d,
  b3022e3 and e6b6ac4 at 3 threads, beside runs F6 and F8

Open:

* the release run (issue 11): one `make signoff` from an empty build folder of the release commit, then release 1.0
  and `make handoff` on it. Run R1 is that run; on this session's machine it takes about seven hours, since detailed
  routing and each ECO round's full routing take 85 to 110 minutes here (40 and 30 on the last machine)
* the four mutants that survive because they change no port in any cycle of the bench (listed in
  `doc/verification.rst`)
* a run does not repeat exactly at the pinned thread count: from placement on the databases of runs F6, F7 and F8
  differ in their bytes with equal stage reports, and detailed routing took F5's course in F8 (14 iterations, every
  count equal) and another in F6 (23); the source of the difference was not traced
* the quarter-load ratio passes by about 0.05 mW of fixed power (39.61% against 40%). The through-bus's run from its
  west-edge pins to its first stage in the north band now costs about what F2's inter-stage nets did (power groups
  in the F6b record)
* the ECO stage routes the whole design again in each round (about half an hour a round), because routing only the
  touched nets stopped with DRT-1231 in run F6 and a second call in the same session did not converge; the cause in
  the router was not traced
* the flow's hold repair leaves `scan_en` free, so it also buffers `scan_en` paths to `SE` pins, which both sign-off
  modes hold constant (F6's first ECO round: its worst hold endpoints were such pins in `u_regs`); not changed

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
routing on 5 cores at 4 threads, 24.2 minutes (14 passed, 0 failed). On this session's machine, on commit 8935b7e at
3 threads beside run F6's first stages, it took 13.4 minutes (14 passed, 0 failed; global placement 8.3 minutes),
and on 9398e4d, b3022e3 and e6b6ac4, beside run F8, 13.0, 11.7 and 13.3 minutes (14 passed, 0 failed each).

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
database and reruns only when the content of its inputs changes. The thread count is pinned (`NUM_THREADS = 12`).
Synthesis, the floorplan and global placement then repeat byte for byte. From placement on, runs F6, F7 and F8 wrote
databases that differ in their bytes while every stage report through global route was equal line for line, and
detailed routing took different courses (run record "Sixth full pass and the release run").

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
