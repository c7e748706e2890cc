Clock tree and global route, first attempt
==========================================

Runs C1 and G1 took a copy of an earlier placement database (the run of 07:56, whose placed setup slack at SS was
+1.7 ps) through ``make cts`` and ``make global-route``, with the stages of ``flow/cts.tcl`` and ``flow/route.tcl``
at the commit that adds them. They are not runs of the committed placement, and they decided the next fixes rather
than any figure of the README. Detailed routing was started and stopped at once, because timing after global route
was far from met.

.. list-table::
   :header-rows: 1

   * - figure
     - C1, after the clock tree
     - G1, after global route
   * - cells
     - 55,898 (58.8%)
     - 56,905 (59.2%)
   * - setup at SS, worst and total
     - +9.9 ps, 0
     - -158.7 ps, -2,572.8 ps
   * - hold at SS
     - +19.2 ps
     - -152.6 ps
   * - hold at FF
     - +3.4 ps
     - -202.2 ps
   * - mean register arrival at SS, ``core_clk`` and ``cfg_clk``
     - 389.3 and 392.1 ps
     - 458.3 and 404.6 ps
   * - worst clock-pin slew at SS
     - 103.8 ps
     - 715.8 ps
   * - global route overflow
     - 
     - 0, after 20 extra iterations

From C1's report::

    hold ff        worst slack 3.4 ps, TNS 0.0 ps
    clock pin slew 103.8 ps at most, at ss (u_through.stage_1_valid$_SDFF_PN0_/CLK)
    core_clk: 253.1 (u_transpose.u_bank_0_sram.u_macro/clk) to 470.4 (u_through.stage_1_valid) ps, skew 217.3 ps

From G1's report::

    setup ss       worst slack -158.7 ps, TNS -2572.8 ps
    hold ff        worst slack -202.2 ps, TNS -123730.7 ps
    clock pin slew 715.8 ps at most, at ss (u_through.stage_1_valid$_SDFF_PN0_/CLK)

Diagnosis
---------

The 24 ``core_clk`` registers that have no clock gate (valid, control-state and synchronizer flops) are spread over
the die. The tree builder put 11 of them on one leaf buffer with about 130 um of wire, which gave 104 ps of slew after
the tree and 716 ps once global route wired it, and the -142 ps hold miss at ``u_through.stage_1_valid``. A trial
with ``repair_clock_nets -max_wire_length 40`` brought the slew to 42 ps, but hold repair then stopped at -47.8 ps
on the through-bus inputs. That leaf needs a clustering or a split of its own.

The worst setup path after global route runs from ``u_params.gain`` to the radius product in ``u_coef`` (-158.7 ps),
which was not read further. Hold repair at global route stopped with RSZ-0064 near -0.2 ps, and the legalization
after it moved cells by up to 22 um.

Each SRAM clock pin keeps its own clock gate and was left on the tree, with a tree buffer beside the pin, because
disconnecting the pins and hanging them on the register tree afterwards clocked bank 3 at 826 ps against about 300 ps
for the registers. The SRAM clocks now arrive about 136 ps before the register mean at SS. ``cfg_clk`` was matched to
``core_clk`` with buffers at its root, and at FF the two means differ by 5 ps.

Not checked
-----------

