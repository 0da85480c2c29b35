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

# Sum the cell and macro areas of the netlist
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

# Take the fixed core, or size one from the netlist at another walker count
set walkers $::env(WALKERS)
if {$walkers == $outline_walkers} {
    set core_width $core_side
    set core_height $core_side
    set sizing "fixed outline"
} else {
    # Keep a column of four 256x64 macros with its halos inside the core
    set side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
    set column_height [expr {4 * 42.0 + 3 * $macro_gap + 2 * $macro_halo}]
    set core_height [expr {max($side * sqrt($core_aspect), $column_height)}]
    set core_width [expr {($cell_area + $macro_area) / $core_utilization / $core_height}]

    # Snap both sides to whole rows and sites
    set core_width [expr {ceil($core_width / $core_step) * $core_step}]
    set core_height [expr {ceil($core_height / $core_step) * $core_step}]
    set sizing "sized from the netlist at $walkers walkers"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%s), die %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $sizing $die_width $die_height [expr {100 * $start_utilization}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Record the netlist's areas, which later stages no longer show
odb::dbDoubleProperty_create $block netlist_cell_area $cell_area
odb::dbDoubleProperty_create $block netlist_macro_area $macro_area

# Macros, taps, pins and grid
source flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pins.tcl
source flow/pdn.tcl

# Spare cells and metal revision ties, fixed before placement
source flow/spares.tcl

# Scan flops in place of plain flops
source flow/scan.tcl
scan_swap

# Save the stage
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
