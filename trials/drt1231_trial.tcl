# Trial, not a stage of the flow: the 1.0 closure stage's first round (flow/eco.tcl) on a routed database, with
# one difference. After the round's edits the router routes only the nets whose wires the round cleared, and every
# other net keeps its wires, as the stage did in run F6 before it routed the whole design again. In F6 that
# routing stopped with DRT-1231 (a pin without access point) on a pin of a net that the round had not touched.
# This trial repeats that routing to find out whether the stop comes again, and on which pin, and writes what the
# pin's trace needs: the edited database before routing, the router's output and the pin's name.
#
# Usage, from the project's root, with the variables that make exports to the flow's stages:
#   BUILD=<folder holding 5_route.odb and 5_route.spef> openroad -no_init -no_splash -exit -threads 4 \
#     -log <folder>/drt1231_trial.log trials/drt1231_trial.tcl
# Writes in BUILD: drt1231_edited.odb (the round's edits, before routing), drt1231_router.txt (the router's
# output), drt1231_pin.txt (the pin named by DRT-1231, or nothing when the router did not stop), and
# drt1231_routed.odb when the router finished. trials/drt1231_trace.py reads the first and the third.
source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl
source flow/incremental.tcl
set ::clock_tree_built 1

load_stage $build/5_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/5_route.spef
}

# The round's edits, as in flow/eco.tcl's first round: through-bus repeaters to the smallest buffer, slew repair at
# a 15% margin, setup with scan_en low, hold with it free, scan-link hold cells, legalization with every unchanged
# cell locked.
remove_fillers
global_route -start_incremental
set before [placement_snapshot]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set mended [mend_scan_hold $hold_margin_ps eco_1_scan_hold]
puts "trial: $mended scan links with a hold buffer"
set oversized [through_repeaters_to_downsize]
foreach inst $oversized {
  replace_cell [get_cells [list [$inst getName]]] $through_repeater_cell
}
puts "trial: [llength $oversized] through-bus repeaters set to $through_repeater_cell"
set changed [legalize_changed_cells $before]
check_placement -verbose

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set cleared {}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend cleared $name
  }
}
puts "trial: [llength $changed] new or changed cells, wires cleared on [llength $cleared] of [dict size $nets] nets"
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose

set channel [open $build/drt1231_changed.txt w]
foreach inst $changed {
  puts $channel [$inst getName]
}
close $channel
set channel [open $build/drt1231_cleared.txt w]
puts $channel [join $cleared "\n"]
close $channel
write_db $build/drt1231_edited.odb

# Only the cleared nets lack wires: every other net keeps its wires, as in F6's first attempt.
set output {}
set failed [catch {tee -variable output [list detailed_route -output_drc $build/drt1231_drc.rpt -verbose 1]} message]
set channel [open $build/drt1231_router.txt w]
puts $channel $output
close $channel
set channel [open $build/drt1231_pin.txt w]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    close $channel
    error "trial: the router stopped without DRT-1231: $message"
  }
  puts $channel $pin_name
  close $channel
  puts "trial: the router stopped with DRT-1231 on $pin_name"
} else {
  close $channel
  write_db $build/drt1231_routed.odb
  puts "trial: the router finished without DRT-1231"
}
