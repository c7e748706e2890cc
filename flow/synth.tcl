yosys -import
source flow/twinspot_dof/setup.tcl

set build $::env(BUILD)
set std_libs $::env(STD_LIBS_SS)
set liberty_args [concat {*}[lmap lib $std_libs {list -liberty $lib}]]

# cells and macros as black boxes
foreach lib [concat $std_libs $::env(SRAM_LIBS_SS)] {
  read_liberty -lib -overwrite $lib
}

# elaboration
read_slang --top $design_name -G LANES=$lanes --keep-hierarchy --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $design_name

# Every unit stays a module until mapping is done, so that each cell keeps its unit's instance name in the
# flat netlist and the floorplan can find it. Only the small wrappers dissolve into their users.
yosys setattr -mod -set keep_hierarchy 1 dof_*
foreach module $flattened_modules {
  yosys setattr -mod -unset keep_hierarchy $module*
}

# coarse and fine, with a parallel-prefix carry chain and no early gate mapping
synth -top $design_name -flatten -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# No latches, and flops only of the DFFHQN family, whose SDFH twins take the scan swap.
yosys select -assert-none t:\$_DLATCH_* t:\$_SR_* t:\$_DFFSR_* t:\$_ALDFF_*
dfflibmap -liberty $::env(SEQ_LIB) -dont_use DFFHQx4* -dont_use DFFLQx4* -dont_use DFFASRHQNx1* \
  -dont_use DHL* -dont_use DLL* -dont_use SDF* -dont_use ICG*
opt

# Gates map for delay against the core_clk period. The xp and x1p cells stay out, as everywhere in the flow,
# because their single narrow pins crowd M1 and M2.
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set channel [open flow/abc.script r]
set recipe [string map [list "{D}" "-D $core_period_ps"] [read $channel]]
close $channel
set script $build/abc.script
set channel [open $script w]
puts -nonewline $channel $recipe
close $channel
setundef -zero
abc -script $script {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* \
  -dont_use SDF* -dont_use ICG* -dont_use DFF* -dont_use DHL* -dont_use DLL* \
  -D $core_period_ps -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# One flat module, every cell name prefixed by its unit's instance path. Cells that abc made get public names
# first, because flatten keeps the path only in public names.
yosys rename -enumerate -pattern cell_% t:*
yosys setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
check -assert -mapped
hierarchy -check -top $design_name

tee -q -o $build/reports/1_synth_stat.txt stat {*}$liberty_args -liberty [lindex $::env(SRAM_LIBS_SS) 0] \
  -liberty [lindex $::env(SRAM_LIBS_SS) 1]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell count and area by group
set cells 0
set area 0.0
set groups [dict create]
set channel [open $build/reports/1_synth_stat.txt r]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^\s+([0-9.]+)\s+([0-9.eE+-]+)\s+(\S+_ASAP7_75t_(L|R|SL))$} $line -> count cell_area cell vt]} {
    set cells [expr {$cells + $count}]
    set area [expr {$area + $cell_area}]
    dict incr groups $vt $count
  } elseif {[regexp {^\s+([0-9.]+)\s+([0-9.eE+-]+)\s+(fakeram\S+|fakeregfile\S+)$} $line -> count cell_area cell]} {
    dict incr groups macros $count
    dict incr groups macro_area [expr {int(round($cell_area))}]
  }
}
if {$cells == 0} {
  error "no standard cells counted in $build/reports/1_synth_stat.txt"
}
set channel [open $build/reports/1_synth_area.txt w]
puts $channel "synthesized $design_name, LANES=$lanes"
puts $channel [format "  standard cells  %8d" $cells]
puts $channel [format "  cell area       %10.1f um2" $area]
foreach vt {L R SL} {
  set count [expr {[dict exists $groups $vt] ? [dict get $groups $vt] : 0}]
  puts $channel [format "  %-4s cells      %8d  (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $channel [format "  macros          %8d  (%d um2)" [dict get $groups macros] [dict get $groups macro_area]]
close $channel
