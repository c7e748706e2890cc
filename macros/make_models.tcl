#!/usr/bin/env tclsh
# usage: tclsh macros/make_models.tcl ?PLATFORM_DIR? ?OUTPUT_DIR?
# The port lists come from the kit's LEF and must agree with its Liberty, or nothing is written.

set platform_dir [expr {$argc > 0 ? [lindex $argv 0] : "$::env(FLOW_HOME)/platforms/asap7"}]
set output_dir [expr {$argc > 1 ? [lindex $argv 1] : [file dirname [file normalize [info script]]]}]

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# signal pins in LEF order, as a list of {name direction width}
proc lef_pins {path} {
  set pins {}
  set widths [dict create]
  set directions [dict create]
  set bits_of [dict create]
  set name ""
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set name $pin
    } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
      set pin_direction [string tolower $direction]
    } elseif {$name ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
      if {$use eq "SIGNAL"} {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
          set width [expr {$bit + 1}]
        } else {
          set base $name
          set bit 0
          set width 1
        }
        if {![dict exists $widths $base]} {
          lappend pins $base
          dict set widths $base 0
          dict set directions $base $pin_direction
        }
        if {[dict get $directions $base] ne $pin_direction} {
          error "$path: bits of $base differ in direction"
        }
        dict lappend bits_of $base $bit
        dict set widths $base [expr {max([dict get $widths $base], $width)}]
      }
      set name ""
    }
  }
  set result {}
  foreach base $pins {
    set width [dict get $widths $base]
    set every_bit {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend every_bit $bit
    }
    if {[lsort -integer [dict get $bits_of $base]] ne $every_bit} {
      error "$path: $base does not hold bits 0 to [expr {$width - 1}] exactly once"
    }
    lappend result [list $base [dict get $directions $base] $width]
  }
  return $result
}

