source flow/setup.tcl

read_db $::env(FINAL_DB)
set_dont_use $barred_cells
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
foreach scene {slow fast shift_slow shift_fast} { read_spef -corner $scene $::env(FINAL_SPEF) }
set report $::env(OUT_DIR)/min_spots.rpt

# the register's flops, by their roles
set flops {}
set file [open $::env(ROLES)]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 5] ne "" && [string match u_reg_core_registers.min_spots* [lindex $fields 5]]} {
        lappend flops [lindex $fields 0]
    }
}
close $file
if {[llength $flops] != 4} { error "min_spots_report: [llength $flops] register flops in $::env(ROLES)" }
set pins [lmap flop $flops { get_pins $flop/CLK }]
set data [lmap flop $flops { get_pins $flop/D }]
set scan [lmap flop $flops { get_pins $flop/SI }]
set sparse [get_pins {g_cluster[*].u_solver_cluster.u_loader.waiting_sparse$_DFF_P_/D}]
set reads [get_pins {u_reg_core_registers.access_rdata[*]$_DFF_P_/D}]

# setup at SS, hold at FF, both modes
set file [open $report w]
puts $file "register flops: $flops"
close $file
report_checks -from $pins -to $sparse -path_delay max -scene slow -group_path_count 2 -format end -digits 1 >> $report
report_checks -from $pins -to $reads -path_delay max -scene slow -group_path_count 4 -format end -digits 1 >> $report
report_checks -to $data -path_delay max -scene slow -group_path_count 4 -format end -digits 1 >> $report
report_checks -to $sparse -path_delay max -scene slow -group_path_count 2 -format end -digits 1 >> $report
foreach scene {fast shift_fast} {
    report_checks -to $data -path_delay min -scene $scene -group_path_count 4 -format end -digits 1 >> $report
    report_checks -to $scan -path_delay min -scene $scene -group_path_count 4 -format end -digits 1 >> $report
    report_checks -from $pins -path_delay min -scene $scene -group_path_count 8 -format end -digits 1 >> $report
}
