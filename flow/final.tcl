# Fill of the routed datolite_ptw
source flow/settings.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Routed design after its repair
read_db $::env(ECO_DB)

# Fill every gap in the rows, so that wells and implants run unbroken between the taps
filler_placement $filler_masters
global_connect
check_placement

# Save the stage
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
