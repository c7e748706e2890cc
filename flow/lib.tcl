set platform $::env(PLATFORM)
set build $::env(BUILD)
set corners {ss ff}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# The standard cells come first, so that the SDC is read in their ps and fF.
proc read_libraries {} {
  global corners

  # The kit's SIMPLE views carry arcs from output pins (STA-1212), and its newer RVT FF view adds unconditional
  # XOR and half-adder arcs beside the conditional ones that the SS view shares (STA-1111).
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat $::env(STD_LIBS_$upper) $::env(SRAM_LIBS_$upper)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Flops without a scan twin, latches and the narrow xp cells stay out of every step.
proc set_cell_usage {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}]
}

# Hold repair alone may use the kit's RVT hold buffers, which the rule above keeps out of every other step. At the
# fast corner HB4xp67 delays about 34 ps for 0.102 um2 where BUFx2 delays 13 ps for 0.073 um2. On run F1's tree
# database, repair with BUFx2 only had left 7,861 hold buffers; a rerun of that step with these cells free left
# 3,719 (run C3 in the clock tree record).
proc repair_hold {margin_ps} {
  set cells {}
  foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    set found [get_lib_cells -quiet $name]
    if {![llength $found]} {
      error "repair_hold: no hold buffer $name in the libraries"
    }
    lappend cells {*}$found
  }
  unset_dont_use $cells
  set failed [catch {repair_timing -hold -hold_margin $margin_ps -verbose} result]
  set_dont_use $cells
  if {$failed} {
    error $result
  }
}

proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # the kit gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # clock wires are estimated as M5 (19 ohm/um), the layer planned for the tree, not at the kit's 51 ohm/um average
  set_wire_rc -clock -layer M5
}

# Any warning while the SDC is read (an object that is not found, an empty list) stops the flow.
proc read_constraints {file} {
  set ::flow_scan_free 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "$file: $result"
  }
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages line]} {
    error "$file: $line"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {[regexp -nocase {warning[^\n]*} $report line]} {
    error "check_setup: $line"
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  set_cell_usage
  set_wire_parasitics
  read_constraints constraints/func.sdc
}

# instances of one unit, found by the instance path that synthesis kept in every cell name
proc unit_instances {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|\\.)[string map {. \\.} $unit]\\." [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# The clock port behind a register pin, traced back through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc box_size {box} {
  return [list [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc standard_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      lappend found $inst
    }
  }
  return $found
}

# summary lines that every stage writes to its report
proc report_summary {file stage {timing 1}} {
  global corners
  set block [ord::get_db_block]
  lassign [box_size [$block getCoreArea]] core_width core_height
  lassign [box_size [$block getDieArea]] die_width die_height
  set core_area [expr {$core_width * $core_height}]
  set cells [standard_cells]
  set macros {}
  set taps {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      lappend macros $inst
    } elseif {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend taps $inst
    }
  }
  set cell_area [area_of $cells]
  set used [expr {$cell_area + [area_of $macros] + [area_of $taps]}]
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set channel [open $file w]
  puts $channel "$stage"
  puts $channel [format "  die            %.2f x %.2f um" $die_width $die_height]
  puts $channel [format "  core           %.2f x %.2f um" $core_width $core_height]
  puts $channel [format "  cells          %d (%.1f um2, SLVT %.1f%%)" [llength $cells] $cell_area [expr {100.0 * $slvt / max(1, [llength $cells])}]]
  puts $channel [format "  macros         %d" [llength $macros]]
  puts $channel [format "  utilization    %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
  if {$timing} {
    foreach corner $corners {
      set wns [expr {1e12 * [sta::worst_slack_scene $corner max]}]
      set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}]
      puts $channel [format "  setup %-2s       worst slack %.1f ps, TNS %.1f ps" $corner $wns $tns]
    }
  }
  close $channel
}

