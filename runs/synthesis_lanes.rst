Synthesis at LANES = 2 and LANES = 1
====================================

Run S1 synthesized the whole RTL with the project's flow (``make synth``) at both values of ``LANES``, with the
Liberty views of the slow corner. The cell counts below are standard cells of the mapped netlist, by the instance
path of the unit that holds them, with the SRAM macros counted apart. The RTL is that of the commit that adds
the flow through placement.

.. list-table::
   :header-rows: 1

   * - unit
     - LANES = 2
     - LANES = 1
   * - ``u_row_lane_0``
     - 7,798
     - 7,948
   * - ``u_row_lane_1``
     - 7,698
     - none
   * - ``u_col_lane_0``
     - 7,962
     - 7,970
   * - ``u_col_lane_1``
     - 7,935
     - none
   * - ``u_coef``
     - 5,676
     - 5,588
   * - ``u_output``
     - 3,150
     - 3,060
   * - ``u_regs``
     - 2,187
     - 2,187
   * - ``u_params``
     - 1,725
     - 1,725
   * - ``u_through``
     - 1,161
     - 1,161
   * - ``u_transpose``
     - 758
     - 874
   * - ``u_input``
     - 268
     - 268
   * - ``u_sequencer``
     - 222
     - 224
   * - reset synchronizers and top level
     - 30
     - 30
   * - standard cells
     - 46,570
     - 31,035
   * - cell area
     - 5,897 um2
     - 4,057 um2
   * - SRAM macros
     - 8
     - 6

``LANES = 2`` gives 46,570 cells, 3,430 from the planned 50,000, and ``LANES = 1`` gives 31,035, 18,965 from it, so
``LANES`` is set to 2. With one lane the capacity would also fall below full load (one tile every 1,024 cycles
against 823), and the sustained figure would miss the specification's 520 cycles per tile.

The four recursion lanes hold 67% of the cells. Each lane has six recursions, and each recursion has two 8 x 12
multipliers, one in the loop and one for the precomputed term K. The coefficient unit's share comes mostly from the
two 12 x 12 radius products and the two 64-entry table look-ups.

Commands, from the project root::

    make synth
    make synth LANES=1 BUILD=build/lanes1
    scripts/unit_cells.py build/twinspot_dof/1_synth.v build/lanes1/1_synth.v

