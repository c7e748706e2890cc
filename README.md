# Twinspot-DOF

Twinspot-DOF is the recursive depth-of-field blur engine of the camera SoC's ISP. It takes 32 x 32 tiles of RGB
pixels with disparity from the disparity stage, gives each pixel a blur coefficient from its distance to the focus
plane, and runs a first-order recursive filter forward and backward along every row and every column of the 16 x 16
core, restarting at occlusion edges. The block is hardened flat as `twinspot_dof` on ASAP7 at 800 MHz, with about
52,500 placed cells and eight SRAMs. It also carries the noise reducer's 288-bit through-bus across its outline.

![Routed layout of run R1, release 1.0](runs/routed.png)

The picture is the GDS of run R1, the release run of release 1.0 (commit 0856b4a), drawn by `make layout-image`: M2 grey, M3 light
blue, M4 green, M5 light orange, M6 orange, M7 purple, cell outlines black. The eight SRAMs are the open areas
crossed only by M5 to M7: the four transpose banks in the middle, the row lanes' reversal SRAMs west of them and the
column lanes' east. The placed design of run P4, with cells coloured by unit, is `runs/placed.png`, and the window
of the north band that ECO 1 changed, drawn from run E1c's final layout with the routed nets by layer, is
`runs/eco1_window.png` (record "ECO 1").

## Targets

