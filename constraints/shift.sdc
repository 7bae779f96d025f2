# Salinas-HJE scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Hold scan enable high, so that every scan flop takes its chain input and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]
