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
