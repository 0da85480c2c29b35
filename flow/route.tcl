# Global and detailed routing of datolite_ptw
source flow/settings.tcl
source flow/scenes.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Design with its clock tree, in every mode at both corners
read_db $::env(CTS_DB)
read_modes 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Route globally, with no overflow allowed
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_scenes route_global

# Repair on the global routes and route the changed nets again
global_route -start_incremental
repair_design_test_inputs_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Win back setup that hold repair spent on shared paths
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes route_repaired

# Settings of the layout tool in use, before detailed routing
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}

# Check antennas on the global routes
# The kit's technology file holds no antenna rules, so nothing is expected to break them.
set antennas [check_antennas -report_file $out/antennas_global.rpt]
puts "route: $antennas antenna violations on the global routes"

# Route in detail
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $signal_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
set antennas [check_antennas -report_file $out/antennas.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Settings of the layout tool in use, after detailed routing
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

# Save the stage before extraction
global_connect
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
report_scenes route
write_timing_report $out/timing.rpt