The figures are those of run R1, the release run: `make signoff RECORD=1` in a clean clone of commit 0856b4a with
an empty build folder, which gave `SIGNOFF PASS` with every project check passed (run record "Release run").
Sign-off figures are at the corner named; the power ratios are standard-cell power at TT on the routed netlist with
its SPEF.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 50,000, at most 100,000 | 46,661 synthesized; 52,481 standard cells on the final layout, 116,973 with fill and decap | R1 |
| sustained cycles per tile | at most 520 | 512 | bench `workload`, R1 |
| setup at SS in `func` | met | +9.2 ps (`lane_1.u_col_lane_1.bp_state[30]` to `lane_1.u_col_lane_1.channels[2].u_backward.k[19]`) | R1 |
| hold at SS, TT, FF | met | +21.8, +11.8 and +4.0 ps, in `func` and `shift` | R1 |
| outline | rectangle 2:1, 52% at RTL freeze; die at most 25,922 um2 | core 218.86 x 109.62 um, die 227.50 x 113.94 um (25,921.6 um2) | P4, R1 |
| SLVT share | at most 32% | 7.26% (3,812 of 52,481) | R1 |
| flops behind clock gates | at least 90% | 99.45% (5,805 of 5,837) | R1 |
| west region density | at most 60%, at the first placement and on the final layout | 55.3% at the first placement, 57.46% on the final layout (2,942.7 of 5,121.2 um2) | R1 |
| idle power, share of full load | at most 15% | 6.36% (0.747 of 11.74 mW) | R1 |
| quarter load, share of full load | at most 40% | 39.61% (4.65 of 11.74 mW) | R1 |
| slew | 320 ps at SS | 0 pins over at every mode and corner; worst 278.5 ps at SS | R1 |
| port buffers | every used port | 0 ports meet logic without a buffer | R1 |
| clock-pin slew | 60 ps at TT | 44.0 ps | R1 |
| port-register skew | sign-off's bar for ASAP7 | `core_clk` 35.9 ps (bar 62.5), `cfg_clk` 12.0 ps (bar 125) at SS | R1 |
| static IR drop | 3% per rail | 1.30% on VDD (9.12 mV), 1.22% on VSS | R1 |
| routing and DRC | no violation | 0 router violations, 0 opens and shorts; DRC 0 judged markers in the 56 windows the tool checked | R1 |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS twinspot_dof: 27 passed` (lock, frozen, antenna, rebuilt, levels, faults and record not applicable) | R1 |

Total power in the workload window at TT is 43.2 mW, with the SRAMs' share an estimate from scaled views of the
kit's typical-only models (SRAM estimates 9.42, 3.14 and 1.03 mW in the full, quarter and idle windows).

Runs S1, W1, P1 to P5, C2 to C4, G2 to G5, F1, F2, F2b, E1, S-E1, T1, T3, T4, E2, S-E2, F3, T5, T6, T7, F4, F5, F6,
F6b, F7, F8, R1, A1 to A3, E1, H1 to H3, E1c, Q1, Q2, R2, R3, D1, D2, R4, M1 and M2 are recorded in `runs/`. F7 and F8, `make signoff
RECORD=1` in clean clones of commits e8f85c4 and 489fb40 with empty build folders, ended before sign-off (record
"Sixth full pass and the release run"). Run R1, the release run, is the same in a clean clone of commit 0856b4a. It
ran from 22:20 UTC on 2026-12-26 to 04:59 on 2026-12-27 and gave `SIGNOFF PASS` with every project check passed
(record "Release run"). Its power ratios and power groups are in that record and in `runs/power_groups_r1.txt`.
The ECO 1 trials A1 to A3 and H1 to H3 and runs E1 and E1c started from R1's final database (record "ECO 1"). Runs
R2, R3 and R4, release runs of release 1.1, did not finish (record "Release runs of release 1.1"), trials D1 and D2
routed run R3's first closure round with only its cleared nets, to trace DRT-1231 (record "ECO 1", section
DRT-1231), trial M1 found where R3 and R4 first part, and trial M2 routed R4's global route database again
(record "Release runs of release 1.1", section "Where two runs of one commit first part").

## Status

Release 1.0 is commit 0856b4a. Its release run R1, one `make signoff` from an empty build folder of that commit,
gave `SIGNOFF PASS` (27 checks passed) with the scan shift simulation, the four-state reset check, the final report
and both power ratios passed, and `signoff/pending` empty. `make handoff` on R1's final database wrote every view
and each read-back passed. Release 1.0 is signed off.

Release 1.1 registers the AXI write readies, which release 1.0 drove combinationally from the write valids (the AMBA
AXI protocol specification allows no combinational path from inputs to outputs). It is made as ECO 1 on the 1.0
database, at the level `twinspot_dof_eco1` with its own sign-off configuration: the 1.0 RTL, constraints and flow
scripts are unchanged, and the RTL and testbench changes are patches in `eco/` that make applies to a copy (record
"ECO 1", plan section "Release 1.1: registered write readies"). Release 1.1 is not declared. Its ECO stage has run
on R1's final database: run E1c (commit 8213ff6, 7 threads) routed the touched nets with every other net held as
FIXED wiring and left no router violation, and sign-off of its layout read `SIGNOFF OPEN twinspot_dof_eco1: 29
passed; open: record`, with every project check passed on the layout. `record` is open only because
`runs/signoff.csv` gets the level's row from the release run. That release run, one `make signoff RECORD=1` of both
levels from an empty build folder, takes 7 hours 10 to 20 minutes on this kind of machine, which does not fit in one
working session here: a session lasts at most eight hours and lands within six, and a stop ends every run. Release
1.0's stages to its GDS took 5 hours 58 minutes in R1, then the ECO stage (57 minutes in E1c) and the ECO level's
sign-off (25 to 40 minutes) follow, with release 1.0's sign-off beside the ECO stage; most of the time is release
1.0's unchanged flow. Run R2 (commit ad585b4) ended in detailed routing when its machine stopped, and its build
folder did not survive onto the next machine. Run R3 (commit 9ee1730, started at 19:25 UTC on 2026-12-27) repeated
every R1 figure through detailed routing and its closure stage's first edits, at R1's pace, and was stopped three
hours in, since it could not end inside the session and trial D1 needed the memory. Run R4 (commit d492957, started
at 00:15 UTC on 2026-12-28 on a machine of the same kind) measured that machine: it reached the end of
detailed routing 2 hours 18 minutes in with R3's figures, and was stopped in the closure stage (record "Release runs
of release 1.1"). No release 1.1 figure comes from any of the three runs. On a machine as fast as the one that ran
F8, where a full `make signoff` of release 1.0 took about 2 hours 40 minutes, the release run would likely fit in a
session (an estimate, not a run); on this kind it does not, so the release is reported blocked on the machine. The
targets table above is release 1.0's, from R1. E1c's figures against R1 are in the record "ECO 1", and
`signoff/pending` is empty.

The outline is fixed at 218.862 x 109.62 um (52% utilization of the synthesized cells and macros, derived in
the plan). The RTL was frozen at commit 3e48ef8 and changed once after the freeze (commit f0bdf1b):
`u_regs.done_seen` takes the configuration reset, and the three assertions check only once their domain was seen in
reset, so that the reset runs start from random states with every assertion on.

Closed:

* the specification ("Twinspot-DOF plan", "Twinspot-DOF interface") and the design review table ("Design review")
* the reference model with its tests at the extremes, and the committed generator of the bench's cases
* the whole RTL at full size with `LANES = 2`, bit-exact against the model in the 12 runs of the top testbench,
  which also pass at `LANES = 1`; PENDING after a configuration reset is specified and checked by the bench
* sign-off's function checks in CI: `signoff run signoff/twinspot_dof.toml --only lock,design,bench,mutants,coverage`
  passes (mutants 27 of 30, control 19 of 20, lines and branches 100% with the saturation of DR-13 excluded)
* closure: hold, slew, port buffers, the quarter-load ratio and the west region's density, each met on
  the release run's layout (R1) and before it on F6b's (before-and-after table by class against F2 in the record
  "Sixth full pass and the release run", and R1 against F6b in the record "Release run"). The changes: scan chains
  by clock gate, a buffer by every used port's pin, slew repair 20% under the limit before routing, `dof_input` and the
  through-bus's first stage in the north band with the pixel pins over the band's west end, M5 straps clear of the
  region edges, the through-bus repeaters set to `BUFx2`, and an ECO stage in rounds that repairs slew, setup and
  hold on the extracted wires and routes the design again from the guides
* the power report by group on the final layout (`make power-groups-final`, `runs/power_groups_r1.txt`)
* hand-off views from `make handoff`, each read back in a fresh session and shown failing on a broken copy, built
  from R1's final database by that run's own `make handoff` (integration notes, Hand-off views)
* release 1.0: the release run R1 from an empty build folder, with the power ratios measured on its
  routed netlist, and the integration notes and design review status brought up to it
* CI with every check kept: 13.4, 13.0, 11.7 and 13.3 minutes on commits 8935b7e, 9398e4d, b3022e3 and e6b6ac4 at
  3 threads on the last session's machine, beside runs F6 and F8

* release 1.1's sources: `eco/rtl.patch` adds the ready register, and `eco/tb.patch` adds a check that no AXI
  output changes away from a rising edge of `cfg_clk` (it fails all 12 runs on the 1.0 RTL) and the handshake,
  back-to-back and reset-sweep cases. All 12 runs pass on the patched copy, with 512 cycles per tile and 100% of its
  lines and branches (verification notes, "Release 1.1 testbench")
* the four mutants that survived release 1.0's bench: the power testbench (`tb/twinspot_dof_power_tb.sv`), an extra
  bench that checks the plan's gate cycles and bank enables, fails on each of them, and with it the mutant check
  catches 30 of 30 and 20 of 20
* the ECO stage (`make eco1`): patch points from a comparison of every endpoint of the two netlists (75 changed and
  2 new of 13,690), the patch and sweep on the 1.0 database, hold cells on the changed flop inputs, and the touched
  nets routed with every other net held as FIXED wiring, which the router neither rips up nor exempts from its
  rules; a held net whose wiring changed fails the stage. Run E1c on R1's database: 0 router violations after a
  repair pass on two nets, and sign-off `SIGNOFF OPEN` with only `record` open: equivalence with the resynthesized
  patched RTL, gate-level simulation, routing, DRC, LVS, port buffers, slack at every mode and corner (+9.2 ps
  setup at SS, +1.9 ps hold at FF), clocks (skew 76.9 ps), power, IR drop (1.30%), every kind of the frozen table
  (no 1.0 cell moved; pins, outline and clock tree kept but for the new sink) and the goals (131 cells added,
  125 removed, 437 nets rerouted) passed. The scan shift simulation, four-state reset check, final report and both
  power ratios (39.61% and 6.36%, as in R1) passed on its layout, and `make handoff` built release 1.1's views from
  it with every read-back passed, the ready ports as clock-to-output arcs among them
* why run E1's routing was not clean: the router does not judge corner-spacing and end-of-line rules against
  special wires, in which E1 held the other nets (its checker read 18 markers in the ECO window on E1's routing
  session and 167 on the same wiring as ordinary nets; sign-off read 155 rule violations)
* the 2.1 ps of FF hold that `pix_out_ready` to `u_output.pix_out_valid` lost against R1 (E1 and E1c): the port's
  budget counts from the register at the mean `core_clk` arrival, which moved by 0.2 ps, and another register became
  the reference (record "ECO 1")
* DRT-1231, traced from the pin and its access points (record "ECO 1", section DRT-1231): incremental routing
  stops with it when a net's kept via lies on its pin's metal in a router tile of the first iterations that holds
  none of that pin's access points. On R3's layout, run F6's pin (`u_regs.g_table[10].g_entry[3].entry[1]$_DFF_P_/SE`)
  has metal east of such a tile edge with no access point there. Trial D1 routed R3's first closure round with only
  its cleared nets and finished clean; trial D2, the same with one via of that pin's net added east of the edge,
  stopped with F6's line on F6's pin. Where F6's own routing had laid that via was not read (its database is gone)
* CI with the ECO level's lock and function checks: 16 passed, 0 failed in 25.8 and 26.9 minutes on commits
  4b79a77 and 97ad8a1 at 3 threads beside run E1, in 26.4 minutes on 06f2afb at 4 threads, in 25.6 minutes
  on ad585b4 at 3 threads beside run R2's first stages, in 20.6 minutes on 96bc483 beside R2's detailed routing,
  and in 21.9, 23.3 and 20.8 minutes on 9ee1730, 7b58bc8 and 279e3d1 on the last session's machine, and in 27.0
  minutes on b8a7d5f at 3 threads beside trial M2's routing at 12 threads on this one

Open:

* release 1.1 is not declared: its release run, one `make signoff RECORD=1` of both levels from an empty build
  folder, takes 7 hours 10 to 20 minutes on this kind of machine and cannot end inside a session here. R2 was lost
  with its machine, R3 was stopped three hours in, and R4, on 2026-12-28, kept R3's pace and figures through
  detailed routing and was stopped 2 hours 23 minutes in (record "Release runs of release 1.1"). Until a release
  run records the ECO level's row in `runs/signoff.csv`, sign-off's `record` check of that level fails on any
  other run. The release is reported blocked on that: it needs a machine on which the run ends inside a session,
  or a change to release 1.0's flow, which release 1.1 keeps unchanged
* why the mean `core_clk` arrival at FF moved by 0.2 ps in the ECO's layouts, which add no `core_clk` sink, was not
  traced
* the goal of nets rerouted was raised from 400 to 480 once sign-off was seen to count removed nets (reason in
  `signoff/twinspot_dof_eco1.toml`); E1c's 437 sits under the new figure, not under the first
* the extra bench counts for mutants only outside a release, so at `signoff run --release` the four former
  survivors count against the main bench again (27 of 30, 19 of 20)
* the 1.0 closure stage still routes the whole design again in each round (84 and 70 minutes in R1), although
  trial D1 routed R3's first round with only its touched nets clean in 44 minutes at 4 threads, and the flow's
  reading of its wires left no miss (setup +14.7 ps SS, hold +4.1 ps FF, 0 slew pins; R1's first round left one
  slew pin and needed a second round). Release 1.1 keeps the 1.0 flow unchanged, so an incremental closure stage
  that routes everything again only on DRT-1231 was not tried in a run
* CI's 20-minute aim: 25.8, 26.9, 26.4, 25.6 and 20.6 minutes on commits 4b79a77, 97ad8a1, 06f2afb, ad585b4 and
  96bc483 on an earlier session's machine (30 on 0856b4a, on R1's), 21.9, 23.3 and 20.8 minutes on 9ee1730, 7b58bc8
  and 279e3d1 on the last session's, and 27.0 on b8a7d5f on this one beside a 12-thread routing, 12 to 16 of them
  in placement
* a full `make signoff` of release 1.0 took 6 hours 39 minutes on R1's machine, whose pace the machines of R3 and
  R4 kept (2 hours 40 minutes on an earlier, faster one), mostly in detailed routing (116 minutes in R1, 97 in
  R3, 89 in R4) and the closure stage's two full routings (84 and 70 minutes in R1)
* a run does not repeat exactly at the pinned thread count: from placement on the databases of runs F6, F7 and F8
  differ in their bytes with equal stage reports, and detailed routing took F5's course in F8, R1, R3 and R4 (14
  iterations, every count equal) and another in F6 and R2 (23 in F6). R3 and R4 first part in the clock tree
  stage, in two cells' orientation. Trial M1 traced that to `optimize_mirroring`, whose choices follow where the
  session's memory puts the design's objects: on one input database it wrote R3's result or R4's by that alone
  (record "Release runs of release 1.1", section "Where two runs of one commit first part"). The flow runs the
  command at the end of placement and of the clock tree stage; it is kept, since removing it changes the 1.0
  database. Trial M2 routed R4's global route database again at 12 threads and wrote R4's routed database byte
  for byte, so detailed routing repeated on equal input in that one repetition. Whether F6's and R2's routing
  course came from `optimize_mirroring` was not traced
* the quarter-load ratio of release 1.0 passes by about 0.05 mW of fixed power (39.61% against 40%). The
  through-bus's run from its west-edge pins to its first stage in the north band now costs about what F2's
  inter-stage nets did (power groups in the records of F6b and R1)
* the flow's hold repair leaves `scan_en` free, so it also buffers `scan_en` paths to `SE` pins, which both sign-off
  modes hold constant (F6's first ECO round: its worst hold endpoints were such pins in `u_regs`); not changed

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/twinspot_dof.toml` signs release 1.0 off, and from `signoff/twinspot_dof_eco1.toml` as well
release 1.1. It also needs Yosys (with `read_slang`), OpenROAD and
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
routing on 5 cores at 4 threads, 24.2 minutes (14 passed, 0 failed). On the last session's machine, on commit 8935b7e at
3 threads beside run F6's first stages, it took 13.4 minutes (14 passed, 0 failed; global placement 8.3 minutes),
and on 9398e4d, b3022e3 and e6b6ac4, beside run F8, 13.0, 11.7 and 13.3 minutes (14 passed, 0 failed each). On
this session's slower machine, on commit 0856b4a at 3 threads beside run R1's detailed routing, it took 30 minutes
(14 passed, 0 failed; global placement 17 minutes). With the ECO level's function checks added, it took 25.8 and
26.9 minutes on commits 4b79a77 and 97ad8a1 beside run E1 (16 passed, 0 failed each), and 25.6 and 20.6 minutes on ad585b4
and 96bc483 beside run R2 (16 passed, 0 failed each). On the machine of 2026-12-27, on commit 9ee1730 at 3 threads
beside run R3's first stages, it took 21.9 minutes (16 passed, 0 failed; global placement 12.7 minutes), and on
7b58bc8, partly beside trial D2's routing at 8 threads, 23.3 minutes (16 passed, 0 failed), and on 279e3d1 20.8
minutes (16 passed, 0 failed). On the machine of 2026-12-28, on commit b8a7d5f at 3 threads beside trial M2's
detailed routing at 12 threads, it took 27.0 minutes (16 passed, 0 failed; global placement 16.3 minutes). Commits
after b8a7d5f change only records and the README.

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
| `make eco-sources` | the RTL and testbench of release 1.1: copies with the patches of `eco/` applied, in `build/twinspot_dof_eco1/src` |
| `make eco1-synth`, `make eco1-patch` | the patched copy synthesized, and the patch points and patch script from the two netlists |
| `make eco1`, `make eco1-gds` | ECO 1 on the 1.0 final database: `build/twinspot_dof_eco1/6_final.odb`, `.def`, `.v`, `.spef` and `.gds` |
| `make eco1-picture` | `build/twinspot_dof_eco1/eco_window.png`, the ECO's window of the final layout with the routed nets by layer |
| `make handoff`, `make handoff-check` | release 1.1's hand-off views in `build/twinspot_dof_eco1/handoff`, each read back in a session of its own (integration notes, Hand-off views) |
| `make handoff-1.0` | release 1.0's views in `build/twinspot_dof/handoff` |
| `make signoff` | both levels to GDS, `signoff run` on each level's configuration and the project's checks on both final layouts |
| `make function-eco1` | sign-off's lock and function checks of the ECO level |
| `make power-ratios` | idle and quarter-load ratios on the synthesized netlist |
| `make ci` | the checks above, ending in a line of passed and failed steps |

`build/` is a link to a cache folder in the working checkout and a plain folder elsewhere. Each stage saves its
database and reruns only when the content of its inputs changes. The thread count is pinned (`NUM_THREADS = 12`).
Synthesis, the floorplan and global placement then repeat byte for byte. From placement on, runs F6, F7 and F8 wrote
databases that differ in their bytes while every stage report through global route was equal line for line, and
detailed routing took different courses (run record "Sixth full pass and the release run"). The release run R1's
stage reports equal theirs through global route, and its detailed routing took F8's course. Runs R3 and R4 were
equal byte for byte through the clock tree's first step and first parted at the clock tree stage's
`optimize_mirroring`, whose choices follow the session's memory layout (record "Release runs of release 1.1").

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
