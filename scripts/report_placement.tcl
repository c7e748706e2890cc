source [file join [file dirname [info script]] placement_query.tcl]

set odb_file [required_env ODB]
set regions_file [required_env REGIONS]
read_db $odb_file
set block [ord::get_db_block]
set regions [read_regions $regions_file]
if {![dict exists $regions west]} {
  puts stderr "error: $regions_file has no west region"
  exit 2
}

# cell census
set core [bbox_list [$block getCoreArea]]
set placed_area 0.0
set cells 0
set slvt_cells 0
set flops 0
set gated_flops 0
set unknown_clock 0
set west [overlap [dict get $regions west] $core]
set west_cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq "fill"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [bbox_list [$inst getBBox]]
  set placed_area [expr {$placed_area + [rect_area $box]}]
  if {$kind eq "macro"} {
    continue
  }
  if {$west ne "" && [set inside [overlap $box $west]] ne ""} {
    set west_cell_area [expr {$west_cell_area + [rect_area $inside]}]
  }
  if {$kind eq "tap"} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
  if {$kind eq "flop"} {
    incr flops
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      incr unknown_clock
      continue
    }
    lassign [clock_source $clock_pin] source gated
    if {$source eq ""} {
      incr unknown_clock
    }
    incr gated_flops $gated
  }
}

# free area of the west region: its rows less macros, halos and hard blockages
set blocked {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "macro"} {
    lappend blocked [macro_keepout $inst]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [bbox_list [$blockage getBBox]]
  }
}
set west_free 0.0
if {$west ne ""} {
  foreach row [$block getRows] {
    set part [overlap [bbox_list [$row getBBox]] $west]
    if {$part eq ""} {
      continue
    }
    set blocked_parts {}
    foreach rect $blocked {
      set piece [overlap $rect $part]
      if {$piece ne ""} {
        lappend blocked_parts $piece
      }
    }
    set west_free [expr {$west_free + [rect_area $part] - [union_area $blocked_parts]}]
  }
}

# figures
set failures {}
set core_area [rect_area $core]
if {$core_area <= 0 || $cells == 0 || $flops == 0 || $west_free <= 0} {
  puts stderr "error: $odb_file has core area [um2 $core_area] um2, $cells cells, $flops flops, west free area [um2 $west_free] um2"
  exit 2
}
set utilization [expr {100.0 * $placed_area / $core_area}]
set slvt [expr {100.0 * $slvt_cells / $cells}]
set gated [expr {100.0 * $gated_flops / $flops}]
set west_density [expr {100.0 * $west_cell_area / $west_free}]
puts [format "utilization_pct %.2f" $utilization]
puts [format "standard_cells %d" $cells]
puts [format "slvt_cells %d" $slvt_cells]
puts [format "slvt_pct %.2f" $slvt]
puts [format "flops %d" $flops]
puts [format "gated_flops %d" $gated_flops]
puts [format "gated_flop_pct %.2f" $gated]
puts [format "west_cell_area_um2 %.1f" [um2 $west_cell_area]]
puts [format "west_free_area_um2 %.1f" [um2 $west_free]]
puts [format "west_density_pct %.2f" $west_density]
puts [format "unplaced_cells %d" $unplaced]
puts [format "untraced_clock_pins %d" $unknown_clock]

if {$slvt > 32.0} {
  lappend failures [format "slvt_pct %.2f above 32" $slvt]
}
if {$gated < 90.0} {
  lappend failures [format "gated_flop_pct %.2f below 90" $gated]
}
if {$west_density > 60.0} {
  lappend failures [format "west_density_pct %.2f above 60" $west_density]
}
if {$unplaced > 0} {
  lappend failures "unplaced_cells $unplaced"
}
# a clock pin that leads to no port means the netlist is not what the trace expects
if {$unknown_clock > 0} {
  lappend failures "untraced_clock_pins $unknown_clock"
}
foreach failure $failures {
  puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
