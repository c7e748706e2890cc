Release run (run R1)
====================

Run R1 is ``make signoff RECORD=1`` in a clean clone of commit 0856b4a with an empty build folder, started at
22:20:25 UTC on 2026-12-26 at 12 threads. It is the release run of release 1.0. The commit's stage inputs are
those of runs F6b and F8: every commit after e8f85c4 changed only the pending list, records and the README.

This session's machine was slower than the last one. The stages through global route took 48 minutes (F6: 25) and
detailed routing 110 (F8: 40), although the router read the same violations in each iteration.

Stages through detailed routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - figures from the stage's report
   * - synthesis
     - 22:22:01
     - 46,661 cells, 5,902.7 um2
   * - global placement
     - 22:33:16
     - west region 52.5%, north band 31.7%
   * - placement
     - 22:36:27
     - 48,674 cells, 6,650.1 um2; setup +5.4 ps at SS; west region 55.3%, north band 35.0%, east region 55.3%
   * - clock tree
     - 22:48:09
     - 52,032 cells, 7,214.7 um2; setup +14.8 ps SS; hold +11.4 ps SS, +2.9 ps FF; hold cells 28 scan link,
       297 port, 0 between the clocks, 1,471 functional
   * - global route
     - 23:08:48
     - 52,386 cells, 7,165.2 um2; setup +5.8 ps SS; hold +2.1 ps SS, +2.0 ps FF; no overflow (13.61% of the
       resources); hold cells 52, 413, 0, 1,555
   * - detailed route
     - 01:04:27
     - 0 router violations after 14 iterations; on the flow's extraction with ``scan_en`` free, setup -21.1 ps SS
       (``scan_en`` paths, TNS -954.5 ps), hold -0.9 ps SS, -5.6 ps FF (TNS -80.7 ps)

Every stage report through global route equals those of F6 and F8 line for line. Detailed routing read, iteration
for iteration, what F5 and F8 had read, and its stage report equals theirs::

    R1  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0

The router reported 1:50:12 elapsed and 9:20:44 of processor time, with a peak of 22.5 GB. Its first iteration took
13:41 on 12 threads; the later ones, with a few hundred violations or fewer, ran on two or three threads for 2 to 10
minutes each.

ECO stage
---------

The ECO's lines::

    eco: round 1, before, worst slack ss setup 6.0 ps, ss hold -0.9 ps, ff setup 383.6 ps, ff hold -3.0 ps, 14 slew violations
    eco: round 1, 90 new or changed cells, wires cleared on 88 of 175 nets
    eco: round 1, wires cleared on 52991 more nets, routed again from the guides
    eco: round 1, 0 router violations
    eco: round 2, before, worst slack ss setup 16.4 ps, ss hold 22.6 ps, ff setup 383.3 ps, ff hold 3.6 ps, 1 slew violations
    eco: round 2, 8 new or changed cells, wires cleared on 8 of 16 nets
    eco: round 2, wires cleared on 53150 more nets, routed again from the guides

Round 1 read and changed what F8's first round had (and F5's): slew repair inserted 34 buffers on 33 nets and
resized two cells, setup repair changed the threshold voltage of one cell, and hold repair inserted 45 buffers for
76 endpoints. Its full routing took 15 iterations and 1:23:50 on the router's clock, with a peak of 23.5 GB::

    round 1  17528 3062 2558 376 195 93 88 88 12 9 5 5 1 1 0

At iteration 10 the router's report held four spacing faults and a short, each between a signal wire and an M3
or M4 rail near (91.9, 94.5) um, which the later passes cleared. As in F6b, one slew pin appeared on the new
routes, so a second round ran: slew repair at its 15% margin buffered 4 nets and hold repair inserted 4 buffers.

Round 2's lines after its routing::

    eco: round 2, 0 router violations
    eco: round 3, before, worst slack ss setup 9.2 ps, ss hold 21.8 ps, ff setup 383.3 ps, ff hold 4.3 ps, 0 slew violations

Round 2's full routing took 10 iterations (17093 3192 2699 406 150 78 22 21 21 0). The stage wrote its database
at 04:10 with 98 new or changed cells in all, 0 router violations, and hold cells 75 scan link, 421 port, 0 between
the clocks and 1,581 functional. The final stage and the GDS followed (04:18).

Sign-off and the project's checks
---------------------------------

Sign-off ran from 04:18 to 04:59, 41 minutes at ``-j 4`` (the ``mutants`` check last, at 2,472 s). Its last line,
and the project's checks::

    SIGNOFF PASS twinspot_dof: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: scan-shift-final passed
    signoff: reset-xcheck-final passed
    signoff: report-final passed
    signoff: power-ratios-final passed
    6 passed, 0 open, 0 failed

``lock`` is not applicable because the clone stands outside the project's home folder; CI runs it in the working
checkout. ``--record`` wrote ``runs/signoff.csv``, which is committed as the tool wrote it. Sign-off's own lines::

    setup/func/SS | 0.009221 ns (at least 0), lane_1.u_col_lane_1.bp_state[30]$_DFF_P_/QN to lane_1.u_col_lane_1.channels[2].u_backward.k[19]$_DFF_P_/D
    hold/func/SS | 0.021835 ns (at least 0), u_coef.pixel_color[10]$_DFF_P_/QN to u_row_lane_0.channels[1].u_forward.x[2]$_DFF_P_/D
    hold/func/FF | 0.003982 ns (at least 0), pix_out_ready to u_output.pix_out_valid$_SDFFE_PN0P_/D
    slew/func/SS | 0 pins over; worst u_row_lane_0.b0_first$_DFF_P_/D 0.2785 ns (at most 0.32)
    port_buffers | 0 ports meet logic with no buffer or pad between
    port_skew/func/SS/core_clk | 0.035894 ns (at most 0.0625), u_through.through_out_valid$_SDFF_PN0_/CLK at 0.5169, mean 0.481; 0 of 790 port registers over
    rules | 0 violations
    drop/VDD | 1.3033 % (at most 3), 9.12 mV at lane_1.u_row_lane_1.u_reversal_sram.u_macro (51.916, 48.24)

