# Floorplan and scan check of a placed chsim database (run in openroad)
#   openroad -no_init -exit scripts/check_floorplan.tcl
# Environment: BUILD (default build/chsim), PLACED (default $BUILD/5_2_placed.odb),
# FLOORPLAN (default $BUILD/3_floorplan.odb), PIN_ORDER (default flow/pin_order.txt)

if {![info exists ::env(BUILD)]} { set ::env(BUILD) build/chsim }
if {![info exists ::env(GRADE)]} { set ::env(GRADE) $::env(BUILD)/grade }
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }
if {![info exists ::env(PDK_ROOT)]} { set ::env(PDK_ROOT) /opt/pdk }
source flow/config.tcl
source flow/macros.tcl
source flow/stitch.tcl

set placed_db [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/5_2_placed.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$build/3_floorplan.odb"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.txt"}]

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "check_floorplan: ok: $message"
  } else {
    puts "check_floorplan: FAIL: $message"
    incr ::failures
  }
}
proc microns {value} { return [expr {$value / double($::dbu)}] }

foreach file [list $placed_db $floorplan_db $pin_order] {
  if {![file exists $file]} { puts "check_floorplan: FAIL: $file is missing"; exit 1 }
}

# Flow settings
check [expr {$min_routing_layer eq "met1" && $max_routing_layer eq "met5"}] \
  "signal routing layers $min_routing_layer to $max_routing_layer"
check [expr {$macro_channel >= 40.0 && $min_macro_spacing >= 50.0}] \
  "channel $macro_channel um, macro spacing $macro_spacing um"

# Utilization by the plan: cells after scan replacement and taps over the
# core less the macros and their channels, measured on the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placeable [measured_placeable_area $block]
set utilization [expr {$cell_area / $placeable}]
set core [$block getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set sizes {}
dict for {lane members} [find_memories $block] {
  dict for {role inst} $members {
    set master [$inst getMaster]
    dict set sizes $role [list [microns [$master getWidth]] [microns [$master getHeight]]]
  }
}
set fit_width [macro_fit_width $sizes]
puts [format "check_floorplan: utilization %.2f%% (%.0f um2 of cells and taps, %.0f um2 placeable), core %.2f x %.2f um" \
  [expr {100 * $utilization}] $cell_area $placeable $core_width $core_height]
if {$core_width > $fit_width + 1.0} {
  check [expr {abs($utilization - $target_utilization) <= 0.01}] "utilization within 1 point of [expr {100 * $target_utilization}]%"
} else {
  check [expr {$utilization <= $target_utilization + 0.01}] "outline set by the macro rows, utilization at most the target"
}
check [expr {abs($core_width / $core_height - $aspect_ratio) <= 0.01}] [format "aspect ratio %.3f" [expr {$core_width / $core_height}]]

# The placed design
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The die stays within the RTL-freeze outline (run R8, floorplan document)
set freeze_width  2371.30
set freeze_height 1493.28
set die_width  [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
check [expr {$die_width <= $freeze_width + 0.005 && $die_height <= $freeze_height + 0.005}] \
  [format "die %.2f x %.2f um within the freeze outline %.2f x %.2f um" $die_width $die_height $freeze_width $freeze_height]

# Pins: all on the south edge, in the listed order
set listed {}
set handle [open $pin_order]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend listed $line }
}
close $handle
set on_south {}
set elsewhere {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    lappend on_south [list [$box xMin] [$bterm getName]]
  } else {
    lappend elsewhere [$bterm getName]
  }
}
check [expr {![llength $elsewhere]}] "every pin on the south edge [expr {[llength $elsewhere] ? "(not: $elsewhere)" : ""}]"
set order [lmap entry [lsort -integer -index 0 $on_south] {lindex $entry 1}]
check [expr {$order eq $listed}] "pin order west to east as in $pin_order"

