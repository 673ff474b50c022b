# Settings and procedures shared by the ECO stage's scripts (flow/eco.tcl,
# flow/eco_route.tcl, flow/eco_final.tcl)

set diode_master sky130_fd_sc_hd__diode_2
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# Router iterations in each ECO route session
set eco_route_iterations 6
# Nets with wiring this close to a violation of one route are routed again
# in the next (um)
set eco_violation_margin 2.0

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

# Cells by name with their master and place, and the cells that an edit
# added, resized or moved since such a record
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $places
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} continue
    lappend changed $inst
  }
  return $changed
}

# Nets of the given kinds (signal types) whose wiring on the given layers
# (segments, and vias whose bottom layer is one of them) overlaps one of the
# boxes ({x1 y1 x2 y2} in database units) lose their wires, to be routed
# again. Nets with a non-default rule, the clock trunk, keep theirs.
# Returns their names.
proc unroute_over {boxes layers kinds} {
  set block [ord::get_db_block]
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set bins {}
  set index 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict lappend bins $bx,$by $index }
    }
    incr index
  }
  set unrouted {}
  if {![llength $boxes]} { return $unrouted }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni $kinds || [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $layers} continue
        set sx1 [$shape xMin]; set sy1 [$shape yMin]; set sx2 [$shape xMax]; set sy2 [$shape yMax]
        for {set bx [expr {$sx1 / $bin}]} {!$hit && $bx <= $sx2 / $bin} {incr bx} {
          for {set by [expr {$sy1 / $bin}]} {!$hit && $by <= $sy2 / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach index [dict get $bins $bx,$by] {
              lassign [lindex $boxes $index] x1 y1 x2 y2
              if {$sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} { set hit 1; break }
            }
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      dict set unrouted [$net getName] 1
    }
  }
  return $unrouted
}

# Signal nets whose li1 or met1 wiring crosses one of the given cells lose
# their wires
proc unroute_crossing {cells} {
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [unroute_over $boxes {li1 met1} SIGNAL]
}

# Boxes of the detailed router's violations, grown by a margin (um), in
# database units
proc violation_boxes {report margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} continue
    lappend boxes [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
      [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  }
  close $handle
  return $boxes
}
