proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "error: $name is not set"
    exit 2
  }
  if {![file exists $::env($name)]} {
    puts stderr "error: $name $::env($name) does not exist"
    exit 2
  }
  return $::env($name)
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc um2 {area} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $scale / $scale}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# macro, tap, fill, flop or logic
proc cell_kind {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    return fill
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    return flop
  }
  return logic
}

proc bbox_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc rect_area {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# area of a union of rectangles, by coordinate compression
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set total 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 && $x1 <= $rx1 && $ry0 <= $y0 && $y1 <= $ry1} {
          set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $total
}

# macro outline grown by its halo, which odb stores as the left, bottom, right and top widths
proc macro_keepout {inst} {
  lassign [bbox_list [$inst getBBox]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return [list $x0 $y0 $x1 $y1]
  }
  return [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
}

# regions file written by the floorplan stage: a dict of name to {x0 y0 x1 y1} in microns
proc read_regions {path} {
  namespace eval ::region_file [list source $path]
  if {![info exists ::region_file::regions]} {
    puts stderr "error: $path sets no regions dict"
    exit 2
  }
  set boxes {}
  dict for {name box} $::region_file::regions {
    if {[llength $box] != 4} {
      puts stderr "error: $path gives region $name as '$box', not four coordinates"
      exit 2
    }
    set rect {}
    foreach value $box {
      if {![string is double -strict $value]} {
        puts stderr "error: $path gives region $name as '$box'"
        exit 2
      }
      lappend rect [dbu $value]
    }
    dict set boxes $name $rect
  }
  return $boxes
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# An ICG whose enable is tied, floating or on a supply passes every edge, so it does not count as a gate.
proc enable_held {gate} {
  set enable [$gate findITerm ENA]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    return 1
  }
  set net [$enable getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    return 1
  }
  return 0
}

# walk back from a clock pin through buffers, inverters and ICGs to the port or cell that drives the tree
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list {} $gated]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [list {} $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      if {![enable_held $inst]} {
        set gated 1
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $gated]
    }
  }
  return [list {} $gated]
}
