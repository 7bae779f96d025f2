# Salinas-HJE functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Hold scan enable low, so that every scan flop captures its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
