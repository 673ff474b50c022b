# Settings shared by the OpenROAD stages of chsim

set build   $::env(BUILD)
set grade   $::env(GRADE)
set threads $::env(THREADS)
set kit     $::env(PDK_ROOT)/sky130A/libs.ref

set tech_lef    $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The cell LEF is the grade's copy, whose antenna diode has no gate area
# (scripts/grade_setup.py)
set cell_lefs   [list $grade/cells/sky130_fd_sc_hd.lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
set memory_lefs [lsort [glob $grade/lef/*.lef]]
set memory_libs [lsort [glob $grade/lib/*.lib]]
set slow_lib    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set memory_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set flow_sdc    sdc/chsim_flow.sdc
set site        unithd
set tap_master  sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master  sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_2

# Cells kept one site apart from their neighbours at every legalization.
# The tie cell breaks npc.2 beside some cells, and so did o21ai_0 beside
# and2_0 at four places in run R8, and and2_0 beside a32oi_1 once in run R10.
set padded_masters [list $tie_master sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0]

# Floorplan targets
set target_utilization 0.46
set aspect_ratio       1.6
set macro_channel      40.0
set macro_spacing      60.0
set min_macro_spacing  50.0
set macro_halo         10.0
set placement_density  0.55

# Core of the RTL-freeze outline (floorplan document), in um
set freeze_core {2351.06 1471.52}

# Memory tiers per lane: state_north puts the filter state pair above the
# history memory, state_south swaps the tiers. MEMORY_ARRANGEMENT overrides
# it, and the floorplan stamp records that setting.
set memory_arrangement state_north
if {[info exists ::env(MEMORY_ARRANGEMENT)] && $::env(MEMORY_ARRANGEMENT) ne ""} {
  set memory_arrangement $::env(MEMORY_ARRANGEMENT)
}

# Repair settings. The fanout limit is the flow's own: it makes repair build
# trees for scan_en and the resets instead of long chains.
set max_fanout  16
set slew_margin 10
# Nets into the memories run up to 800 um round the macros, where a buf_4
# reaches 0.9 ns at the slow corner and slew repair alone left them (run R6)
set max_wire_length 700
set cap_margin  20
set setup_margin           0.05
set repair_tns_percent     100
set max_repair_utilization 70
set min_routing_layer  met1
set max_routing_layer  met5

set_thread_count $threads

# Probe and low-power cells are no buffers for repair
set dont_use_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}

proc read_views {} {
  global tech_lef cell_lefs memory_lefs slow_lib memory_libs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $memory_lefs { read_lef $lef }
  read_liberty $slow_lib
  foreach lib $memory_libs { read_liberty $lib }
}

proc load_stage {name} {
  global build tech_lef cell_lefs memory_lefs slow_lib memory_libs dont_use_cells
  read_liberty $slow_lib
  foreach lib $memory_libs { read_liberty $lib }
  read_db $build/$name.odb
  set_dont_use $dont_use_cells
}

# Estimated parasitics from layer values fitted to the kit's extraction of a
# routed database. The technology LEF's own values gave less than half of the
# extracted wire load (run R6).
proc set_wire_estimates {} {
  source flow/layer_rc.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

proc read_constraints {} {
  global flow_sdc max_fanout
  set ::env(SIGNOFF_ROLE) slow
  read_sdc $flow_sdc
  set_max_fanout $max_fanout [current_design]
}

# New cells join the supplies before every save
proc save_stage {name} {
  global build
  if {[llength [[ord::get_db_block] getGlobalConnects]]} { global_connect }
  write_db $build/$name.odb
}

proc stage_summary {} {
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# tee takes one command, so each report is a proc
proc report_stage {name} {
  global build
  tee -file $build/$name.rpt -quiet stage_summary
}

# Instances of a master, found by name
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} { lappend found $inst }
  }
  return $found
}
