set design_name twinspot_dof
set lanes $::env(LANES)

# synthesis
set flattened_modules {dof_clock_gate dof_sync}
set core_period_ps 1250

# macros
set bank_master fakeram_256x128
set reversal_master fakeregfile_64x64
set macro_halo 2.0

# outline, fixed at the RTL freeze from the synthesized area at 52% utilization
set core_width 218.862
set core_height 109.62
set core_margin 2.16

# Each facing channel keeps 14 um of rows between the two halos, the shortest row that still gets its taps.
set channel_rows 14.0

# units of each placement region
set lane_indices [expr {$lanes == 2 ? {0 1} : {0}}]
set reset_synchronizers {u_core_reset_sync u_cfg_reset_sync u_fabric_reset_sync}
# The input unit and the through-bus's first stage stand in the north band. With them in the west region, run F2
# covered 63.5% of its free area on the final layout, while the north band held 36% after the tree. In run F3 the
# pixel pins stood over the west region, and the input unit's beat registers were drawn against the band's west edge
# beside the 512 table lines into dof_coef, where detailed routing stalled. In run F4 the unit stood in the west
# region again, under its pins in the region's north-west corner with dof_coef, the through-bus's input pins and the
# port paths' hold cells, and detailed routing still had 836 violations after 10 iterations, most of them there. The
# pixel pins now stand over the band's west end (pins.tcl), between the unit's inputs and dof_coef.
set region_units [dict create \
  west [concat u_coef [lmap lane $lane_indices {string cat u_row_lane_ $lane}]] \
  middle {u_transpose} \
  north [concat u_input u_sequencer u_regs u_params $reset_synchronizers] \
  east [concat [lmap lane $lane_indices {string cat u_col_lane_ $lane}] u_output]]
set through_stage_regions {north east}

# through-bus repeaters, before slew repair sizes them
set through_repeater_cell BUFx2_ASAP7_75t_R

# the one density figure checked at placement
set west_density_limit 0.60

# scan
set core_chains 15
set cfg_chain 15

# placement
set place_density 0.62

# Repair keeps slews 20% under the 320 ps limit on estimated wires. In run F2, 43 pins were over the limit at SS on
# the routed wires, at up to 397 ps.
set slew_margin_pct 20

# partial placement blockages: depth in front of each reversal SRAM's pin edge and width of the north band's west
# end, in um, and the most that cells may cover there during global placement, in percent
set pin_edge_blockage {10.0 50}
set north_corner_blockage {22.0 50}

# decoupling and filler cells, which fill the rows before detailed routing
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
