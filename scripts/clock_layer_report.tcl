# Layers and widths of every routed clock net of chsim (run in openroad)
#   openroad -no_init -exit scripts/clock_layer_report.tcl
# Environment: DB (default build/chsim/9_final.odb), REPORT (default
# build/chsim/clock_layers.rpt)

proc fail {message} {
  puts "clock_layers: FAIL: $message"
  exit 1
}

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/chsim/9_final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/chsim/clock_layers.rpt"}]
if {![file readable $db_file]} { fail "no database $db_file" }

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# Trunk layers and the rule on them. Double width and spacing is twice the
# layer's own minimum (0.30 um on met3 and met4).
set trunk_layers {met3 met4}
set low_layers {li1 met1 met2}
set rule_name clock_double
set required_width {}

set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} { fail "the block has no rule $rule_name" }
foreach name $trunk_layers {
  set layer [$tech findLayer $name]
  dict set required_width $name [expr {2 * [$layer getWidth]}]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { fail "rule $rule_name has no $name entry" }
  if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
    fail [format "rule %s on %s: width %.2f um, spacing %.2f um, less than twice the layer's" $rule_name $name \
      [microns [$layer_rule getWidth]] [microns [$layer_rule getSpacing]]]
  }
}

# Tree cells: every instance whose connected inputs all sit on clock nets
# (buffers, inverters, the tree's dummy loads and antenna diodes). Clock
# gates, registers and memories have data inputs as well.
proc clock_net {net} { expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"} }
proc tree_cell {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ![clock_net $net]} { return 0 }
  }
  return 1
}

# Trunk nets: the clock ports' nets and every clock net whose loads are all
# tree cells; the rest are leaf nets
proc trunk_net {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![tree_cell [$iterm getInst]]} { return 0 }
  }
  return 1
}

# Shapes of a routed wire: segments with their centre-line length and width,
# and vias with their layers
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $item]} {
      set shape [$item cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $box]
      } else {
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
        lappend shapes [list segment [[$item cget -layer] getName] $length $width $box]
      }
    }
  }
  return $shapes
}

proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Low-layer pieces: the li1, met1 and met2 segments and the vias among them
# that touch one another, each with its length and the number of the net's
# pins and antenna diodes that it lands on (overlaps on the pin's own layer:
# li1 for a cell through its mcon, met2 for a port)
proc low_pieces {net shapes} {
  set members {}
  foreach shape $shapes {
    lassign $shape kind
    if {$kind eq "segment" && [lindex $shape 1] in $::low_layers} { lappend members $shape }
    if {$kind eq "via" && [lindex $shape 1] in {li1 met1}} { lappend members $shape }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
      }
    }
    set box [$iterm getBBox]
    set kind [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? "diode" : "pin"}]
    lappend pins [list [lsort -unique $layers] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kind]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin]
      }
    }
  }
  set pieces {}
  set left $members
  while {[llength $left]} {
    set piece [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach shape $left {
        set joined 0
        foreach member $piece {
          if {[touches [lindex $shape end] [lindex $member end]] && [share_layer $shape $member]} { set joined 1; break }
        }
        if {$joined} { lappend piece $shape; set grown 1 } else { lappend rest $shape }
      }
      set left $rest
    }
    set length 0
    set landed {pin {} diode {}}
    foreach shape $piece {
      if {[lindex $shape 0] eq "segment"} { set length [expr {$length + [lindex $shape 2]}] }
      foreach pin $pins {
        lassign $pin layers box kind
        if {[touches [lindex $shape end] $box] && [llength [intersect_layers [shape_layers $shape] $layers]]} { dict set landed $kind $box 1 }
      }
    }
    lappend pieces [list $length [dict size [dict get $landed pin]] [dict size [dict get $landed diode]]]
  }
  return $pieces
}

proc shape_layers {shape} {
  if {[lindex $shape 0] eq "via"} { return [lrange $shape 1 2] }
  return [list [lindex $shape 1]]
}
proc intersect_layers {a b} { lmap layer $a { expr {$layer in $b ? $layer : [continue]} } }
proc share_layer {a b} { llength [intersect_layers [shape_layers $a] [shape_layers $b]] }

# Pin-access stubs: a low-layer piece on exactly one pin with at most 1.6 um
# of wire. A double-width met3 wire needs 1.2 um of pitch, two met3 tracks of
# 0.68 um, so the nearest one it can take lies at most 1.36 um above or below
# the pin's cut, and the cut itself sits 0.17 um off a track: 1.53 um in all.
# Longer pieces, pieces that join pins and pieces on no pin carry the trunk.
set stub_limit 1.6

