# A changed module synthesized alone, for the spare count. Times in ps.

# core_clk
create_clock -name core_clk -period 833 [get_ports clk]
