Placement at 800 MHz
====================

These runs take the full design (``LANES = 2``) from synthesis through the floorplan, scan swap, global placement
with chains stitched by location, repair and detailed placement. Timing is read at the end of ``make place`` with
ideal clocks, in ``func``, at SS with scan flops, clock gates, 5% OCV on cells and nets, 10% on the SRAM macros and
30 ps setup uncertainty. The limit for this stage is a worst slack of -62 ps (5% of the period).

P1, first placement
-------------------

The first complete placement missed setup by 207.6 ps. From the run's report::

    cells          47730 (6614.2 um2, SLVT 7.1%)
    utilization    55.3% (cells, taps and macros over the core)
    setup ss       worst slack -207.6 ps, TNS -3202.4 ps
    setup ff       worst slack 412.6 ps, TNS 0.0 ps
    region west    53.8 x 109.6 um, 5135 um2 free, cells placed in it 2912 um2, density 56.7%

The ten worst paths all ended in the precomputed term K of a recursion, or in the backward loop. The worst ran from
a column lane's row register through an inverter of the RVT library that drove seven loads at 312.7 ps of slew,
then through the 9 x 12 product into ``k[19]``::

    lane_1.u_col_lane_1.row_word[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          93.7   93.7
    lane_1.u_col_lane_1.cell_51/Y (INVx1_ASAP7_75t_R)                          160.0  253.7
    ...
    lane_1.u_col_lane_1.channels[0].u_forward.k[19]$_DFF_P_/D                          1403.5
    slack (VIOLATED)                                                                   -207.6

The backward loop of a row lane (``a[6]`` to ``y[11]``) missed by 128.1 ps along the same kind of weak, heavily
loaded gates. The paths were not long in logic, so the cause was the repair rather than the RTL.

P2 and P3, repair reworked
--------------------------

The placement script was reworked before P2. ``repair_design`` now runs first and buffers the scan enable's tree
together with every other slew and fanout fault, ``repair_timing`` then works on both corners with all three
threshold voltages, and both repairs run once more after legalization. The synthesis and global placement scripts
changed in the same interval, so these runs do not separate the effect of each change.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - utilization
     - WNS at SS
     - TNS at SS
     - WNS at FF
     - west region
   * - P1
     - 47,730
     - 55.3%
     - -207.6 ps
     - -3,202.4 ps
     - 412.6 ps
     - 56.7%
   * - P2
     - 47,743
     - 55.3%
     - 7.6 ps
     - 0
     - 397.8 ps
     - 57.6%
   * - P3
     - 47,710
     - 55.3%
     - 7.2 ps
     - 0
     - 412.9 ps
     - 57.8%

In P3, ``repair_timing`` started from -68.0 ps after ``repair_design``, with the scan enable pins of the
through-bus and of the row lanes worst, and ended with the K term of a column lane's backward recursion worst::

    [INFO RSZ-0094] Found 146 endpoints with setup violations.
         final |  3 |  6 |  0 |  0 |  0 |  -0.0% |  1.860 | ... | lane_1.u_col_lane_1.channels\[1\].u_backward.k\[19\]$_DFF_P_/D

A trial global route of P3 left no overflow and used 11.6% of the tracks::

    Total          4323410        501502           11.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 368674 um

P4, the CI script on a clean clone
----------------------------------

P4 is ``.ci/run`` on a fresh clone of commit cc98e54, with an empty build folder and an empty home. The floorplan
now keeps the routing layers in the database before global placement. The result equals P3 within a few cells::

    cells          47704 (6606.1 um2, SLVT 7.2%)
    utilization    55.3% (cells, taps and macros over the core)
    setup ss       worst slack 7.7 ps, TNS 0.0 ps
    setup ff       worst slack 412.8 ps, TNS 0.0 ps
    region west    53.8 x 109.6 um, 5129 um2 free, cells placed in it 2966 um2, density 57.8%

The project's placement report and floorplan check on the same database::

    slvt_pct 7.24
    gated_flop_pct 99.45
    west_density_pct 57.91
    cells_in_keepouts 0
    bank_channel_um 18.16
    bank_channel_um 18.11
    pins_misplaced 0
    scan_flops_chained 5831
    floorplan PASS

The scan shift simulation pushed a pattern through all 16 chains of the placed netlist, and the four-state reset check
passed on the synthesized netlist. ``signoff run --early`` on this database failed its ``sdc`` check, because no
port entry of the configuration gave budgets for the scan ports, for ``shift`` or for the ports' driver and load::

    FAIL  sdc          13 of 21 items passed, 72 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns

The configuration now states them, as the SDC already applies them (half the clock's period for the scan ports in
``func``, 2.5 ns for every port in ``shift``, a ``BUFx4_ASAP7_75t_L`` driver and 3 fF). The early run on the same
database then passed every check that it makes::

    PASS  constrained  19 of 19 items passed, 69 s
    PASS  exceptions   3 of 3 items passed, 69 s
    PASS  sdc          21 of 21 items passed, 71 s

What remains
------------

The margin of 7.2 ps is thin, and the clock tree will take part of it. The K term is computed from the lane's shared
operand registers in the cycle before the loop, so each operand register drives three channels and the product in
one cycle. Duplicating the operand registers per channel, or registering x and a in each channel before the product,
would give that path about a gate of margin without changing the latency. Hold at FF before the tree was -4.9 ps on
``u_params.commit_done`` to ``u_regs.done_seen`` (a path between the clocks, with 50 ps of hold uncertainty) and
-13.5 ps on the SRAM address pins. Both are left to hold repair after the clock tree.

P5, partial blockages (scratch)
-------------------------------

Run P5 took run F1's synthesized netlist (the RTL and synthesis settings are unchanged) through the floorplan,
global placement and placement of commit 42e54a1 in a scratch folder, at 8 threads, with the stage scripts run by
hand. The floorplan now puts partial blockages of 50% in front of each reversal SRAM's pin edge (10 um deep, over
the SRAM's height and halos) and on the north band's west 22 um, after the taps; global placement removes them once
it is done. Cell cover of four spots, read from each stage's database by a scratch script (cells over the spot's
area, macros and halos left out; not committed):

