# Clock tree, post-tree timing repair and legal placement
source flow/config.tcl

set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set root_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set register_buffer sky130_fd_sc_hd__clkbuf_4
set memory_buffer sky130_fd_sc_hd__clkbuf_4
set trunk_layers met3-met4
set leaf_slew 0.22
set hold_margin 0.03

# Leaf budgets in pF. A register cluster of 36 fF gives an sdlclkp_4 about
# 0.20 ns of slew at the slow corner. The routes add to the estimate, so
# drivers over the leaf slew less the routing margin are split again after
# the tree. The wire capacitance is the met3/met4 mean of flow/layer_rc.tcl.
set register_pin_cap 0.0017
set gate_pin_cap 0.004
set clock_wire_cap 0.000207
set leaf_load 0.036
set branch_load 0.060
set trunk_load 0.120
set routing_margin 0.04

source flow/corners.tcl
source flow/crossings.tcl
load_stage_corners 5_2_placed
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The global router keeps every clock net above the leaves on the trunk layers
set_wire_estimates
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_placement_padding -masters $padded_masters -left 1 -right 1

# Register and memory clock pins, the sinks of the tree
proc clock_sinks {} {
  set sinks [all_registers -clock_pins]
  foreach master $::memory_masters {
    lappend sinks {*}[get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "lib_pin_name =~ clk*"]
  }
  return $sinks
}

# The tree's own driving cells: buffers, delay buffers and clock gates
proc tree_cells {} {
  set cells [get_cells -quiet {clkbuf_* delaybuf_*}]
  lappend cells {*}[get_cells -filter "ref_name =~ *sdlclkp*" *]
  return $cells
}

# Clock inputs of the tree's cells: every input of a buffer or inverter, and
# the clock pin of a gate. The timer's is_clock marks only register and gate
# clock pins, so it cannot find buffer inputs.
proc tree_clock_inputs {} {
  set pins {}
  foreach cell [tree_cells] {
    if {[string match *sdlclkp* [get_property $cell ref_name]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  return $pins
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  return $worst
}

proc tree_summary {} {
  puts "clock tree at the slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners, grade derates, estimated parasitics"
  report_design_area

  # Tree cells by master
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf|clkload)} $name]} continue
    dict incr counts [[$inst getMaster] getName]
  }
  dict for {master count} $counts { puts [format "tree cells %-32s %d" $master $count] }
  set gates 0
  set clones 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    incr gates
    if {[string match *_clone_* [$inst getName]]} { incr clones }
  }
  puts "clock gates $gates, $clones of them clones"

  # Insertion delay and skew
  foreach corner {slow fast} {
    foreach clock {clk_core clk_stream} {
      puts [format "mean insertion delay %-10s %-5s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
    report_clock_skew -setup -scenes $corner
    report_clock_latency -scenes $corner
  }

  # Latency spread at the registers, clock gates left out, and at the memories
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {slow fast} {
    dict for {clock pins} $latencies {
      set values {}
      dict for {pin corners} $pins { lappend values [dict get $corners $corner] }
      set values [lsort -real $values]
      set tail [expr {[llength $values] / 100}]
      puts [format "register latency %-10s %-5s %.3f to %.3f ns over %d registers, 1%% to 99%% %.3f to %.3f ns" $clock $corner \
        [expr {[lindex $values 0] * 1e9}] [expr {[lindex $values end] * 1e9}] [llength $values] \
        [expr {[lindex $values $tail] * 1e9}] [expr {[lindex $values end-$tail] * 1e9}]]
    }
    set values {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "lib_pin_name =~ clk*"] {
      lappend values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]
    }
    puts [format "memory latency   clk_core   %-5s %.3f to %.3f ns over %d clock pins" $corner \
      [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[tcl::mathfunc::max {*}$values] * 1e9}] [llength $values]]
  }

  # Slews
  puts [format "worst slew at register and memory clock pins %.3f ns" [worst_slew [clock_sinks]]]
  puts [format "worst slew at tree cell inputs %.3f ns" [worst_slew [tree_clock_inputs]]]

  corner_slacks
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# tee takes one command, so the report is a proc
proc report_tree_stage {name} {
  tee -file $::build/$name.rpt -quiet tree_summary
}