# signal pins of one Liberty cell, as a dict name -> {direction width}
proc liberty_pins {path cell} {
  set text [read_file $path]
  set types [dict create]
  foreach {- type width} [regexp -all -inline {type\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?bit_width\s*:\s*(\d+)} $text] {
    dict set types $type $width
  }
  if {![regexp -indices "\\mcell\\s*\\(\\s*$cell\\s*\\)" $text cell_range]} {
    error "$path: no cell $cell"
  }
  set body [string range $text [lindex $cell_range 1] end]
  set pins [dict create]
  set headers [regexp -all -indices -inline {\m(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{} $body]
  set header_count [expr {[llength $headers] / 3}]
  for {set index 0} {$index < $header_count} {incr index} {
    lassign [lrange $headers [expr {3 * $index}] [expr {3 * $index + 2}]] match kind name
    set kind [string range $body {*}$kind]
    set name [string range $body {*}$name]
    set end [expr {$index + 1 < $header_count ? [lindex $headers [expr {3 * $index + 3}] 0] : "end"}]
    set rest [string range $body [lindex $match 1] $end]
    if {![regexp {direction\s*:\s*(\w+)} $rest -> direction]} {
      error "$path: $name has no direction"
    }
    set width 1
    if {$kind eq "bus"} {
      if {![regexp {bus_type\s*:\s*(\w+)} $rest -> type] || ![dict exists $types $type]} {
        error "$path: bus $name has no known type"
      }
      set width [dict get $types $type]
    }
    dict set pins $name [list $direction $width]
  }
  return $pins
}

# the pins that a model expects, as name -> {direction width}, against what the views give
proc check_pins {macro lef liberty expected} {
  set lef_names {}
  foreach pin $lef {
    lassign $pin name direction width
    lappend lef_names $name
    if {![dict exists $expected $name]} {
      error "$macro: LEF pin $name has no role in the model"
    }
    if {[dict get $expected $name] ne [list $direction $width]} {
      error "$macro: LEF pin $name is $direction $width, the model needs [dict get $expected $name]"
    }
    if {![dict exists $liberty $name] || [dict get $liberty $name] ne [list $direction $width]} {
      error "$macro: pin $name differs between LEF and Liberty"
    }
  }
  foreach name [dict keys $expected] {
    if {$name ni $lef_names} {
      error "$macro: the LEF has no pin $name"
    }
  }
  if {[lsort [dict keys $liberty]] ne [lsort $lef_names]} {
    error "$macro: Liberty pins [lsort [dict keys $liberty]] differ from the LEF's"
  }
}

proc port_list {lef registered} {
  set lines {}
  foreach pin $lef {
    lassign $pin name direction width
    set kind [expr {$name in $registered ? "reg " : "wire"}]
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\]" : ""}]
    lappend lines [format "  %-6s %s %-7s %s" $direction $kind $range $name]
  }
  return [join $lines ",\n"]
}


set models [dict create]

# single-port fakeram_256x128
set macro fakeram_256x128
set words 256
set bits 128
set address_bits 8
set lef [lef_pins $platform_dir/lef/$macro.lef]
set liberty [liberty_pins $platform_dir/lib/NLDM/$macro.lib $macro]
check_pins $macro $lef $liberty [dict create \
  clk {input 1} ce_in {input 1} we_in {input 1} addr_in [list input $address_bits] \
  wd_in [list input $bits] rd_out [list output $bits]]

set single_port {// generated by macros/make_models.tcl from the pins of the kit's @MACRO@ LEF, do not edit
module @MACRO@ (
@PORTS@
);

  reg [@BIT_TOP@:0] memory [0:@WORD_TOP@];

  integer i;

  // a write returns the word as it was before the edge, and an edge without ce_in leaves rd_out unknown
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {@BITS@{1'bx}};
    end else if (^{ce_in, we_in, addr_in} === 1'bx) begin
      if (we_in !== 1'b0) begin
        for (i = 0; i <= @WORD_TOP@; i = i + 1) begin
          memory[i] <= {@BITS@{1'bx}};
        end
      end
      rd_out <= {@BITS@{1'bx}};
    end else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
}

dict set models $output_dir/$macro.v [string map [list \
  @MACRO@ $macro @PORTS@ [port_list $lef {rd_out}] @BITS@ $bits \
  @BIT_TOP@ [expr {$bits - 1}] @WORD_TOP@ [expr {$words - 1}]] $single_port]

# two-port fakeregfile_64x64
set macro fakeregfile_64x64
set words 64
set bits 64
set address_bits 6
set lef [lef_pins $platform_dir/lef/$macro.lef]
set liberty [liberty_pins $platform_dir/lib/NLDM/$macro.lib $macro]
check_pins $macro $lef $liberty [dict create \
  rclk {input 1} ren_in {input 1} raddr_in [list input $address_bits] rdata_out [list output $bits] \
  wclk {input 1} wen_in {input 1} waddr_in [list input $address_bits] wdata_in [list input $bits] \
  wmask_in [list input $bits]]

set two_port {// generated by macros/make_models.tcl from the pins of the kit's @MACRO@ LEF, do not edit
module @MACRO@ (
@PORTS@
);

  reg [@BIT_TOP@:0] memory [0:@WORD_TOP@];
  reg [@BIT_TOP@:0] read_word;
  reg read_met_write;
  reg [@ADDRESS_TOP@:0] read_address;
  reg [@ADDRESS_TOP@:0] write_address;
  time read_time;
  time write_time;
  time collision_time;

  integer i;

  // sentinels that no access time equals
  initial begin
    read_time = {64{1'b1}};
    write_time = {64{1'b1}};
    collision_time = {64{1'b1}} - 1;
  end

  // read port
  // a read of the word that wclk writes at the same instant gives X, whichever edge is processed first
  always @(posedge rclk) begin
    if (ren_in === 1'b0) begin
      read_word <= {@BITS@{1'bx}};
      read_met_write <= 1'b0;
    end else if (^{ren_in, raddr_in} === 1'bx) begin
      read_word <= {@BITS@{1'bx}};
      read_met_write <= 1'b0;
    end else begin
      read_time = $time;
      read_address = raddr_in;
      read_word <= memory[raddr_in];
      read_met_write <= write_time == $time && write_address == raddr_in;
    end
  end

  assign rdata_out = read_met_write || collision_time == read_time ? {@BITS@{1'bx}} : read_word;

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i <= @WORD_TOP@; i = i + 1) begin
        memory[i] <= {@BITS@{1'bx}};
      end
    end
    if (wen_in !== 1'b0) begin
      write_time = $time;
      write_address = waddr_in;
      if (read_time == $time && read_address == waddr_in) begin
        collision_time = $time;
      end
    end
  end

endmodule
}

dict set models $output_dir/$macro.v [string map [list \
  @MACRO@ $macro @PORTS@ [port_list $lef {}] @BITS@ $bits @BIT_TOP@ [expr {$bits - 1}] \
  @WORD_TOP@ [expr {$words - 1}] @ADDRESS_TOP@ [expr {$address_bits - 1}]] $two_port]

# write only once both macros have passed
foreach {path text} $models {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "wrote $path"
}
