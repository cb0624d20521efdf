# Scan shift mode of release 2.0, the 1.3 GHz speed grade: release 1.3's shift
# constraints with the reset inputs bounded by the grade's core period, 769 ps.
# Both clocks come from the tester at 100 MHz in phase, so paths
# between them are timed as synchronous. Times in ps and loads in fF.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan on
# scan_en is held high, so every flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays carry 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set reg_side [at_mean_arrival reg_clk]

# core_clk ports
set core_inputs [get_ports {flood_tvalid flood_tdata* flood_tuser flood_tlast spot_tvalid spot_tdata* spot_tuser spot_tlast depth_tready scan_in*}]
set core_outputs [get_ports {flood_tready spot_tready depth_tvalid depth_tdata* depth_tuser depth_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_side -max 4000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# reg_clk ports
# Chain 15 ends on the reg_clk flops, so its output counts against reg_clk.
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq scan_out[15]}]
set_input_delay {*}$reg_side -max 4000 $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max 4000 $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs

# reset inputs
# core_rst_n and reg_rst_n stay asynchronous in shift, bounded to one core period
# like in functional mode.
set_max_delay 769 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The synchronizer's first stage takes the reset at any time, so hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