Clock-pin slew at TT (the kit's limit of 60 ps applies there), detailed routing, antennas, extraction and every
sign-off check. Registers on port paths will miss the skew rule of 30 ps with a spread of over 200 ps. ASAP7 has no
antenna rules, so the antenna step cannot fail there.

Balanced groups
---------------

Run C2 took the placement of run P4 (the same database, byte for byte, as the committed flow writes) through the
clock-tree stages of commit 3e48ef8. The tree builder's output was kept as ``4_1_tree.odb``. Long clock wires were
then buffered at 40 um, and each group of registers behind one gate, the ungated registers and each SRAM clock pin
were brought to the latest group's mean arrival at SS by delay buffers above the group's root. On the database of
a trial of C1 with the same wire buffers, the group means spread from -40 to +58 ps around the mean at SS, and a
trial of the balancing on it left them between -11 and +14 ps. In C2 the balancing added 231 buffers for
``core_clk``, and 12 delay buffers at the ``cfg_clk`` port matched its mean.

.. list-table::
   :header-rows: 1

   * - figure
     - C1
     - C2
   * - setup at SS, worst and total
     - +9.9 ps, 0
     - +4.7 ps, 0
   * - hold at FF, worst and total
     - +3.4 ps, 0
     - -1.1 ps, -2.3 ps
   * - worst clock-pin slew at SS
     - 103.8 ps
     - 44.1 ps
   * - ``core_clk`` register arrivals at SS
     - 253.1 (an SRAM) to 470.4 ps
     - 411.3 to 551.3 ps, mean 460.5 ps
   * - cells and utilization
     - 55,898, 58.8%
     - 57,146, 59.3%

From C2's report::

    setup ss       worst slack 4.7 ps, TNS 0.0 ps
    hold ff        worst slack -1.1 ps, TNS -2.3 ps
    core_clk ss    mean register arrival 460.5 ps
    cfg_clk  ss    mean register arrival 468.6 ps
    clock pin slew 44.1 ps at most, at ss (u_coef.c1_tile$_DFF_P_/CLK)

Hold repair at the tree added 4,569 buffers, most of them on scan links, where a flop's QN drives the next SI
directly. The widest spread left is inside the group of ungated registers, whose long wires the buffers at 40 um
split unevenly. A query in a scratch session (not a committed script) put ``u_row_lane_0.row_end_tile``, a register
on a port path, 48.8 ps after the mean at SS and 28.6 ps after it at FF; sign-off's own reading of the port
registers needs the routed layout.

Global routing moved the groups apart again (run G2, commit 3e48ef8 and then ffb3588). A trial global route of C2's
database gave::

    == core_clk ss mean 509.4 ps, groups from -49.9 (lane_1.u_col_lane_1.u_backward_data_gate.u_icg) to +52.2 (u_params.u_load_gate.u_icg)
    == cfg_clk ss mean 480.2 ps, groups from -4.8 (cfg_clk) to +6.1 (u_regs.u_read_gate.u_icg)

and hold repair at global route started from -109 ps at the parameter registers, whose group of 548 registers had
become the latest. The global-route stage now balances the groups and matches the ``cfg_clk`` root again on the
routed clock wires (195 buffers and 2 at the port in G2), after which hold repair started from -16 ps and ended
at -10.4 ps in its log, with a few endpoints left (RSZ-0064). Setup after repair was met with 10 ps of margin at SS.

The incremental global route after repair then had not ended after 35 minutes, because legalizing the hold
buffers had moved most cells by a little (total displacement 32,458 um, at most 21.5 um), which left most nets to be
routed again. The run was stopped, and the stage now routes the whole design afresh after repair (commit 7cd62f0).
The first global route of the stage, with 20 extra iterations to remove overflow, took about five minutes.

Global route afresh (run G3)
----------------------------

Run G3 is the global-route stage of commit 58bd486 in a clean clone, whose synthesis, placement and tree gave the
same figures as runs P4 and C2. The stage released the tree's double-spacing rules on 564 clock nets and used a
layer adjustment of 0.15, and the first global route then took 2 minutes 16 seconds with no overflow left. Balancing
on the routed clock wires added 59 buffers for ``core_clk`` and none at the ``cfg_clk`` port. Repair then met setup
(+10.1 ps in its log) and hold within its 5 ps margin but for one endpoint, which the new SI buffer took. The fresh
global route after repair took 6 minutes 10 seconds and left no overflow::

    Total          3489600        741660           21.25%             0 /  0 /  0

The stage's report on the fresh routes, however, shows the clocks apart again::

    setup ss       worst slack -40.8 ps, TNS -187.5 ps
    hold ss        worst slack -55.1 ps, TNS -1168.0 ps
    hold ff        worst slack -72.2 ps, TNS -39066.2 ps
    core_clk ss    mean register arrival 525.7 ps
    cfg_clk  ss    mean register arrival 483.5 ps
    clock pin slew 164.3 ps at most, at ss (u_through.stage_1_valid$_SDFF_PN0_/CLK)

The fresh route gave the clock nets other paths than the incremental routes on which the groups were balanced and
the repair was made. ``cfg_clk`` now arrives 42 ps before ``core_clk`` at SS, so the register-file-to-parameter paths
miss hold at FF by up to 72 ps, and the ungated registers' leaf wires grew again (``u_row_lane_0.row_end_tile`` at
646.9 ps against a mean of 525.7 ps), which gives the hold misses at SS from ``u_input`` to ``u_coef``. The worst
setup path in the flow's own view starts at ``scan_en``, which the flow leaves free and sign-off holds low in
``func``.

