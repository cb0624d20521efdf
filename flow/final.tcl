source flow/setup.tcl

read_db $::env(ROUTED_DB)
set_dont_use $barred_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
outline_geometry

# layout and netlist
# Both are written ahead of extraction, which drops the router's patches.
set top $::env(TOP)
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/$top.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_DIR)/$top.v

# extraction
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$top.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(OUT_DIR)/$top.spef }

# reports
set report $::env(OUT_DIR)/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast} {
    report_checks -path_delay min_max -scene $corner -format end -group_path_count 1 -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report
