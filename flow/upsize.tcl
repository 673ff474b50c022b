# Stronger drivers for nets whose slew on the global routes' parasitics comes
# near the limit.
#
# The slew repair of the repair stage works on placement estimates, which
# cannot see a net's way round the memories, and the detailed route's
# antenna diodes load some nets further. In R17 the one net left over the
# 0.75 ns limit at sign-off (net25162: a buf_2 driving 600 um on met3 and met4
# and nine diodes) read 0.668 ns on this stage's parasitics and 0.903 ns
# extracted. Each driver of a net over the stage's threshold here takes the
# next drive strength of its own cell, in up to upsize_passes passes, so no
# new net or buffer needs a route; the resized cells are legalized and their
# nets routed again incrementally.

# Fraction of the slew limit that a net may reach on global-route parasitics
set upsize_slew_fraction 0.70
set upsize_passes 3

# Data pins over a given slew, read from the timer's own violator report
# under a lowered limit. The report's pin count must match the timer's count.
proc pins_over_slew {threshold} {
  global grade
  set_max_transition $threshold [current_design]
  set_max_transition -data_path $threshold [all_clocks]
  set expected [sta::max_slew_violation_count]
  tee -variable text -quiet {report_check_types -max_slew -violators}
  # Back to the grade's limits
  source $grade/limits.tcl
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != $expected} {
    error "upsize: read [llength $pins] pins over $threshold ns from the slew report, the timer counts $expected"
  }
  return $pins
}

# The next drive strength of a cell's family (sky130_fd_sc_hd__buf_2 ->
# sky130_fd_sc_hd__buf_4), or "" where there is none or it is not to be used
proc next_drive {master} {
  if {![regexp {^(.+)_([0-9]+)$} $master -> family drive]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_property $cell name]
    if {![regexp {_([0-9]+)$} $name -> other] || $other <= $drive} continue
    if {[get_property $cell dont_use]} continue
    if {$best eq "" || $other < [lindex $best 1]} { set best [list $name $other] }
  }
  return [lindex $best 0]
}

# Driver cells (timer objects) of the nets of the given pins: standard cells only, and
# none on a clock net or in the clock tree
proc data_drivers {pins} {
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![string match sky130_fd_sc_hd__* $master] || [regexp {clkbuf|clkinv|clkdly|dlclkp|sdlclkp} $master]} continue
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return [dict values $drivers]
}

# The grade's data slew limit, as its limits file sets it on the design
proc data_slew_limit {} {
  global grade
  set handle [open $grade/limits.tcl]
  set text [read $handle]
  close $handle
  if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $text -> limit]} {
    error "upsize: no design slew limit in $grade/limits.tcl"
  }
  return $limit
}

# Returns the number of cells resized
proc upsize_slow_drivers {} {
  global upsize_slew_fraction upsize_passes
  set limit [data_slew_limit]
  set threshold [expr {$limit * $upsize_slew_fraction}]
  set resized 0
  global_route -start_incremental
  for {set pass 1} {$pass <= $upsize_passes} {incr pass} {
    set pins [pins_over_slew $threshold]
    set count 0
    foreach cell [data_drivers $pins] {
      set stronger [next_drive [get_property $cell ref_name]]
      if {$stronger eq ""} continue
      replace_cell $cell $stronger
      incr count
    }
    puts "upsize: pass $pass, [llength $pins] pins over $threshold ns, $count drivers resized"
    incr resized $count
    if {!$count} break
  }
  detailed_placement
  global_route -end_incremental
  return $resized
}
