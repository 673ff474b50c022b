# Global route of the repaired design, antenna repair and the timing on the
# final global routes
source flow/config.tcl
source flow/corners.tcl
source flow/upsize.tcl

load_stage_corners 7_1_repair
source flow/route_setup.tcl
file delete -force $build/7_overflow.txt

# Route the repaired design in a session of its own. The stage keeps its
# database when the route leaves overflow and reports the congested cells,
# and detailed routing refuses to start while there are any.
tee -variable route_log {global_route -congestion_iterations 20 -allow_congestion -verbose}
puts $route_log
set overflow [route_overflow $route_log]
set handle [open $build/7_overflow.txt w]
puts $handle $overflow
close $handle

# Drivers of nets near the slew limit on these routes take a stronger cell
# (flow/upsize.tcl), before the antenna repair
estimate_parasitics -global_routing
puts "global route: [upsize_slow_drivers] drivers resized"

# Antennas. The memories' run-time LEFs give their inputs a gate area, so
# nets into the memories are repaired too.
repair_antennas $diode_master -iterations 5 -ratio_margin 30

# Diodes load the nets that they protect, and on long nets into clock-gate
# enables they broke the slew limit (run R6). Each diode also counts as a
# load, so buffer trees such as the scan enable's can pass the fanout limit.
# That repair is left to the ECO stage on the extracted wires: repair with
# the router following incrementally stopped on GRT-0228 here (an edge usage
# of 65534, run R9), as it had in the repair stage.
check_antennas -report_file $build/7_antennas.rpt

# Timing on the final global routes
estimate_parasitics -global_routing
tee -file $build/7_global_route.rpt -quiet {routed_summary "global routes"}
save_stage 7_global_route
