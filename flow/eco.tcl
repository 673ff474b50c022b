# Timing and slew repair on the routed database, with extracted parasitics
source flow/config.tcl
source flow/corners.tcl
source flow/hold.tcl
source flow/eco_lib.tcl

set eco_setup_margin 0.02
set eco_hold_margin  0.02
# A net over the slew or load limit is routed again when its routed length
# exceeds this ratio to its pins' half perimeter, plus a slack in um
set detour_ratio     1.5
set detour_slack_um  50
file delete -force $build/8_1_eco_routed.odb $build/8_1_eco.todo {*}[glob -nocomplain $build/8_1_eco_drc_*.rpt]

load_stage_corners 8_detail_route
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set block [ord::get_db_block]
set_placement_padding -masters $padded_masters -left 1 -right 1

# Nets named like an instance take a suffix. insert_buffer numbers its
# buffers and nets from one counter, so the useful skew gave nets and
# buffers the same names (skew36902 in R14), and sign-off's reading of the
# parasitics then left 33 of those nets partly unannotated.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  set name [$net getName]_net
  while {[$block findNet $name] ne "NULL"} { append name _ }
  $net rename $name
  incr renamed
}
puts "eco: $renamed nets named like an instance renamed"

extract_corners before
tee -file $build/8_1_eco_before.rpt -quiet eco_summary

# Slew, load and hold misses are mended wherever they are: each takes a
# local buffer or a resize, and the diodes of the antenna repairs call for
# some. Setup repair serves the last few failing endpoints only; with more
# than this the timing has to be closed in the stages before routing, and
# setup is left as routed.
set eco_max_endpoints 300

# Setup is judged and repaired with scan_en held low, as in the functional
# mode. The flow constraints leave scan_en free so that shift paths get hold
# repair, and at the functional period its paths to the clock gates' SCE
# pins read -0.13 ns (R22), which neither mode has: in shift they have the
# shift period.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set_case_analysis 0 [get_ports scan_en]
set setup_worst [expr {[sta::worst_slack_scene $slow max] * 1e9}]
set setup_endpoints [sta::endpoint_violation_count max]
unset_case_analysis [get_ports scan_en]
set hold_worst [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) * 1e9}]
set hold_endpoints [sta::endpoint_violation_count min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Antenna misses that the detailed route's rounds left (one net in R22)
set antennas [check_antennas -report_file $build/8_1_eco_antennas_0.rpt]
puts [format "eco: setup %.3f ns at %d endpoints, hold %.3f ns at %d endpoints, %d slew and load misses, %d antenna nets" \
  $setup_worst $setup_endpoints $hold_worst $hold_endpoints $electrical $antennas]
set repair_setup [expr {$setup_worst < 0 && $setup_endpoints <= $eco_max_endpoints}]
set repair_hold [expr {$hold_worst < 0}]
if {$setup_worst < 0 && !$repair_setup} {
  puts "eco: setup left as routed, more failing endpoints than an ECO serves ($eco_max_endpoints)"
}

# Clock pins without a net. The tree builder dropped one sink in run R10
# (a clock-gate clone, so two configuration registers had no clock). Each
# such pin joins the clock net of the nearest cell of its own kind, a copy
# of the same gate where there is one.
set unclocked {}
set clocked {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} continue
  if {[$pin getNet] eq "NULL"} { lappend unclocked $pin } else { lappend clocked $pin }
}
puts "eco: [llength $unclocked] clock pins without a net"

# Repairs on the routed database rerouted 886 nets in R10, and the detailed
# router then left 67 clock trunk nets open while it reported no violation;
# in two trials on R12's routed database it moved 141 clock trunk nets for
# 10 rerouted nets. With every untouched net held as special wiring
# (flow/hold.tcl, flow/eco_route.tcl) the routes of R16's ECO stage came out
# clean by the router's own count and left the clock trunk as it was, but
# its repairs did not mend R15's slew misses, and sign-off's routing check
# found one met1 spacing error between a rerouted net and a held one
# (net35973 and net29918), which the router had not reported. Sign-off's
# routing and DRC checks judge every ECO; set repair_routed to 0 to keep the
# routed database as it is.
set repair_routed 1
set repairs [expr {$repair_routed && ($electrical > 0 || $repair_setup || $repair_hold || $antennas > 0)}]

