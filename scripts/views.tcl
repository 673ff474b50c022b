# Hand-off views of the final chsim block
#   STEP=lef | STEP=liberty CORNER=slow|typical|fast | STEP=sdc MODE=func|shift | STEP=check
source flow/config.tcl

set step   $::env(STEP)
set views  [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set final  [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "$build/9_final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$build/spef"}]
set pvt_of {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
file mkdir $views

# One corner's cell library with the memories' typical views, then the block
proc load_final {corner} {
  global kit memory_libs final pvt_of
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $pvt_of $corner].lib
  foreach lib $memory_libs { read_liberty $lib }
  read_db $final
}

# The word estimate in SPEF_DIR times the block from placement estimates,
# for views of a stage before routing
proc load_parasitics {corner} {
  global spef_dir
  if {$spef_dir eq "estimate"} {
    set_wire_estimates
    estimate_parasitics -placement
    return "parasitics estimated from placement"
  }
  read_spef $spef_dir/chsim_$corner.spef
  return "parasitics from $spef_dir/chsim_$corner.spef"
}

# The committed constraints pick the grade's derates by SIGNOFF_ROLE, and
# their port budgets count from the built tree
proc read_mode {mode corner} {
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  read_sdc sdc/chsim_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Supply ports of the block: {name primary_power|primary_ground}
proc supply_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type eq "POWER"} { lappend found [$bterm getName] primary_power }
    if {$type eq "GROUND"} { lappend found [$bterm getName] primary_ground }
  }
  return $found
}

if {$step eq "lef"} {
  read_db $final
  write_abstract_lef -bloat_occupied_layers $views/chsim.lef
  puts "views: [file tail $final] -> chsim.lef"

} elseif {$step eq "liberty"} {
  set corner $::env(CORNER)
  set pvt [dict get $pvt_of $corner]
  load_final $corner

  # The model is timed from ideal input ports. The integrator's timer adds
  # its own driver into the pin capacitance that the model lists, so the
  # board driver of the constraints would be counted twice.
  proc set_driving_cell {args} {}
  read_mode func $corner
  set parasitics [load_parasitics $corner]

  # The derates as the timer holds them, for flat timing with the netlist.
  # The model itself is written without them, since write_timing_model
  # sets every derate aside while it times the block.
  write_sdc -no_timestamp -digits 6 $views/chsim_$corner.all.sdc
  set derates [lsearch -all -inline -regexp [split [read_text $views/chsim_$corner.all.sdc] \n] {^set_timing_derate }]
  file delete $views/chsim_$corner.all.sdc
  if {![llength $derates]} { error "no derates read for $corner" }
  write_text $views/chsim_${corner}_derate.sdc \
    "# chsim derates at $pvt, written by scripts/views.tcl from the grade\n[join $derates \n]\n"

  write_timing_model -library_name chsim_$pvt -cell_name chsim $views/chsim_$corner.lib.part

  # The supply ports come out as plain inputs: they become pg_pins with
  # the corner's voltage, so that the pins match the LEF's.
  set text [read_text $views/chsim_$corner.lib.part]
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  set maps ""
  foreach {name type} [supply_ports] {
    set level [expr {$type eq "primary_power" ? $voltage : 0.0}]
    append maps "  voltage_map($name, $level);\n"
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $text $group text] != 1} { error "no plain pin $name in the model" }
  }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text
  set note "chsim, func mode, $pvt, $parasitics, no derates; written by scripts/views.tcl"
  if {[regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text] != 1} { error "no comment in the model" }
  write_text $views/chsim_$corner.lib $text
  file delete $views/chsim_$corner.lib.part
  puts "views: $corner ($pvt), $parasitics -> chsim_$corner.lib, chsim_${corner}_derate.sdc"

} elseif {$step eq "sdc"} {
  set mode $::env(MODE)
  load_final typical
  load_parasitics typical
  read_mode $mode typical

  # Derates follow the corner, so they go in the corner files
  unset_timing_derate
  write_sdc -no_timestamp -digits 6 $views/chsim_$mode.sdc.part
  write_text $views/chsim_$mode.sdc \
    "# chsim constraints, $mode mode, written by scripts/views.tcl from sdc/chsim_$mode.sdc\n# Derates by corner: chsim_<corner>_derate.sdc\n[read_text $views/chsim_$mode.sdc.part]"
  file delete $views/chsim_$mode.sdc.part
  puts "views: sdc/chsim_$mode.sdc -> chsim_$mode.sdc"

} elseif {$step eq "check"} {
  # Pins by name and direction; bus bits one by one
  set failures {}

  set lef_pins {}
  set lef_supplies {}
  set pin ""
  foreach line [split [read_text $views/chsim.lef] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set direction ""
      set use SIGNAL
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> word]} {
      set direction [string tolower $word]
    } elseif {[regexp {^\s*USE\s+(\w+)} $line -> word]} {
      set use $word
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {$use in {POWER GROUND}} { lappend lef_supplies $pin } else { dict set lef_pins $pin $direction }
      set pin ""
    }
  }

  # The port declarations stand between the module header and the first wire
  set netlist_pins {}
  foreach line [split [read_text $views/chsim.v] \n] {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction left right name]} continue
    if {$left eq ""} {
      dict set netlist_pins $name $direction
      continue
    }
    for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} {
      dict set netlist_pins "$name\[$bit\]" $direction
    }
  }

  proc compare {label pins reference_label reference} {
    upvar failures failures
    foreach name [lsort [dict keys $reference]] {
      if {![dict exists $pins $name]} {
        lappend failures "$label has no pin $name of $reference_label"
      } elseif {[dict get $pins $name] ne [dict get $reference $name]} {
        lappend failures "$label has $name as [dict get $pins $name], $reference_label as [dict get $reference $name]"
      }
    }
    foreach name [lsort [dict keys $pins]] {
      if {![dict exists $reference $name]} { lappend failures "$label has pin $name, which $reference_label lacks" }
    }
  }

  if {![dict size $netlist_pins]} { lappend failures "no ports read from chsim.v" }
  if {![dict size $lef_pins]} { lappend failures "no pins read from chsim.lef" }
  compare chsim.lef $lef_pins chsim.v $netlist_pins
  puts "views_check: chsim.v [dict size $netlist_pins] ports, chsim.lef [dict size $lef_pins] pins and supplies [lsort $lef_supplies]"

  foreach corner [dict keys $pvt_of] {
    set lib_pins {}
    set text [read_text $views/chsim_$corner.lib]
    foreach {all name direction} [regexp -all -inline {\spin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);} $text] {
      dict set lib_pins $name $direction
    }
    set lib_supplies [lsort [lmap {all name} [regexp -all -inline {pg_pin\("([^"]+)"\)} $text] { set name }]]
    compare chsim_$corner.lib $lib_pins chsim.v $netlist_pins
    if {$lib_supplies ne [lsort $lef_supplies]} {
      lappend failures "chsim_$corner.lib has supplies {$lib_supplies}, chsim.lef {[lsort $lef_supplies]}"
    }
    puts "views_check: chsim_$corner.lib [dict size $lib_pins] pins and supplies $lib_supplies"
  }

  foreach file [concat chsim_func.sdc chsim_shift.sdc [lmap corner [dict keys $pvt_of] { list chsim_$corner.spef }]] {
    if {![file exists $views/$file] || [file size $views/$file] == 0} { lappend failures "no $file" }
  }

  foreach failure $failures { puts "views_check: $failure" }
  puts "views_check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"

} else {
  error "STEP must be lef, liberty, sdc or check, not '$step'"
}
