# Worst path of each group that the plan names, at the slow corner
# Times one layout in the functional mode: the placed one on estimated wires, or a routed one with
# its extracted wires. Each group prints its worst slack and the report holds its worst paths.
source flow/settings.tcl
source flow/corners.tcl
set out $::env(STAGE_DIR)

# Read slow-corner views, layout, constraints and wires
foreach file [corner_library_files SS] {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)
set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(SURVEY_SDC)
if {$spef ne ""} {
    read_spef $spef
    puts "path_survey: $::env(LAYOUT_DB) with $spef, propagated clocks"
} else {
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    puts "path_survey: $::env(LAYOUT_DB) on estimated wires, ideal clocks"
}

# Report every group of paths that the grade names
proc group {name args} {
    global out
    foreach arg $args {
        if {[string index $arg 0] ne "-" && [llength $arg] == 0} {
            error "path_survey: group $name names no object"
        }
    }
    set file $out/$name.rpt
    report_checks -path_delay max {*}$args -group_path_count 3 -fields {slew cap input_pins} -digits 1 > $file
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
        puts [format "path_survey: %-14s worst %8.1f ps  %s -> %s" $name $slack \
            [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    } else {
        error "path_survey: group $name has no path"
    }
}

puts "path_survey: clk period [get_property [get_clocks clk] period] ps"
report_wns -digits 1
report_tns -digits 1
group l3_tag -from [get_pins {u_lookup.u_tag*.u_macro/rd_out*}]
group l3_hit -from [get_pins {u_lookup.u_tag*.u_macro/rd_out*}] -to [get_cells -quiet {u_lookup.l3_hit* u_lookup.l3_data* u_lookup.l3_way*}]
group l3_data -from [get_pins {u_lookup.u_data*.u_macro/rd_out*}]
group walk_macro -from [get_pins {u_gpsc.*.u_macro/rd_out* u_ntlb.*.u_macro/rd_out* u_hpsc.*.u_macro/rd_out*}]
group queue_macro -from [get_pins -quiet {u_queue.u_low.u_macro/rdata_out* u_queue.u_high.u_macro/rdata_out*}]
group axi_out -to [get_ports {axi_ar* axi_rready}]
group axi_in -from [get_ports {axi_r* axi_arready}]
group desc_in -from [get_ports {desc_valid desc_data*}]
group desc_out -to [get_ports desc_ready]
group span_out -to [get_ports {span_valid span_data*}]
group span_in -from [get_ports span_ready]
group cutter -to [get_cells -quiet {u_frontend.gen_stream*.u_context.cut_address* u_frontend.gen_stream*.u_context.cut_end* u_frontend.g_length*}]
group run_address -to [get_cells -quiet {u_frontend.gen_stream*.u_context.run_address* u_frontend.gen_stream*.u_context.row_address* u_frontend.gen_stream*.u_context.plane_address*}]
group fill_from -from [get_cells -quiet {u_lookup.fill_*}]
group fill_to -to [get_cells -quiet {u_lookup.fill_*}]
group merge -to [get_cells -quiet {u_alloc.cmp* u_alloc.head_match* u_alloc.alloc_result* u_alloc.retry_match*}]
group hclk_to_clk -from [get_clocks hclk] -to [get_clocks clk]
group clk_to_hclk -from [get_clocks clk] -to [get_clocks hclk]
group tck_to_clk -from [get_clocks tck] -to [get_clocks clk]
group clk_to_tck -from [get_clocks clk] -to [get_clocks tck]
group reset -from [get_ports rst_n]

# Count endpoints under zero and under 40 ps, by unit
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 40 -format end > $out/endpoints_40.rpt
puts "path_survey: done"
