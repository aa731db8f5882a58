# Drivers, loads, derates, port budgets and exceptions of every mode

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {lane_op_valid lane_op_code[*] lane_op_mask[*] lane_op_src0[*] lane_op_src1[*] lane_op_src2[*]}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their cells get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival aclk]
set tap_reference [at_mean_arrival tck]

# Lanes, north edge
set lane_inputs [get_ports {lane_op_ready lane_res_valid lane_res_mask[*] lane_res_data[*]}]
set lane_outputs [get_ports {lane_op_valid lane_op_code[*] lane_op_mask[*] lane_op_src0[*] lane_op_src1[*] lane_op_src2[*]}]
set_input_delay {*}$core_reference -max $lane_budget $lane_inputs
set_input_delay {*}$core_reference -min 0 $lane_inputs
set_output_delay {*}$core_reference -max $lane_budget $lane_outputs
set_output_delay {*}$core_reference -min 0 $lane_outputs

# Scheduler, west edge
set sched_inputs [get_ports {sched_valid sched_opcode[*] sched_src0[*] sched_src1[*] sched_src2[*] sched_dst[*] sched_mask[*] sched_warp[*]}]
set sched_outputs [get_ports {sched_ready sched_wb_valid sched_wb_warp[*] sched_wb_dst[*]}]
set_input_delay {*}$core_reference -max $sched_budget $sched_inputs
set_input_delay {*}$core_reference -min 0 $sched_inputs
set_output_delay {*}$core_reference -max $sched_budget $sched_outputs
set_output_delay {*}$core_reference -min 0 $sched_outputs

# AXI4-Lite on aclk, east edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_reference -max $axi_budget $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max $axi_budget $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# TAP on tck, east edge; tap_tdo is launched on the falling edge and sampled outside on the rising one
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports tap_tdo]
set_input_delay {*}$tap_reference -max $tap_budget $tap_inputs
set_input_delay {*}$tap_reference -min 0 $tap_inputs
set_output_delay {*}$tap_reference -max $tap_budget $tap_outputs
set_output_delay {*}$tap_reference -min 0 $tap_outputs

# Scan, east edge
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs

# Resets
# Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
# domain. The pin gets 40% of its domain's period outside, and its paths are bounded by the mode's
# reset bound; hold has no meaning for an asynchronous input.
set core_reset [get_ports rst_n]
set axi_reset [get_ports aresetn]
set tap_reset [get_ports trst_n]
# The delays count from the clock's source, not from the tree's mean arrival, because the
# bounds below ignore clock latency as well.
set_input_delay -clock clk -max [expr {0.4 * $core_period}] $core_reset
set_input_delay -clock clk -min 0 $core_reset
set_input_delay -clock aclk -max [expr {0.4 * $core_period * $aclk_divide}] $axi_reset
set_input_delay -clock aclk -min 0 $axi_reset
set_input_delay -clock tck -max $tap_budget $tap_reset
set_input_delay -clock tck -min 0 $tap_reset
set_max_delay $core_reset_bound -ignore_clock_latency -from $core_reset
set_max_delay $axi_reset_bound -ignore_clock_latency -from $axi_reset
set_max_delay 20000 -ignore_clock_latency -from $tap_reset
set_false_path -hold -from [list $core_reset $axi_reset $tap_reset]

# Crossings between tck and clk
# BIST start and done pass two-stage synchronizers, and the status bits are read by the TAP only
# after the synchronized done bit is seen, so each path is bounded to one core period instead of timed.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
