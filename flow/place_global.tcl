# Global placement, timing driven, then scan stitching by location
source flow/config.tcl
source flow/stitch.tcl

load_stage 4_pdn
read_constraints
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Padded cells apart from their neighbours (npc.2)
set_placement_padding -masters $padded_masters -left 1 -right 1

# The clock nets are ideal until the tree is built. Timing-driven placement
# rebuffers them in its slack estimates, which did not finish in 20 minutes
# on nets with thousands of sinks, so they are held untouched while it runs.
set clock_nets [clock_nets [ord::get_db_block]]
foreach net $clock_nets { $net setDoNotTouch 1 }
# The placer stops at an overflow of 0.15, past both timing-driven updates
# (at 0.63 and 0.19). Below 0.18 the last iterations spread the cells: in
# run R11 the wire length went from 2.66 to 4.20 m between overflows 0.18
# and 0.097, and global routing then overflowed on 8.1 m of routes against
# R10's 5.2 m. R10's placer had gone back to its iteration at 0.147 after a
# divergence. CI's light placement (PLACEMENT=light) has no timing weights.
set placement_overflow 0.15
if {[info exists ::env(PLACEMENT)] && $::env(PLACEMENT) eq "light"} {
  global_placement -density $placement_density -overflow $placement_overflow
} else {
  global_placement -timing_driven -density $placement_density -overflow $placement_overflow
}
foreach net $clock_nets { $net setDoNotTouch 0 }

# Scan chains
set block [ord::get_db_block]
stitch_scan_chains $block $build/scan_chains.txt

# Record
estimate_parasitics -placement
report_stage 5_1_global
save_stage 5_1_global
