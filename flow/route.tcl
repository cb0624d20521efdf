source flow/setup.tcl

read_db $::env(CTS_DB)
set_dont_use $barred_cells
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
outline_geometry
set_wire_rc -clock -layer M5

# routing layers
# Signals and clocks stay on M2-M7. M8 and M9 carry the power mesh alone, and M1
# holds the cells' pins and rails.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.2

# global route
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
estimate_parasitics -global_routing
set report $::env(OUT_DIR)/global.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# repair at global route
global_route -start_incremental
# scan_en's tree is repaired with its constant lifted, as after the clock tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_hold_behind_port_buffers 3
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scene $corner -format end -group_path_count 1 -digits 1 >> $report
}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report
write_db $::env(OUT_DIR)/global.odb
write_def $::env(OUT_DIR)/global.def

# antennas
# The kit's technology LEF states no antenna rules, so the check is expected to
# find nothing and the repair then has nothing to do.
set antenna_nets [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas
    check_antennas -report_file $::env(OUT_DIR)/antenna.rpt
}

# detailed route
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(OUT_DIR)/routed.odb
write_def $::env(OUT_DIR)/routed.def