.. list-table::
   :header-rows: 1

   * - spot
     - F1 after global placement
     - F1 after placement
     - F1 after the tree
     - P5 after global placement
     - P5 after placement
   * - 10 um before the row lanes' SRAMs (x 35.7 to 45.7 um, y 2 to 62 um)
     - 58.0%
     - 89.7%
     - 94.1%
     - 28.0%
     - 54.1%
   * - 10 um before the column lanes' SRAMs (x 181.8 to 191.8 um)
     - 58.0%
     - 84.8%
     - 92.4%
     - 26.1%
     - 47.2%
   * - north band, x 58.1 to 80.1 um
     - 62.6%
     - 67.8%
     - 96.1%
     - 16.9%
     - 21.4%
   * - north band, x 102.1 to 169.2 um
     - 2.1%
     - 3.5%
     - 4.8%
     - 21.8%
     - 23.7%

The jump at placement in F1 came from the 831 cells that global placement had left on the row lanes' SRAMs and halos
(1,051 on the column lanes'), which legalization pushed into the rows in front of them. P5's placement report::

    cells          47729 (6610.3 um2, SLVT 7.2%)
    utilization    55.3% (cells, taps and macros over the core)
    setup ss       worst slack 18.4 ps, TNS 0.0 ps
    region west    53.8 x 109.6 um, 5129 um2 free, cells placed in it 2973 um2, density 58.0%
    region north   111.3 x 23.5 um, 2614 um2 free, cells placed in it 733 um2, density 28.0%

Its trial global route used 12.06% of the tracks with no overflow (F1: 11.62%)::

    Total          4323468        521502           12.06%             0 /  0 /  0

Two other forms were tried and dropped. Left in place, the partial blockages stopped placement: detailed placement
marks their sites as blocked, and the taps inside failed its row check (DPL-0004, DPL-0033). Hard blockages over
the macros and their halos made global placement fail, over all macros by divergence (GPL-0305) and over the
reversal SRAMs alone because the placer counted them into the north region's fixed area (GPL-0301).
