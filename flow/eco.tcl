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
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# connections before the change
proc net_connections {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set start_connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_connections [$net getName] [net_connections $net]
}

# fillers out, start cells held
# Only the new cells may move in legalization. The fillers that they and the hold
# buffers displace are listed for the comparison with the start.
set file [open $::env(OUT_DIR)/start_fillers.txt w]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $file
remove_fillers
set held {}
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        dict set start_places [$inst getName] [$inst getLocation]
    }
}

global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
global_route -start_incremental

# sram clock gates
# Each gate goes ahead of the macro's clock buffer, which keeps driving the
# 25 fF pin: an ICGx1 at the pin would miss the slew limit at SS. The macro clock
# then arrives later by the gate's delay and is not rebalanced. The gate takes the
# instance name that synthesis gives it in the patched RTL, and the test enable
# comes from the scan_en net of the nearest clock gate already placed.
# The spot table's chip enables arrive late (63 ps to the macro pin at SS in
# release 1.0), so its gates are SLVT, whose enable setup is 20 to 30 ps shorter.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set fast_gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set test_enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend test_enables $inst }
}
set gates {}
for {set index 0} {$index < 15} {incr index} {
    set buffer [$block findInst sram_clock_buffer$index]
    set feed [[$buffer findITerm A] getNet]
    set sram ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set sram [$iterm getInst] }
    }
    set chip_enable [[$sram findITerm ce_in] getNet]

    lassign [$buffer getLocation] x y
    set nearest ""
    set best 0
    foreach other $test_enables {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    set test_enable [[$nearest findITerm SE] getNet]

    set name [regsub {\.u_macro$} [$sram getName] {.u_clock_gate.u_icg}]
    set master $gate_master
    if {[string match {u_spot_sampler.u_table.*} [plain_name $sram]]} { set master $fast_gate_master }
    set gate [odb::dbInst_create $block $master $name]
    set gated [odb::dbNet_create $block sram_gated_clock$index]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $feed
    [$gate findITerm ENA] connect $chip_enable
    [$gate findITerm SE] connect $test_enable
    [$gate findITerm GCLK] connect $gated
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend gates $gate
    puts [format "eco: %s on %s, enable %s, test enable %s" [plain_name $gate] [$feed getName] [$chip_enable getName] [$test_enable getName]]
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt

# parasitics
# Nets whose connections are unchanged keep release 1.0's extracted parasitics;
# the others are estimated from their global routes with the extraction rules.
proc changed_nets {} {
    global block start_connections
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $start_connections $name] && [dict get $start_connections $name] eq [net_connections $net]} continue
        lappend names $name
    }
    return $names
}
proc read_start_parasitics {} {
    set file [open $::env(OUT_DIR)/changed_nets.txt w]
    puts $file [join [changed_nets] \n]
    close $file
    estimate_parasitics -global_routing
    exec $::env(PYTHON) scripts/spef_filter.py $::env(START_SPEF) $::env(OUT_DIR)/changed_nets.txt $::env(OUT_DIR)/start.spef
    foreach scene {slow fast shift_slow shift_fast} { read_spef -corner $scene $::env(OUT_DIR)/start.spef }
}
read_start_parasitics

set report $::env(OUT_DIR)/eco.rpt
proc report_gates {title} {
    global gates report
    set file [open $report a]
    puts $file "$title"
    foreach gate $gates {
        set name [plain_name $gate]
        set_scene slow
        set setup [get_property [get_pins $name/ENA] slack_max]
        set_scene slow
        puts $file [format "gate %s %s enable setup %.1f ps at SS" $name [[$gate getMaster] getName] $setup]
    }
    close $file
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
}
close [open $report w]
report_gates "gates as inserted"

# slew and the gates' enables
# Three moment banks share one chip enable, which now also reaches three gates.
# An enable that keeps less than the margin gets its path repaired: the margin
# goes on as uncertainty at the gate's clock pin, so that the repair works on
# these paths alone, and the cells in its way are freed for sizing.
set enable_margin 30
global_route -start_incremental
repair_design
foreach gate $gates {
    set name [plain_name $gate]
    if {[get_property [get_pins $name/ENA] slack_max] >= $enable_margin} continue
    set_clock_uncertainty -setup [expr {$enable_margin + 25}] [get_pins $name/CLK]
    foreach path [find_timing_paths -to [get_pins $name/ENA] -path_delay max -group_path_count 20 -endpoint_path_count 20] {
        foreach point [get_property $path points] {
            set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
            if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}
repair_timing -setup -skip_cell_moves -skip_placing_again -skip_last_gasp
foreach gate $gates { unset_clock_uncertainty -setup [get_pins [plain_name $gate]/CLK] }
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt
read_start_parasitics
report_gates "gates after the enable repair"

# hold behind the later macro clock
# The functional scenes time the gated macro clocks. The shift scenes hold
# scan_en at 1, which passes no edge through a gate, so there hold at the macro
# inputs is left to sign-off.
# Only the ends that miss are repaired, each to 3 ps beyond, so that the ends
# that release 1.0 left with less than that keep their cells. The output port
# nets are held, as in release 1.0's repairs, so that no delay cell drives a port.
global_route -start_incremental
set port_nets [get_nets -of_objects [all_outputs]]
set_dont_touch $port_nets
repair_timing -hold -hold_margin 0 -hold_beyond 3 -hold_missed_only
unset_dont_touch $port_nets
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt
read_start_parasitics
report_gates "gates after hold repair"
foreach corner {slow fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scene $corner -format end -group_path_count 1 -digits 1 >> $report
}

# nets to route again
# Every net whose connections differ from the start loses its wires, and the
# router lays it again beside the wiring that stays.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_connections $name] && [dict get $start_connections $name] eq [net_connections $net]} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed nets to route"

# detailed route
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill
foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# fillers that differ from the start, and start cells that moved
set file [open $::env(OUT_DIR)/start_fillers.txt]
set start_fillers [split [string trim [read $file]] \n]
close $file
set moved 0
foreach inst $held {
    if {[$inst getLocation] ne [dict get $start_places [$inst getName]]} {
        puts "eco: [$inst getName] moved"
        incr moved
    }
}
puts "eco: $moved start cells moved"
set file [open $::env(OUT_DIR)/fillers_replaced.txt w]
set replaced 0
foreach line $start_fillers {
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient} continue
    puts $file $name
    incr replaced
}
close $file
puts "eco: $replaced fillers replaced"

write_db $::env(OUT_DIR)/routed.odb
write_def $::env(OUT_DIR)/routed.def