# The tree is built to a tighter slew than the grade's clock limit, so that
# the typical corner stays under sign-off's 150 ps at every clock pin. The
# constraints are read again after the tree and restore the grade's limit.
estimate_parasitics -placement
set_max_transition -clock_path $leaf_slew [all_clocks]

proc microns {value} { expr {$value / double($::dbu)} }
proc is_gate {inst} { string match *sdlclkp* [[$inst getMaster] getName] }
proc output_of {inst} { $inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}] }
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# New buffers are made in the database, not by insert_buffer, so that they
# keep their names and the tree builder does not take their nets for built
# ones (CTS-0105)
proc new_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  place_at $buffer $x $y
  return $buffer
}

# Root buffers at the clock pins
set core [$block getCoreArea]
set root_nets {}
foreach port {clk_core clk_stream} {
  set net [$block findNet $port]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set buffer [new_buffer $root_buffer clkbuf_port_$port $net ${port}_root [microns $x] [microns [expr {[$core yMin] + 2 * $dbu}]]]
  # Fixed while the tree is built, which would move it to the tree's centre
  $buffer setPlacementStatus FIRM
  dict set root_nets $port [[$buffer findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [dict get $root_nets $port]
  }
}

# Register clusters. A cluster is halved across its longer side until the
# estimated load of each half is within the leaf budget. The wire is taken as
# the half-perimeter times a factor that grows with the pin count, near what
# a Steiner tree needs.
proc cluster_load {points pin_cap} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  expr {$count * $pin_cap + $span * (0.8 + 0.2 * sqrt($count)) * $::clock_wire_cap}
}
proc halves {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}
proc split_cluster {points pin_cap budget} {
  if {[llength $points] < 2 || [cluster_load $points $pin_cap] <= $budget} { return [list $points] }
  lassign [halves $points] first second
  concat [split_cluster $first $pin_cap $budget] [split_cluster $second $pin_cap $budget]
}
proc centroid {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 1 }]] / $count}] \
    [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 2 }]] / $count}]
}

# Register clock pins of a net, with their positions
proc register_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] || [[$inst getMaster] isBlock] || [regexp {^clkbuf} [$inst getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm [microns $x] [microns $y]]
  }
  return $points
}

# A copy of a leaf driver takes every input of its model and drives a clock
# net of its own
proc copy_driver {model name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$model getMaster] $name]
  foreach iterm [$model getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [output_of $copy] connect $net
  return $copy
}
proc copy_name {driver} {
  if {[is_gate $driver]} {
    dict incr ::copies $driver
    return "[$driver getName]_clone_[dict get $::copies $driver]"
  }
  return "clkbuf_regs_[incr ::register_leaves]"
}
proc move_loads {points driver} {
  set net [[output_of $driver] getNet]
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Leaf drivers. Each register cluster gets a driver of its own placed at it:
# a clone of its clock gate or, for ungated registers, a leaf buffer, so that
# gated and ungated registers sit at the same depth below the tree.
set copies {}
set register_leaves 0
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} { lappend gates $inst }
}
set leaf_drivers {}
foreach port {clk_core clk_stream} {
  set points [register_points [dict get $root_nets $port]]
  if {![llength $points]} continue
  set leaf [new_buffer $register_buffer clkbuf_regs_[incr register_leaves] [dict get $root_nets $port] clkbuf_regs_${register_leaves}_clk \
    {*}[centroid $points]]
  move_loads $points $leaf
  lappend leaf_drivers $leaf
}
foreach driver [concat $leaf_drivers $gates] {
  set clusters [split_cluster [register_points [[output_of $driver] getNet]] $register_pin_cap $leaf_load]
  if {![llength [lindex $clusters 0]]} continue
  place_at $driver {*}[centroid [lindex $clusters 0]]
  foreach cluster [lrange $clusters 1 end] {
    set copy [copy_driver $driver [copy_name $driver]]
    move_loads $cluster $copy
    place_at $copy {*}[centroid $cluster]
  }
}

# Gates behind a gate. Each copy of the inner gate gets its own copy of the
# outer one beside it, so that no clock net joins the clusters of one lane.
set cascade {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || ![is_gate [$iterm getInst]]} continue
    set inner [$iterm getInst]
    set copy [copy_driver $gate [copy_name $gate]]
    $iterm disconnect
    $iterm connect [[$copy findITerm GCLK] getNet]
    lassign [$inner getLocation] x y
    place_at $copy [microns $x] [microns [expr {$y - 2 * [[$inner getMaster] getHeight]}]]
    lappend cascade $copy
  }
}
set clones [tcl::mathop::+ 0 {*}[dict values $copies]]
puts "clock_tree: [llength $gates] clock gates, $clones clones, [llength $cascade] of them ahead of inner gates"
puts "clock_tree: $register_leaves leaf buffers for ungated registers"

