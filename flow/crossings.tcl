# Hold delay cells off the reset crossing.
#
# The stream reset synchronizer's first stage takes rst_n under a max-delay
# bound of one core period, with its hold set false (the functional
# constraints). rst_n also feeds the core reset registers, whose hold needs
# delay, and hold repair puts its delay cell on the stretch that both share.
# In run R10 a dlygate4sd3_1 of 1.42 ns sat there, and the bound missed by
# 0.397 ns at the slow corner. The single-input cells between such a delay
# cell and the crossing's endpoint are copied, fed from the delay cell's
# input, and the endpoint moves to the copies, so that the core registers
# keep their delay and the crossing does not carry it. The stage fails if
# that makes the worst hold slack worse and negative at any corner.

# The stream reset synchronizer's first stage, as the constraints name it
set crossing_endpoints {u_stream_reset.stage1*/D}

proc is_hold_delay_cell {inst} {
  expr {[string match hold* [$inst getName]] && [string match *dlygate* [[$inst getMaster] getName]]}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return ""
}

proc worst_hold_all_corners {} {
  set worst 1e9
  foreach scene [sta::scenes] {
    set slack [sta::worst_slack_scene $scene min]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# A copy of a single-input cell, placed on it, driving a net of its own
proc copy_single_input_cell {inst input_net} {
  set block [ord::get_db_block]
  set name "[$inst getName]_crossing"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  [$copy findITerm [[[single_input $inst] getMTerm] getName]] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $output
    }
  }
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $output
}

# Returns the number of endpoints taken off a delay cell. Fails if no pin
# matches the crossing's endpoints, since the constraints name them.
proc hold_buffers_off_crossing {endpoint_pattern} {
  set endpoints [get_pins -quiet $endpoint_pattern]
  if {![llength $endpoints]} { error "crossings: no pin matches $endpoint_pattern" }
  set moved 0
  foreach pin $endpoints {
    set endpoint [sta::sta_to_db_pin $pin]
    # Walk back through single-input cells to a delay cell, a port or a cell
    # of several inputs
    set chain {}
    set load $endpoint
    set delay_cell ""
    for {set step 0} {$step < 16} {incr step} {
      set net [$load getNet]
      if {$net eq "NULL"} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[is_hold_delay_cell $inst]} { set delay_cell $inst; break }
      set input [single_input $inst]
      if {$input eq ""} break
      lappend chain $inst
      set load $input
    }
    if {$delay_cell eq ""} continue
    # The cells between the delay cell and the endpoint are copied from the
    # delay cell's input, so that their other loads keep the delay
    set before [worst_hold_all_corners]
    set old_net [$endpoint getNet]
    set net [[single_input $delay_cell] getNet]
    foreach inst [lreverse $chain] {
      set net [copy_single_input_cell $inst $net]
    }
    $endpoint disconnect
    $endpoint connect $net
    estimate_parasitics -placement
    set after [worst_hold_all_corners]
    if {$after < $before && $after < 0} {
      error "crossings: taking [get_full_name $pin] off [$delay_cell getName] made hold [format %.3f [expr {$after * 1e9}]] ns"
    }
    puts "crossings: [get_full_name $pin] taken off hold cell [$delay_cell getName] ([llength $chain] cells copied)"
    incr moved
  }
  return $moved
}
