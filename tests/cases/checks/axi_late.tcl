# AXI clock arriving 60 ps late at every register
set_clock_latency -source 60 [get_clocks axi_clk]
