# Timing of a placed layout in one mode
source flow/settings.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)
set mode $::env(MODE)

read_db $::env(LAYOUT_DB)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Setup and hold at the slow corner
set report $out/timing_$mode.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
puts "timing $mode: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
