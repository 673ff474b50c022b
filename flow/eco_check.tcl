# Whole-layout routing check of the ECO stage, in a session of its own after
# a route that is clean by the router's count. The route sessions judge the
# rerouted nets against the held ones as special wiring. Sign-off's routing
# check reads every net as regular wiring (drt::check_drc), and in R27 it
# found what the router's count had not: two met1 spacing errors between a
# rerouted net and a held one, as in R16, and a held wire of net23015 across
# the cell _078807_, which setup repair had sized up (a short). The check
# run inside the route session, on the router's own design, found none of
# them (R28's first attempt); run on the saved database it finds all five
# nets. The nets of its violations between two objects on met1 to met5 lose
# their wires, and the to-do file asks for another route.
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
