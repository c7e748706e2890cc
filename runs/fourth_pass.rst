Fourth full pass (run F4)
=========================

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
