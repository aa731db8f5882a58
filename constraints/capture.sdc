# Scan capture at speed (launch on capture)
set core_period 740.7
set aclk_divide 2
source constraints/clocks.sdc

# Scan mode on, scan enable off while capturing
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds rst_n and aresetn inactive while it captures, so the scan-mode reset bypass
# carries no transition at speed.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports aresetn]

# Port budgets
set lane_budget 260
set sched_budget 330
set axi_budget 740
set tap_budget [expr {0.4 * 20000}]
set scan_budget [expr {0.4 * $core_period}]

# Reset bounds, for the TAP's reset alone since the other two are held
set core_reset_bound $core_period
set axi_reset_bound [expr {$core_period * $aclk_divide}]

source constraints/interfaces.sdc

# scan_out carries chain data only while shifting, and the tester strobes it at the shift
# period, which shift mode times; here it would only time the last flop of each chain.
set_false_path -to [get_ports {scan_out[*]}]

# scan_in feeds only the scan input of each chain's first flop, which takes it while shifting;
# shift mode times it at the shift period.
set_false_path -from [get_ports {scan_in[*]}]