# Every macro is placed and fixed inside the core, on the manufacturing grid, upright or mirrored, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name stands in [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# every supply pin of every instance on its net
proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are not on their net"
  }
}

# The region boxes are kept on the block, so that every later stage can report on them.
proc region_boxes {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] flow_regions]
  if {$property eq "NULL"} {
    error "the block has no region boxes"
  }
  return [$property getValue]
}

# free area of each placement region and the cells placed in it, returned as a density for each region
proc report_regions {file} {
  global macro_halo
  set block [ord::get_db_block]
  set channel [open $file a]
  set densities [dict create]
  dict for {name box} [region_boxes] {
    lassign $box x0 y0 x1 y1
    set blocked 0.0
    set placed 0.0
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[is_macro $inst]} {
        set ax0 [expr {max($x0, [microns [$bbox xMin]] - $macro_halo)}]
        set ay0 [expr {max($y0, [microns [$bbox yMin]] - $macro_halo)}]
        set ax1 [expr {min($x1, [microns [$bbox xMax]] + $macro_halo)}]
        set ay1 [expr {min($y1, [microns [$bbox yMax]] + $macro_halo)}]
        if {$ax1 > $ax0 && $ay1 > $ay0} {
          set blocked [expr {$blocked + ($ax1 - $ax0) * ($ay1 - $ay0)}]
        }
      } elseif {[$inst isPlaced]} {
        set cx [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
        set cy [microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
          set placed [expr {$placed + [area_of [list $inst]]}]
        }
      }
    }
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]
    puts $channel [format "  region %-6s  %.1f x %.1f um, %.0f um2 free, cells placed in it %.0f um2, density %.1f%%" \
      $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $free $placed [expr {100.0 * $placed / $free}]]
    dict set densities $name [expr {$placed / $free}]
  }
  close $channel
  return $densities
}

# one line per placed cell, named by its unit, for the layout picture
proc write_cell_boxes {file units} {
  set block [ord::get_db_block]
  set channel [open $file w]
  lassign [box_size [$block getDieArea]] width height
  puts $channel "die 0 0 $width $height"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
      continue
    }
    set name other
    if {[$master isBlock]} {
      set name macro
    } else {
      foreach unit $units {
        if {[regexp "(^|\\.)$unit\\." [$inst getName]]} {
          set name $unit
          break
        }
      }
    }
    set box [$inst getBBox]
    puts $channel "$name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
  close $channel
}

# Clock groups: the registers behind one clock gate, or behind the clock port with no gate between.

# the pin that drives an STA net, or "" where none does
proc net_driver {net} {
  set driver ""
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
    }
  }
  $pins finish
  return $driver
}

# {key chain}: key names the clock gate or port above a register clock pin; chain lists {net load} from the gate's
# output down to the pin, where load is the pin on that net that leads to the register.
proc clock_group_chain {pin} {
  set chain {}
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$current net]
    if {$net eq "NULL"} {
      error "clock_group_chain: [get_full_name $current] is not connected"
    }
    set driver [net_driver $net]
    set chain [linsert $chain 0 [list $net $current]]
    if {$driver eq "" || [$driver is_top_level_port]} {
      # a net that a port drives lists no driver pin of its own
      set port [get_ports -quiet [get_full_name $net]]
      if {$port eq ""} {
        error "clock_group_chain: [get_full_name $net] has no driver"
      }
      return [list [get_full_name $port] $chain]
    }
    set inst [$driver instance]
    set cell [[$inst liberty_cell] name]
    if {[string match ICG* $cell]} {
      return [list [get_full_name $inst] $chain]
    }
    set current [$inst find_pin A]
    if {$current eq "NULL"} {
      error "clock_group_chain: the clock tree cell [get_full_name $inst] ($cell) has no pin A"
    }
  }
  error "clock_group_chain: no gate or port within 64 cells of [get_full_name $pin]"
}

