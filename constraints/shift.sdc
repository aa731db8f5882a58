# Scan shift: clk and aclk come in phase from the tester at 10 ns
set core_period 10000
set aclk_divide 1
source constraints/clocks.sdc

# Scan mode on while shifting. scan_en stays free and is timed as an input at the shift
# period, so that its tree to every scan flop and clock gate is checked for setup and hold.
set_case_analysis 1 [get_ports scan_mode]

# Every port gets 40% of its clock's period.
set lane_budget [expr {0.4 * $core_period}]
set sched_budget [expr {0.4 * $core_period}]
set axi_budget [expr {0.4 * $core_period}]
set tap_budget [expr {0.4 * 20000}]
set scan_budget [expr {0.4 * $core_period}]

# Through the scan-mode bypass the resets reach every flop, within one shift period.
set core_reset_bound $core_period
set axi_reset_bound $core_period

source constraints/interfaces.sdc
