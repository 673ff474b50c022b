# Last session of the ECO stage after its detailed routes: extraction, the
# stage report and the stage database. A route that left violations or
# antenna misses is reported here, and sign-off judges the layout.
source flow/config.tcl
source flow/corners.tcl
source flow/hold.tcl
source flow/eco_lib.tcl

load_stage_corners 8_1_eco_routed
set ::clock_tree_built 1
read_constraints
set_wire_estimates
set block [ord::get_db_block]

if {[file exists $build/8_1_eco.todo]} {
  puts "eco: the last route left work undone, see $build/8_1_eco_drc_*.rpt and $build/8_1_eco_antennas_*.rpt"
}
set reports [lsort -dictionary [glob -nocomplain $build/8_1_eco_drc_*.rpt]]
if {![llength $reports]} { error "eco: no route report in $build" }
puts "eco: last route [lindex $reports end], [llength [violation_nets [lindex $reports end]]] nets in violations"
puts "eco: [check_antennas -report_file $build/8_1_eco_antennas.rpt] nets with antenna violations"

extract_corners after
tee -file $build/8_1_eco.rpt -quiet eco_summary
save_stage 8_1_eco
