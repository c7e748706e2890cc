source [file join [file dirname [info script]] placement_query.tcl]

set odb_file [required_env ODB]
set regions_file [required_env REGIONS]
set settings_files {}
if {![info exists ::env(SETTINGS)] || [llength $::env(SETTINGS)] == 0} {
  puts stderr "error: SETTINGS is not set"
  exit 2
}
foreach path $::env(SETTINGS) {
  if {![file exists $path]} {
    puts stderr "error: SETTINGS file $path does not exist"
    exit 2
  }
  lappend settings_files $path
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set regions [read_regions $regions_file]
foreach name {west north east} {
  if {![dict exists $regions $name]} {
    puts stderr "error: $regions_file has no $name region"
    exit 2
  }
}
set failures {}
proc miss {text} {
  lappend ::failures $text
}

# the regions file against the region boxes that the floorplan left on the block, and its placement regions
set recorded [dict create]
set property [odb::dbStringProperty_find $block flow_regions]
if {$property ne "NULL"} {
  dict for {name box} [$property getValue] {
    dict set recorded $name [lmap value $box {dbu $value}]
  }
}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {bbox_list $box}]
  dict set recorded [$region getName] [expr {[llength $boxes] == 1 ? [lindex $boxes 0] : $boxes}]
}
puts "regions_in_database [dict size $recorded]"
dict for {name box} $recorded {
  if {[dict exists $regions $name] && $box ne [dict get $regions $name]} {
    set database [lmap value $box {um $value}]
    set file [lmap value [dict get $regions $name] {um $value}]
    miss "region $name is $database um in the database and $file um in $regions_file"
  }
}

set die [bbox_list [$block getDieArea]]
set core [bbox_list [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# utilization against the frozen 52%, which placement may exceed by its taps and scan flops
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "fill"} {
    set placed_area [expr {$placed_area + [rect_area [bbox_list [$inst getBBox]]]}]
  }
}
set utilization [expr {100.0 * $placed_area / [rect_area $core]}]
puts [format "utilization_pct %.2f" $utilization]
if {$utilization < 50.0 || $utilization > 58.0} {
  miss [format "utilization_pct %.2f outside 50 to 58" $utilization]
}

# macros
set banks {}
set reversals {}
set keepouts {}
set grid [$tech getManufacturingGrid]
set halo_dbu [dbu 2.0]
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "macro"} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [bbox_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  switch $master {
    fakeram_256x128 { lappend banks $inst }
    fakeregfile_64x64 { lappend reversals $inst }
    default { miss "macro $name is a $master" }
  }
  if {[$inst getOrient] ni {R0 MY}} {
    miss "macro $name orientation [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name placement status [$inst getPlacementStatus], not fixed"
  }
  foreach value $box {
    if {$value % $grid != 0} {
      miss "macro $name at [um $x0] [um $y0] is off the [um $grid] um manufacturing grid"
      break
    }
  }
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    miss "macro $name at [um $x0] [um $y0] [um $x1] [um $y1] is outside the die"
  }

  # keep-out: a halo of 2 um on every side, or rows cut 2 um clear of it
  set ring [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
  set halo [$inst getHalo]
  set halo_ok [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= $halo_dbu}]
  set rows_clear 1
  foreach row [$block getRows] {
    if {[overlap [bbox_list [$row getBBox]] $ring] ne ""} {
      set rows_clear 0
      break
    }
  }
  if {!$halo_ok && !$rows_clear} {
    miss "macro $name has neither a 2 um halo nor rows cut 2 um clear of it"
  }
  lappend keepouts [list $name $ring]
}
puts "banks [llength $banks]"
puts "reversal_srams [llength $reversals]"
if {[llength $banks] != 4 || [llength $reversals] != 4} {
  miss "[llength $banks] fakeram_256x128 and [llength $reversals] fakeregfile_64x64, expected 4 and 4"
}

# Standard cells inside a keep-out are judged once the cells stand in rows. Global placement leaves them
# anywhere, so only the count is given for it.
set row_heights [dict create]
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
}
set intruders 0
set misaligned 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] in {macro fill} || ![$inst isPlaced]} {
    continue
  }
  set box [bbox_list [$inst getBBox]]
  if {![dict exists $row_heights [lindex $box 1]]} {
    incr misaligned
  }
  foreach keepout $keepouts {
    lassign $keepout name ring
    if {[overlap $box $ring] ne ""} {
      incr intruders
      if {$intruders <= 5} {
        set intruder_lines($intruders) "cell [$inst getName] lies within 2 um of macro $name"
      }
      break
    }
  }
}
set legalized [expr {$misaligned == 0}]
puts "cells_off_rows $misaligned"
puts "cells_in_keepouts $intruders"
if {!$legalized} {
  puts "cells_in_keepouts not judged, the cells are not legalized"
} elseif {$intruders > 0} {
  foreach index [lsort -integer [array names intruder_lines]] {
    miss $intruder_lines($index)
  }
  if {$intruders > 5} {
    miss "[expr {$intruders - 5}] more cells lie within 2 um of a macro"
  }
}

