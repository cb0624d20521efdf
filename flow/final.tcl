source flow/setup.tcl

read_db $::env(ROUTED_DB)
set_dont_use $barred_cells
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
outline_geometry
set block [ord::get_db_block]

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
foreach scene {slow fast shift_slow shift_fast} { read_spef -corner $scene $::env(OUT_DIR)/$top.spef }

# reports
set report $::env(OUT_DIR)/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scene $corner -format end -group_path_count 1 -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report

# clock trees
set report $::env(OUT_DIR)/clock.rpt
set file [open $report w]
close $file
foreach corner {slow fast} {
    set file [open $report a]
    puts $file "scene $corner"
    close $file
    report_clock_skew -scene $corner -digits 1 >> $report
    report_clock_skew -hold -scene $corner -digits 1 >> $report
    report_clock_latency -scene $corner -digits 1 >> $report
}

# tree figures
# Arrivals at the flops of each tree, apart from the clock gates, and at the
# SRAM clock pins, which are clocked ahead of the flops' mean on purpose. Pin
# arrivals are the extremes over the scenes: late ones come from SS and early
# ones from FF.
set file [open $report a]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    foreach clock {core_clk reg_clk} {
        set flops {}
        set macros {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
            set arrival [get_property $pin $property]
            if {[$master isBlock]} {
                lappend macros $arrival
            } elseif {![string match ICG* [$master getName]]} {
                lappend flops $arrival
            }
        }
        set flops [lsort -real $flops]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        puts $file [format "tree %s %s flops %d earliest %.1f latest %.1f mean %.1f spread %.1f" $clock $corner \
            [llength $flops] [lindex $flops 0] [lindex $flops end] $mean [expr {[lindex $flops end] - [lindex $flops 0]}]]
        if {[llength $macros]} {
            set macros [lsort -real $macros]
            puts $file [format "tree %s %s macros %d earliest %.1f latest %.1f" $clock $corner \
                [llength $macros] [lindex $macros 0] [lindex $macros end]]
        }
    }
}
close $file

# flow checks
# One line a figure for the CI check: gaps in the constraints of each mode,
# cells without supply, signal nets without wires and the worst slack of each
# scene.
set checks {}
foreach mode {func shift} {
    set_mode $mode
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::env(OUT_DIR)/check_setup_$mode.rpt
}
set_scene slow

set unsupplied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unsupplied }
    }
}
lappend checks "unsupplied_pins $unsupplied"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
lappend checks "unrouted_nets $unrouted"

foreach scene {slow fast shift_slow shift_fast} {
    foreach {kind delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend checks [format "slack %s %s %s" $kind $scene $worst]
    }
}
if {[info exists ::env(FINAL_HOOK)] && $::env(FINAL_HOOK) ne ""} { source $::env(FINAL_HOOK) }
set file [open $::env(OUT_DIR)/checks.rpt w]
puts $file [join $checks \n]
close $file
