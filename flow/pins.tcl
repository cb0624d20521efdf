# pin sides
# Streams, clock and scan enter on the west edge, the depth stream leaves on the
# south edge beside the correction store, and the register port sits on the east
# edge below the notch. The north edge and the notch's edges carry no pin.
proc edge_span {edge from to} { return [format "%s:%.3f-%.3f" $edge $from $to] }

# The west edge is free between the correction store and the sampler block.
# Scan takes its lower part and the clock and reset the next 3 um, each sized
# from its pin count, and the streams the rest up to the sampler block.
set pin_pitch 0.3
set gap_low [expr {$core_y0 + 2 * $short_height + 2.0}]
set gap_high [expr {$core_y1 - $tall_height - 2.0}]
set scan_pins [get_ports {scan_*}]
set scan_top [expr {$gap_low + 1.5 * $pin_pitch * [llength $scan_pins]}]
set clock_top [expr {$scan_top + 3.0}]
set_io_pin_constraint -pin_names $scan_pins -region [edge_span left $gap_low $scan_top]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n}] \
    -region [edge_span left [expr {$scan_top + 0.5}] [expr {$clock_top - 0.5}]]
set_io_pin_constraint -pin_names [concat [get_ports {flood_*}] [get_ports {spot_*}]] \
    -region [edge_span left $clock_top $gap_high]
set_io_pin_constraint -pin_names [get_ports {depth_*}] \
    -region [edge_span bottom [expr {$store_x1 + 2.0}] [expr {$store_x1 + $depth_pin_span - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {reg_*}] \
    -region [edge_span right [expr {$core_y0 + 4.0}] [expr {$notch_y - 4.0}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_pitch -corner_avoidance 4 \
    -exclude top:* -exclude [edge_span right $notch_y $die_height]
