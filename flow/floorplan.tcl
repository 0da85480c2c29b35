# Floorplan of datolite_ptw
source flow/settings.tcl
source flow/libraries.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Netlist and functional constraints
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# Size the core from cells and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]

# Keep a column of four 256x64 macros with its halos inside the core at any walker count
set column_height [expr {4 * 42.0 + 3 * $macro_gap + 2 * $macro_halo}]
set core_height [expr {max($side * sqrt($core_aspect), $column_height)}]
set core_width [expr {($cell_area + $macro_area) / $core_utilization / $core_height}]

# Snap both sides to 2.16 um, a whole number of rows and sites
set step 2.16
set core_width [expr {ceil($core_width / $step) * $step}]
set core_height [expr {ceil($core_height / $step) * $step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros, taps, pins and grid
source flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pins.tcl
source flow/pdn.tcl

# Scan flops in place of plain flops
source flow/scan.tcl
scan_swap

# Save the stage
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
