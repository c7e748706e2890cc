# ECO on the routed database: the setup, hold and slew misses that detailed routing leaves, read on the extracted
# wires, are repaired with buffers and resized cells. The new and changed cells are legalized with every other cell
# locked, and the router routes every signal net again from the global route's guides, which incremental global
# routing renews only for the nets on those cells. Rounds go on until the extracted wires show no miss, at most
# three. The first round also sets the through-bus repeaters to the
# smallest buffer, for the quarter-load power.
# Run E1 tried one round without slew repair on run F2's routed database: 136 hold buffers, 306 cells legalized with
# 53,828 locked, detailed routing back to 0 violations in 35 minutes. Sign-off then passed hold at every mode and
# corner (+4.4 ps), and the 43 slew violations at SS stayed.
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

# Worst slack in ps, in the views that sign-off judges: setup with scan_en low, hold with it low and high. The
# flow's SDC leaves scan_en free, so its own reading also holds the paths from scan_en to every SE pin, which both
# modes hold constant. In run E1 those left -6.6 ps at SS on the flow's reading, while sign-off passed hold at every
# mode and corner (+4.4 ps) on the same database.
proc worst_slack {corner kind} {
  set values [expr {$kind eq "max" ? {0} : {0 1}}]
  set worst 1.0
  foreach value $values {
    set_case_analysis $value [get_ports scan_en]
    set worst [expr {min($worst, [sta::worst_slack_scene $corner $kind])}]
    unset_case_analysis [get_ports scan_en]
  }
  return [expr {1e12 * $worst}]
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
}

proc slack_figures {} {
  global corners
  set figures {}
  foreach corner $corners {
    foreach kind {max min} {
      lappend figures [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $kind] [worst_slack $corner $kind]]
    }
  }
  lappend figures "[slew_violations] slew violations"
  return [join $figures ", "]
}

proc misses {} {
  global corners
  foreach corner $corners {
    foreach kind {max min} {
      if {[worst_slack $corner $kind] < 0} {
        return 1
      }
    }
  }
  return [expr {[slew_violations] > 0}]
}

# On run F2's final database the flow's extraction and sign-off's read the same hold slack at register endpoints
# (-11.9 ps at FF on a column lane's k[14] SI), and the flow reads the ports 5.8 ps worse at FF. In run E1 a repair
# to the flow's 5 ps margin left +4.4 ps at sign-off after routing, so the rounds keep that margin.
set eco_hold_margin_ps $hold_margin_ps
# In trial E2 on run F2's routed database, slew repair at a 5% margin took the 43 pins over the limit to 7, 5 and 0 in
# three rounds, since its estimates read the nets that it buffers lighter than the extraction after routing.
set eco_slew_margin_pct 15

set eco_rounds 3
set changed_total 0
set violations 0

for {set round 1} {$round <= $eco_rounds} {incr round} {
  puts "eco: round $round, before, worst slack [slack_figures]"
  set oversized {}
  if {$round == 1} {
    set oversized [through_repeaters_to_downsize]
  }
  if {![llength $oversized] && ![misses]} {
    break
  }

  remove_fillers
  global_route -start_incremental
  set before [placement_snapshot]

  # Slews first, while every net still has its global route: after the other repairs had split nets, slew repair
  # stopped on a net whose route no longer reached its new pins (RSZ-0074, in a trial on run F2's database).
  repair_design -slew_margin $eco_slew_margin_pct

  # Setup in func's view, where scan_en is low (the flow's SDC leaves it free), and hold with it free, so that
  # the scan links keep their repair.
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -verbose
  unset_case_analysis [get_ports scan_en]
  repair_hold $eco_hold_margin_ps
  repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
  set mended [mend_scan_hold $eco_hold_margin_ps eco_${round}_scan_hold]
  puts "eco: $mended scan links with a hold buffer"

  # The through-bus repeaters go down to the smallest buffer last, because a resized cell's pins leave its global
  # route, on which the repairs above build their wire trees. The slower repeaters only add hold margin, and the next
  # round repairs any slew that they break on the extracted wires.
  if {$round == 1} {
    set oversized [through_repeaters_to_downsize]
  }
  foreach inst $oversized {
    replace_cell [get_cells [list [$inst getName]]] $through_repeater_cell
  }
  puts "eco: round $round, [llength $oversized] through-bus repeaters set to $through_repeater_cell"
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
  puts "eco: round $round, [llength $changed] new or changed cells, wires cleared on $cleared of [dict size $nets] nets"
  incr changed_total [llength $changed]
  global_route -end_incremental

  # decoupling and filler cells back in the rows before the wires, as in detailed routing
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  # Then every other signal net loses its wires as well, and the router starts from the guides, as in detailed
  # routing. In run F6's first round, routing only the cleared nets stopped with DRT-1231 (no access point) on a
  # scan flop's SE pin in u_regs, on a net that the round had not touched and among cells that it had not moved.
  # Routed again in the same session after that cell's nets were cleared, the router held 156 violations through 64
  # iterations, all of them beside nets of the round's new cells.
  set rest 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rest
    }
  }
  puts "eco: round $round, wires cleared on $rest more nets, routed again from the guides"
  detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
  }
  if {[check_antennas -report_file $build/reports/5_2_eco_antennas.txt]} {
    error "eco: antenna violations, and the kit has no diode to repair them"
  }
  set channel [open $build/reports/5_2_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "eco: round $round, $violations router violations"

  # The database goes out before extraction, which drops the router's patches. Run F6's sign-off read 13,595 M2
  # minimum-area faults on a database that this stage had written after it. A later round that finds no miss
  # leaves this database as it is.
  write_db $build/5_2_eco.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/5_2_eco.spef
  }
}
if {$round > $eco_rounds} {
  puts "eco: after $eco_rounds rounds, worst slack [slack_figures]"
}
if {$round == 1} {
  puts "eco: no miss on the extracted wires, nothing changed"
  set channel [open $build/reports/5_2_eco_drc.rpt w]
  close $channel
  file copy -force $build/5_route.spef $build/5_2_eco.spef
  write_db $build/5_2_eco.odb
}
report_summary $build/reports/5_2_eco.txt "eco"
report_clock_figures $build/reports/5_2_eco.txt
report_hold_cells $build/reports/5_2_eco.txt
set channel [open $build/reports/5_2_eco.txt a]
puts $channel "  eco rounds     [expr {min($round, $eco_rounds + 1) - 1}]"
puts $channel "  eco cells      $changed_total new or changed"
puts $channel "  router violations $violations"
close $channel
