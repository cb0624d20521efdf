source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
set_dont_use $barred_cells
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# area with scan flops
# Flops are counted as their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The L is the bounding rectangle less its northeast corner, so it holds
# 1 - 0.40 * 0.45 = 0.82 of the rectangle's area.
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set l_area [expr {($cell_area + $macro_area) / $start_utilization}]
if {$outline_width eq ""} {
    set core_height [expr {sqrt($l_area / ($l_share * $aspect_ratio))}]
    set core_height [expr {2 * $row_height * ceil($core_height / (2 * $row_height))}]
    set core_width [expr {$site_width * ceil($aspect_ratio * $core_height / $site_width)}]
} else {
    set core_width [expr {$outline_width - 2 * $core_margin}]
    set core_height [expr {$outline_height - 2 * $core_margin}]
}
set width [expr {$core_width + 2 * $core_margin}]
set height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2, L core %.1f um2 needed" $cell_area $macro_area $l_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $width $height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
outline_geometry
puts [format "outline: notch from x %.3f and y %.3f, L core %.1f um2" $notch_x $notch_y \
    [expr {$core_width * $core_height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]]

# notch
# Rows above the notch's floor end at its west edge, and blockages keep cells and
# wires of every layer out of it. The routing blockage starts 0.1 um above the
# floor, so the rail on the floor keeps its vias to the M5 straps.
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] < [um $notch_y]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set sites [expr {[um [expr {$notch_x - [to_um [lindex $origin 0]]}]] / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block [um $notch_x] [um $notch_y] [um $width] [um $height]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [um $notch_x] [um [expr {$notch_y + 0.1}]] [um $width] [um $height]
}

# scan flops
source flow/scan.tcl
swap_scan_flops

# fences
# Each cluster's register file, bypass and units stay in an exclusive fence sized
# from the cluster's own cell area.
set cluster_areas {}
foreach pattern $cluster_patterns {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            set master [$inst getMaster]
            set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
    }
    lappend cluster_areas $area
}
lassign $cluster_areas cluster0_area cluster1_area
set fence0_area [expr {$fence_room * $cluster0_area / $start_utilization}]
set fence1_area [expr {$fence_room * $cluster1_area / $start_utilization}]

set macro_width [to_um [[$db findMaster fakeram_256x128] getWidth]]
set sampler_x1 [expr {$core_x0 + 4 * $macro_width + 2 * $facing_channel}]
set fence0_x0 [expr {$site_width * round(($sampler_x1 + $halo) / $site_width)}]
set fence0_width [expr {$notch_x - $fence0_x0}]
set fence0_y0 [expr {$row_height * round(($core_y1 - $fence0_area / $fence0_width) / $row_height)}]
set fence0 [list $fence0_x0 $fence0_y0 $notch_x $core_y1]

# on the site grid, or cells at the fence's edge stand 20 nm past it
set fence1_x1 [expr {$site_width * floor(($core_x1 - $register_strip_width) / $site_width)}]
set fence1_height [expr {$notch_y - $core_y0}]
set fence1_x0 [expr {$site_width * round(($fence1_x1 - $fence1_area / $fence1_height) / $site_width)}]
set fence1 [list $fence1_x0 $core_y0 $fence1_x1 $notch_y]
puts [format "fences: cluster cells %.1f and %.1f um2, fence 0 %s, fence 1 %s" $cluster0_area $cluster1_area $fence0 $fence1]

source flow/macros.tcl
source flow/pins.tcl

# cluster fences
foreach index {0 1} box [list $fence0 $fence1] pattern $cluster_patterns {
    set region [odb::dbRegion_create $block cluster$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { um $value }]
    set group [odb::dbGroup_create $region cluster$index]
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name $inst]]} { $group addInst $inst }
    }
}

# taps
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

source flow/pdn.tcl

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
