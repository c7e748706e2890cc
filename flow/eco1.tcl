# An ECO on a released database (ECO 1 on release 1.0, ECO 2 on ECO 1): the patch that scripts/eco_patch.py wrote
# is applied, the dead gates are swept, and the new cells are legalized next to their pins with every other cell
# locked. The touched nets lose their wires and are routed later with every other net held (flow/eco1_route.py).
source flow/lib.tcl
source flow/twinspot_dof/setup.tcl
source flow/twinspot_dof/clock.tcl
set eco $::env(ECO_BUILD)
set tag $::env(ECO_TAG)

# hold repair of the patch's flop inputs
set eco_hold_cell HB4xp67_ASAP7_75t_R
set eco_hold_margin_ps 15.0

# port delays follow the tree
set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# patch procedures
set touched [dict create]
set lost_loads {}
set lost_nets [dict create]
set added_cells {}
set flop_neighbours {}
set endpoint_pins {}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The logic behind an input port starts after its port buffers: the input buffer, hold buffers before it, or a
# buffer that synthesis put on the port, which the flow then keeps as the port's buffer. In run E1 only the first
# two were followed, and four ports whose buffer came from synthesis got gates of the patch on the port's own net.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  if {$net eq [$bterm getNet]} {
    error "eco: port $name has no port buffer to connect behind"
  }
  return $net
}

# The database keeps the brackets of the synthesized names escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    port {
      return [port_net $name]
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: the patch reuses $name/$pin, which the database lacks"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
      }
      return $net
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  error "eco: unknown net reference $reference"
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::lost_loads [$old getName]
    dict set ::lost_nets [$old getName] 1
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name"
  }
  lappend ::added_cells $inst
  return $inst
}

proc eco_gate {name master connections} {
  set inst [new_cell $name $master]
  dict for {pin reference} $connections {
    connect $inst $pin [patch_net $reference]
  }
}

# A new flop takes the scan twin of its synthesized cell, the clock and scan enable of a flop of its unit that
# shares its clock, and its place in that flop's chain, just ahead of it.
proc eco_flop {name master outputs connections neighbour} {
  set block [ord::get_db_block]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    error "eco: no scan twin for $master"
  }
  set inst [new_cell $name SDFH${size}_ASAP7_75t_$vt]
  set next [find_inst $neighbour]
  if {$next eq "NULL"} {
    error "eco: no flop $neighbour"
  }
  dict for {pin net_name} $outputs {
    connect $inst $pin [patch_net [list new $net_name]]
  }
  dict for {pin reference} $connections {
    if {$pin eq "CLK"} {
      connect $inst CLK [[$next findITerm CLK] getNet]
    } else {
      connect $inst $pin [patch_net $reference]
    }
  }
  connect $inst SE [[$next findITerm SE] getNet]
  connect $inst SI [[$next findITerm SI] getNet]
  connect $next SI [[$inst findITerm QN] getNet]
  lappend ::flop_neighbours [list $inst $next]
}

proc eco_endpoint {name pin reference} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no endpoint $name"
  }
  connect $inst $pin [patch_net $reference]
  lappend ::endpoint_pins [$inst findITerm $pin]
}

# An output port keeps its port buffer, whose input moves to the patch.
proc eco_output {name reference} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set driver [net_driver_iterm [$bterm getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "eco: port $name has no output buffer"
  }
  connect [$driver getInst] A [patch_net $reference]
}

# placement of every cell, fill and taps included
proc placement_snapshot_all {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $snapshot
}

# patch
set before [placement_snapshot_all]
source $::env(PATCH)
puts "eco: [llength $added_cells] cells added by the patch"

# sweep: a gate whose output no longer has a load goes, and its inputs are looked at in turn
set removed {}
while {[llength $lost_loads]} {
  set net [$block findNet [lindex $lost_loads 0]]
  set lost_loads [lrange $lost_loads 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver_iterm $net]
  if {$driver eq "NULL"} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[is_flop $inst] || [is_macro $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend lost_loads [$input getName]
      touch $input
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept"

# The new cells start at the mean place of the pins that they connect to, found over a few passes because some of
# them connect only to each other. ECO 2 leaves out nets of more than ECO_MEAN_PINS pins, because the reset net that
# its port gates read would pull them from the ports into the middle of the die.
set mean_pins [expr {[info exists ::env(ECO_MEAN_PINS)] ? $::env(ECO_MEAN_PINS) : 0}]
set core [$block getCoreArea]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$mean_pins > 0 && [llength [$net getITerms]] > $mean_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || (![$peer isPlaced] && $pass == 0)} {
          continue
        }
        if {[$peer getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
        [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
      $inst setPlacementStatus PLACED
    }
  }
}

# With ECO_MEAN_PINS set, a new gate input on a larger net moves to the net of that net's buffer tree whose driver is
# nearest to the gate, so that the gate adds no long branch to the tree's root. The buffers pass the same signal.
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [net_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [lsearch -exact $::added_cells $inst] < 0} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $nets
}