The project's final report (``make report-final``) read 52,481 standard cells, 3,812 SLVT (7.26%), 5,805 of 5,837
flops behind clock gates (99.45%), and the west region at 57.46% (2,942.7 of 5,121.2 um2).

Power ratios
------------

``make power-ratios-final`` simulated the routed netlist ``6_final.v`` with each window of the bench's workload
run and read the activity with ``6_final.spef`` (the final stage's extraction) at TT, 0.7 V and 25 C. Every pin
of each window was annotated. The SRAM figures come from the SRAM views, which are scaled from the kit's
typical-only models, so they are estimates.

.. list-table::
   :header-rows: 1

   * - window
     - time (ns)
     - standard cells (mW)
     - share of full load
     - SRAMs, estimate (mW)
   * - full load
     - 13,001 to 21,231
     - 11.74
     - 100%
     - 9.42
   * - quarter load
     - 4,299 to 20,639
     - 4.65
     - 39.61% (limit 40%)
     - 3.14
   * - idle
     - 439 to 5,439
     - 0.747
     - 6.36% (limit 15%)
     - 1.03

The full-load window covers 8,230 ns, 16 tiles at 512 cycles each. The gated-flop share, 99.45%, is the final
report's above. ``make power-groups-final`` split the same windows by group (``runs/power_groups_r1.txt``); every
group is within 0.01 mW of F6b's, and the hold cells number 2,077 against 2,067.

Hand-off views
--------------

``make handoff`` ran in the same clone after the GDS, beside sign-off, and wrote every view from the final
database. Each read-back, in a session of its own, passed::

    handoff check: build/twinspot_dof/handoff/twinspot_dof.lef: 227.502 x 113.940 um as the die, 879 signal pins on their edges and layers, VDD and VSS on M9, M1 to M7 blocked over the core
    handoff check: build/twinspot_dof/handoff/twinspot_dof.v: 52489 cells linked at SS, 879 ports, no tap, decap or filler
    handoff check: build/twinspot_dof/handoff/twinspot_dof_ss.lib: 879 ports of the netlist, each with its direction
    handoff check: build/twinspot_dof/handoff/twinspot_dof_ff.lib: 879 ports of the netlist, each with its direction
    handoff check: build/twinspot_dof/handoff/twinspot_dof_func.sdc: read with no message, clocks cfg_clk, core_clk
    handoff check: build/twinspot_dof/handoff/twinspot_dof_shift.sdc: read with no message, clocks cfg_clk, core_clk
    handoff check: build/twinspot_dof/handoff/twinspot_dof_ss.spef: every loaded net annotated, 543 drivers without a load and without parasitics

The TT and FF SPEF lines read the same as SS's. ``make layout-image`` drew ``runs/routed.png`` from this run's GDS.

Against run F6b and the README
------------------------------

The README's figures before this run were those of F6b, which took F6's routed stages and ran the ECO stage,
sign-off and the checks. R1 routed with other iterations than F6 and ended with 8 more cells after its ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - F6b
     - R1
   * - setup WNS at SS, TT, FF (``func``)
     - +14.8, +296.8, +383.7 ps
     - +9.2, +321.3, +383.3 ps
   * - hold WNS at SS, TT, FF
     - +20.1, +12.0, +3.4 ps
     - +21.8, +11.8, +4.0 ps
   * - ECO rounds, cells new or changed
     - 2, 90
     - 2, 98
   * - hold cells on the final layout: scan link, port, between the clocks, functional
     - 66, 424, 0, 1,577
     - 75, 421, 0, 1,581
   * - worst slew at SS
     - 288.1 ps
     - 278.5 ps
   * - placed cells, cell area, utilization
     - 52,473, 7,172.8 um2, 57.68%
     - 52,481, 7,173.7 um2, 57.68%
   * - wire length
     - 344,645 um
     - 344,705 um
   * - clock skew, port-register skew at SS
     - 74.8, 35.6 ps
     - 76.9, 35.9 ps
   * - clock-pin slew at TT
     - 44.8 ps
     - 44.0 ps
   * - west region on the final layout
     - 57.44%
     - 57.46%
   * - power at TT, sign-off
     - 43.2 mW
     - 43.2 mW
   * - standard cells full, quarter, idle
     - 11.74, 4.65, 0.746 mW
     - 11.74, 4.65, 0.747 mW
   * - IR drop on VDD
     - 1.30%
     - 1.30%
   * - router violations, sign-off routing rules, DRC markers judged
     - 0, 0, 0
     - 0, 0, 0

The setup margin at SS fell from 14.8 to 9.2 ps, on a column lane's backward K term rather than F6b's coefficient
path. Every other figure moved by less than its margin.

What failed or was not run
--------------------------

* Nothing failed in R1. ``make power-groups-final`` was first started while ``make power-ratios-final`` was still
  writing its window dumps, and stopped on the missing ``quarter.vcd``. It passed when run again after that check.
* ``lock`` was not applicable in the clone (above).
* DRC ran on the 56 windows that the tool drew of the die's 276.
* On this machine the run took 6 hours 39 minutes (22:20 to 04:59), against about 2 hours 40 minutes on the last
  one, mostly in detailed routing and the ECO's two full routings.
