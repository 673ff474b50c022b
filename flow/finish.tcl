# Fill, the final database, its DEF and netlist
source flow/config.tcl

set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

load_stage 8_1_eco

# Plain fill cells only: they carry no metal above the rails, so they can
# follow the router. Decap cells would bring li1 next to routed wires.
filler_placement $fill_masters
check_placement -verbose

# Final views. The netlist leaves out fill and taps, which have no function.
save_stage 9_final
write_def $build/9_final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $build/9_final.v

# Record
proc final_summary {} {
  puts "final database: [llength [[ord::get_db_block] getInsts]] instances"
  report_design_area
}
tee -file $build/9_final.rpt -quiet final_summary
