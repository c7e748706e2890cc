set handoff $::env(HANDOFF)
set design $::env(DESIGN)
set view $::env(VIEW)
set corner $::env(CORNER)

proc fail {file text} {
  error "handoff check: $file: $text"
}

# warnings and errors among a command's messages
proc messages {text} {
  return [regexp -all -inline -line {^.*(Warning|Error).*$} $text]
}

# The kit copies hold SS and FF only. A SPEF has no corner of its own, so TT's is read against SS.
suppress_msg 1212 1111
set libraries [expr {$corner eq "ff" ? "FF" : "SS"}]
foreach lib [concat $::env(STD_LIBS_$libraries) $::env(SRAM_LIBS_$libraries)] {
  read_liberty $lib
}
set netlist $handoff/$design.v
read_verilog $netlist
link_design -no_black_boxes $design

set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

switch $view {
  netlist {
    set cells [get_cells *]
    foreach cell $cells {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        fail $netlist "[get_full_name $cell] is a physical cell"
      }
    }
    puts "handoff check: $netlist: [llength $cells] cells linked at $libraries, [dict size $ports] ports, no tap, decap or filler"
  }

  liberty {
    set model $handoff/${design}_$corner.lib
    read_liberty $model
    set library [get_libs ${design}_$corner]
    if {$library eq ""} {
      fail $model "no library ${design}_$corner"
    }
    set pins [get_lib_pins -quiet ${design}_$corner/$design/*]
    if {![llength $pins]} {
      fail $model "no cell $design with pins"
    }
    set found [dict create]
    foreach pin $pins {
      set direction [get_property $pin direction]
      if {[$pin is_bus] || $direction in {power ground}} {
        continue
      }
      dict set found [get_full_name $pin] $direction
    }
    dict for {name direction} $ports {
      if {![dict exists $found $name]} {
        fail $model "port $name ($direction) is missing"
      }
      if {[dict get $found $name] ne $direction} {
        fail $model "port $name is [dict get $found $name], the netlist's $direction"
      }
      dict unset found $name
    }
    if {[dict size $found]} {
      fail $model "pins that the netlist lacks: [dict keys $found]"
    }
    puts "handoff check: $model: [dict size $ports] ports of the netlist, each with its direction"
  }

  registered {
    set model $handoff/${design}_$corner.lib
    read_liberty $model
    set clock $::env(CLOCK)
    set cell [lindex [get_lib_cells -quiet ${design}_$corner/$design] 0]
    if {$cell eq ""} {
      fail $model "no cell $design in library ${design}_$corner"
    }
    foreach port $::env(PORTS) {
      set arcs 0
      foreach arc_set [$cell timing_arc_sets] {
        if {[[$arc_set to] name] ne $port} {
          continue
        }
        set from [[$arc_set from] name]
        if {$from ne $clock || [$arc_set role] ne "Reg Clk to Q"} {
          fail $model "$port has a [$arc_set role] arc from $from"
        }
        foreach arc [$arc_set timing_arcs] {
          if {[$arc from_edge_name] ne "rise"} {
            fail $model "$port has a [$arc from_edge_name]-edge arc from $clock"
          }
        }
        incr arcs
      }
      if {!$arcs} {
        fail $model "$port has no arc"
      }
    }
    puts "handoff check: $model: [join $::env(PORTS) {, }] are timed from the rising edge of $clock alone"
  }

  sdc {
    set mode $::env(MODE)
    set sdc $handoff/${design}_$mode.sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^.*\msource\M.*$} $text line] || [regexp -line {^.*/opt/.*$} $text line]} {
      fail $sdc "needs a file of its own: $line"
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} result]
    set read [sta::redirect_string_end]
    if {$failed} {
      fail $sdc $result
    }
    if {[llength [messages $read]]} {
      fail $sdc [lindex [messages $read] 0]
    }
    set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
    if {$clocks ne {cfg_clk core_clk}} {
      fail $sdc "clocks {$clocks}, not cfg_clk and core_clk"
    }
    puts "handoff check: $sdc: read with no message, clocks [join $clocks {, }]"
  }

  spef {
    set spef $handoff/${design}_$corner.spef
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} result]
    set read [sta::redirect_string_end]
    if {$failed} {
      fail $spef $result
    }
    if {[llength [messages $read]]} {
      fail $spef [lindex [messages $read] 0]
    }

    # A driver may go without parasitics only where nothing loads it: unread inputs and the tree's dummy loads.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [split [sta::redirect_string_end] "\n"]
    set unannotated 0
    set partial -1
    foreach line $report {
      set name [string trim $line]
      if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
        set unannotated $count
        continue
      }
      if {[regexp {^Found (\d+) partially unannotated drivers} $name -> count]} {
        set partial $count
        continue
      }
      if {$name eq ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [[lindex $pin 0] net]
        if {$net eq "NULL"} {
          continue
        }
      } else {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
          fail $spef "unannotated driver $name is no pin or port"
        }
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $loads]} {
        fail $spef "the net of $name has [llength $loads] loads and no parasitics"
      }
    }
    if {$partial != 0} {
      fail $spef "partially annotated drivers: $partial"
    }
    puts "handoff check: $spef: every loaded net annotated, $unannotated drivers without a load and without parasitics"
  }

  default {
    error "handoff check: no view $view"
  }
}
