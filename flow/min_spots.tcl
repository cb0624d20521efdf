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

# start cells, fill included
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [llength [$block getNets]]

# connection edits
# scripts/min_spots_eco.py maps the change onto spare cells. Only connections
# change: spare inputs leave their tie nets, outputs get new nets, and the
# retargeted pins leave the old logic, which stays in place.
set touched [dict create]
proc eco_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { error "min_spots: net $name exists" }
    odb::dbNet_create $block $name
}
# release 1.2 holds its spares as dont_touch, which the edits lift and the end of the stage puts back
set held_spares [dict create]
proc eco_iterm {inst_name pin} {
    global block held_spares
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "min_spots: no instance $inst_name" }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set held_spares $inst_name 1
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "min_spots: no pin $pin on $inst_name" }
    return $iterm
}
proc eco_disconnect {inst_name pin} {
    global touched
    set iterm [eco_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
        dict set touched [$net getName] 1
        $iterm disconnect
    }
}
proc eco_connect {inst_name pin net_name} {
    global block touched
    set iterm [eco_iterm $inst_name $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "min_spots: no net $net_name" }
    if {[$iterm getNet] ne "NULL"} { error "min_spots: $inst_name/$pin is still on [[$iterm getNet] getName]" }
    $iterm connect $net
    dict set touched $net_name 1
}
source $::env(EDITS)
puts "min_spots: [expr {[llength [$block getNets]] - $start_nets}] new nets, [dict size $touched] nets touched"

# nets left without a load or a driver are taken out, so that no wire stays behind
set removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr removed
    }
}
puts "min_spots: $removed emptied nets removed"

# wires of the touched nets
set cleared 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "min_spots: wires of $cleared nets cleared"

# routing of the touched nets
# The other nets keep their wires, and the router lays the touched ones beside
# them. Every cell, filler included, stays where it stands.
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# start cells
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        puts "min_spots: $name is new"
        incr changed
        continue
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $start_places $name]} {
        puts "min_spots: $name changed"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start_places]} { incr changed }
puts "min_spots: $changed cells added, removed, moved or resized"

foreach name [dict keys $held_spares] { [$block findInst $name] setDoNotTouch 1 }

write_db $::env(OUT_DIR)/routed.odb
write_def $::env(OUT_DIR)/routed.def