# banks upright against the south core edge, in two facing pairs, pins on each channel
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set bank_east_edge $die_x0
if {[llength $banks] == 4} {
  set expected {MY R0 MY R0}
  for {set i 0} {$i < 4} {incr i} {
    set inst [lindex $banks $i]
    if {[[$inst getBBox] yMin] != $core_y0} {
      miss "bank [$inst getName] is not flush with the south core edge"
    }
    if {[$inst getOrient] ne [lindex $expected $i]} {
      miss "bank [$inst getName] is [$inst getOrient], the pairs need MY R0 MY R0 from west to east"
    }
  }
  foreach {left right} {0 1 2 3} {
    set gap [um [expr {[[[lindex $banks $right] getBBox] xMin] - [[[lindex $banks $left] getBBox] xMax]}]]
    puts [format "bank_channel_um %.2f" $gap]
    if {$gap < 14.0} {
      miss [format "channel between banks [[lindex $banks $left] getName] and [[lindex $banks $right] getName] is %.2f um, under 14" $gap]
    }
  }
}
foreach inst $banks {
  set bank_east_edge [expr {max($bank_east_edge, [[$inst getBBox] xMax])}]
}

# reversal srams, two in the west region and two in the east
foreach side {west east} {
  set inside 0
  foreach inst $reversals {
    if {[overlap [bbox_list [$inst getBBox]] [dict get $regions $side]] eq [bbox_list [$inst getBBox]]} {
      incr inside
    }
  }
  puts "reversal_srams_$side $inside"
  if {$inside != 2} {
    miss "$inside reversal SRAMs inside the $side region, expected 2"
  }
}

# rows
set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < [dbu 14.0]} {
    incr short_rows
    if {$short_rows <= 5} {
      miss [format "row [$row getName] at %.3f %.3f is %.3f um long, under 14" [um [[$row getBBox] xMin]] [um [[$row getBBox] yMin]] [um [[$row getBBox] dx]]]
    }
  }
}
puts "short_rows $short_rows"
if {$short_rows > 5} {
  miss "[expr {$short_rows - 5}] more rows under 14 um"
}

# pin sides per interface, with core_clk above the middle of the die where the north region lies
set north [dict get $regions north]
set sides {
  pix_in_* north
  axi_* north
  through_in_* west
  through_out_* east
  pix_out_* south
  scan_in* north
  scan_out* south
  core_clk north
}
set checked 0
set misplaced 0
set top_layer [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected {}
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    miss "pin $name has no shape"
    continue
  }
  foreach box $boxes {
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level > $top_layer} {
      miss "pin $name is on [[$box getTechLayer] getName], above M7"
    }
  }
  if {$expected eq ""} {
    continue
  }
  incr checked
  set box [lindex $boxes 0]
  set found {}
  if {[$box yMax] == $die_y1} { lappend found north }
  if {[$box yMin] == $die_y0} { lappend found south }
  if {[$box xMin] == $die_x0} { lappend found west }
  if {[$box xMax] == $die_x1} { lappend found east }
  set reason {}
  if {$expected ni $found} {
    set reason "on [expr {$found eq {} ? {no edge} : $found}], expected $expected"
  } elseif {[string match pix_out_* $name] && [$box xMin] < $bank_east_edge} {
    set reason [format "at x %.3f, west of the banks' east edge %.3f" [um [$box xMin]] [um $bank_east_edge]]
  } elseif {$name eq "core_clk" && ([$box xMin] < [lindex $north 0] || [$box xMax] > [lindex $north 2])} {
    set reason [format "at x %.3f, outside the north region's span" [um [$box xMin]]]
  }
  if {$reason ne ""} {
    incr misplaced
    if {$misplaced <= 10} {
      miss "pin $name $reason"
    }
  }
}
puts "pins_checked $checked"
puts "pins_misplaced $misplaced"
if {$misplaced > 10} {
  miss "[expr {$misplaced - 10}] more pins misplaced"
}

