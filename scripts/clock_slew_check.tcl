# Slew at every pin of the clock network, one mode and corner (run in openroad)
#   MODE=func CORNER=slow openroad -no_init -exit scripts/clock_slew_check.tcl
# Environment: MODE (func or shift), CORNER (slow, typical or fast),
# DB (default build/chsim/9_final.odb), SPEF (default $SPEF_DIR/chsim_$CORNER.spef,
# SPEF_DIR default build/chsim/spef), GRADE (default build/chsim/grade),
# PDK_ROOT (default /opt/pdk), THREADS (default 4), CLOCK_SLEW_LIMIT in ns
# (default: the grade's clock-path transition limit)

proc fail {message} {
  puts "clock_slew: FAIL: $message"
  exit 1
}
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set mode [setting MODE ""]
set corner [setting CORNER ""]
set db_file [setting DB build/chsim/9_final.odb]
set spef [setting SPEF [setting SPEF_DIR build/chsim/spef]/chsim_$corner.spef]
set grade [setting GRADE build/chsim/grade]
set kit [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib
set_thread_count [setting THREADS 4]

set conditions {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
if {$mode ni {func shift}} { fail "MODE must be func or shift, not '$mode'" }
if {![dict exists $conditions $corner]} { fail "CORNER must be one of slow, typical or fast, not '$corner'" }
set sdc sdc/chsim_$mode.sdc
set cell_lib $kit/sky130_fd_sc_hd__[dict get $conditions $corner].lib
set memory_libs [lsort [glob -nocomplain $grade/lib/*.lib]]
foreach file [list $db_file $spef $sdc $cell_lib $grade/limits.tcl] {
  if {![file readable $file]} { fail "$file is missing" }
}
if {![llength $memory_libs]} { fail "no memory views in $grade/lib" }

# The limit is the grade's own unless a test lowers it
set handle [open $grade/limits.tcl]
set limits [read $handle]
close $handle
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $limits -> grade_limit]} {
  fail "$grade/limits.tcl sets no clock-path transition limit"
}
set limit [setting CLOCK_SLEW_LIMIT $grade_limit]

# Views and parasitics
suppress_message STA 1212
read_liberty $cell_lib
foreach lib $memory_libs { read_liberty $lib }
read_db $db_file
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints of the mode at this corner, on the built tree
set ::env(GRADE) $grade
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Annotation. Every driver that the SPEF does not cover is listed by name;
# those with no load are the tree's dummy loads and unused outputs.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated {}
set loaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  dict set unannotated $name 1
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { incr loaded }
}
puts "clock_slew: $mode $corner: [dict size $unannotated] drivers without parasitics in [file tail $spef], $loaded of them with loads"

# Clock network: the timer's own trace from the clock sources, through
# buffers, inverters and clock gates down to the register and memory pins
set clock_nets [sta::find_all_clk_nets]
if {![llength $clock_nets]} { fail "$mode $corner: no clock network found" }
set traced [llength $clock_nets]

# Nets that the layout marks as clocks but the trace does not reach are
# measured as well
set known {}
foreach db_net $clock_nets { dict set known $db_net 1 }
foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net getSigType] eq "CLOCK" && ![dict exists $known $db_net]} { lappend clock_nets $db_net }
}
set pins {}
set ports {}
set bare_nets {}
foreach db_net $clock_nets {
  set net [get_nets [$db_net getName]]
  set bare 0
  foreach pin [get_pins -of_objects $net] {
    dict set pins [get_full_name $pin] $pin
    if {[dict exists $unannotated [get_full_name $pin]]} { set bare 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set ports [get_full_name $port] $port
    if {[dict exists $unannotated [get_full_name $port]]} { set bare 1 }
  }
  if {$bare} { lappend bare_nets [$db_net getName] }
}
if {[llength $bare_nets]} {
  fail "$mode $corner: [llength $bare_nets] clock nets without parasitics, e.g. [lrange $bare_nets 0 4]"
}

# Both pins of every buffer and inverter in the tree. The tree's dummy loads
# have unconnected outputs, which no net reaches.
set tree_cells {}
dict for {name pin} $pins {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} { dict set tree_cells [get_full_name $cell] $cell }
}
dict for {name cell} $tree_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output}} { dict set pins [get_full_name $pin] $pin }
  }
}

# Slews, worst of rise and fall. The property slew_max gives a port's fall
# slew only, so both edges are read.
set slews {}
dict for {name pin} [dict merge $pins $ports] {
  lappend slews [list $name [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}
if {![llength $slews]} { fail "$mode $corner: no pins on the clock network" }
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 1] > $limit} { incr over }
}
lassign [lindex $slews 0] worst_pin worst
puts [format "clock_slew: %s %s: %d pins, worst %.3f ns at %s, limit %.2f, %d over" \
  $mode $corner [llength $slews] $worst $worst_pin $limit $over]
puts "clock_slew: $mode $corner: $traced clock nets traced from the clock sources,\
  [expr {[llength $clock_nets] - $traced}] more marked as clocks, [dict size $tree_cells] buffers and inverters"
foreach entry [lrange $slews 0 19] {
  lassign $entry name slew
  puts [format "  %.3f ns  %s" $slew $name]
}

if {$over} { fail [format "%s %s: %d clock pins over %.2f ns" $mode $corner $over $limit] }
puts "clock_slew: PASS $mode $corner"
