# Trial, not a stage of the flow: the closure round's reading of a database that trials/drt1231_trial.tcl routed
# (drt1231_routed.odb), so that routing only the touched nets can be compared with the stage's full routing. It
# extracts the wires as flow/eco.tcl does after its routing and prints the stage's line of worst slacks: setup with
# scan_en low, hold with scan_en low and high, at SS and FF, and the slew violations.
#
# Usage, from the project's root, with the variables that make exports to the flow's stages:
#   BUILD=<trial folder> openroad -no_init -no_splash -exit -threads N trials/drt1231_timing.tcl
source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl
set ::clock_tree_built 1

load_stage $build/drt1231_routed.odb
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/drt1231_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/drt1231_routed.spef
}

# as in flow/eco.tcl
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

set figures {}
foreach corner $corners {
  foreach kind {max min} {
    lappend figures [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $kind] [worst_slack $corner $kind]]
  }
}
lappend figures "[slew_violations] slew violations"
puts "timing: after routing the touched nets only, worst slack [join $figures {, }]"
