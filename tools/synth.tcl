# Synthesis of datolite_ptw with gatesyn
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Slow corner, three threshold flavours
# The first library sets the units (ps and fF), so the macros' ns and pF libraries come last.
foreach flavour {RVT LVT SLVT} {
    foreach group [list INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                       AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Wires from the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells kept out
# Flops with a Q output have no scan twin, so only QN flops are mapped, and each swaps to its SDFH
# twin after the floorplan. Scan flops, latches and clock gates enter only by instance.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* ICG*}

# Registers kept for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept for counting
# Logic is still optimised across them, and write_netlist -paths prefixes every cell with its unit.
set_keep_hierarchy -all -across -min_size 200

# Wrappers kept whole
# Logic stays out of the macro, clock gate and synchronizer wrappers, so that each macro's test
# multiplexer remains a multiplexer that the MBIST mode can select, and each synchronizer stage
# feeds only the next.
set_keep_hierarchy ptw_sram_256x64 ptw_sram_128x64 ptw_regfile_128x64 ptw_clock_gate ptw_sync ptw_reset_sync

# Revision ties kept apart
# Constants do not pass out of a kept module, so the register read logic keeps a real input for each
# bit of the metal revision, and moving a bit's loads to a tie of the other value changes what is read.
# With -ports the whole netlist grew by 8,000 cells.
set_keep_hierarchy ptw_metal_revision

# Design
read_rtl -top $top -parameter WALKERS=$::env(WALKERS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
# The inner stages guide the equivalence check and leave the netlist as it is.
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
report_cell_usage > $out/cells_by_module.rpt
report_design_area > $out/area.rpt
write_netlist -flat -paths $out/$top.v