# Memory clock pins sit on the memory edges, so each gets a buffer of its
# own just past the halo. The north edges face the die edge, where a tree
# net would have to go round the memory, so pins there get their buffer
# beside the nearer west or east side. The memories have a small tree of
# their own from a second root buffer at the clock pin, which keeps the long
# nets round the memories off the register tree and clocks the memories
# ahead of their read registers.
set core_root [$block findInst clkbuf_port_clk_core]
lassign [$core_root getLocation] x y
set buffer [new_buffer $root_buffer clkbuf_port_memory [$block findNet clk_core] clk_core_memory \
  [microns [expr {$x + 2 * [[$core_root getMaster] getWidth]}]] [microns [expr {$y + [[$core_root getMaster] getHeight] / 2}]]]
$buffer setPlacementStatus FIRM
dict set root_nets memory [[$buffer findITerm X] getNet]
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "lib_pin_name =~ clk*"] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set reach [expr {($macro_halo + 4) * $dbu}]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach}] $y] [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance bx by
  set buffer [new_buffer $memory_buffer clkbuf_memory_$index [dict get $root_nets memory] clkbuf_memory_${index}_clk [microns $bx] [microns $by]]
  $iterm disconnect
  $iterm connect [[$buffer findITerm X] getNet]
  incr index
}

# Tree above the leaf drivers. Only the root nets are listed, so that the
# builder leaves the clusters below the gates and leaf buffers alone and
# adds no delay buffers or dummy loads to balance gated branches.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
  -clk_nets [lmap net [dict values $root_nets] { $net getName }] -sink_clustering_enable -sink_clustering_buffer $leaf_buffer \
  -no_insertion_delay -dont_use_dummy_load -apply_ndr none -repair_clock_nets

# The builder left one clock-gate clone's clock pin without a net in run R10.
# Such a pin joins the net of the nearest copy of the same gate, or of the
# nearest cell of its kind.
set clocked {}
set unclocked {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} continue
  if {[$pin getNet] eq "NULL"} { lappend unclocked $pin } else { lappend clocked $pin }
}
foreach pin $unclocked {
  set inst [$pin getInst]
  set candidates [lmap other $clocked { expr {[[$other getInst] getMaster] eq [$inst getMaster] ? $other : [continue]} }]
  if {[regexp {^(.*)_clone_[0-9]+$} [$inst getName] -> model]} {
    set siblings [lmap other $candidates { expr {[string first $model [[$other getInst] getName]] == 0 ? $other : [continue]} }]
    if {[llength $siblings]} { set candidates $siblings }
  }
  lassign [$pin getAvgXY] found x y
  set best {}
  foreach other $candidates {
    lassign [$other getAvgXY] found ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [$other getNet]] }
  }
  $pin connect [lindex $best 1]
  puts "clock_tree: [$inst getName]/CLK had no net after the builder, joins [[lindex $best 1] getName]"
}

