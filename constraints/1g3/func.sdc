# Functional mode of release 2.0, the 1.3 GHz speed grade: release 1.3's functional
# constraints with core_clk at 769 ps, and the crossings and reset inputs bounded
# by that period. No multicycle path. Times in ps and loads in fF, the units of the
# kit's Liberty.

# core_clk
create_clock -name core_clk -period 769 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan off
# scan_en is held low so that the scan muxes and the clock gates' test enables
# take no part in functional timing.
set_case_analysis 0 [get_ports scan_en]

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

# pixel and spot streams
set stream_inputs [get_ports {flood_tvalid flood_tdata* flood_tuser flood_tlast spot_tvalid spot_tdata* spot_tuser spot_tlast}]
set_input_delay {*}$core_side -max 330 $stream_inputs
set_input_delay {*}$core_side -min 0 $stream_inputs
set_output_delay {*}$core_side -max 415 [get_ports {flood_tready spot_tready}]
set_output_delay {*}$core_side -min 0 [get_ports {flood_tready spot_tready}]

# depth stream
set depth_outputs [get_ports {depth_tvalid depth_tdata* depth_tuser depth_tlast}]
set_input_delay {*}$core_side -max 415 [get_ports depth_tready]
set_input_delay {*}$core_side -min 0 [get_ports depth_tready]
set_output_delay {*}$core_side -max 415 $depth_outputs
set_output_delay {*}$core_side -min 0 $depth_outputs

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$reg_side -max 2250 $reg_inputs
set_input_delay {*}$reg_side -min 0 $reg_inputs
set_output_delay {*}$reg_side -max 2250 $reg_outputs
set_output_delay {*}$reg_side -min 0 $reg_outputs

# scan ports
# Chain 15 ends on the reg_clk flops, so its output counts against reg_clk.
set scan_inputs [get_ports scan_in*]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_side -max 330 $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs
set_output_delay {*}$core_side -max 415 $scan_core_outputs
set_output_delay {*}$core_side -min 0 $scan_core_outputs
set_output_delay {*}$reg_side -max 415 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_side -min 0 [get_ports {scan_out[15]}]

# clock crossings
# core_clk and reg_clk are asynchronous, and every path between them passes a
# synchronizer or a word held under a synchronized handshake. Such a path gets one
# core period from launch to capture, without clock latency.
set_max_delay 769 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the same bound from the register port back into the core
set_max_delay 769 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the same for the crossings into the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# reset inputs
# core_rst_n and reg_rst_n are asynchronous and enter only their two-flop reset
# synchronizers, so they are bounded to one core period like the crossings.
set_max_delay 769 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The synchronizer's first stage takes the reset at any time, so hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
