source flow/setup.tcl

read_db $::env(START_DB)
set_dont_use $barred_cells
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
outline_geometry
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.2
set block [ord::get_db_block]
set report $::env(OUT_DIR)/spares.rpt

# timing before
foreach scene {slow fast shift_slow shift_fast} { read_spef -corner $scene $::env(START_SPEF) }
set file [open $report w]
puts $file "before"
close $file
proc report_slacks {} {
    global report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    foreach scene {slow fast shift_slow shift_fast} {
        report_checks -path_delay min_max -scene $scene -format end -group_path_count 1 -digits 1 >> $report
    }
}
report_slacks

# fillers out, start cells held
set start_places [dict create]
set held {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set start_nets [llength [$block getNets]]
remove_fillers

# spare groups
# Each spare takes the filler space that scripts/spare_plan.py chose for it.
# Inputs go to the group's own tie cells and outputs stay open.
set file [open $::env(SPARE_PLAN)]
set lines [lrange [split [string trim [read $file]] \n] 2 end]
close $file
set spares {}
foreach line $lines {
    lassign [split $line \t] name master_name x y orient tie kind group
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst

    foreach level {hi lo} {
        if {[$block findNet spare_${group}_tie_$level] eq "NULL"} {
            odb::dbNet_create $block spare_${group}_tie_$level
        }
    }
    if {$tie eq "-"} {
        set level [expr {[string match *tiehi $name] ? "hi" : "lo"}]
        [$inst findITerm [expr {$level eq "hi" ? "H" : "L"}]] connect [$block findNet spare_${group}_tie_$level]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [$block findNet spare_${group}_tie_$tie] }
    }
}
global_connect
puts "spares: [llength $spares] cells in [expr {[llength [$block getNets]] - $start_nets}] tie nets"

# legality
# The plan puts every spare on a free site, so legalization must move none.
detailed_placement
set moved 0
foreach line $lines inst $spares {
    lassign [split $line \t] name master_name x y
    if {[$inst getLocation] ne [list $x $y]} {
        puts "spares: $name moved to [$inst getLocation]"
        incr moved
    }
}
puts "spares: $moved spares moved in legalization"
check_placement
foreach inst $spares { $inst setDoNotTouch 1 }

# tie nets
# The other nets keep their wires, and the router lays the tie nets beside them.
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill
foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# start cells
set changed 0
foreach inst $held {
    if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start_places [$inst getName]]} {
        puts "spares: [$inst getName] moved"
        incr changed
    }
}
puts "spares: $changed start cells moved"

# timing after, with the start's parasitics on the unchanged nets
set file [open $report a]
puts $file "after"
close $file
report_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

write_db $::env(OUT_DIR)/routed.odb
write_def $::env(OUT_DIR)/routed.def