# routing layers in the settings
set max_layers {}
set outline_settings 0
foreach path $settings_files {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach {all layer} [regexp -all -inline -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $text] {
    lappend max_layers [list $path $layer]
  }
  foreach {all layer} [regexp -all -inline -line {^\s*set\s+(?:::)?env\(MAX_ROUTING_LAYER\)\s+(\S+)} $text] {
    lappend max_layers [list $path $layer]
  }
  foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
    set ranges [regexp -all -inline {\-(?:signal|clock)\s+([^\s-]+)-(\S+)} $line]
    if {[llength $ranges] == 0} {
      miss "$path: no layer range read from '[string trim $line]'"
    }
    foreach {all bottom top} $ranges {
      lappend max_layers [list $path $top]
    }
  }
}
foreach path $settings_files {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach {all name value} [regexp -all -inline -line {^\s*set\s+core_(width|height)\s+(\S+)} $text] {
    puts "setting_core_$name $value"
    set actual [expr {$name eq "width" ? $core_x1 - $core_x0 : $core_y1 - $core_y0}]
    if {![string is double -strict $value] || abs($value - [um $actual]) > 0.0005} {
      miss "$path sets core_$name $value, but the core is [um $actual] um"
    }
    incr outline_settings
  }
  foreach {all value} [regexp -all -inline -line {^\s*set\s+macro_halo\s+(\S+)} $text] {
    puts "setting_macro_halo $value"
    if {![string is double -strict $value] || $value < 2.0} {
      miss "$path sets macro_halo $value, under 2 um"
    }
  }
}
if {[llength $max_layers] == 0} {
  miss "no MAX_ROUTING_LAYER or set_routing_layers in $settings_files"
}

# the outline frozen with the RTL, 2:1 with the long side east-west
if {$outline_settings < 2} {
  miss "no frozen core_width and core_height in $settings_files"
}
set aspect [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "core_aspect %.4f" $aspect]
if {abs($aspect - 2.0) > 0.01} {
  miss [format "core aspect %.4f, not 2:1" $aspect]
}
foreach entry $max_layers {
  lassign $entry path layer
  set layer [string trim $layer {"'\{\}}]
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    miss "$path names routing layer $layer, which the technology lacks"
  } elseif {[$tech_layer getRoutingLevel] > $top_layer} {
    miss "$path routes signals up to $layer, above M7"
  } else {
    puts "signal_top_layer $layer"
  }
}
if {[$block getMaxRoutingLayer] > $top_layer} {
  set layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  miss "the database's routing layers reach [$layer getName], above M7"
}

# scan chains
if {[info exists ::env(BEFORE_SCAN)] && $::env(BEFORE_SCAN) eq "1"} {
  puts "scan_chains not checked, BEFORE_SCAN=1"
} else {
  proc scan_sinks {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]] || [dict size $seen] > 512} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [cell_kind $inst] eq "flop"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    return $found
  }

  proc reaches_port {iterm port} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      set driver [driver_iterm $net]
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
  }

  set chained [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain == 15 ? "cfg_clk" : "core_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss "scan_chain $chain has no scan_in\[$chain\] port"
      continue
    }
    set length 0
    set wrong_clock 0
    set net [$port getNet]
    set end ""
    while 1 {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set end "fans out to [llength $sinks] scan inputs after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          set end "ends at $target"
        }
        break
      }
      if {[dict exists $chained [$target getName]]} {
        set end "meets flop [$target getName] a second time"
        break
      }
      dict set chained [$target getName] $chain
      incr length
      lassign [clock_source [$target findITerm CLK]] source gated
      if {$source ne $clock} {
        incr wrong_clock
      }
      set output [$target findITerm QN]
      if {$output eq "NULL"} {
        set output [$target findITerm Q]
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set end "stops at flop [$target getName], whose output is open"
        break
      }
      set net [$output getNet]
    }
    puts "scan_chain_${chain}_length $length"
    if {$end ne ""} {
      miss "scan_chain $chain $end"
    } elseif {$length == 0} {
      miss "scan_chain $chain holds no flop"
    }
    if {$wrong_clock > 0} {
      miss "scan_chain $chain has $wrong_clock flops not clocked by $clock"
    }
  }

  set unchained 0
  set plain 0
  set loose_enable 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && ![reaches_port [$inst findITerm SE] scan_en]} {
      incr loose_enable
    }
    if {[cell_kind $inst] ne "flop"} {
      continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
      incr plain
    } elseif {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && ![reaches_port $enable scan_en]} {
      incr loose_enable
    }
  }
  puts "scan_flops_chained [dict size $chained]"
  puts "scan_flops_unchained $unchained"
  puts "flops_without_scan $plain"
  puts "scan_enables_not_on_scan_en $loose_enable"
  if {$unchained > 0} {
    miss "$unchained scan flops are on no chain"
  }
  # the three reset synchronizers, two flops each, are the only flops without a scan twin
  if {$plain > 6} {
    miss "$plain flops without scan, expected at most 6"
  }
  if {$loose_enable > 0} {
    miss "$loose_enable scan or clock-gate test enables do not come from scan_en"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts "floorplan PASS"
}
exit [expr {[llength $failures] > 0}]
