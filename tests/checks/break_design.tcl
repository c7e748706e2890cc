source [file join [file dirname [info script]] .. .. scripts placement_query.tcl]

set fault $::env(FAULT)
read_db [required_env ODB]
set block [ord::get_db_block]
set die [bbox_list [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

proc first_inst {kind {master_pattern *}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[cell_kind $inst] eq $kind && [string match $master_pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no $kind instance of $master_pattern"
}

proc move_pin {name x y} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

switch $fault {
  macro_rotated {
    set inst [first_inst macro fakeram_256x128]
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setOrigin {*}$origin
    $inst setPlacementStatus $status
  }
  pin_moved {
    move_pin {pix_in_data[0]} [expr {($die_x0 + $die_x1) / 2}] $die_y0
  }
  pix_out_west {
    move_pin pix_out_valid [expr {$die_x0 + [dbu 5.0]}] $die_y0
  }
  cell_in_halo {
    set macro [first_inst macro fakeram_256x128]
    set inst [first_inst logic]
    set box [$macro getBBox]
    set y {}
    foreach row [$block getRows] {
      set row_y [[$row getBBox] yMin]
      if {$row_y >= [$box yMin] + [dbu 10.0] && ($y eq "" || $row_y < $y)} {
        set y $row_y
      }
    }
    $inst setLocation [expr {[$box xMax] + [dbu 0.5]}] $y
  }
  short_row {
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set count [expr {[dbu 10.0] / [$site getWidth]}]
    set box [$row getBBox]
    odb::dbRow_create $block short_row $site [$box xMin] [expr {[$box yMax] + 40 * [$site getHeight]}] R0 HORIZONTAL $count [$site getWidth]
  }
  chain_broken {
    foreach inst [$block getInsts] {
      set scan_input [$inst findITerm SI]
      if {[cell_kind $inst] eq "flop" && $scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
      }
    }
  }
  slvt_swapped {
    set swapped 0
    set logic 0
    foreach inst [$block getInsts] {
      if {[cell_kind $inst] in {logic flop}} {
        incr logic
      }
    }
    foreach inst [$block getInsts] {
      if {$swapped > 0.4 * $logic} {
        break
      }
      set name [[$inst getMaster] getName]
      if {[cell_kind $inst] ni {logic flop} || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
      }
      set master [[ord::get_db] findMaster ${stem}SL]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
    if {$swapped <= 0.4 * $logic} {
      error "only $swapped of $logic cells have an SLVT master in the database"
    }
  }
  gates_opened {
    foreach inst [$block getInsts] {
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        [$inst findITerm ENA] disconnect
      }
    }
  }
  west_crowded {
    namespace eval ::region_file [list source [required_env REGIONS]]
    set west {}
    foreach value [dict get $::region_file::regions west] {
      lappend west [dbu $value]
    }
    lassign $west x0 y0 x1 y1
    set goal [expr {0.9 * [rect_area $west]}]
    set moved 0.0
    set step 0
    foreach inst [$block getInsts] {
      if {$moved > $goal} {
        break
      }
      if {[cell_kind $inst] ni {logic flop}} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {$x0 + ($step * 997) % max(1, $x1 - $x0 - [$box getDX])}]
      set y [expr {$y0 + ($step * 7919) % max(1, $y1 - $y0 - [$box getDY])}]
      $inst setLocation $x $y
      set moved [expr {$moved + [rect_area [bbox_list [$inst getBBox]]]}]
      incr step
    }
  }
  default {
    error "unknown fault $fault"
  }
}
write_db [required_env OUT_DIR]/$fault.odb