if {[llength $unclocked] || $repairs} {
  set before [net_pins]

  # Cells already placed stay where they are, and only new and resized
  # cells are legalized around them
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  global_route -start_incremental
  foreach pin $unclocked {
    set inst [$pin getInst]
    set master [$inst getMaster]
    regexp {^(.*)_clone_[0-9]+$} [$inst getName] -> model
    set candidates [lmap other $clocked { expr {[[$other getInst] getMaster] eq $master ? $other : [continue]} }]
    if {[info exists model]} {
      set siblings [lmap other $candidates { expr {[string first $model [[$other getInst] getName]] == 0 ? $other : [continue]} }]
      if {[llength $siblings]} { set candidates $siblings }
      unset model
    }
    lassign [$pin getAvgXY] found x y
    set best {}
    foreach other $candidates {
      lassign [$other getAvgXY] found ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$other getNet]] }
    }
    set net [lindex $best 1]
    $pin connect $net
    puts "eco: [[$pin getInst] getName]/CLK joins [$net getName]"
  }
}

if {$repairs} {
  # Slew and load misses on nets whose routes run far longer than their
  # pins' box are routed again from new global routes. In R15 every such
  # net had been led round on met1 and met2 by the global route that the
  # detailed route's antenna repair runs (net35180: 448 um of met5 guides
  # before, 1,692 um of met1 and met2 after). repair_design does not serve
  # here: in R16's fourth attempt it left net35180 as it was, and it sized
  # its new buffers for nets without wires (EST-0027), so that after
  # routing a buf_1 drove 17 loads at 2.64 ns.
  set detoured [detoured_violators $detour_ratio $detour_slack_um]
  foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
    set driver [$net getFirstOutput]
    $driver disconnect
    $driver connect $net
  }
  puts "eco: [llength $detoured] nets over the slew or load limit with detoured routes to route again"
  if {$antennas > 0} {
    repair_antennas $diode_master -iterations 1 -ratio_margin 30
  }
  if {$repair_setup} {
    set_case_analysis 0 [get_ports scan_en]

    # Buffer chains on the failing paths go first. In run R23 (the first
    # ECO on R22) repair_timing resized a cell and swapped pins on the
    # rotator's worst path instead, and once routed round the held nets that
    # path lost 0.17 ns.
    set chains [setup_buffer_chains 50]
    puts "eco: [llength $chains] chained buffers on failing setup paths removed"
    if {[llength $chains]} { remove_buffers {*}$chains }
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -max_utilization $max_repair_utilization
    unset_case_analysis [get_ports scan_en]
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Diodes from the detailed route's antenna rounds are placed without the
  # padding and can abut a padded cell (13 in run R10), so a second pass
  # with every cell free moves them out of it
  detailed_placement
  check_placement -verbose
}

if {[llength $unclocked] || $repairs} {
  # Wires of the nets whose pins changed or moved are routed again. Taking
  # the wires off the signal nets whose li1 or met1 wiring crosses an edited
  # cell as well (55 nets) left more violations after the first route, 34
  # against 22 on 44 nets against 23 (R16's second attempt).
  set changed [unroute_changed $before [net_pins]]
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [dict size $changed] nets to route again"
  global_route -end_incremental

  # The detailed route runs in sessions of its own (flow/eco_route.tcl),
  # and flow/eco_final.tcl extracts and saves the stage
  save_stage 8_1_eco_routed
  set handle [open $build/8_1_eco.todo w]
  puts $handle [dict size $changed]
  close $handle
} else {
  puts "eco: no repair, the routed database is kept as it is"
  tee -file $build/8_1_eco.rpt -quiet eco_summary
  save_stage 8_1_eco
}