The next change is to keep the clock routes that the balancing saw: route the clock nets first and hold their routes
while the signal nets are routed again, or balance and repair once more after the last global route, incrementally
and with few cells moved.

Detailed routing of run G3's database (commit 4be111e) was started to read the router's figures. Its pin access
took 7 minutes, and its first iteration 18 minutes with a peak of 20 GB::

    [INFO DRT-0199]   Number of violations = 28792.

The run was stopped early in the second iteration, to leave the cores to the CI run, so no routed figure exists.

Repairs routed incrementally (run G4)
-------------------------------------

Run G4 tried the second of those changes in a scratch folder, on G3's tree database (identical in its figures to
the tree stage of a clean clone made this session): the stage's first global route and balancing as in G3, then
the repairs with only their own new and resized cells legalized (1,313 cells moved, 57,096 held, total displacement
6,370 um), and the new nets routed incrementally instead of afresh. The working change was run at 6 threads and was
not committed. The incremental route took about five minutes, but the stage report was worse than G3's::

    setup ss       worst slack -168.9 ps, TNS -670.3 ps
    hold ff        worst slack -64.9 ps, TNS -17818.3 ps
    core_clk ss    mean register arrival 498.4 ps
    cfg_clk  ss    mean register arrival 482.7 ps
    clock pin slew 275.7 ps at most, at ss (u_through.stage_1_valid$_SDFF_PN0_/CLK)
    clock detour 187.8 um (route 216.0 um, pins 28.2 um apart) delaynet_100_core_clk
    clock detour 173.8 um (route 199.5 um, pins 25.7 um apart) net6033

The worst setup path runs from ``u_params.focus[0]`` to ``u_coef``, through an inverter that drives 38.5 fF at a
slew of 455 ps: its net, new in the repair, was routed into the capacity that was left. The routing guides of the
detoured clock nets show where that capacity ran out. ``delaynet_100_core_clk`` joins a root delay buffer at
(46.9, 86.0) um to loads at (46.9, 90.9) and (65.1, 96.0) um; its route goes down Metal 7 to y = 43 um, along
Metal 6 at y = 6 um under the column of SRAMs, and up again at x = 77 um. The corner where the west units, the north
band and the tops of the SRAM columns meet (about x = 45 to 78 um, y = 86 to 96 um) carries the traffic between all
three, and the 15% layer adjustment of G3 took that much capacity out of it.

Routing without a margin (runs G5, G5b, G5c)
--------------------------------------------

Three fresh global routes of G4's final placement, in scratch sessions that are not committed (pin access, global
route with 30 congestion iterations, the stage's own report procedures, 4 threads each, side by side), differ only in
the layer adjustment and the clock layers:

.. list-table::
   :header-rows: 1

   * - run
     - adjustment, clock layers
     - setup SS
     - hold SS
     - hold FF, worst and total
     - ``core_clk`` and ``cfg_clk`` mean at SS
     - clock-pin slew at SS
     - longest clock detour
   * - G5c
     - 0.15, M4-M7 (as G3)
     - -52.5 ps
     - -53.9 ps
     - -79.3 ps, -31,894 ps
     - 530.2 and 482.3 ps
     - 274.0 ps
     - 137.3 um
   * - G5
     - 0, M4-M7
     - -11.4 ps
     - +6.2 ps
     - -4.8 ps, -25.6 ps
     - 491.5 and 482.5 ps
     - 58.2 ps
     - 48.1 um
   * - G5b
     - 0, M2-M7
     - -16.7 ps
     - -3.4 ps
     - -26.0 ps, -3,476 ps
     - 499.4 and 481.7 ps
     - 58.3 ps
     - 61.7 um

