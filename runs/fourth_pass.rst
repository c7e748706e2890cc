Fourth and fifth full passes (runs F4 and F5)
=============================================

Run F4 is ``make signoff RECORD=1`` in a clean clone with an empty build folder. It started at 10:58:52 UTC on
2026-12-26 from commit 9b95f18, at 12 threads for every stage.

It carries run F3's closure changes and three more, each from a reading of F3 or of the trials below:

* ``dof_input`` stands in the west region again, and the through-bus's first stage stays in the north band.
* The M5 strap pairs move from an offset of 0.3 um to 1.134 um, so that each pair stands 1.48 um from the region
  edges at x = 58.104 and 169.38 um. In F3 a pair stood 0.65 um inside the north band's west edge.
* The flow library's search for the through-bus repeaters passes hold cells, and global routing and the ECO stage
  share it. On F3's tree database it finds 796 buffers (506 ``BUFx12f`` and 290 ``BUFx2`` port buffers), where
  F3's global route found 27.

Cause of F3's stall
-------------------

F3's detailed routing stalled at 9 violations on M4 at x = 58.6 to 58.9 um, y = 92 to 99 um (third-pass record).
A scratch script counted, over the north band's height (y = 88.29 to 111.78 um), the signal pins of the cells whose
centre lies in each 0.5 um column, and their area over the column's area. The area figure counts a whole cell in
the column of its centre, so it exceeds 100% where cells stand side by side across the column's edges. On F3's
databases::

    column x (um)      57.0   57.5   58.0   58.5   59.0   59.5   60.0
    global placement    494      0      0    725     43     12      4   pins
    placement           358     54    140    442     53    124     12   pins
    placement          80.4   12.2   26.6  244.3   16.4   23.1    3.5   % area

The band's west edge is at x = 58.104 um. Its cells that drive the west region were held at that edge by the
region during global placement: 109 inverters of ``u_params`` on the 512 table lines into ``dof_coef``, and 78
beat flops of ``u_input`` with their 78 inverters, fed from the ``pix_in`` pins over the west region and driving
``dof_coef``. East of x = 60 um the band held 2 to 10%. An M5 strap pair stood at x = 58.75 to 59.06 um, and its
via stacks from M2 to M5 sit under every row there, on the tracks that those cells' pins need. The router's
remaining violations were shorts and spacing between ``beat_data`` and ``coefficient_table`` bits and that
strap's ``VDD``.

Trials before the run
---------------------

Both trials ran the flow of commit c3a97fb with one change each, from synthesis through placement, in scratch
folders at 7 threads side by side, from 10:37 to 10:55 UTC.

**Pixel pins over the north band (T5).** The ``pix_in`` pins moved to the north edge's first 20 um over the north
band (x = 58.1 to 78.1 um), so that ``dof_input`` sits between its pins and ``dof_coef``.

**dof_input in the west region (T6).** ``dof_input`` back in the west region, as in run F2, with its pins where they
were.

.. list-table::
   :header-rows: 1

   * - figure
     - F3
     - T5
     - T6
   * - pins in the column at x = 58.5 um, global placement
     - 725
     - 454
     - 342
   * - pins in the column at x = 58.5 um, placement
     - 442
     - 390
     - 311
   * - area in that column, placement
     - 244.3%
     - 97.1%
     - 59.1%
   * - west region at placement
     - 55.6%
     - 55.3%
     - 56.6%
   * - north band at placement
     - 35.0%
     - 35.0%
     - 33.0%
   * - setup at SS at placement
     - +14.2 ps
     - +5.4 ps
     - +13.8 ps

