# Clock tree of datolite_ptw
source flow/settings.tcl
source flow/scenes.tcl
source flow/clocks.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Placed design in every mode at both corners
read_db $::env(PLACE_DB)
read_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
report_scenes cts_before

# Take the macros off the clock nets
# The tree builder would give the macros a tree of their own with an insertion delay of its own,
# so their clock pins rejoin the register tree once it stands.
set macro_clocks [detach_macro_clocks]
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# Build the trees of clk, hclk and tck, with the tool's own bounds from CTS_ARGS
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# Clock each macro from the register tree beside it
estimate_parasitics -placement
attach_macro_clocks $macro_clocks

# Settings of the layout tool in use, after the tree
if {[info exists ::env(POST_CTS_TCL)]} {
    source $::env(POST_CTS_TCL)
}

# Port budgets from the built tree
reread_modes
estimate_parasitics -placement
report_clock_tree cts_tree $out/clocks_tree.rpt
report_scenes cts_tree

# Repair limits, then setup at the slow corner and hold at the fast one
repair_design_test_inputs_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Win back setup that hold repair spent on shared paths
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
check_placement
global_connect
report_scenes cts
report_clock_tree cts $out/clocks.rpt
report_buffer_tree scan_en
write_timing_report $out/timing.rpt

# Save the stage
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
