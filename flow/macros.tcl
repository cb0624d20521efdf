set block [ord::get_db_block]

# macro groups
set line_buffers {}
set spot_table {}
set moment_banks {}
set correction_store {}
foreach inst [lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {$master eq "fakeram_256x128"} {
        if {[string match $line_buffer_pattern $name]} { lappend line_buffers $inst } else { lappend moment_banks $inst }
    } elseif {$master eq "fakeram_256x64"} {
        if {[string match $spot_table_pattern $name] || [string match $sampler_pattern $name]} {
            lappend spot_table $inst
        } else {
            lappend correction_store $inst
        }
    }
}
puts "macros: [llength $line_buffers] line buffers, [llength $spot_table] spot table, [llength $moment_banks] moment banks, [llength $correction_store] correction store"

set macro_width [to_um [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set tall_height [to_um [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set short_height [to_um [[[ord::get_db] findMaster fakeram_256x64] getHeight]]

# Macros stand upright with their pins on the left edge (R0) or, mirrored, on the
# right edge (MY). Each block has its outer columns' pins facing inward and its
# inner columns back to back, so every pin edge faces a shared channel and the
# block's outer edges can stand flush with the core or a fence.
# A column hung from the north edge starts on a row boundary below it, since
# place_macro moves a macro onto the tracks and could push it past the core.
# Each column returns its east edge as placed, and the next column starts there.
# place_macro may move a macro west onto a track, into its neighbour: step east
# by one M5 pitch until it stands at or east of the wanted edge.
proc place_on_track {inst x y orient} {
    set wanted [um $x]
    for {set step 0} {$step < 8} {incr step} {
        place_macro -macro_name [$inst getName] -location [list [expr {$x + 0.048 * $step}] $y] -orientation $orient
        if {[[$inst getBBox] xMin] >= $wanted} break
    }
    $inst setPlacementStatus FIRM
}

# Stacked macros stand four rows apart. The lowest pin of the upper one lies 48 nm
# above its edge, and abutted, no wire reaches it within the M4 corner spacing to
# the lower one's obstruction.
set stack_gap [expr {4 * $row_height}]
proc place_column {insts x y_top orient} {
    global core_y0 row_height stack_gap
    set height [expr {$stack_gap * ([llength $insts] - 1)}]
    foreach inst $insts { set height [expr {$height + [to_um [[$inst getMaster] getHeight]]}] }
    set y [expr {$core_y0 + $row_height * floor(($y_top - $height - $core_y0) / $row_height) + $height}]
    foreach inst $insts {
        set y [expr {$y - [to_um [[$inst getMaster] getHeight]]}]
        place_on_track $inst $x $y $orient
        set y [expr {$y - $stack_gap}]
    }
    return [to_um [[$inst getBBox] xMax]]
}
proc place_column_up {insts x y_bottom orient} {
    global stack_gap
    set y $y_bottom
    foreach inst $insts {
        place_on_track $inst $x $y $orient
        set y [expr {$y + [to_um [[$inst getMaster] getHeight]] + $stack_gap}]
    }
    return [to_um [[$inst getBBox] xMax]]
}

# sampler, north edge of the west arm
set x [place_column [lrange $line_buffers 0 0] $core_x0 $core_y1 MY]
set x [place_column [lrange $line_buffers 1 1] [expr {$x + $facing_channel}] $core_y1 R0]
set x [place_column [lrange $spot_table 0 1] $x $core_y1 MY]
set sampler_x1 [place_column [lrange $spot_table 2 3] [expr {$x + $facing_channel}] $core_y1 R0]

# correction store, southwest corner
set x [place_column_up [lrange $correction_store 0 1] $core_x0 $core_y0 MY]
set x [place_column_up [lrange $correction_store 2 3] [expr {$x + $facing_channel}] $core_y0 R0]
set store_x1 [place_column_up [lrange $correction_store 4 4] $x $core_y0 MY]

# moment banks, middle of the south arm between the correction store and cluster 1
# The depth pins and the channel in front of the last store column come first.
set bank_block [expr {4 * $macro_width + 2 * $facing_channel}]
set free_x0 [expr {$store_x1 + $depth_pin_span}]
set free_x1 [expr {$fence1_x0 - $halo}]
set x [expr {$site_width * round(max($free_x0, ($free_x0 + $free_x1 - $bank_block) / 2) / $site_width)}]
if {$x + $bank_block > $free_x1} {
    puts [format "Warning: moment banks need %.1f um between x %.1f and %.1f" $bank_block $free_x0 $free_x1]
}
set banks_x0 $x
set x [place_column_up [lrange $moment_banks 0 0] $x $core_y0 MY]
set x [place_column_up [lrange $moment_banks 1 1] [expr {$x + $facing_channel}] $core_y0 R0]
set x [place_column_up [lrange $moment_banks 2 2] $x $core_y0 MY]
set banks_x1 [place_column_up [lrange $moment_banks 3 3] [expr {$x + $facing_channel}] $core_y0 R0]
