# Views at the slow and the fast corner for the stages that repair hold.
# The constraints bring the slow corner's derates, which are equal or more
# pessimistic for hold at the fast one.
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

proc load_stage_corners {name} {
  global build slow_lib fast_lib memory_libs dont_use_cells
  define_corners slow fast
  foreach corner {slow fast} lib [list $slow_lib $fast_lib] {
    read_liberty -corner $corner $lib
    foreach memory_lib $memory_libs { read_liberty -corner $corner $memory_lib }
  }
  read_db $build/$name.odb
  set_dont_use $dont_use_cells
}

# Worst and total negative slack by corner, one line each
proc corner_slacks {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "%-4s %s worst slack %.3f ns, total negative slack %.3f ns" $corner \
        [expr {$side eq "max" ? "setup" : "hold "}] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
  }
}
