# One detailed route of the ECO stage, in a session of its own: the nets
# without wires are routed while every other routed net is held as special
# wiring (flow/hold.tcl). A net that was held and released in a session
# could not be routed again in it: the router stopped with DRT-0218 (a guide
# not connected to the design) on every such net (R16's first attempt, and
# a trial on R15's routed database). So each route has its own session, and
# the nets of its violations and antenna repairs are left without wires for
# the next one. flow/eco.tcl writes the database and the to-do file;
# the Makefile runs this script while the to-do file is there, a few times
# at most.
source flow/config.tcl
source flow/hold.tcl
source flow/eco_lib.tcl

set round $::env(ECO_ROUND)
read_db $build/8_1_eco_routed.odb
set block [ord::get_db_block]
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
set held [hold_routed_nets]
puts "eco route $round: [expr {[llength $held] / 3}] nets held, $unrouted nets to route"
clear_access_points
set report $build/8_1_eco_drc_$round.rpt
detailed_route -output_drc $report -verbose 1 -droute_end_iter $eco_route_iterations
release_nets $held

# Nets of the router's violations lose their wires for the next route.
# Taking the wires off the signal and clock leaf nets within 2 um of each
# violation as well (265 nets after the first route of R16's third attempt)
# gave 1,660 violations in the next route's first iteration and 810 in its
# third.
set names [violation_nets $report]

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: no net $name in $report" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco route $round: [llength $names] nets in violations"

# Antenna violations get diodes, and the repaired nets lose their wires for
# the next route.
set antennas [check_antennas -report_file $build/8_1_eco_antennas_$round.rpt]
puts "eco route $round: $antennas nets with antenna violations"
set repaired {}
if {$antennas > 0 && ![llength $names]} {
  set before [net_pins]
  repair_antennas $diode_master -iterations 1 -ratio_margin 30
  set repaired [unroute_changed $before [net_pins]]
  puts "eco route $round: [dict size $repaired] nets to route again after the antenna repair"
}

save_stage 8_1_eco_routed
set todo [expr {[llength $names] + [dict size $repaired]}]
if {$todo > 0 || $antennas > 0} {
  set handle [open $build/8_1_eco.todo w]
  puts $handle $todo
  close $handle
} else {
  file delete -force $build/8_1_eco.todo
}
