# Routed length by layer and via count by cut layer of every net (run in openroad)
#   DB=build/chsim/8_detail_route.odb OUT=build/rc/lengths.csv openroad -no_init -exit scripts/net_layer_lengths.tcl

proc fail {message} {
  puts "net_layer_lengths: FAIL: $message"
  exit 1
}

foreach name {DB OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(DB)]} { fail "no database $::env(DB)" }
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set wire_layers {li1 met1 met2 met3 met4 met5}
set cut_layers {mcon via via2 via3 via4}

set out [open $::env(OUT).part w]
puts $out [join [concat net type rule pins $wire_layers $cut_layers] ,]

# A segment's rectangle runs half a width past each end point, so the
# centre-line length is its long side less its short side
set routed 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed

  set lengths [dict create]
  foreach layer [concat $wire_layers $cut_layers] { dict set lengths $layer 0 }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set cut [[$via getBottomLayer] getUpperLayer]
        dict incr lengths [$cut getName]
      } else {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        set layer [[$shape getTechLayer] getName]
        dict set lengths $layer [expr {[dict get $lengths $layer] + abs($dx - $dy)}]
      }
    }
  }

  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set row [list [$net getName] $type $rule $pins]
  foreach layer $wire_layers { lappend row [format %.3f [expr {double([dict get $lengths $layer]) / $dbu}]] }
  foreach layer $cut_layers { lappend row [dict get $lengths $layer] }
  puts $out [join $row ,]
}
close $out
if {!$routed} { fail "$::env(DB) has no routed wires" }
file rename -force $::env(OUT).part $::env(OUT)
puts "net_layer_lengths: $routed routed nets -> $::env(OUT)"