# Macros: orientation, read port facing south, channels, spacing, halos
set macros [instances_of $memory_masters]
check [expr {[llength $macros] == 6}] "six memories"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name orientation [$inst getOrient]"

  # Sides with signal pins, and where the read data leaves
  set sides {}
  set dout1 {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [dict create W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
      S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict set sides $side 1
    if {[string match dout1* [$mterm getName]]} { dict set dout1 $side 1 }
  }
  check [expr {[dict keys $dout1] eq "S"}] "$name read data (dout1) faces south"

  set reach [expr {round($macro_channel * $dbu)}]
  foreach side [dict keys $sides] {
    switch $side {
      W { set room [expr {[$box xMin] - [$core xMin]}] }
      E { set room [expr {[$core xMax] - [$box xMax]}] }
      S { set room [expr {[$box yMin] - [$core yMin]}] }
      N { set room [expr {[$core yMax] - [$box yMax]}] }
    }
    check [expr {$room >= $reach}] "$name pin side $side has [format %.1f [microns $room]] um to the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    set gap [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax], [$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
    if {$gap < round($min_macro_spacing * $dbu)} {
      check 0 "$name is [format %.1f [microns $gap]] um from [$other getName]"
    }
  }

  # Soft blockage over the channel
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= max([$core xMin], [$box xMin] - $reach) && [$bbox yMin] <= max([$core yMin], [$box yMin] - $reach) &&
        [$bbox xMax] >= min([$core xMax], [$box xMax] + $reach) && [$bbox yMax] >= min([$core yMax], [$box yMax] + $reach)} {
      set covered 1
    }
  }
  check $covered "$name channel under a soft blockage"

  # No cell inside the halo
  set halo [expr {round($macro_halo * $dbu)}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cbox [$cell getBBox]
    if {[$cbox xMax] > [$box xMin] - $halo && [$cbox xMin] < [$box xMax] + $halo &&
        [$cbox yMax] > [$box yMin] - $halo && [$cbox yMin] < [$box yMax] + $halo} { incr intruders }
  }
  check [expr {$intruders == 0}] "$name halo of $macro_halo um free of cells ($intruders inside)"
}

# Scan chains, traced from each scan input through buffers to its output
proc next_in_chain {net end_net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {$current eq $end_net} { return end }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sky130_fd_sc_hd__sdfx* $master] && [[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      if {[regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s|probe_p|probec_p)_[0-9]+$} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return ""
}

set chained {}
set chain_count 0
for {set index 0} {$index < 8} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set end_net [$scan_out getNet]
  set net [$scan_in getNet]
  set flops {}
  set clocks {}
  set ok 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    set next [next_in_chain $net $end_net]
    if {$next eq "end"} { set ok 1; break }
    if {$next eq ""} break
    lappend flops $next
    dict set clocks [clock_source [$next findITerm CLK]] 1
    set net [[$next findITerm Q] getNet]
  }
  set expected [expr {$index == 7 ? "clk_stream" : "clk_core"}]
  check [expr {$ok && [llength $flops] > 0}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through [llength $flops] flops"
  check [expr {[dict keys $clocks] eq $expected}] "chain $index flops on $expected only ([dict keys $clocks])"
  if {[llength $flops]} {
    set last [[lindex $flops end] getName]
    check [expr {![string match *stage1_reg $last]}] "chain $index does not end on a synchronizer's first stage"
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set name [[lindex $flops $i] getName]
      if {[regexp {^(.*)stage1_reg$} $name -> prefix]} {
        set next [expr {$i + 1 < [llength $flops] ? [[lindex $flops [expr {$i + 1}]] getName] : ""}]
        if {$next ne "${prefix}stage2_reg"} { check 0 "chain $index: $name is not followed by its second stage" }
      }
    }
  }
  foreach inst $flops { dict set chained [$inst getName] 1 }
  if {$ok} { incr chain_count }
}
check [expr {$chain_count == 8}] "eight chains"
set loose 0
foreach inst [scan_flops $block] {
  if {![dict exists $chained [$inst getName]]} { incr loose }
}
check [expr {$loose == 0}] "every scan flop on a chain ($loose left over)"

if {$failures} {
  puts "check_floorplan: FAIL ($failures problems)"
  exit 1
}
puts "check_floorplan: PASS"