# Memories as obstacles, in database units, shrunk by a micron so that pins
# on their edges stay reachable
set obstacles {}
foreach inst [instances_of $memory_masters] {
  set box [$inst getBBox]
  set margin $dbu
  lappend obstacles [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
    [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}
proc crosses {x1 y1 x2 y2} {
  foreach box $::obstacles {
    lassign $box bx1 by1 bx2 by2
    if {max($x1, $x2) > $bx1 && min($x1, $x2) < $bx2 && max($y1, $y2) > $by1 && min($y1, $y2) < $by2} { return 1 }
  }
  return 0
}
proc open_path {x1 y1 x2 y2} {
  expr {!([crosses $x1 $y1 $x2 $y1] || [crosses $x2 $y1 $x2 $y2]) || !([crosses $x1 $y1 $x1 $y2] || [crosses $x1 $y2 $x2 $y2])}
}

# The builder's memory branches drive six memory buffers each across half
# the die (0.71 ns slew). Each memory buffer gets a root buffer of its own a
# third of the way out along an open path, so the branch net stays short and
# every long wire has a strong driver. The tree builder cannot be run a
# second time in one session (CTS-0065), so this is done by hand.
set fanout 0
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_.*clk_core_memory$} [$inst getName]]} continue
  set output [$inst findITerm X]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_memory_* [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  if {[llength $loads] < 2} continue
  lassign [$output getAvgXY] found x1 y1
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x2 y2
    set corner [expr {[crosses $x1 $y1 $x2 $y1] || [crosses $x2 $y1 $x2 $y2] ? [list $x1 $y2] : [list $x2 $y1]}]
    set first [expr {abs([lindex $corner 0] - $x1) + abs([lindex $corner 1] - $y1)}]
    set reach [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / 3.0}]
    if {$reach <= $first} {
      set fraction [expr {$first > 0 ? $reach / $first : 0.0}]
      set x [expr {$x1 + ([lindex $corner 0] - $x1) * $fraction}]
      set y [expr {$y1 + ([lindex $corner 1] - $y1) * $fraction}]
    } else {
      set fraction [expr {($reach - $first) / max(1.0, abs($x2 - [lindex $corner 0]) + abs($y2 - [lindex $corner 1]))}]
      set x [expr {[lindex $corner 0] + ($x2 - [lindex $corner 0]) * $fraction}]
      set y [expr {[lindex $corner 1] + ($y2 - [lindex $corner 1]) * $fraction}]
    }
    insert_buffer -buffer_cell $root_buffer -load_pins [get_pins [[$iterm getInst] getName]/A] \
      -location [list [microns $x] [microns $y]] -buffer_name clkbuf_fanout_$fanout
    incr fanout
  }
}
puts "clock_tree: $fanout memory branch buffers"

foreach name {clk_core clk_stream memory} { [$block findInst clkbuf_port_$name] setPlacementStatus PLACED }

# The builder hangs single leaf drivers on branch nets without a leaf
# buffer, a level above the rest. They get leaf buffers of their own.
proc is_leaf_driver {inst} { expr {[is_gate $inst] || [regexp {^clkbuf_(regs|memory)_} [$inst getName]]} }
set index 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_[0-9]+_.*_root$} [[$driver getInst] getName]]} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_leaf_driver [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm [microns $x] [microns $y]]
  }
  if {![llength $points]} continue
  foreach cluster [split_cluster $points $gate_pin_cap $branch_load] {
    set pins [lmap point $cluster { get_pins [string map {\\ {}} "[[[lindex $point 0] getInst] getName]/[[[lindex $point 0] getMTerm] getName]"] }]
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [centroid $cluster] -buffer_name clkbuf_level_$index
    incr index
  }
}
puts "clock_tree: $index leaf buffers for leaf drivers on branch nets"

# Outer gate copies move one level up the tree, past the leaf buffer ahead
# of them, so that the registers behind the inner gates keep about the
# arrival of the others despite the second gate. Two levels loaded the
# branch nets and made the latest registers later still. Branch nets past
# the fanout limit are split again below, with the rest of the last trunk
# level.
set hoisted 0
foreach copy $cascade {
  set clock_pin [$copy findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_(leaf|level)_} [[$driver getInst] getName]]} continue
  set upper [[[$driver getInst] findITerm A] getNet]
  if {[llength [[$driver getNet] getITerms]] < 3} continue
  $clock_pin disconnect
  $clock_pin connect $upper
  incr hoisted
}
puts "clock_tree: $hoisted outer gate copies moved up one level"

# Leaf drivers whose registers see more than the leaf slew less a margin
# for the routes are split across the longer side of their cluster. The copy
# hangs on the same tree net, so the depth stays.
foreach round {1 2} {
  estimate_parasitics -placement
  set late {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_slew - $routing_margin} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set late [$driver getInst] 1 }
  }
  set split 0
  foreach driver [dict keys $late] {
    if {!([is_gate $driver] || [string match clkbuf_regs_* [$driver getName]])} continue
    set points [register_points [[output_of $driver] getNet]]
    if {[llength $points] < 2} continue
    lassign [halves $points] first second
    set copy [copy_driver $driver [copy_name $driver]]
    move_loads $second $copy
    place_at $driver {*}[centroid $first]
    place_at $copy {*}[centroid $second]
    incr split
  }
  puts "clock_tree: round $round, $split leaf drivers over [expr {$leaf_slew - $routing_margin}] ns split in two"
}