T5 emptied the edge of ``dof_input``'s cells but filled it with 195 of the parameter unit's inverters in their
place, 390 pins against F3's 442. T6 gives the edge that F2 had, which F2's detailed routing cleared in 17
iterations, with one point more in the west region. Run F4 takes T6 and the moved straps. The west region's margin
under the plan's 60% on the final layout is the risk that this choice carries: F3's region rose about three points
from placement to global route in trial T3, which would put F4 near 59.6%.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - figures from the stage's report
   * - synthesis
     - 11:00:16
     - 46,661 cells, as in F3
   * - floorplan
     - 11:01:30
     - through-bus: 291 cells in the north band, 870 in the east region
   * - global placement
     - 11:11:21
     - west region 53.5%, north band 29.8% before legalization and repair
   * - placement
     - 11:14:08
     - 48,677 cells, 6,658.1 um2; 456 input and 408 output port buffers; setup +13.8 ps at SS; west region
       56.6%, north band 33.0%, east region 55.3%
   * - clock tree
     - 11:26:00
     - 51,948 cells, 7,211.6 um2; setup +4.5 ps SS; hold +5.1 ps SS, +2.5 ps FF; clock-pin slew 38.2 ps SS;
       ``core_clk`` skew 128.1 ps at SS; hold cells 21 scan link, 274 port, 1,346 functional
   * - global route
     - 11:45:26
     - 52,600 cells, 7,188.2 um2; setup +0.4 ps SS; hold -3.2 ps SS, -11.8 ps FF (one endpoint,
       ``through_in_data[156]`` to its first-stage flop); no overflow (13.57% of the resources); hold cells 34,
       463, 1,692; 498 through-bus repeaters set to ``BUFx2``

Detailed routing began at 11:45. The violations after each iteration were::

    19900 4754 4348 1432 1112 1017 980 953 850 836

against F3's 13,907, 3,278, 2,972, 520, 249, 243, 178, 163, 162 and 147 in the same iterations, each of which took
about five minutes from the fifth on. The router's report after the tenth iteration (13:08) held 732 violations
(291 end-of-line keep-out, 230 shorts, 64 end-of-line spacing, 62 cut spacing; 227 on M4, 220 on M2, 134 on M3),
and every one stood in one of two places:

* 607 in the west region's north-west corner, most of them at x = 8 to 12 um, y = 100 to 108 um. After the tree the
  window x = 4.3 to 20 um, y = 100 to 111.8 um held cells over 92% of its area: 580 cells of ``u_coef``, 89 of
  ``u_input``, 235 ``BUFx2`` and 169 ``HB4xp67``. After global route the buffers there were 208 through-bus input
  port buffers, each behind a hold cell, 130 hold cells on ``through_in_data`` and 79 on ``pix_in_data``. The
  ``pix_in`` pins, which the flow orders after a first placement without them, stood at x = 2.3 to 41.6 um over
  that corner (at x = 49.8 to 58.1 um in F3), and the ``through_in`` pins at y = 84.8 to 112.4 um on the west
  edge, as in F3. F3's window held 88% after global route (602 cells of ``u_coef``, no ``u_input``), and its router
  cleared it.
* 125 in the north band at x = 78 to 95 um, y = 96 to 108 um, where ``u_params`` meets ``u_regs``: that window held
  73% after global route, with 263 hold cells, 69 of them on ``u_regs`` outputs.

F4 was stopped at 13:19 in its eleventh iteration. With about five minutes an iteration and the corner at 92%, it
could not have reached sign-off within the session, and its floorplan needed a change in any case.

**Port buffers onto their pins (probe T7).** A scratch copy of F4's placement script moved each of the 864 port
buffers onto its pin before repair and legalization. The placement equalled F4's within a few cells (west region
56.4%, the corner window 79% against F4's 81% after placement), because the buffers already stood by their pins:
the through-bus's input pins themselves stand in the corner, since the flow orders each edge's pins by the cells
that they reach and the first stage is in the north band. The change was not kept.

Run F5
------

Run F5 is ``make signoff RECORD=1`` in a clean clone with an empty build folder. It started at 13:20:02 UTC from
commit 621499f, at 12 threads. It is F4 with ``dof_input`` in the north band again and the ``pix_in`` pins over the
north band's first 20 um (x = 58.1 to 78.1 um), as in trial T5: the unit's inputs then come from the north and its
outputs go west into ``dof_coef``, so that it no longer lies against the band's west edge, and the west region's
north-west corner keeps only what F3 had there, which F3's router cleared. The M5 pairs stay 1.48 um from the
region edges, and the through-bus search passes hold cells.

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - figures from the stage's report
   * - synthesis
     - 13:21:27
     - 46,661 cells, as in F3 and F4
   * - floorplan
     - 13:22:55
     - through-bus: 291 cells in the north band, 870 in the east region; ``pix_in`` pins at x = 58.2 to 78.1 um
       after the first placement
   * - global placement
     - 13:34:21
     - west region 52.5%, north band 31.7% before legalization and repair
   * - placement
     - 13:37:32
     - 48,674 cells, 6,650.1 um2; 456 input and 408 output port buffers; setup +5.4 ps at SS; west region 55.3%,
       north band 35.0%, east region 55.3%
   * - clock tree
     - 13:48:24
     - 52,032 cells, 7,214.7 um2; setup +14.8 ps SS; hold +11.4 ps SS, +2.9 ps FF; clock-pin slew 40.1 ps SS;
       ``core_clk`` skew 130.1 ps (rise) at SS; hold cells 28 scan link, 297 port, 1,471 functional
   * - global route
     - 14:09:54
     - 52,386 cells, 7,165.2 um2; setup +5.8 ps SS; hold +2.1 ps SS, +2.0 ps FF; no overflow (13.61% of the
       resources); hold cells 52, 413, 1,555; 472 through-bus repeaters set to ``BUFx2``

