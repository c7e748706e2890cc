foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
source $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

sta::redirect_file_begin $::env(POWER_JSON)
report_power -format json
sta::redirect_file_end