# Clock pins still over the leaf slew get a leaf buffer at their centroid.
# This is a last resort, since the buffer adds a level below the driver.
estimate_parasitics -placement
set index 0
foreach round {1 2} {
  set late {}
  foreach pin [clock_sinks] {
    if {[get_property $pin slew_max] > $leaf_slew} { dict lappend late [get_full_name [get_nets -of_objects $pin]] $pin }
  }
  dict for {net pins} $late {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set x [expr {$x + $px / double($dbu) / [llength $pins]}]
      set y [expr {$y + $py / double($dbu) / [llength $pins]}]
    }
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [list $x $y] -buffer_name clkbuf_slew_$index
    incr index
  }
  puts "clock_tree: round $round, [dict size $late] nets with clock pins over $leaf_slew ns"
  estimate_parasitics -placement
}

# Last trunk level. The builder's final branch nets carry from 7 to 18 leaf
# drivers (80 to 220 fF in run R10), and the register latency below them
# follows that load, about 2 ns per pF. A branch net over the trunk budget is
# split across its longer side, and each further part gets a copy of the
# branch buffer beside it on the same parent net, so the depth stays.
set balanced 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_[0-9]+_.*_root$} [[$driver getInst] getName]]} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^clkbuf_[0-9]+_.*_root$} [[$iterm getInst] getName]]} {
      set points {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm [microns $x] [microns $y]]
  }
  if {[llength $points] < 2} continue
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  foreach cluster [lrange [split_cluster $points $gate_pin_cap $trunk_load] 1 end] {
    set copy [new_buffer [[$buffer getMaster] getName] clkbuf_trunk_$balanced $input clkbuf_trunk_${balanced}_clk [microns $x] [microns $y]]
    move_loads $cluster $copy
    incr balanced
  }
}
puts "clock_tree: $balanced branch buffers added to the last trunk level"

# Trunk rule on the clock nets above the leaf buffers: the clock ports' nets
# and every tree net whose loads are all tree buffers. Nets into register,
# memory or clock-gate clock pins are leaf nets and keep the default rule
# (with the rule on the nets into clock gates, global routing stopped in
# antenna rerouting with GRT-0183 on such a net, run R5).
source $grade/ndr.tcl
set rule [$block findNonDefaultRule clock_double]
if {$rule eq "NULL"} { error "clock_tree: no rule clock_double in $grade/ndr.tcl" }
proc tree_instance {inst} { regexp {^(clkbuf|delaybuf|clkload)} [$inst getName] }
# The clock ports' nets and the output nets of the tree's buffers and gates
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets [list [$block findNet clk_core] [$block findNet clk_stream]]
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]] || [is_gate $inst]} {
      set net [[output_of $inst] getNet]
      if {$net ne "NULL"} { lappend nets $net }
    }
  }
  return $nets
}
# A trunk net drives tree buffers only
proc is_trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![tree_instance [$iterm getInst]]} { return 0 }
  }
  return 1
}
set trunk_drivers {}
set leaf_nets 0
foreach net [tree_nets] {
  if {![is_trunk_net $net]} { incr leaf_nets; continue }
  $net setNonDefaultRule $rule
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(clkbuf|delaybuf)} [[$driver getInst] getName]]} { lappend trunk_drivers [$driver getInst] }
}
puts "clock_tree: $leaf_nets leaf nets keep the default rule"
puts "clock_tree: double width and spacing on [llength $trunk_drivers] trunk nets"

# Trunk buffers out of the memory channels, so that the trunk keeps off the
# pin edges. Each one moves just past the nearest side of its channel, unless
# that is further than a channel's width: where the 60 um gaps between
# memories hold registers, their buffers stay with them.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend channels [$blockage getBBox] }
}
set core [$block getCoreArea]
set step [expr {2 * $dbu}]
set reach [expr {($macro_channel + $macro_halo) * $dbu}]
set moved 0
foreach inst $trunk_drivers {
  lassign [$inst getLocation] x y
  foreach box $channels {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set best {}
    foreach candidate [list \
      [list [expr {[$box xMin] - $step - [[$inst getMaster] getWidth]}] $y] [list [expr {[$box xMax] + $step}] $y] \
      [list $x [expr {[$box yMin] - $step - [[$inst getMaster] getHeight]}]] [list $x [expr {[$box yMax] + $step}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cy < [$core yMin] || $cx > [$core xMax] || $cy > [$core yMax]} continue
      set inside 0
      foreach other $channels {
        if {$cx >= [$other xMin] && $cx <= [$other xMax] && $cy >= [$other yMin] && $cy <= [$other yMax]} { set inside 1 }
      }
      if {$inside} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance $cx $cy] }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
    break
  }
}
puts "clock_tree: $moved trunk buffers moved out of the memory channels"