Judged at global route against the windows where F3 and F4 stalled, by the same scratch scripts (cell area over
the window's area, cells counted by their centre):

.. list-table::
   :header-rows: 1

   * - window, after global route
     - F3
     - F4
     - F5
   * - west region's north-west corner, x = 4.3 to 20 um, y = 100 to 111.8 um
     - 88.2%
     - 92.0%
     - 76.4%
   * - north band at x = 78 to 93 um
     - 72.6%
     - 64.3%
     - 62.6%

At placement, the 0.5 um column at the north band's west edge held 390 signal pins (F3 442, F4 311), now without
an M5 pair in it. No overflow and timing within the flow's margins, so detailed routing went ahead.

Detailed routing began at 14:10. Its first iteration took about 35 minutes and each later one 2 to 10 minutes. The
violations after each iteration, against F3's and F4's::

    F5  17675 3388 2759 612 313 207 119 82 75 60 31 35 21 0
    F3  13907 3278 2972 520 249 243 178 163 162 147 95
    F4  19900 4754 4348 1432 1112 1017 980 953 850 836

The router's report after the fifth iteration held 207 violations, all in the north band at x = 85 to 100 um,
y = 90 to 110 um, and after the tenth 31 (15 end-of-line keep-out, 8 shorts, 5 end-of-line spacing, 3 metal spacing;
18 on M2, 10 on M4, 3 on M3) at x = 91.8 to 97.4 um, y = 94.1 to 105.3 um. Neither the north band's west edge nor
the west region's north-west corner holds any. That window is where ``u_regs`` meets ``u_params``: after global
route x = 88 to 98 um held cells over 80% of its area, and x = 85 to 100 um held 374 hold cells, 192 on paths within
``u_regs`` and 165 on paths from ``u_regs`` into ``u_params`` (a scratch script followed each hold cell back through
buffers and hold cells to the cell that drives the chain, and forward to the first other cell).

Detailed routing ended with 0 violations after its fourteenth iteration, and the stage wrote its database at
15:58:41. Its report, on the flow's own extraction with ``scan_en`` free::

    detailed route
      cells          116850 (15168.6 um2, SLVT 7.0%)
      utilization    91.0% (cells, taps and macros over the core)
      setup ss       worst slack -21.1 ps, TNS -954.5 ps
      setup ff       worst slack 269.4 ps, TNS 0.0 ps
      hold ss        worst slack -0.9 ps, TNS -0.9 ps
      hold ff        worst slack -5.6 ps, TNS -80.7 ps
      clock pin slew 49.2 ps at most, at ss (u_through.through_out_data[57]$_DFF_P_/CLK)
      router violations 0

The cell count and area include the fill and decap cells. The worst setup paths all start at ``scan_en``
(-21.1 ps to ``u_row_lane_0.channels[2].u_forward.y[0]``), which both sign-off modes hold constant. Probe X1 of the
third pass showed the same for F2 (-23.5 ps). The ECO stage reads setup and hold with ``scan_en`` low and high, as
sign-off does. The ECO stage began at 16:03. Its first round read these views before its changes::

    eco: round 1, before, worst slack ss setup 6.0 ps, ss hold -0.9 ps, ff setup 383.6 ps, ff hold -3.0 ps, 14 slew violations
    eco: round 1, 0 through-bus repeaters set to BUFx2_ASAP7_75t_R
    eco: round 1, 90 new or changed cells, wires cleared on 88 of 175 nets

Global route had already set every through-bus repeater to ``BUFx2``. F5 was in the first round's detailed routing
when this pass landed. Its stages through detailed
routing are stamped in its clone, so the next ``make signoff`` there starts at the ECO stage.
