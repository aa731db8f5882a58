# Clocks of every mode

create_clock -name clk -period $core_period [get_ports clk]

# aclk comes from the chip's divider, so it is a generated clock of clk at its own port.
create_generated_clock -name aclk -source [get_ports clk] -divide_by $aclk_divide [get_ports aclk]

create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
