# Detailed route on the global routes' guides, with antenna repair after it
source flow/config.tcl
source flow/guides.tcl

set diode_master sky130_fd_sc_hd__diode_2
set antenna_rounds 3

# Detailed routing starts only from global routes without overflow
set handle [open $build/7_overflow.txt]
set overflow [string trim [read $handle]]
close $handle
if {$overflow ne "0"} {
  error "detailed route: the global routes have an overflow of $overflow"
}

load_stage 7_global_route
set_placement_padding -masters $padded_masters -left 1 -right 1

# The clock trunk keeps its rule from the tree stage. Violations of every
# iteration go to one report, overwritten as the router proceeds.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $build/8_route_drc.rpt -drc_report_iter_step 1 -verbose 1

# Antenna violations that the routed wires show get diodes and another
# detailed route, a few rounds at most. Nets that the repair's global routes
# detour keep their old guides (flow/guides.tcl), once: a net that still
# breaks the rule in the next round keeps the repair's guides then.
set block [ord::get_db_block]
set guides_kept {}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build/8_antennas_$round.rpt]
  puts "detailed route: antenna round $round, $violations nets in violation"
  if {$violations == 0} break
  set before [guide_snapshot $block]
  foreach name $guides_kept { dict unset before $name }
  repair_antennas $diode_master -iterations 1 -ratio_margin 30
  set kept [keep_guides_of_detours $block $before $diode_master]
  puts "detailed route: antenna round $round, [llength $kept] repaired nets keep their old guides"
  lappend guides_kept {*}$kept
  detailed_route -output_drc $build/8_route_drc.rpt -verbose 1
}

# Record
proc detail_summary {} {
  set violations 0
  set handle [open $::build/8_route_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "*violation type:*" $line]} { incr violations }
  }
  close $handle
  puts "detailed route: $violations violations left"
  puts "detailed route: [check_antennas -report_file $::build/8_antennas.rpt] nets with antenna violations"
  report_design_area
}
tee -file $build/8_detail_route.rpt -quiet detail_summary
save_stage 8_detail_route
