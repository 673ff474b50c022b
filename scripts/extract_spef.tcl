# Parasitics of the routed chsim layout at one corner (run in openroad)
#   CORNER=slow openroad -no_init -exit scripts/extract_spef.tcl
# Environment: CORNER (slow, typical or fast), DB (default build/chsim/9_final.odb),
# SPEF_DIR (default build/chsim/spef), PDK_ROOT (default /opt/pdk)

proc fail {message} {
  puts "extract_spef: FAIL: $message"
  exit 1
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/chsim/9_final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/chsim/spef"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

# Sign-off's pairing of corner and rules: slow with max RC, fast with min RC
set rc_sets {slow max typical nom fast min}
if {![dict exists $rc_sets $corner]} { fail "CORNER must be one of slow, typical or fast, not '$corner'" }
set rules $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_sets $corner].calibre
if {![file readable $rules]} { fail "no extraction rules $rules" }
if {![file readable $db_file]} { fail "no database $db_file" }

read_db $db_file
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { fail "$db_file has no routed wires" }

# The database is not written back: extraction drops the router's patches
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules

file mkdir $spef_dir
set spef $spef_dir/chsim_$corner.spef
write_spef $spef.part
if {![file exists $spef.part] || [file size $spef.part] == 0} { fail "write_spef left no file" }
file rename -force $spef.part $spef
puts "extract_spef: $corner: $routed routed nets, [file tail $rules] -> $spef"
