# Synthesis and layout
set core_period 740.7
set aclk_divide 2
source constraints/clocks.sdc

# The test pins stay free, so that repair also sees the scan enable tree and the shift paths'
# hold.

# Port budgets
set lane_budget 260
set sched_budget 330
set axi_budget 740
set tap_budget [expr {0.4 * 20000}]
set scan_budget [expr {0.4 * $core_period}]

# With scan_mode free the flow also sees the scan-mode reset bypass, which reaches every flop
# and changes only at the shift period (capture holds the resets inactive), so the resets get
# that bound here. The sign-off modes bound them mode by mode.
set core_reset_bound 10000
set axi_reset_bound 10000

source constraints/interfaces.sdc

# Test pins
# scan_en and scan_mode change only while the clocks run at the 10 ns shift period (capture
# launches on capture with scan_en held low), so their paths get that period here instead of
# one core cycle. Shift mode times scan_en with 40% of its period outside, and it gets the same
# here. Over 13 core cycles (6 of aclk) that leaves its tree 5.6 ns (4.9 ns into aclk), a
# little less than the 6 ns of shift.
# The counts are in cycles of the capturing clock, and hold goes back to the launching edge.
set_input_delay {*}$core_reference -max [expr {0.4 * 10000}] [get_ports scan_en]
set test_pins [get_ports {scan_en scan_mode}]
set_multicycle_path -setup -end 13 -from $test_pins -to [get_clocks clk]
set_multicycle_path -hold -end 12 -from $test_pins -to [get_clocks clk]
set_multicycle_path -setup -end 6 -from $test_pins -to [get_clocks aclk]
set_multicycle_path -hold -end 5 -from $test_pins -to [get_clocks aclk]

# scan_in and scan_out carry chain data only while shifting, so they get the shift period too.
set chain_inputs [get_ports {scan_in[*]}]
set_multicycle_path -setup -end 13 -from $chain_inputs -to [get_clocks clk]
set_multicycle_path -hold -end 12 -from $chain_inputs -to [get_clocks clk]
set_multicycle_path -setup -end 6 -from $chain_inputs -to [get_clocks aclk]
set_multicycle_path -hold -end 5 -from $chain_inputs -to [get_clocks aclk]
set_multicycle_path -setup -end 13 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -end 12 -to [get_ports {scan_out[*]}]
