# Functional mode

# core_clk: DAC sample clock, east edge
# The speed grade sets the period in ps: 714.3 at 1.4 GHz, 625 at 1.6 GHz. Setup uncertainty is 3% of it,
# rounded up to a quarter ps (21.5 and 18.75).
set core_clk_period $::env(CORE_CLK_PERIOD)
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil($core_clk_period * 0.03 * 4.0) / 4.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# mdm_clk: modem clock, north edge
create_clock -name mdm_clk -period 2857.2 [get_ports mdm_clk]
set_clock_uncertainty -setup 85.8 [get_clocks mdm_clk]
set_clock_uncertainty -hold 8.0 [get_clocks mdm_clk]

# apb_clk: register interface, west edge
create_clock -name apb_clk -period 10000.0 [get_ports apb_clk]
set_clock_uncertainty -setup 300.0 [get_clocks apb_clk]
set_clock_uncertainty -hold 8.0 [get_clocks apb_clk]

# Test controls
# Scan shift is off in functional operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed, in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/txf_common.sdc
