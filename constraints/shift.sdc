# CLOCKS
# Both clocks shift the chains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# scan
# scan_en is left free and timed from its budget to every scan enable and
# clock-gate test enable, so the capture paths are timed at this period too.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# The last chain holds the reg_clk flops.
set_input_delay {*}$register_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[15]}]

# core interfaces
set core_inputs [get_ports {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast hw_awready hw_wready hw_bvalid hw_bresp[*] cq0_ready cq1_ready ev_ready df_req_ready df_rsp_valid df_rsp_srq[*] df_rsp_desc[*] df_rsp_empty df_rsp_last}]
set core_outputs [get_ports {rx_tready hw_awvalid hw_awaddr[*] hw_awlen[*] hw_awsize[*] hw_awburst[*] hw_wvalid hw_wdata[*] hw_wstrb[*] hw_wlast hw_bready cq0_valid cq0_cqn[*] cq0_index[*] cq0_data[*] cq1_valid cq1_cqn[*] cq1_index[*] cq1_data[*] ev_valid ev_cqn[*] df_req_valid df_req_srq[*] df_req_count[*] df_rsp_ready}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port
set_input_delay {*}$register_outside -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# CROSSINGS
# Register requests cross into clk through rxd_sync while address and data stay
# still, so bound the skew of the held bits to one core period instead of timing them.
# The bounds start at the registers, because scan_en is timed to clk and reaches
# the reg_clk flops of the last chain, where it keeps its setup and hold checks.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]

# Acknowledge and read data cross back the same way, held until the request drops.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks reg_clk]

# RESETS
# rst_n is asserted asynchronously and released through rxd_reset_sync, so
# only its delay to the synchronizer is bounded.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n reaches its own synchronizer in the reg_clk domain the same way.
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