# {key {arrival chains}}: the mean arrival at the corner, in seconds, and the chains of each group's registers
proc clock_groups {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set members {}
  dict for {pin corners} $pins {
    lassign [clock_group_chain $pin] key chain
    dict lappend members $key [list [dict get $corners $corner] $chain]
  }
  set groups {}
  dict for {key list} $members {
    set sum 0.0
    set chains {}
    foreach member $list {
      lassign $member arrival chain
      set sum [expr {$sum + $arrival}]
      lappend chains $chain
    }
    dict set groups $key [list [expr {$sum / [llength $list]}] $chains]
  }
  return [list [dict get $means $corner] $groups]
}

# {net loads}: the deepest net that every chain of a group passes, and the loads on it that lead to the group
proc clock_group_root {chains} {
  set depth 0
  set first [lindex $chains 0]
  while {1} {
    if {$depth >= [llength $first]} {
      break
    }
    set net [lindex $first $depth 0]
    set shared 1
    foreach chain $chains {
      if {$depth >= [llength $chain] || [lindex $chain $depth 0] ne $net} {
        set shared 0
        break
      }
    }
    if {!$shared} {
      break
    }
    incr depth
  }
  if {$depth == 0} {
    error "clock_group_root: the group's chains share no net"
  }
  set net [lindex $first [expr {$depth - 1}] 0]
  set loads {}
  foreach chain $chains {
    set load [lindex $chain [expr {$depth - 1}] 1]
    if {$load ni $loads} {
      lappend loads $load
    }
  }
  return [list $net $loads]
}

# the balancing buffers above a group's root net, from the loads upwards
proc clock_balance_buffers {net} {
  set found {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver is_top_level_port]} {
      break
    }
    set inst [$driver instance]
    if {![string match clock_*balance_* [get_full_name $inst]]} {
      break
    }
    lappend found [get_full_name $inst]
    set net [[$inst find_pin A] net]
  }
  return $found
}

