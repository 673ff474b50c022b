# Whole-layout routing check of the ECO stage, in a session of its own after
# a route that is clean by the router's count. The route sessions judge the
# rerouted nets against the held ones as special wiring, so spacing errors
# between a rerouted and a held net, and held wires across a cell that the
# ECO resized, do not show in the router's count. This check reads the saved
# database with every net as regular wiring (drt::check_drc), as sign-off's
# routing check does; inside the route session it would read the router's
# own design instead. The nets of its violations between two objects on met1
# to met5 lose their wires, and the to-do file asks for another route.
source flow/config.tcl
source flow/hold.tcl

set round $::env(ECO_ROUND)
read_db $build/8_1_eco_routed.odb
set block [ord::get_db_block]
set report $build/8_1_eco_check_$round.rpt
drt::check_drc -output_file $report -marker_name eco_check
if {![file exists $report]} { error "eco check: no report $report" }
set names [layout_violation_nets $report]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco check: no net $name in $report" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco check $round: [llength $names] nets in violations between two objects on met1 to met5"
if {[llength $names]} {
  save_stage 8_1_eco_routed
  set handle [open $build/8_1_eco.todo w]
  puts $handle [llength $names]
  close $handle
}
