# Routed nets held as special wiring while the detailed router works on
# others. The router takes special wiring as fixed shapes, and it reroutes
# any regular net it meets on the way, whether or not that net changed: in
# the trials on R12's routed database it moved 141 clock trunk nets for 10
# rerouted nets. A wire type of FIXED or dont_touch does not stop it.

# Each routed regular net outside the skipped names gets a special box for
# every shape of its routed wire, and a copy of the wire is kept so that
# release_nets puts the exact routed wire back. Its global-route guides are
# kept aside as well: the router reads the guides of special nets too and
# stops on them (DRT-0218, a guide not connected to the design).
proc hold_routed_nets {{skip {}}} {
  set block [ord::get_db_block]
  set held {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net $copy [take_guides $net]
  }
  return $held
}

proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

proc put_guides {net guides} {
  set rect [odb::Rect]
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    $rect init $x1 $y1 $x2 $y2
    set made [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
  }
}

# Held nets get their regular wires back
proc release_nets {held} {
  foreach {net copy guides} $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $copy attach $net
    put_guides $net $guides
  }
}

# Each net's pins by name and place, to find the nets that an edit touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Names of the nets whose pins differ between two net_pins results; their
# wires are taken off so that the router routes them again
proc unroute_changed {before after} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set changed $name 1
  }
  return $changed
}

# Access points that an earlier detailed route stored in the database. With
# them in place, the router crashed while storing its own at the end of its
# first run in a session read from a routed database (signal 11 in
# dbITerm::setAccessPoint, trials on R15's routed database); cleared first,
# it ran through.
proc clear_access_points {} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    set patterns 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set count [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $count} {incr index} { $mpin clearPinAccess $index }
        set patterns [expr {max($patterns, $count)}]
      }
    }
    for {set index 0} {$index < $patterns} {incr index} { $master clearPinAccess $index }
  }
}

# Net names in the detailed router's violation report
# Nets of a whole-layout check (drt::check_drc) in violations between two
# objects on met1 to met5 or the vias between them. A violation of one net
# alone is left out: the check reads the clock nets of the double rule
# against that rule, and sign-off holds them to the LEF's spacing.
proc layout_violation_nets {report} {
  set names {}
  set sources {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> found]} {
      set sources [lsort -unique [split [string trim $found] " "]]
      continue
    }
    if {![regexp {on Layer (\S+)\s*$} $line -> layer]} continue
    if {![regexp {^(met[1-5]|via[2-4]?)$} $layer] || [llength $sources] < 2} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} { dict set names $name 1 }
    }
  }
  close $handle
  return [dict keys $names]
}

proc violation_nets {report} {
  set names {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} { dict set names $name 1 }
    }
  }
  close $handle
  return [dict keys $names]
}