# Nets
set lines {}
set exceptions {}
set counts {trunk 0 leaf 0 stubs 0}
set kinds {rule 0 unrouted 0 narrow 0 upper 0 long 0 joining 0 loose 0}
set longest_stub 0.0
foreach net [$block getNets] {
  if {![clock_net $net]} continue
  set class [expr {[trunk_net $net] ? "trunk" : "leaf"}]
  dict incr counts $class
  set net_rule [expr {[$net getNonDefaultRule] eq "NULL" ? "default" : [[$net getNonDefaultRule] getName]}]
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  set lengths {}
  set widths {}
  set narrow {}
  foreach shape $shapes {
    lassign $shape kind layer length width
    if {$kind ne "segment"} continue
    dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
    dict set widths $layer $width 1
    if {$layer in $trunk_layers && $width < [dict get $required_width $layer]} { dict incr narrow $layer }
  }

  # Trunk rules
  set problems {}
  if {$class eq "trunk"} {
    if {$net_rule ne $rule_name} {
      lappend problems "rule $net_rule, not $rule_name"
      dict incr kinds rule
    }
    if {![llength $shapes]} {
      lappend problems "no routed wire"
      dict incr kinds unrouted
    }
    dict for {layer count} $narrow {
      lappend problems [format "%s segments narrower than %.2f um: %d" $layer [microns [dict get $required_width $layer]] $count]
      dict incr kinds narrow
    }
    dict for {layer length} $lengths {
      if {$layer in [concat $trunk_layers $low_layers]} continue
      lappend problems [format "%.1f um on %s" [microns $length] $layer]
      dict incr kinds upper
    }
    foreach piece [low_pieces $net $shapes] {
      lassign $piece length cell_pins diodes
      set length [microns $length]
      set landed [expr {$cell_pins + $diodes}]
      if {$landed == 1 && $length <= $stub_limit} {
        dict incr counts stubs
        set longest_stub [expr {max($longest_stub, $length)}]
      } elseif {$landed == 1} {
        lappend problems [format "%.2f um on the low layers from one pin" $length]
        dict incr kinds long
      } elseif {$landed > 1} {
        lappend problems [format "%.2f um on the low layers joining %d pins%s" $length $landed \
          [expr {$diodes ? " (antenna diodes: $diodes)" : ""}]]
        dict incr kinds joining
      } else {
        lappend problems [format "%.2f um on the low layers away from any pin" $length]
        dict incr kinds loose
      }
    }
  }
  if {[llength $problems]} { lappend exceptions "[$net getName]: [join $problems {; }]" }

  set length_text {}
  set width_text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend length_text [format "%s %.1f" $layer [microns [dict get $lengths $layer]]]
    set values {}
    foreach width [lsort -integer [dict keys [dict get $widths $layer]]] { lappend values [format "%.2f" [microns $width]] }
    lappend width_text "$layer [join $values /]"
  }
  if {![llength $length_text]} { set length_text unrouted }
  lappend lines [format "%-60s %-5s %-13s %-48s %s" [$net getName] $class $net_rule [join $length_text ", "] [join $width_text ", "]]
}

set total [expr {[dict get $counts trunk] + [dict get $counts leaf]}]
if {!$total} { fail "$db_file has no clock nets" }
set summary [format "%d clock nets, %d trunk, %d leaf, %d pin-access stubs (longest %.2f um), %d trunk nets with exceptions" \
  $total [dict get $counts trunk] [dict get $counts leaf] [dict get $counts stubs] $longest_stub [llength $exceptions]]
set tally [format "%d without %s, %d unrouted, %d narrow on %s, %d on other upper layers,\
 low-layer pieces: %d from one pin over %.1f um, %d joining pins, %d away from pins" \
  [dict get $kinds rule] $rule_name [dict get $kinds unrouted] [dict get $kinds narrow] [join $trunk_layers /] \
  [dict get $kinds upper] [dict get $kinds long] $stub_limit [dict get $kinds joining] [dict get $kinds loose]]

# Report
set handle [open $report_file w]
puts $handle "# Clock nets of $db_file: class, rule, routed length by layer (um), widths by layer (um)"
puts $handle [format "# Trunk on %s at %.2f um or wider, pin-access stubs on %s up to %.1f um" \
  [join $trunk_layers /] [microns [dict get $required_width met3]] [join $low_layers /] $stub_limit]
foreach line [lsort $lines] { puts $handle $line }
puts $handle ""
puts $handle "# $summary"
puts $handle "# $tally"
foreach line $exceptions { puts $handle $line }
close $handle

foreach line [lrange $exceptions 0 9] { puts "  $line" }
if {[llength $exceptions]} {
  puts "clock_layers: FAIL: $summary ($tally), see $report_file"
  exit 1
}
puts "clock_layers: PASS: $summary"
