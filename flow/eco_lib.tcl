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

# Nets with a pin over its slew or load limit whose routed length is more
# than ratio times the half perimeter of their pins' box plus slack_um
proc detoured_violators {ratio slack_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set text ""
  foreach check {-max_slew -max_capacitance} {
    tee -quiet -variable report "report_check_types $check -violators"
    append text $report "\n"
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    dict set nets [$net getName] $net
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set detoured {}
  dict for {name net} $nets {
    set length 0
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set length [expr {$length + abs([$shape getDX] - [$shape getDY])}]
      }
    }
    set box [$net getTermBBox]
    set half [expr {[$box dx] + [$box dy]}]
    set long [expr {$length > $ratio * $half + $slack_um * $dbu}]
    puts [format "eco: %s over a limit, routed %.1f um, pins' half perimeter %.1f um%s" $name \
      [expr {$length / double($dbu)}] [expr {$half / double($dbu)}] [expr {$long ? ", routed again" : ""}]]
    if {$long} { lappend detoured $net }
  }
  return $detoured
}

# Buffers on failing setup paths that drive only the next buffer of a chain,
# with the whole chain inside span_um. The repair stage's rebuffering left
# five buf_2 within 15 um in series on the rotator's worst path in R22
# (rebuffer36690 to rebuffer36694), 1 ns of delay that no wire needs.
proc setup_buffer_chains {span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chained {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set runs {}
    set run {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[regexp {__buf_[0-9]+$} [get_property $inst ref_name]] && [llength $loads] == 1} {
        lappend run [get_full_name $inst]
      } else {
        lappend runs $run
        set run {}
      }
    }
    lappend runs $run

    foreach run $runs {
      if {[llength $run] < 2} continue
      set xs {}
      set ys {}
      foreach name $run {
        lassign [[$block findInst $name] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$span <= $span_um} { lappend chained {*}$run }
    }
  }
  return [lsort -unique $chained]
}
