source flow/setup.tcl

read_db $::env(FLOORPLAN_DB)
set_dont_use $barred_cells
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
outline_geometry
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform's clock wire value is for M1-M3; the tree will run on M5.
set_wire_rc -clock -layer M5

# global placement
# OpenROAD's global placer counts the notch's placement blockage into the fixed
# area of each fence, which leaves the fences no room and the placement diverged.
# The blockage is lifted while the placer runs (no cell went into the notch
# without it) and put back before legalization.
set block [ord::get_db_block]
set notch_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend notch_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains
source flow/scan.tcl
stitch_scan_chains $::env(OUT_DIR)/chains.txt

# repair and legalize
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1
foreach box $notch_boxes { odb::dbBlockage_create $block {*}$box }

# The incremental placement left a few cells in the notch, farther from a row
# than the legalizer searches. Each is moved to the notch's nearer edge.
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    foreach box $notch_boxes {
        lassign $box notch_x0 notch_y0
        set left [expr {[$bbox xMax] - $notch_x0}]
        set down [expr {[$bbox yMax] - $notch_y0}]
        if {$left <= 0 || $down <= 0} continue
        lassign [$inst getLocation] x y
        if {$left < $down} {
            $inst setLocation [expr {$x - $left}] $y
        } else {
            $inst setLocation $x [expr {$y - $down}]
        }
    }
}
estimate_parasitics -placement
repair_timing -setup

# OpenROAD's repair puts its buffers into no group, so the legalizer carried
# every buffer that stood in a fence out of it, one long search at a time. A
# cell outside every group joins the fence that it stands in.
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
            }
        }
    }
}
detailed_placement
improve_placement
write_db $::env(OUT_DIR)/legalized.odb
check_placement -verbose

# reports
estimate_parasitics -placement
set report $::env(OUT_DIR)/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_design_area >> $report
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} { source $::env(PLACE_HOOK) }

write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
