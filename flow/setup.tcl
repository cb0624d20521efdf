# libraries
# Stages after placement also load the fast views, so that repairs see setup and
# hold at both corners.
foreach lef $::env(LEFS) { read_lef $lef }
if {[info exists ::env(FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
} else {
    foreach lib $::env(LIBS) { read_liberty $lib }
}

# constraints by mode
# Stages after placement also time scan shift, in scenes of its own at both
# corners. Both clocks run in phase there, so the paths between them get hold
# checks that the functional mode leaves out, and hold repair sees them. The
# functional slow scene stays the scene of commands.
proc read_constraints {} {
    read_sdc -mode func $::env(SDC)
    if {![info exists ::env(FAST_LIBS)]} return
    read_sdc -mode shift $::env(SHIFT_SDC)
    if {![info exists ::shift_scenes]} {
        define_scene shift_slow -mode shift -liberty $::env(LIBS)
        define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
        set ::shift_scenes {shift_slow shift_fast}
    }
    set_scene slow
}

# cells
# Repairs keep to the cells that synthesis may use: the platform's thin cells
# crowd the routes, and flops without a scan twin would fall out of the chains.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* DHL* ICG*}

# outline
# Frozen at RTL freeze: the die that 58% starting utilization gave on the scan
# netlist of that synthesis. Empty values work the outline out again from the
# netlist.
set outline_width 270.864
set outline_height 217.080
set start_utilization 0.58
set aspect_ratio 1.25
set notch_width_share 0.40
set notch_height_share 0.45
set core_margin 1.08
set site_width 0.054
set row_height 0.27

# regions
set cluster_patterns {{g_cluster\[0\].u_solver_cluster.*} {g_cluster\[1\].u_solver_cluster.*}}
set fence_room 1.2
set register_strip_width 20.0

# macros
set line_buffer_pattern {*line*}
set spot_table_pattern {*spot*}
set sampler_pattern {u_spot_sampler.*}
set facing_channel 14.0
set halo 2.0
set depth_pin_span 24.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# hold repair behind the port buffers
# Left free, hold repair put a delay buffer between a port buffer and its output
# port (scan_out[1], run signoff2), and the hand-off models then named a delay cell
# as that port's driver. The port nets are held while it runs, so that its delay
# goes in ahead of the port buffer.
proc repair_hold_behind_port_buffers {margin} {
    set port_nets [get_nets -of_objects [all_outputs]]
    set_dont_touch $port_nets
    repair_timing -hold -hold_margin $margin
    unset_dont_touch $port_nets
}

# Instance names keep the netlist's escapes before brackets, which patterns leave out.
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

# dbu helpers
proc um {value} { return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc to_um {value} { return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }

# The notch and the arms follow from the die, so every stage finds them again.
proc outline_geometry {} {
    global core_margin notch_width_share notch_height_share site_width row_height
    global die_width die_height core_x0 core_y0 core_x1 core_y1 notch_x notch_y
    set die [[ord::get_db_block] getDieArea]
    set die_width [to_um [$die xMax]]
    set die_height [to_um [$die yMax]]
    set core_x0 $core_margin
    set core_y0 $core_margin
    set core_x1 [expr {$die_width - $core_margin}]
    set core_y1 [expr {$die_height - $core_margin}]
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    set notch_x [expr {$core_x0 + $site_width * round((1 - $notch_width_share) * $core_width / $site_width)}]
    set notch_y [expr {$core_y0 + 2 * $row_height * round((1 - $notch_height_share) * $core_height / (2 * $row_height))}]
}