None of the three left overflow (G5: ``Total 4322749 616191 14.25% 0 / 0 / 0``), and G5's route took 1 minute
48 seconds against 5 minutes 7 seconds for G5c. G5c gives misses of the same kind as G3's on another placement, so the
margin, not the fresh route as such, moved the clocks apart. The flow now routes with no margin and the clock nets on M4 to M7
(commit d1fd4f9), keeps the last route fresh, and legalizes only the repairs' cells before it. The stage report
lists the five longest clock detours.

Hold buffers (runs C3 and C4)
-----------------------------

Run F1's tree database holds 7,861 cells whose names the hold repair gives (7,860 ``BUFx2_ASAP7_75t_R``, one
``BUFx6f``), 16% of its 57,146 cells. A scratch script (not committed) followed each chain of them from its source to
the cells that it feeds. By their ends, in buffers:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - buffers
   * - ``through_in_data`` ports
     - stage-1 registers
     - 1,728
   * - ``pix_in_data`` ports
     - input registers
     - 582
   * - ``u_regs`` registers and logic (``cfg_clk``)
     - ``u_params`` and logic (``core_clk``)
     - about 2,700
   * - registers
     - the next scan input (QN to SI), ``u_output`` alone 922
     - about 2,000
   * - logic
     - SRAM inputs
     - about 230

An input port's hold check launches from the reference register's early clock arrival (``at_mean_arrival``) and
captures at the port register's late arrival, with no common path credited. At FF that was 44 ps on
``through_in_data[5]`` (launch 265.7 ps, capture 294.2 ps plus 10 ps uncertainty and 5.5 ps hold time), filled by six
``BUFx2`` of 12 to 15 ps each. Paths between the clocks carry 50 ps of hold uncertainty. About 2,000 of the buffers
stood in the north band's west end, where F1's detailed routing left its second largest cluster of violations.

Run C3 repeated the tree stage's second step (balancing, matching, repairs) on F1's ``4_1_tree.odb`` in a scratch
folder at 4 threads, with ``HB1xp67`` to ``HB4xp67`` (RVT) free for the whole step. ``HB4xp67`` delays 34 ps at FF
for 0.102 um2, against 13 ps for 0.073 um2 of ``BUFx2``. The repair used ``HB4xp67`` only; its report::

    cells          53004 (7366.7 um2, SLVT 7.1%)
    setup ss       worst slack 3.5 ps, TNS 0.0 ps
    hold ss        worst slack -15.7 ps, TNS -15.7 ps
    hold ff        worst slack -19.9 ps, TNS -22.9 ps

with 3,716 ``HB4xp67`` and 3 ``BUFx2`` hold cells: 4,142 cells and 194 um2 fewer than F1 (7,560.4 um2). The miss is
one scan link (``u_coef.pixel_coefficient[4]`` to ``u_row_lane_0.b0_address[2]/SI``, RSZ-0064). Commit 467a446
frees the four cells for hold repair alone.

Run C4 took run P5's placement (record "Placement at 800 MHz") through both steps of the tree stage of commit 42e54a1 in the
same scratch folder, at 8 threads. The round with the hold buffers stopped (RSZ-0064) with 3,559 endpoints found
short at the start::

    cells          52658 (7337.4 um2, SLVT 7.0%)
    setup ss       worst slack 7.2 ps, TNS 0.0 ps
    hold ss        worst slack -37.8 ps, TNS -244.2 ps
    hold ff        worst slack -45.9 ps, TNS -4388.8 ps
    clock pin slew 39.5 ps at most, at ss (u_coef.above[1][134]$_DFF_P_/CLK)

The worst were the through-bus inputs, each with one ``HB4xp67``, whose stage-1 registers are clocked up to 42 ps
after the mean at SS. A second round of ``repair_timing -hold`` with the usual cells, in a new session on that
database, met hold at both corners (+6.5 ps SS, +5.0 ps FF) with 511 ``BUFx2`` more, 3,861 hold cells in all.
Commit 0d93b4f adds that round after the first, at the tree and at global routing.
