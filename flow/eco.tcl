# ECO on the routed database: the setup and hold misses that detailed routing leaves, read on the extracted wires,
# are repaired with buffers and resized cells. The new and changed cells are legalized with every other cell locked,
# their nets lose their wires and are routed again, and the rest of the wiring stays as it is.
# Run E1 (second-pass record) tried this on run F2's routed database: 136 hold buffers, 306 cells legalized with
# 53,828 locked, detailed routing back to 0 violations in 35 minutes, hold from -23.5/-16.3 ps to -6.6/-3.1 ps at
# SS/FF on the flow's extraction, setup unchanged at +15.3 ps. The repair's own estimates and the extraction
# afterwards differ by those few ps, so one round does not close hold.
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

# worst slack in ps: setup in func's view (scan_en low), hold with scan_en free as in the flow
proc worst_slack {corner kind} {
  if {$kind eq "max"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set slack [expr {1e12 * [sta::worst_slack_scene $corner $kind]}]
  if {$kind eq "max"} {
    unset_case_analysis [get_ports scan_en]
  }
  return $slack
}

proc slack_figures {} {
  global corners
  set figures {}
  foreach corner $corners {
    foreach kind {max min} {
      lappend figures [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $kind] [worst_slack $corner $kind]]
    }
  }
  return [join $figures ", "]
}
puts "eco: before, worst slack [slack_figures]"

set misses 0
foreach corner $corners {
  foreach kind {max min} {
    if {[worst_slack $corner $kind] < 0} {
      set misses 1
    }
  }
}

set changed {}
if {$misses} {
  remove_fillers
  global_route -start_incremental
  set before [placement_snapshot]
  # Setup in func's view, where scan_en is low (the flow's SDC leaves it free); hold with it free, so that the
  # scan links keep their repair.
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin_ps -verbose
  unset_case_analysis [get_ports scan_en]
  repair_hold $hold_margin_ps
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  set mended [mend_scan_hold $hold_margin_ps eco_scan_hold]
  puts "eco: $mended scan links with a hold buffer"
  set changed [legalize_changed_cells $before]
  check_placement -verbose

  # Every net on a new, resized or moved cell loses its wires and is routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: [llength $changed] new or changed cells, wires cleared on $cleared of [dict size $nets] nets"
  global_route -end_incremental

  # decoupling and filler cells back in the rows before the wires, as in detailed routing
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1
  if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
  }
  if {[check_antennas -report_file $build/reports/5_2_eco_antennas.txt]} {
    error "eco: antenna violations, and the kit has no diode to repair them"
  }
} else {
  puts "eco: no setup or hold miss on the extracted wires, nothing changed"
  set channel [open $build/reports/5_2_eco_drc.rpt w]
  close $channel
}

write_db $build/5_2_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_2_eco.spef
}
puts "eco: after, worst slack [slack_figures]"
report_summary $build/reports/5_2_eco.txt "eco"
report_clock_figures $build/reports/5_2_eco.txt
set channel [open $build/reports/5_2_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $build/reports/5_2_eco.txt a]
puts $channel "  eco cells      [llength $changed] new or changed"
puts $channel "  router violations $violations"
close $channel
