# Hand-off views of the final chsim block
#   STEP=lef | liberty CORNER=slow|typical|fast [MODEL_DERATES=none] | sdc MODE=func|shift | netlist | pins
#   STEP=ports CORNER=slow|typical|fast TIMING=flat|model | check
source flow/config.tcl

set step   $::env(STEP)
set views  [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set final  [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "$build/9_final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$build/spef"}]
set pvt_of {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

# Port conditions of the model check: a driver's slew at every input and
# the func constraints' 20 fF at every output. The model's derated arcs are
# timed with the same slew.
set port_slew 0.1
set port_load 0.02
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

# Every step names the database it read, so that the hand-off can tell
# views of one build from those of another
proc source_line {} {
  global final
  return "views: source [file tail $final] sha256 [lindex [exec sha256sum $final] 0]"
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
  puts [source_line]

} elseif {$step eq "liberty"} {
  set corner $::env(CORNER)
  set pvt [dict get $pvt_of $corner]
  set derating [expr {[info exists ::env(MODEL_DERATES)] ? $::env(MODEL_DERATES) : "grade"}]
  if {$derating ni {grade none}} { error "MODEL_DERATES must be grade or none, not '$derating'" }
  load_final $corner

  # The model is timed without the board driver of the constraints. The
  # integrator's timer adds its own driver into the pin capacitance that
  # the model lists, so the board driver would be counted twice.
  proc set_driving_cell {args} {}

  # write_timing_model sets the port delays aside. The input budgets are
  # left out here too, because their reference pins cannot be unset when
  # the input arcs are timed again below.
  rename set_input_delay budget_input_delay
  proc set_input_delay {args} {}
  read_mode func $corner
  rename set_input_delay {}
  rename budget_input_delay set_input_delay
  set parasitics [load_parasitics $corner]

  # The derates as the timer holds them, for flat timing with the netlist
  write_sdc -no_timestamp -digits 6 $views/chsim_$corner.all.sdc
  set derates [lsearch -all -inline -regexp [split [read_text $views/chsim_$corner.all.sdc] \n] {^set_timing_derate }]
  file delete $views/chsim_$corner.all.sdc
  if {![llength $derates]} { error "no derates read for $corner" }
  write_text $views/chsim_${corner}_derate.sdc \
    "# chsim derates at $pvt for flat timing of chsim.v with its SPEF, written by scripts/views.tcl from the grade\n# The Liberty models carry them already and take no derate.\n[join $derates \n]\n"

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
  file delete $views/chsim_$corner.lib.part

  # write_timing_model sets every derate aside while it times the block. So
  # every arc is timed again here as the model was, without port loads and
  # from unclocked inputs, once with the grade's derates and once without,
  # and its values move by the difference. The values without derates must
  # be the model's own. The derated arcs take a driver's slew at every
  # input. The model's arcs are scalar in it, and write_timing_model times
  # them from ideal inputs, which makes the outputs look up to 0.05 ns
  # early at the slow corner.
  set_load 0 [all_outputs]
  suppress_message STA 1010
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
  }

  # Inputs launch from a virtual copy of their clock. The timer reports no
  # checks from an unclocked input, and the crossings' exceptions that name
  # a real clock must not reach the port.
  foreach clock [dict values $clock_of] {
    create_clock -name launch_$clock -period [get_property [get_clocks $clock] period]
  }

  # The largest margin of every check from an input to a clock, as
  # write_timing_model takes it: {check edge rf} margin
  proc check_margins {port clock} {
    set margins {}
    foreach rf {rise fall} {
      set_input_delay 0 -clock launch_$clock [get_ports $port]
      foreach delay {max min} check {setup hold} {
        foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1] {
          set edge [$path_end target_clk_edge]
          if {$edge in {"" NULL}} continue
          set arrival [[$path_end path] arrival]
          set latency [$path_end target_clk_delay]
          set margin [sta::time_sta_ui [expr {($delay eq "max" ? $arrival - $latency : $latency - $arrival) + [$path_end margin]}]]
          set key [list $check [expr {[$edge transition] eq "^" ? "rising" : "falling"}] $rf]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} { dict set margins $key $margin }
        }
      }
      unset_input_delay -clock launch_$clock [get_ports $port]
    }
    return $margins
  }

  # Latest and earliest arrival at an output after a clock edge: {rf delay} time
  proc output_arrivals {port clock edge} {
    set arrivals {}
    set offset [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    foreach rf {rise fall} {
      foreach delay {max min} {
        set path_ends [find_timing_paths -${edge}_from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay $delay]
        if {![llength $path_ends]} { error "no $delay path from $clock $edge to $port $rf" }
        dict set arrivals $rf $delay [expr {[sta::time_sta_ui [[[lindex $path_ends 0] path] arrival]] - $offset}]
      }
    }
    return $arrivals
  }

  # Network latency of the clock to its registers: {clock_rf end_rf min|max} time
  proc tree_latencies {clock} {
    with_output_to_variable report [list report_clock_latency -clock $clock -include_internal_latency -digits 5]
    set latencies {}
    set sides {}
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set sides {min max}
      } elseif {[llength $sides] && [regexp {^\s*(-?[0-9.]+)\s+network latency} $line -> value]} {
        dict set latencies [list $from $to [lindex $sides 0]] $value
        set sides [lrange $sides 1 end]
      }
    }
    if {![dict size $latencies]} { error "no network latency of $clock reported" }
    return $latencies
  }

  # The arcs of the model, by kind
  set arcs {check {} output {} tree {}}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
      if {![dict exists $clock_of $related]} { error "$pin: no clock at $related" }
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      if {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
        dict set arcs check [list $pin [dict get $clock_of $related]] 1
      } elseif {[regexp {^(rising|falling)_edge$} $type -> edge]} {
        dict set arcs output [list $pin [dict get $clock_of $related] [string map {rising rise falling fall} $edge]] 1
      } elseif {[regexp {^(min|max)_clock_tree_path$} $type]} {
        dict set arcs tree [dict get $clock_of $pin] 1
      } else {
        error "$pin: no derating for $type arcs"
      }
    }
  }
  if {![dict size [dict get $arcs output]]} { error "no clock-to-output arcs in the model" }

  proc measure {arcs} {
    set found {}
    foreach key [dict keys [dict get $arcs check]] { dict set found check $key [check_margins {*}$key] }
    foreach key [dict keys [dict get $arcs output]] { dict set found output $key [output_arrivals {*}$key] }
    foreach clock [dict keys [dict get $arcs tree]] { dict set found tree $clock [tree_latencies $clock] }
    return $found
  }

  # Clock-to-output tables add the driver's delay beyond the reference
  # load, which takes the design-wide cell derate
  set late_factor 1.0
  set early_factor 1.0
  if {$derating eq "grade"} {
    set grade_derates [read_text $grade/derate_$corner.tcl]
    if {![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} $grade_derates -> late_factor]
        || ![regexp -line {^set_timing_derate -early -cell_delay ([0-9.]+)$} $grade_derates -> early_factor]} {
      error "no design-wide cell derates in $grade/derate_$corner.tcl"
    }
    set_input_transition $port_slew [all_inputs]
    set derated [measure $arcs]
    set_input_transition 0 [all_inputs]
  }
  unset_timing_derate
  set underated [measure $arcs]
  if {$derating eq "none"} { set derated $underated }

  # Value of a one-axis table, extrapolated beyond its ends as the timer does
  proc table_value {axis values x} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $axis $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
  }

  # The model's value against the one timed without derates
  set tolerance 0.002
  set worst_match 0.0
  proc matched {model timed what} {
    upvar tolerance tolerance worst_match worst_match
    set worst_match [expr {max($worst_match, abs($model - $timed))}]
    if {abs($model - $timed) > $tolerance} { error [format "%s: model %.5f ns, timed again %.5f ns" $what $model $timed] }
  }

  # Both libraries get the derated checks and clock tree latencies. The
  # clock-to-output tables get the latest arrival in chsim_<corner>.lib and
  # the earliest in the _min library, because write_timing_model keeps only
  # the latest. Where a short and a long path meet, as at s_axis_tready and
  # m_axis_tvalid (a flop and the stream reset), the model would hide the
  # short one from hold.
  set max_lines {}
  set min_lines {}
  set moves {}
  set spreads {}
  foreach line [split $text \n] {
    set min_line $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set load 0.0
      set related ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+);} $line -> load]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set sense positive_unate
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+);} $line -> sense]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((template_\d+|scalar)\)} $line -> table]} {
      set axis {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers]} {
      set axis [lmap value [split $numbers ,] { string trim $value }]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail] && $table ni {rise_transition fall_transition}} {
      set values [lmap value [split $numbers ,] { string trim $value }]
      regexp {(rise|fall)} $table -> rf
      if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
        set key [list $pin [dict get $clock_of $related]]
        set timed [dict get $underated check $key [list $check $edge $rf]]
        set shift [expr {[dict get $derated check $key [list $check $edge $rf]] - $timed}]
        matched [lindex $values 0] $timed "$pin $type $rf"
        set max_values [lmap value $values { expr {$value + $shift} }]
        set min_values $max_values
        dict lappend moves $check $shift
      } elseif {[regexp {^(rising|falling)_edge$} $type -> edge]} {
        set key [list $pin [dict get $clock_of $related] [string map {rising rise falling fall} $edge]]
        set latest [dict get $underated output $key $rf max]
        matched [table_value $axis $values $load] $latest "$pin $type $table at $load pF"
        set late [dict get $derated output $key $rf max]
        set early [dict get $derated output $key $rf min]
        set spread [expr {$latest - [dict get $underated output $key $rf min]}]
        if {$spread < -1e-4} { error "$pin $rf: latest arrival $latest before earliest" }
        dict set spreads $pin $rf [expr {max(0.0, $spread)}]
        set max_values [lmap value $values { expr {$late + $late_factor * ($value - $latest)} }]
        set min_values [lmap value $values { expr {$early + $early_factor * ($value - $latest)} }]
        dict lappend moves late_output [expr {$late - $latest}]
        dict lappend moves early_output [expr {$early - $latest}]
      } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> side]} {
        set end_rf $rf
        set clock_rf [expr {$sense eq "negative_unate" ? [string map {rise fall fall rise} $rf] : $rf}]
        set key [list $clock_rf $end_rf $side]
        set clock [dict get $clock_of $pin]
        set timed [dict get $underated tree $clock $key]
        set shift [expr {[dict get $derated tree $clock $key] - $timed}]
        matched [lindex $values 0] $timed "$pin $type $rf"
        set max_values [lmap value $values { expr {$value + $shift} }]
        set min_values $max_values
        dict lappend moves ${side}_tree $shift
      } else {
        error "$pin: no derating for $type $table"
      }
      set line $head[join [lmap value $max_values { format %.5f $value }] ,]$tail
      set min_line $head[join [lmap value $min_values { format %.5f $value }] ,]$tail
    }
    lappend max_lines $line
    lappend min_lines $min_line
  }

  if {$derating eq "grade"} {
    set note "chsim, func mode, $pvt, $parasitics, the grade's derates in every arc at $port_slew ns input slew; written by scripts/views.tcl"
  } else {
    set note "chsim, func mode, $pvt, $parasitics, no derates; written by scripts/views.tcl"
  }
  set text [join $max_lines \n]
  if {[regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text] != 1} { error "no comment in the model" }
  write_text $views/chsim_$corner.lib $text

  set text [join $min_lines \n]
  if {[regsub {library \(chsim_[^)]*\)} $text "library (chsim_${pvt}_min)" text] != 1} { error "no library name in the model" }
  regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note; earliest clock-to-output arrivals, for min-delay timing\";" text
  write_text $views/chsim_${corner}_min.lib $text

  set moved [dict filter $spreads script {port spread} { expr {max([dict get $spread rise], [dict get $spread fall]) > 0.0005} }]
  dict for {port spread} $moved {
    puts [format "views: %s earliest clock-to-output arrival %.3f ns rise, %.3f ns fall before the latest" $port \
      [dict get $spread rise] [dict get $spread fall]]
  }
  set labels {setup "setup checks" hold "hold checks" late_output "latest clock-to-output" early_output "earliest clock-to-output"
    max_tree "latest clock tree" min_tree "earliest clock tree"}
  dict for {kind label} $labels {
    if {![dict exists $moves $kind]} continue
    set shifts [lsort -real [dict get $moves $kind]]
    puts [format "views: %s %s, derates %s: %d values moved %+.3f to %+.3f ns" $corner $label $derating [llength $shifts] [lindex $shifts 0] [lindex $shifts end]]
  }
  puts [format "views: %s model values within %.4f ns of the arcs timed again without derates" $corner $worst_match]
  puts "views: $corner ($pvt), $parasitics, derates $derating -> chsim_$corner.lib, chsim_${corner}_min.lib\
    ([dict size $moved] of [dict size $spreads] outputs with an earlier arrival), chsim_${corner}_derate.sdc"
  puts [source_line]

} elseif {$step eq "sdc"} {
  set mode $::env(MODE)
  load_final typical
  load_parasitics typical
  read_mode $mode typical

  # Derates follow the corner. The Liberty models carry them, and flat
  # timing takes them from the corner files.
  unset_timing_derate
  write_sdc -no_timestamp -digits 6 $views/chsim_$mode.sdc.part
  write_text $views/chsim_$mode.sdc \
    "# chsim constraints, $mode mode, written by scripts/views.tcl from sdc/chsim_$mode.sdc\n# No derates: the Liberty models carry them, and flat timing of chsim.v takes chsim_<corner>_derate.sdc\n[read_text $views/chsim_$mode.sdc.part]"
  file delete $views/chsim_$mode.sdc.part
  puts "views: sdc/chsim_$mode.sdc -> chsim_$mode.sdc"
  puts [source_line]

} elseif {$step eq "netlist"} {
  load_final typical

  # Fill, taps, decaps and antenna diodes carry no function
  set masters {}
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    dict set masters [$inst getMaster] 1
  }
  set physical {}
  foreach master [dict keys $masters] {
    set signals 0
    foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
    if {!$signals || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
  set physical [lsort $physical]
  write_verilog -remove_cells $physical $views/chsim.v
  write_verilog -include_pwr_gnd $views/chsim_pg.v
  puts "views: [file tail $final] ($instances instances) -> chsim.v without [join $physical {, }]; chsim_pg.v with every cell and supply"
  puts [source_line]

} elseif {$step eq "pins"} {
  read_db $final
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # One line a shape; the side is the die edge nearest the shape's centre
  set lines [list "# chsim pin shapes of [file tail $final], um: name direction use layer x_min y_min x_max y_max side"]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
          west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $units}] }]
        lappend lines [join [concat [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
          [[$box getTechLayer] getName] $corners $side]]
      }
    }
  }
  write_text $views/chsim_pins.txt "[join $lines \n]\n"
  puts "views: [file tail $final] -> chsim_pins.txt, [expr {[llength $lines] - 1}] shapes of [llength [$block getBTerms]] ports"
  puts [source_line]

} elseif {$step eq "ports"} {
  # Worst setup and hold slack at every data port, timed either flat on the
  # final database with its parasitics and the grade's derates, as sign-off
  # times it, or on the Liberty models in a wrapper without derates, as the
  # hand-off notes ask. Both get the same port constraints, so the
  # difference is the model's error.
  set corner $::env(CORNER)
  set timing $::env(TIMING)

  set periods {}
  set port_clocks {}
  set cases {}
  foreach line [split [read_text $views/chsim_func.sdc] \n] {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $line -> clock period port]} {
      dict set periods $clock [list $period $port]
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> kind clock port]} {
      dict set port_clocks $port [list $kind $clock]
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $line -> value port]} {
      dict set cases $port $value
    }
  }
  if {![dict size $periods] || ![dict size $port_clocks]} { error "no clocks or port delays read from chsim_func.sdc" }

  if {$timing eq "flat"} {
    load_final $corner
    load_parasitics $corner
    source $grade/derate_$corner.tcl
  } elseif {$timing eq "model"} {
    read_lef $tech_lef
    read_lef $views/chsim.lef
    read_liberty -max $views/chsim_$corner.lib
    read_liberty -min $views/chsim_${corner}_min.lib

    # The wrapper has the block's own port declarations
    set declarations {}
    set names {}
    foreach line [split [read_text $views/chsim.v] \n] {
      if {[regexp {^\s*(wire|endmodule)\M} $line]} break
      if {[regexp {^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;} $line -> direction name]} {
        lappend declarations $line
        lappend names $name
      }
    }
    set connections [join [lmap name $names { list ".$name\($name\)" }] ",\n    "]
    write_text $views/ports_wrapper.v "module chsim_top ([join $names {, }]);\n[join $declarations \n]\n  chsim u_chsim (\n    $connections);\nendmodule\n"
    read_verilog $views/ports_wrapper.v
    link_design chsim_top
    file delete $views/ports_wrapper.v
  } else {
    error "TIMING must be flat or model, not '$timing'"
  }

  # Clock pins and data ports as in the func constraints, each port at zero
  # delay from its clock. The two clocks are kept apart since their
  # crossings are synchronised inside.
  dict for {clock entry} $periods {
    create_clock -name $clock -period [lindex $entry 0] [get_ports [lindex $entry 1]]
  }
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $periods] { list -group $clock }]]
  suppress_message STA 1010
  set_input_transition $port_slew [all_inputs]
  set_load $port_load [all_outputs]
  dict for {port entry} $port_clocks {
    lassign $entry kind clock
    set_${kind}_delay 0 -clock $clock [get_ports $port]
  }
  dict for {port value} $cases { set_case_analysis $value [get_ports $port] }

  set lines [list "# chsim port slack, $timing, $corner, [expr {$timing eq "flat" ? "grade derates" : "no derates"}], ns: port setup hold"]
  foreach port [lsort [dict keys $port_clocks]] {
    set side [expr {[lindex [dict get $port_clocks $port] 0] eq "input" ? "-from" : "-to"}]
    set line $port
    foreach delay {max min} {
      set worst ""
      foreach path_end [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      lappend line [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
    }
    lappend lines [join $line]
  }
  write_text $views/ports_${timing}_$corner.txt "[join $lines \n]\n"
  puts "views: $timing timing at $corner -> ports_${timing}_$corner.txt, [expr {[llength $lines] - 1}] ports"
  if {$timing eq "flat"} { puts [source_line] }

} elseif {$step eq "check"} {
  # Pins by name and direction; bus bits one by one
  set failures {}

  set lef_pins {}
  set lef_supplies {}
  set lef_shapes {}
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
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> word]} {
      set layer $word
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend lef_shapes $pin [list $layer $x0 $y0 $x1 $y1]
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

  foreach lib [concat {*}[lmap corner [dict keys $pvt_of] { list chsim_$corner.lib chsim_${corner}_min.lib }]] {
    set lib_pins {}
    set text [read_text $views/$lib]
    foreach {all name direction} [regexp -all -inline {\spin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);} $text] {
      dict set lib_pins $name $direction
    }
    set lib_supplies [lsort [lmap {all name} [regexp -all -inline {pg_pin\("([^"]+)"\)} $text] { set name }]]
    compare $lib $lib_pins chsim.v $netlist_pins
    if {$lib_supplies ne [lsort $lef_supplies]} {
      lappend failures "$lib has supplies {$lib_supplies}, chsim.lef {[lsort $lef_supplies]}"
    }
    puts "views_check: $lib [dict size $lib_pins] pins and supplies $lib_supplies"
  }

  # Positions: every signal pin on the south edge, west to east in the
  # recorded order, in the LEF and in the GDS labels
  set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.txt"}]
  set listed [lsearch -all -inline -not -regexp [split [read_text $pin_order] \n] {^\s*(#|$)}]
  set listed_pins {}
  foreach name $listed { dict set listed_pins $name listed }
  compare $pin_order $listed_pins chsim.v [dict map {name direction} $netlist_pins { set direction listed }]

  set south {}
  dict for {name shapes} $lef_shapes {
    if {![dict exists $lef_pins $name]} continue
    if {[llength $shapes] != 1} { lappend failures "chsim.lef has [llength $shapes] shapes for $name" }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$y0 != 0} { lappend failures "chsim.lef has $name off the south edge ($layer $x0 $y0 $x1 $y1)" }
    lappend south [list [expr {($x0 + $x1) / 2.0}] $name]
  }
  set lef_order [lmap entry [lsort -real -index 0 $south] { lindex $entry 1 }]
  if {$lef_order ne $listed} { lappend failures "chsim.lef pins west to east differ from $pin_order" }

  set gds_pins {}
  set gds_supplies {}
  set labels {}
  foreach line [split [read_text $views/chsim_gds_pins.txt] \n] {
    if {![regexp {^(\S+) (met\d) (\S+) (\S+) (yes|no)$} $line -> name layer x y on_pin]} continue
    if {$on_pin ne "yes"} { lappend failures "chsim_gds_pins.txt: label $name is on no $layer pin shape" }
    if {$name in $lef_supplies} { lappend gds_supplies $name; continue }
    if {[dict exists $gds_pins $name]} { lappend failures "chsim_gds_pins.txt: label $name twice" }
    dict set gds_pins $name $layer
    lappend labels [list $x $name]
    if {[dict exists $lef_shapes $name]} {
      lassign [lindex [dict get $lef_shapes $name] 0] lef_layer x0 y0 x1 y1
      if {$layer ne $lef_layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        lappend failures "chsim_gds_pins.txt: label $name at $layer $x $y is outside its LEF pin ($lef_layer $x0 $y0 $x1 $y1)"
      }
    }
  }
  compare chsim_gds_pins.txt [dict map {name layer} $gds_pins {
    expr {[dict exists $netlist_pins $name] ? [dict get $netlist_pins $name] : "label"}
  }] chsim.v $netlist_pins
  if {[lsort -unique $gds_supplies] ne [lsort $lef_supplies]} {
    lappend failures "chsim_gds_pins.txt has supply labels {[lsort -unique $gds_supplies]}, chsim.lef {[lsort $lef_supplies]}"
  }
  set gds_order [lmap entry [lsort -real -index 0 $labels] { lindex $entry 1 }]
  if {$gds_order ne $listed} { lappend failures "chsim_gds_pins.txt labels west to east differ from $pin_order" }
  puts "views_check: chsim_gds_pins.txt [dict size $gds_pins] labels and supplies [lsort -unique $gds_supplies];\
    LEF and GDS order [expr {$lef_order eq $listed && $gds_order eq $listed ? "as" : "not as"}] $pin_order"

  # Port timing of the model against the flat database, the flat one with
  # the grade's derates and the model with none, as the chip times it. We
  # allow 0.05 ns, the hold uncertainty of the func constraints, which is
  # the least margin that the chip's own timing keeps on these ports.
  set margin 0.05
  foreach corner [dict keys $pvt_of] {
    set slacks {}
    foreach timing {flat model} derating {"grade derates" "no derates"} {
      set text [read_text $views/ports_${timing}_$corner.txt]
      if {![string match "# chsim port slack, $timing, $corner, $derating, *" $text]} {
        lappend failures "ports_${timing}_$corner.txt is not timed with $derating"
      }
      foreach line [split $text \n] {
        if {[regexp {^(\S+) (\S+) (\S+)$} $line -> port setup hold]} { dict set slacks $timing $port [list $setup $hold] }
      }
    }
    if {![dict exists $slacks flat] || ![dict exists $slacks model]} {
      lappend failures "no port timing read for $corner"
      continue
    }
    compare ports_model_$corner.txt [dict map {port slack} [dict get $slacks model] { set slack port }] \
      ports_flat_$corner.txt [dict map {port slack} [dict get $slacks flat] { set slack port }]
    set worst {setup {0 -} hold {0 -}}
    set over 0
    dict for {port flat} [dict get $slacks flat] {
      if {![dict exists $slacks model $port]} continue
      foreach check {setup hold} flat_slack $flat model_slack [dict get $slacks model $port] {
        if {"none" in [list $flat_slack $model_slack]} {
          if {$flat_slack ne $model_slack} { lappend failures "$corner $check at $port: flat $flat_slack, model $model_slack" }
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} { dict set worst $check [list $difference $port] }
        if {abs($difference) > $margin} {
          incr over
          lappend failures [format "%s %s at %s: model slack %.3f ns, flat %.3f ns (%+.3f)" $corner $check $port $model_slack $flat_slack $difference]
        }
      }
    }
    puts [format "views_check: %s ports, model less flat slack: setup %+.3f ns at %s, hold %+.3f ns at %s, %d over %.2f ns" $corner \
      {*}[dict get $worst setup] {*}[dict get $worst hold] $over $margin]
  }

  foreach file [concat chsim_func.sdc chsim_shift.sdc chsim_pg.v [lmap corner [dict keys $pvt_of] { list chsim_$corner.spef }]] {
    if {![file exists $views/$file] || [file size $views/$file] == 0} { lappend failures "no $file" }
  }

  foreach failure $failures { puts "views_check: $failure" }
  puts "views_check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"

} else {
  error "STEP must be lef, liberty, sdc or check, not '$step'"
}
