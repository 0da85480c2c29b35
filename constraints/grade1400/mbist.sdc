# Memory BIST mode constraints of the 1.4 GHz grade
# As constraints/mbist.sdc of the 1.2 GHz grade, with clk at 714 ps and the neighbours' shares of it:
# 40% (286 ps) for the descriptor, span and clk scan ports, 55% (393 ps) for AXI4, and the bounds
# of the crossings and of the core reset at one clk period. Scan shift is the same in both grades
# and uses constraints/shift.sdc.

# Clocks in ps
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their libraries have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]

# Test controls
# Hold scan shift off, because functional traffic never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that the synchronized core reset acts
set_case_analysis 0 [get_ports test_mode]
# Hold memory BIST running (its flop's inverted output low), so that every macro takes its test path
set_case_analysis 0 [get_pins {u_mbist.running*/QN}]

# Neighbours, loads in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set tck_outside [at_mean_arrival tck]

# Descriptor port
set_input_delay {*}$clk_outside -max 286 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$clk_outside -max 286 [get_ports desc_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports desc_ready]

# Span port
set_input_delay {*}$clk_outside -max 286 [get_ports span_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports span_ready]
set_output_delay {*}$clk_outside -max 286 [get_ports {span_valid span_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {span_valid span_data[*]}]

# AXI4 read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay {*}$clk_outside -max 393 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 393 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# AHB-Lite slave, its reset and the fault interrupt
set ahb_inputs [get_ports {hresetn ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata[*] ahb_resp fault_irq}]
set_input_delay {*}$hclk_outside -max 1000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Test access port
set_input_delay {*}$tck_outside -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 2000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# Scan chains
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 286 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 286 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$hclk_outside -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Bound the core reset to one clk period, because it only enters the reset synchronizer
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# Check no hold on the core reset, which is synchronized inside
set_false_path -hold -from [get_ports rst_n]
# Bound the test reset to one tck period, because it clears the TAP asynchronously
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# Check no hold on the test reset, which the TAP takes asynchronously
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and hclk
# Bound commands into the core by one clk period, less than the two hclk edges of their handshake
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Check no hold from hclk into clk, since both clocks are asynchronous
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Bound status and fault state into hclk by one clk period, less than their synchronizer delay
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Check no hold from clk into hclk, since both clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Crossings between clk and tck
# Bound memory BIST control into the core by one clk period
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Check no hold from tck into clk, since both clocks are asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Bound memory BIST status into the TAP by one clk period
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Check no hold from clk into tck, since both clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
