# Static drop estimate from the bumps
source flow/settings.tcl
source flow/libraries.tcl
source flow/bumps.tcl
set out $::env(STAGE_DIR)
read_db $::env(LAYOUT_DB)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# Give M8 and M9 0.4 ohm a square, since the kit gives them no resistance
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
estimate_parasitics -placement

# Activity and macro power
# The logic toggles at a fifth of the clock, and each macro draws its 3 mW as if accessed every cycle.
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.003
    }
}
report_power > $out/ir_power.rpt

# Sources at every bump pad of the rail
set map [read_bump_map $::env(BUMP_MAP)]
foreach net {VDD VSS} {
    set file $out/ir_sources_$net.csv
    set channel [open $file w]
    dict for {name site} [dict get $map bumps] {
        lassign $site supply x y
        if {$supply eq $net} {
            puts $channel "$x, $y, [dict get $map pad], [expr {$net eq "VDD" ? 0.63 : 0.0}]"
        }
    }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
    analyze_power_grid -net $net -vsrc $file -voltage_file $out/ir_$net.csv
}
