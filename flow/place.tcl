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
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains
source flow/scan.tcl
stitch_scan_chains $::env(OUT_DIR)/chains.txt

# repair and legalize
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_timing -setup

# Repair buffers belong to no group, so the legalizer carries each one that
# stands in a fence out of it, up to 87 um away. A cell outside every group
# joins the fence that it stands in.
set block [ord::get_db_block]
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