# Legal placement of the tree
estimate_parasitics -placement
detailed_placement

# Clock nets whose driver and loads lie on opposite sides of a memory get a
# buffer beside it, so that each part has a direct path. The global router
# does not find the detour around a memory for such a net by itself, and the
# net stays in overflow over the memory. Positions are read once legal.
set side [expr {round(($macro_channel + 5) * $dbu)}]
set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  set blocked {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found lx ly
    if {![open_path $dx $dy $lx $ly]} { lappend blocked $iterm }
  }
  if {![llength $blocked]} continue
  set best {}
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    set cx [expr {($bx1 + $bx2) / 2}]
    set cy [expr {($by1 + $by2) / 2}]
    foreach point [list [list [expr {$bx1 - $side}] $cy] [list [expr {$bx2 + $side}] $cy] \
                        [list $cx [expr {$by1 - $side}]] [list $cx [expr {$by2 + $side}]]] {
      lassign $point wx wy
      if {$wx < [$core xMin] || $wx > [$core xMax] || $wy < [$core yMin] || $wy > [$core yMax]} continue
      if {[crosses $wx $wy $wx $wy] || ![open_path $dx $dy $wx $wy]} continue
      set length [expr {abs($wx - $dx) + abs($wy - $dy)}]
      foreach iterm $blocked {
        lassign [$iterm getAvgXY] found lx ly
        if {![open_path $wx $wy $lx $ly]} { set length -1; break }
        set length [expr {$length + abs($lx - $wx) + abs($ly - $wy)}]
      }
      if {$length >= 0 && ($best eq "" || $length < [lindex $best 0])} { set best [list $length $wx $wy] }
    }
  }
  if {$best eq ""} {
    puts "clock_tree: no path around the memories for [$net getName]"
    continue
  }
  # Database names escape the brackets, the timer's do not
  set pins {}
  foreach iterm $blocked { lappend pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  lappend detours [list $pins [expr {[lindex $best 1] / double($dbu)}] [expr {[lindex $best 2] / double($dbu)}] [$net getNonDefaultRule]]
}
set index 0
foreach detour $detours {
  lassign $detour pins x y net_rule
  insert_buffer -buffer_cell $root_buffer -load_pins [get_pins $pins] -location [list $x $y] -buffer_name clkbuf_detour_$index
  if {$net_rule ne "NULL"} { [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]] setNonDefaultRule $net_rule }
  incr index
}
puts "clock_tree: [llength $detours] clock nets led around the memories"

# A leaf net whose loads all moved behind a detour buffer now drives only
# that buffer: it has become a trunk net and takes the trunk's rule. (In R19
# the rule was set before the detours only, and clkbuf_trunk_34_clk, left
# driving clkbuf_detour_135494 alone, was routed without it.)
set new_trunks {}
foreach net [tree_nets] {
  if {[$net getNonDefaultRule] ne "NULL" || ![is_trunk_net $net]} continue
  $net setNonDefaultRule $rule
  lappend new_trunks [$net getName]
}
puts "clock_tree: [llength $new_trunks] nets made trunk nets by the detours take the double rule: $new_trunks"
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_tree_stage 6_1_tree

# Electrical repair of the data nets around the new cells. Fanout repair
# keeps off the clock delay buffers, which it takes as the weakest buffer
# (run R8, where one such buffer put 1.5 ns on the scan enable).
set delay_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}
set_dont_use $delay_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $delay_cells

# Repair: setup at the slow corner, hold at both with a margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
puts "crossings: [hold_buffers_off_crossing $crossing_endpoints] endpoints taken off hold delay cells"

# Legal placement
detailed_placement
check_placement -verbose

# Every clock pin has a net
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { error "clock_tree: [$inst getName]/CLK has no net" }
}

# Record
estimate_parasitics -placement
report_tree_stage 6_cts
save_stage 6_cts
