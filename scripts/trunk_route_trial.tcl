# Trial: detailed route of the clock trunk nets alone (run in openroad)
#   DB=build/chsim/7_global_route.odb OUT=build/trunk_trial/trunk.odb THREADS=8 \
#     openroad -no_init -exit scripts/trunk_route_trial.tcl
# then scripts/clock_layer_report.tcl with DB set to OUT.
#
# It asks whether the trunk nets leave met3 and met4 because signal nets
# compete for the same tracks. Every other net is set aside for the route
# (made special, with its global-route guides kept aside and put back after),
# so the router sees only the trunk nets, the cells, the memories and the
# power grid. Guides of trunk nets on met5 are moved to met3, the other
# horizontal layer, since the trunk rule allows met3 and met4 only. The
# database written holds the trunk routes and no other wiring, and is for
# the clock-layer report only.

proc fail {message} {
  puts "trunk_route_trial: FAIL: $message"
  exit 1
}
foreach name {DB OUT THREADS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(DB)]} { fail "no database $::env(DB)" }
read_db $::env(DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rect [odb::Rect]

# Trunk nets as scripts/clock_layer_report.tcl defines them: the clock
# ports' nets and every clock net whose loads are all tree cells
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
proc trunk_net {net} {
  if {![clock_net $net]} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![tree_cell [$iterm getInst]]} { return 0 }
  }
  return 1
}

proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}
proc put_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    $::rect init $x1 $y1 $x2 $y2
    set made [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via_layer] $::rect $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
  }
}

set trunks 0
set moved 0
set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[trunk_net $net]} {
    incr trunks
    set guides {}
    foreach guide [take_guides $net] {
      lassign $guide layer via_layer
      if {$layer eq "met5"} { set layer met3; incr moved }
      if {$via_layer eq "met5"} { set via_layer $layer }
      lappend guides [lreplace $guide 0 1 $layer $via_layer]
    }
    put_guides $net $guides
    continue
  }
  lappend aside $net [take_guides $net]
  $net setSpecial
}
if {!$trunks} { fail "no trunk nets in $::env(DB)" }
puts "trunk_route_trial: $trunks trunk nets routed alone, [expr {[llength $aside] / 2}] other nets set aside, $moved met5 guides moved to met3"

set_routing_layers -signal met1-met4
detailed_route -verbose 1

foreach {net guides} $aside {
  $net clearSpecial
  put_guides $net $guides
}
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
puts "trunk_route_trial: wrote $::env(OUT)"