# Parasitics for the next round: from placement, or from global routing, where the moved and new cells are legalized
# and routed incrementally first.
proc update_clock_parasitics {source} {
  if {$source eq "placement"} {
    estimate_parasitics -placement
  } else {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
}

# Delay buffers at the root of each early group bring every group of a clock, and each listed macro clock pin, to
# within about half a buffer of the latest group's mean arrival at the corner, as measured before the first round.
# The tree builder balances the registers behind one gate well, but the gates' branches only coarsely against one
# another. Above a group's root, a strong buffer drives the group's loads, and small delay buffers go in above it,
# so that each adds about the same delay. A group whose clock passes the root of another group that is still early
# waits for a later round, since the buffers at that root delay it as well. A late group loses balancing buffers.
# With source global_routing, the caller has started incremental global routing.
proc balance_clock_groups {clock corner strong_buffer delay_buffer step_ps macro_pins source prefix {rounds 6}} {
  set inserted 0
  set removed_count 0
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    update_clock_parasitics $source
    lassign [clock_groups $clock $corner] mean groups
    foreach pin $macro_pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times $clock $corner]} {
        error "balance_clock_groups: [get_full_name $pin] has no $clock arrival at $corner"
      }
      lassign [clock_group_chain $pin] key chain
      dict set groups [get_full_name $pin] [list [dict get $times $clock $corner] [list $chain]]
    }
    if {$target eq ""} {
      set target -1.0
      dict for {key value} $groups {
        set target [expr {max($target, [lindex $value 0])}]
      }
    }

    # The first round adds the whole buffers that fit; later rounds act beyond 0.6 of a buffer either way.
    set early {}
    set moved 0
    dict for {key value} $groups {
      lassign $value arrival chains
      set steps [expr {($target - $arrival) * 1e12 / $step_ps}]
      if {$round == 0} {
        set count [expr {int(floor($steps))}]
      } elseif {abs($steps) > 0.6} {
        set count [expr {$steps > 0 ? int(floor($steps + 0.4)) : int(ceil($steps - 0.4))}]
      } else {
        set count 0
      }
      if {$count == 0} {
        continue
      }
      set root [clock_group_root $chains]
      set buffers [clock_balance_buffers [lindex $root 0]]
      if {$count < 0} {
        if {[llength $buffers] == 0} {
          continue
        }
        set count [expr {max($count, -[llength $buffers])}]
        set removed [lrange $buffers end+[expr {$count + 1}] end]
        # remove_buffers with an empty or unmatched argument strips every buffer in the design
        set cells [lmap name $removed {get_cells -quiet $name}]
        if {[llength $removed] == 0 || [llength [join $cells]] != [llength $removed]} {
          error "balance_clock_groups: buffers {$removed} of $key not found"
        }
        remove_buffers {*}$cells
        incr removed_count [llength $removed]
        incr moved
        puts [format "clock balance: round %d, %s %s %+.1f ps, %d buffers removed" $round $clock $key \
          [expr {($arrival - $target) * 1e12}] [llength $removed]]
        continue
      }
      set passed {}
      foreach chain $chains {
        foreach link $chain {
          dict set passed [get_full_name [lindex $link 0]] 1
        }
      }
      dict set early $key [list $count $root $buffers $passed $arrival]
    }

    dict for {key value} $early {
      lassign $value count root buffers passed arrival
      set waits 0
      dict for {other other_value} $early {
        if {$other ne $key && [dict exists $passed [get_full_name [lindex $other_value 1 0]]]} {
          set waits 1
          break
        }
      }
      if {$waits} {
        continue
      }
      lassign $root net loads
      set iterm [sta::sta_to_db_pin [lindex $loads 0]]
      lassign [$iterm getAvgXY] found x y
      set location [list [microns $x] [microns $y]]
      for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_$inserted
        if {[llength $buffers]} {
          # a delay buffer above the topmost balancing buffer
          set top [lindex [get_cells [lindex $buffers end]] 0]
          set load [$top find_pin A]
          insert_buffer -load_pins [list $load] -buffer_cell $delay_buffer -buffer_name $name -net_name ${name}_net \
            -location $location
        } else {
          # the strong buffer, which takes over the group's loads
          set all_loads [sta::net_load_pins $net]
          if {[llength $loads] < [llength $all_loads]} {
            insert_buffer -load_pins $loads -buffer_cell $strong_buffer -buffer_name $name -net_name ${name}_net \
              -location $location
          } else {
            insert_buffer -net [get_full_name $net] -buffer_cell $strong_buffer -buffer_name $name \
              -net_name ${name}_net -location $location
          }
          set load [lindex $loads 0]
        }
        # the new buffer drives the load's net; its name may carry a suffix
        lappend buffers [get_full_name [[net_driver [$load net]] instance]]
        incr inserted
      }
      incr moved
      puts [format "clock balance: round %d, %s %s %+.1f ps, %d buffers above %s" $round $clock $key \
        [expr {($arrival - $target) * 1e12}] $count [get_full_name [lindex $loads 0]]]
    }
    if {!$moved} {
      break
    }
  }
  update_clock_parasitics $source
  return [list $inserted $removed_count]
}

# Delay buffers at a clock's port bring its mean register arrival to within the tolerance of that of the reference
# clock at the corner.
proc match_clock_root {clock reference corner buffer tolerance_ps source prefix} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  for {set count 0} {$count < 40} {incr count} {
    set difference [expr {[mean_clock_arrival $reference $corner] - [mean_clock_arrival $clock $corner]}]
    puts [format "clock match: %s is %.1f ps before %s at %s" $clock $difference $reference $corner]
    if {$difference <= $tolerance_ps && $difference >= -$tolerance_ps} {
      return $count
    }
    if {$difference < 0} {
      # too late: the delay buffer next to the port goes, if there is one of this flow's
      set loads [sta::net_load_pins [[get_ports $clock] net]]
      set names [lmap pin $loads {get_full_name [$pin instance]}]
      set match [lsearch -inline -glob $names clock_*match_*]
      if {$match eq ""} {
        return $count
      }
      remove_buffers [get_cells $match]
      update_clock_parasitics $source
      continue
    }
    insert_buffer -net [[$port getNet] getName] -buffer_cell $buffer -buffer_name ${prefix}_$count \
      -net_name ${prefix}_${count}_net -location $location
    update_clock_parasitics $source
  }
  error "match_clock_root: $clock is still [format %.1f $difference] ps before $reference after $count buffers"
}

