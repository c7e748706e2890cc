# tree cells
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L

# delay of one delay buffer that drives another at the slow corner, in ps
set clock_delay_step_ps 23.0

# leaf clusters at most 40 um across
set clock_cluster_diameter 40

# longest clock wire between tree cells, in um
set clock_max_wire 40

# SRAM clock pins, each behind a gate of its own, and the buffer that drives each one
set sram_clock_pins [dict create \
  $bank_master {clk} \
  $reversal_master {rclk wclk}]
set sram_clock_buffer BUFx12f_ASAP7_75t_L

proc sram_clock_pin_list {} {
  global sram_clock_pins
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_clock_pins $master]} {
      foreach pin [dict get $sram_clock_pins $master] {
        lappend found [get_pins [list "[$inst getName]/$pin"]]
      }
    }
  }
  return $found
}

# cfg_clk is matched to the mean register arrival of core_clk within half a delay buffer at the slow corner
set clock_match_ps 15.0

# repair margins
# A scan link runs from QN straight to the next SI and often has less than 15 ps of hold slack at the fast corner.
# A hold margin of 15 ps took 5,441 hold buffers for 5,845 registers, most of them on those links.
set setup_margin_ps 10.0
set hold_margin_ps 5.0

# hold, latency, skew and clock-pin slew after the tree, appended to a stage's report
proc report_clock_figures {file} {
  global corners sram_clock_pins
  set channel [open $file a]
  foreach corner $corners {
    set wns [expr {1e12 * [sta::worst_slack_scene $corner min]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]}]
    puts $channel [format "  hold %-2s        worst slack %.1f ps, TNS %.1f ps" $corner $wns $tns]
  }
  foreach clock {core_clk cfg_clk} {
    foreach corner $corners {
      puts $channel [format "  %-8s %-2s    mean register arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  set clock_pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_clock_pins $master]} {
      foreach pin [dict get $sram_clock_pins $master] {
        lappend clock_pins [get_pins [list "[$inst getName]/$pin"]]
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [format "  clock pin slew %.1f ps at most, at ss (%s)" $worst $worst_pin]
  sta::redirect_string_begin
  foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
  puts $channel [sta::redirect_string_end]
  close $channel
}
