# Global-route guides around the detailed route's antenna repair.
#
# repair_antennas places diodes and routes each repaired net again with the
# global router. On R15's routed database that took four nets from short
# guides over the memories on met5 to detours on met1 and met2 (net35180,
# into the lane 0 history memory's din0[23]: 552 um of guides before, 2,001
# um after, with 11 diodes), and all 27 data pins over the slew limit at
# sign-off sat on those four nets (runs/route-6.rst). A repaired net whose
# new guides are longer than its old ones by more than guide_detour_ratio
# plus guide_detour_um keeps its old guides here, with bridges from each new
# diode's routing cell to the nearest old guide; the detailed router then
# joins the diodes inside those guides.

set guide_detour_ratio 1.2
set guide_detour_um    30.0

# Guides of one net: layer, via layer, box and flags of each
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Guides of every signal net, by net name
proc guide_snapshot {block} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set snapshot [$net getName] [net_guides $net]
  }
  return $snapshot
}

# Length of a net's guides in database units: the long side of each box
proc guide_length {guides} {
  set length 0
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

# The routing cell around a point, as {x0 y0 x1 y1}
proc gcell_box {block x y} {
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set i [lsearch -bisect -integer $xs $x]
  set j [lsearch -bisect -integer $ys $y]
  set i [expr {max($i, 0)}]
  set j [expr {max($j, 0)}]
  set x0 [lindex $xs $i]
  set y0 [lindex $ys $j]
  set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
  set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
  return [list $x0 $y0 $x1 $y1]
}

proc add_guide {net layer via box congested jumper term} {
  lassign $box x0 y0 x1 y1
  set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}

# Put a net's old guides back, bridge its diodes to them and take its wires
# off, so that the next detailed route routes it inside them. Each diode's
# routing cell is joined on met1 and met2 to the routing cell of the nearest
# old guide (the lower layer where two are as near), with a stack of guides
# there up to that guide's layer.
proc restore_guides {block net guides diode_master} {
  set tech [[$block getDataBase] getTech]
  set li1  [$tech findLayer li1]
  set met1 [$tech findLayer met1]
  set met2 [$tech findLayer met2]
  set met1_level [$met1 getRoutingLevel]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested jumper term
    add_guide $net $layer $via [list $x0 $y0 $x1 $y1] $congested $jumper $term
  }
  set added {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $diode_master} continue
    set bbox [$inst getBBox]
    set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set best ""
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1
      set level [$layer getRoutingLevel]
      if {$level < $met1_level} continue
      set px [expr {min(max($cx, $x0), $x1 - 1)}]
      set py [expr {min(max($cy, $y0), $y1 - 1)}]
      set key [list [expr {abs($px - $cx) + abs($py - $cy)}] $level]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && $level < [lindex $best 1])} {
        set best [list {*}$key $px $py]
      }
    }
    if {$best eq ""} { error "guides: [$net getName] has no guide on met1 or above" }
    lassign $best distance level px py
    set cell [gcell_box $block $cx $cy]
    set target [gcell_box $block $px $py]
    lassign $cell ax0 ay0 ax1 ay1
    lassign $target bx0 by0 bx1 by1
    set bridge [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    set new [list [list $li1 $met1 $cell 1] [list $met1 $met2 $bridge 0] [list $met2 $met2 $bridge 0]]
    for {set stack [expr {$met1_level + 2}]} {$stack < $level} {incr stack} {
      lappend new [list [$tech findRoutingLayer $stack] [$tech findRoutingLayer [expr {$stack + 1}]] $target 0]
    }
    foreach guide $new {
      lassign $guide layer via box term
      set key [list [$layer getName] $box]
      if {$key in $added} continue
      lappend added $key
      add_guide $net $layer $via $box 0 0 $term
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  return [llength $added]
}

# After repair_antennas: nets whose guides grew past the detour bound get
# their old guides back. Returns their names; each is listed.
proc keep_guides_of_detours {block before diode_master} {
  global guide_detour_ratio guide_detour_um
  set dbu [$block getDbUnitsPerMicron]
  set kept {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name]} continue
    set old [dict get $before $name]
    set new [net_guides $net]
    if {$new eq $old || ![llength $old]} continue
    set old_length [guide_length $old]
    set new_length [guide_length $new]
    if {$new_length <= $guide_detour_ratio * $old_length + $guide_detour_um * $dbu} continue
    set bridges [restore_guides $block $net $old $diode_master]
    puts [format "guides: %s keeps its guides of %.1f um (repair's %.1f um), %d guides added for its diodes" \
      $name [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}] $bridges]
    lappend kept $name
  }
  return $kept
}
