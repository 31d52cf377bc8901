# Clocks without port budgets
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name hclk -period 2000 [get_ports hclk]
