# BIST mode: functional clocks with the BIST controller running
set core_period 740.7
set aclk_divide 2
source constraints/clocks.sdc

# Test pins held at their functional values
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Each collar selects its SRAM inputs by its own registered BIST enable (local_ce), so BIST
# holds every collar's multiplexer in test position through that register. ASAP7 flops have
# only an inverted output, so the BIST state is 0 on QN.
set collar_selects [get_pins -of_objects [get_cells {*u_sram.local_ce*}] -filter "direction == output"]
set_case_analysis 0 $collar_selects

# Port budgets
set lane_budget 260
set sched_budget 330
set axi_budget 740
set tap_budget [expr {0.4 * 20000}]
set scan_budget [expr {0.4 * $core_period}]

# Resets reach only their synchronizers here, within one period of their domain.
set core_reset_bound $core_period
set axi_reset_bound [expr {$core_period * $aclk_divide}]

source constraints/interfaces.sdc

# scan_out carries chain data only while shifting, and the tester strobes it at the shift
# period, which shift mode times; here it would only time the last flop of each chain.
set_false_path -to [get_ports {scan_out[*]}]

# scan_in feeds only the scan input of each chain's first flop, which takes it while shifting;
# shift mode times it at the shift period.
set_false_path -from [get_ports {scan_in[*]}]
