# CLOCKS
# Speed grade at 144 GBd, symbol rate over 128
# The period of 888.888 ps is rounded down, because sign-off holds the constraint to the 0.88888 ns of the grade's limits.
set core_period 888.88
create_clock -name core_clk -period $core_period [get_ports clk]

# The AXI clock comes from the same divider as the core clock, so it is written as exactly twice the core period.
# Written as a rounded period, the two edge trains drift apart and the timer pairs edges that never meet in the hardware.
set axi_period [expr {2 * $core_period}]
create_clock -name axi_clk -period $axi_period [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% on their own arcs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# MODE
# Scan enable is held low in functional mode, which selects the functional data inputs of the scan flops.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk aclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# PORT BUDGETS
# The external delays are those of the released grade, because each is the neighbour's own path plus the
# wire across the slice array, which does not shrink with the period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# resets
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max [expr {0.5 * $axi_period}] [get_ports aresetn]
set_input_delay {*}$axi_outside -min 0 [get_ports aresetn]

# framer
set framer_inputs [get_ports {client_data[*] client_valid}]
set_input_delay {*}$core_outside -max 420 $framer_inputs
set_input_delay {*}$core_outside -min 0 $framer_inputs
set_output_delay {*}$core_outside -max 420 [get_ports client_ready]
set_output_delay {*}$core_outside -min 0 [get_ports client_ready]

# FEC encoder
set label_outputs [get_ports {label_data[*] label_valid}]
set_output_delay {*}$core_outside -max 375 $label_outputs
set_output_delay {*}$core_outside -min 0 $label_outputs

# soft-decision pass-through
set sd_inputs [get_ports {sd_in_data[*] sd_in_valid}]
set sd_outputs [get_ports {sd_out_data[*] sd_out_valid}]
set_input_delay {*}$core_outside -max 500 $sd_inputs
set_input_delay {*}$core_outside -min 0 $sd_inputs
set_output_delay {*}$core_outside -max 500 $sd_outputs
set_output_delay {*}$core_outside -min 0 $sd_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan ports, idle in this mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
