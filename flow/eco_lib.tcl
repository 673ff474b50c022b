# Settings and procedures shared by the ECO stage's scripts (flow/eco.tcl,
# flow/eco_route.tcl, flow/eco_final.tcl)

set diode_master sky130_fd_sc_hd__diode_2
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# Router iterations in each ECO route session
set eco_route_iterations 10

# Extraction with the kit's rules, maximum RC at the slow corner and
# minimum RC at the fast one, as sign-off extracts. The routed wires are
# copied before it and put back after, because extraction rewrites them and
# loses the router's patch metal on the way (1,340 met3 minimum-area errors
# at sign-off in run R8).
proc extract_corners {tag} {
  define_process_corner -ext_model_index 0 X
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend kept $net $copy
  }

  foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::build/8_1_eco_${tag}_$corner.spef
  }

  foreach {net copy} $kept {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  foreach corner {slow fast} { read_spef -corner $corner $::build/8_1_eco_${tag}_$corner.spef }
}

proc eco_summary {} {
  puts "slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners, grade derates, extracted parasitics, propagated clocks"
  report_design_area
  corner_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}


proc eco_summary {} {
  puts "slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners, grade derates, extracted parasitics, propagated clocks"
  report_design_area
  corner_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