# Hold cells by the path that they delay: a scan link (every sink an SI pin), a port (the chain starts at an input
# or ends at an output), a path between the two clocks, or a functional path within one clock. A hold cell is one
# that hold repair named (hold*, *scan_hold_*).
proc report_hold_cells {file} {
  set counts [dict create "scan link" 0 port 0 "between clocks" 0 functional 0]
  set area [dict create "scan link" 0.0 port 0.0 "between clocks" 0.0 functional 0.0]
  set pattern {^(hold[0-9]+|.*scan_hold_[0-9]+)$}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }

    # back through other buffers to the source
    set source ""
    set cell $inst
    for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
      set net [[$cell findITerm A] getNet]
      if {[llength [$net getBTerms]]} {
        set source port
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set source $driver
      } else {
        set cell $driver
      }
    }

    # forward through other buffers to the sinks
    set sinks {}
    set reaches_port 0
    set frontier [list $inst]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
      set next {}
      foreach cell $frontier {
        set net [[$cell findITerm Y] getNet]
        if {[llength [$net getBTerms]]} {
          set reaches_port 1
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
            lappend next $load
          } else {
            lappend sinks $iterm
          }
        }
      }
      set frontier $next
    }

    set class functional
    if {$source eq "port" || $reaches_port} {
      set class port
    } elseif {[llength $sinks] && [llength [lsearch -all -inline -not [lmap iterm $sinks {[$iterm getMTerm] getName}] SI]] == 0} {
      set class "scan link"
    } elseif {$source ne "" && [is_flop $source]} {
      set launch [clock_port [$source findITerm CLK]]
      foreach iterm $sinks {
        set load [$iterm getInst]
        if {[is_flop $load] && [clock_port [$load findITerm CLK]] ne $launch} {
          set class "between clocks"
        }
      }
    }
    dict incr counts $class
    dict set area $class [expr {[dict get $area $class] + [area_of [list $inst]]}]
  }
  set channel [open $file a]
  dict for {class count} $counts {
    puts $channel [format "  hold cells %-15s %5d (%.1f um2)" $class $count [dict get $area $class]]
  }
  close $channel
}

# Buffers on the through-bus's wires: from each through_in port to the first stage, and from the first stage's
# flops to the second stage. The search passes through buffers, inverters and hold cells, and returns the buffers
# that are not hold cells. In run F3 it stopped at the first hold cell and found 27 of the bus's 800 buffers.
proc through_bus_repeaters {} {
  set block [ord::get_db_block]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[string match through_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend front [$bterm getNet]
    }
  }
  foreach inst [unit_instances u_through] {
    if {[string match {*stage_1_*} [$inst getName]] && [is_flop $inst]} {
      lappend front [[$inst findITerm QN] getNet]
    }
  }
  set found [dict create]
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      if {[string match BUF* $master] && ![regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set found [$inst getName] $inst
      }
      lappend front [[$inst findITerm Y] getNet]
    }
  }
  return [dict values $found]
}

# The through-bus repeaters that are larger than the smallest buffer. BUFx2 of any threshold stays, which keeps the
# port buffers on through_in as placement made them.
proc through_repeaters_to_downsize {} {
  lmap inst [through_bus_repeaters] {
    expr {[string match BUFx2_* [[$inst getMaster] getName]] ? [continue] : $inst}
  }
}
