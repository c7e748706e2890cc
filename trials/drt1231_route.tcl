# Trial, not a stage of the flow: detailed routing of a database that trials/drt1231_trial.tcl wrote before its
# routing (drt1231_edited.odb), or of a copy of it made by trials/drt1231_scan_probe.py, with the trial's settings.
# The router routes the nets that have no wires; every other net keeps its wires. If it stops with DRT-1231, the
# pin it names is printed; any other stop is an error.
#
# Usage: ROUTE_IN=<database> ROUTE_REPORT=<violation report> openroad -no_init -no_splash -exit -threads N \
#   trials/drt1231_route.tcl
read_db $::env(ROUTE_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
set output {}
if {[catch {tee -variable output [list detailed_route -output_drc $::env(ROUTE_REPORT) -verbose 1]} message]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    error "route: the router stopped without DRT-1231: $message"
  }
  puts "route: the router stopped with DRT-1231 on $pin_name"
} else {
  puts "route: the router finished without DRT-1231"
}
