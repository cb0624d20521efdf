# Timing study of release 2.0: a stage's database at SS with placement
# parasitics, or a final database with its SPEF, on the functional constraints
# that SDC names.
#   STEP=ends   every setup endpoint with slack below SLACK_MAX ps (0 unless
#               given), its start point, slack and clocks (ends.tsv), and the
#               standard cells by threshold voltage (vt.tsv)
#   STEP=paths  the worst path of each class named in worst_pairs.tsv
source flow/setup.tcl

read_db $::env(DB)
# after the clock tree, clocks propagate and port budgets count from the mean
# register arrival, as in the stages themselves
if {[info exists ::env(CLOCKS_BUILT)] && $::env(CLOCKS_BUILT)} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# a routed stage's extracted parasitics where SPEF names them, else estimates from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

proc object_name {object} {
    if {[catch {get_full_name $object} name]} { return "?" }
    return $name
}
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return "none" }
    if {[catch {get_name $clock} name]} { return "?" }
    return $name
}

set out $::env(OUT_DIR)
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
if {$::env(STEP) eq "ends"} {
    set file [open $out/ends.tsv w]
    puts $file "start\tend\tslack_ps\tstart_clock\tend_clock"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
        puts $file [join [list [object_name [get_property $path_end startpoint]] [object_name [get_property $path_end endpoint]] \
            [format %.1f [get_property $path_end slack]] [clock_name [get_property $path_end startpoint_clock]] \
            [clock_name [get_property $path_end endpoint_clock]]] "\t"]
    }
    close $file
    # standard cells by threshold voltage, from the masters' names
    set counts [dict create R 0 L 0 SL 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt } else { dict incr counts other }
    }
    set file [open $out/vt.tsv w]
    puts $file "vt\tcells"
    dict for {vt count} $counts { puts $file "$vt\t$count" }
    close $file
} elseif {$::env(STEP) eq "paths"} {
    set pairs [open $out/worst_pairs.tsv r]
    set file $out/worst_paths.rpt
    close [open $file w]
    gets $pairs
    while {[gets $pairs line] >= 0} {
        lassign [split $line "\t"] class start end
        set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
        set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
        set report [open $file a]
        puts $report "### class $class"
        close $report
        report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1 >> $file
    }
    close $pairs
} else {
    error "study_paths.tcl: STEP must be ends or paths, not $::env(STEP)"
}