if {$mean_pins > 0} {
  foreach inst $added_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] <= $mean_pins} {
        continue
      }
      set best $net
      set best_distance 1e18
      foreach candidate [tree_nets $net] {
        set driver [net_driver_iterm $candidate]
        if {$driver eq "NULL"} {
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        touch $best
        set patched [dict exists $lost_nets [$net getName]]
        foreach other [$net getITerms] {
          if {[lsearch -exact $added_cells [$other getInst]] >= 0} {
            set patched 1
          }
        }
        if {!$patched} {
          dict unset touched [$net getName]
        }
        puts [format "eco: %s/%s reads %s, %.1f um away, in place of %s" [$inst getName] [[$iterm getMTerm] getName] \
          [$best getName] [microns $best_distance] [$net getName]]
      }
    }
  }
}

# A new flop starts on its neighbour in the chain, which shares its clock leaf, so that its clock arrives with the
# neighbour's.
foreach pair $flop_neighbours {
  lassign $pair inst next
  $inst setLocation {*}[$next getLocation]
  $inst setPlacementStatus PLACED
  lappend endpoint_pins [$inst findITerm D]
}

# Fill and decap cells near the new cells give way to them, and every other cell is locked while they are legalized.
set margin [dbu 3.0]
set window {}
foreach inst $added_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco: [$inst getName] has no connected neighbour to place it by"
  }
  lassign [$inst getLocation] x y
  if {![llength $window]} {
    set window [list $x $y $x $y]
  }
  lassign $window x0 y0 x1 y1
  set window [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
lassign $window x0 y0 x1 y1
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
# ECO 2's cells lie far apart, between u_input and the south ports, so with ECO_CELL_WINDOWS set each cell clears
# only the fill within the margin of its own place.
set cell_windows {}
if {[info exists ::env(ECO_CELL_WINDOWS)] && $::env(ECO_CELL_WINDOWS)} {
  foreach inst $added_cells {
    lassign [$inst getLocation] x y
    lappend cell_windows [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  }
} else {
  set cell_windows [list [list $x0 $y0 $x1 $y1]]
}
set cleared_fill 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach cell_window $cell_windows {
    lassign $cell_window wx0 wy0 wx1 wy1
    if {$x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1} {
      odb::dbInst_destroy $inst
      incr cleared_fill
      break
    }
  }
}
if {[llength $cell_windows] > 1} {
  puts "eco: [llength $cell_windows] windows of [microns [expr {2 * $margin}]] um, $cleared_fill fill cells cleared"
} else {
  puts "eco: window [microns $x0] [microns $y0] [microns $x1] [microns $y1] um, $cleared_fill fill cells cleared"
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hold at the patch's flop inputs, on estimated wires with the clocks propagated: a hold cell goes on each input
# that has less than the margin in func at SS or FF, up to three in a row. In trial D the extracted wires left
# write_ready and bresp_error short of hold at FF by 17.9 and 15.0 ps before this step.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set hold_cells {}
foreach iterm $endpoint_pins {
  set inst [$iterm getInst]
  if {![is_flop $inst]} {
    continue
  }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set pin_name [get_full_name $pin]
  for {set count 0} {$count < 3} {incr count} {
    set slack 1e9
    foreach corner $corners {
      foreach end [find_timing_paths -to $pin -path_delay min -scenes $corner] {
        set slack [expr {min($slack, 1e12 * [$end slack])}]
      }
    }
    if {$slack >= $eco_hold_margin_ps} {
      break
    }
    set index [llength $hold_cells]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    unset_dont_use [get_lib_cells $eco_hold_cell]
    set unit [regsub {[^.]*$} [$inst getName] {}]
    insert_buffer -load_pins [list $pin] -buffer_cell $eco_hold_cell -buffer_name ${unit}${tag}_hold_$index \
      -net_name ${tag}_hold_net_$index -location [list [microns $x] [microns $y]]
    set_dont_use [get_lib_cells $eco_hold_cell]
    set driver [net_driver_iterm [$iterm getNet]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $eco_hold_cell} {
      error "eco: no hold cell in front of $pin_name after insert_buffer"
    }
    set buffer [$driver getInst]
    lappend hold_cells $buffer
    lappend added_cells $buffer
    touch $net
    touch [[$buffer findITerm Y] getNet]
    puts [format "eco: hold cell %s on %s, %.1f ps before" [$buffer getName] $pin_name $slack]
  }
}
unset_case_analysis [get_ports scan_en]
if {[llength $hold_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $hold_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
filler_placement -prefix [string toupper $tag]_FILL_ $fill_cells

# An ECO level's final database is read back from DEF and has lost the grid's connection rules, so without these
# global_connect leaves the next ECO's new cells and fill off the supply nets (trial X3).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# figures of the change
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} {
      incr moved
    }
  }
}
puts "eco: $moved cells of the released database moved"

# wires of the touched nets
set channel [open $eco/touched_nets.txt w]
set cleared 0
set count 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $channel $name
  incr count
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
close $channel
puts "eco: $count touched nets, wires cleared on $cleared"

set channel [open $eco/cells.txt w]
foreach inst $added_cells {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $channel "removed [join $entry]"
}
close $channel

write_db $eco/6_1_patched.odb
write_def $eco/6_1_patched.def
