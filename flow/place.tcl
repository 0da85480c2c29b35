# Placement of datolite_ptw
source flow/settings.tcl
source flow/libraries.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Floorplanned design with its scan flops
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Settings of the layout tool in use
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)]} {
    source $::env(PRE_GLOBAL_PLACE_TCL)
}

# First placement, for the chain order
global_placement -density $place_density
source flow/scan.tcl
scan_stitch

# Timing-driven placement with the chains in place
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Put a buffer on every port that switches, so that the neighbours drive and load one cell
buffer_ports

# Repair slew, load and fan-out, then timing
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

# Save the stage
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
