set corner $::env(CORNER)
set out $::env(OUT_DIR)
set tolerance $::env(ARC_TOLERANCE)
set faults {}
set report [open $out/top_$corner.rpt w]

proc note {text} {
    puts $::report $text
    puts $text
}

proc fault {text} {
    lappend ::faults $text
    note "fault: $text"
}

# outline of the block
set file [open $::env(OUTLINE)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 3} { set outline([lindex $line 0]) [lrange $line 1 2] }
}
close $file
lassign $outline(die) die_width die_height
lassign $outline(notch) notch_x notch_y

# stand-in for the receive controller
# It fills the notch up to the die's corner and keeps 0.5 um off the notch's
# floor and west edge.
set margin 0.5
set standin_width [expr {$die_width - $notch_x - $margin}]
set standin_height [expr {$die_height - $notch_y - $margin}]
set file [open $out/standin.lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "MACRO notch_standin\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $file [format "  SIZE %.3f BY %.3f ;\n  OBS" $standin_width $standin_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    puts $file [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $standin_width $standin_height]
}
puts $file "  END\nEND notch_standin\n\nEND LIBRARY"
close $file

# views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_lef $out/standin.lef
read_liberty $::env(CELL_LIB)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)_top

# placement
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set dfu [$block findInst u_block]
$dfu setLocation 0 0
$dfu setPlacementStatus FIRM
set standin [odb::dbInst_create $block [[ord::get_db] findMaster notch_standin] u_notch_standin]
$standin setLocation [expr {round(($notch_x + $margin) * $units)}] [expr {round(($notch_y + $margin) * $units)}]
$standin setPlacementStatus FIRM

# overlap of the stand-in with the block's pins and obstructions
set area [$standin getBBox]
set shapes {}
foreach mterm [[$dfu getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes "pin [$mterm getName]" $box }
    }
}
foreach box [[$dfu getMaster] getObstructions] { lappend shapes obstruction $box }
set overlaps 0
foreach {kind box} $shapes {
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
    incr overlaps
    if {$overlaps <= 5} {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
        fault [format "overlap: %s on %s at (%.3f %.3f) (%.3f %.3f) meets the stand-in in the notch" $kind $layer \
            [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
}
note [format "stand-in %.3f x %.3f um at (%.3f %.3f), %d shapes of the block checked, %d overlaps" \
    $standin_width $standin_height [expr {$notch_x + $margin}] [expr {$notch_y + $margin}] [expr {[llength $shapes] / 2}] $overlaps]

# clocks and derates of the functional mode
# Their lines are taken from the block's constraints, so that periods,
# uncertainties and derates follow them. The SRAM derates name cells that the
# top lacks and are left out. The clocks are propagated, because the models
# carry the block's clock tree in their arcs.
set file [open $::env(FUNC_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_timing_derate) } $line] && ![string match *get_lib_cells* $line]} {
        eval $line
    }
}
close $file
if {[llength [all_clocks]] == 0} { fault "no clock found in $::env(FUNC_SDC)" }
set_propagated_clock [all_clocks]

# block's own port timing at this corner
set file [open $::env(PORTS)]
gets $file header
if {$header ne "port\tdirection\tclock\tarrival_max\tarrival_min\trequired_max\trequired_min\tslack_max\tslack_min"} {
    fault "$::env(PORTS) has an unknown header"
}
set ports {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] port direction clock arrival_max arrival_min required_max required_min
    if {$clock eq "-"} continue
    dict set ports $port [dict create direction $direction clock $clock arrival_max $arrival_max arrival_min $arrival_min \
        required_max $required_max required_min $required_min]
}
close $file
if {[dict size $ports] == 0} { fault "no clocked port in $::env(PORTS)" }

proc flop_of {port} { return r_[string map {[ _ ] {}} $port] }

proc worst_path {delay args} {
    lindex [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] 0
}

proc arrival_at {path pin} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} { return [get_property $point arrival] }
    }
    return ""
}

# model arcs over both transitions
# The worst-slack path at a port can take the transition that is not the latest
# or earliest, because the top flop's setup and hold times differ between a
# rising and a falling D by more than the model's rise and fall arcs do. At SS,
# scan_out[2]'s setup path took the rising arc (470.9 ps) while the falling one
# reached 477.5 ps, and the block's own timing takes the latest of the two. The
# arcs are therefore compared at their latest (setup) and earliest (hold) value.
proc output_arc {delay pin} {
    set values {}
    foreach transition {rise fall} {
        set path [worst_path $delay -${transition}_through [get_pins $pin]]
        if {$path ne ""} { lappend values [arrival_at $path $pin] }
    }
    if {[llength $values] != 2 || "" in $values} { return "" }
    return [tcl::mathfunc::[expr {$delay eq "max" ? "max" : "min"}] {*}$values]
}

proc input_arc {delay pin} {
    set values {}
    foreach transition {rise fall} {
        set path [worst_path $delay -${transition}_to [get_pins $pin]]
        if {$path ne ""} { lappend values [get_property $path required] }
    }
    if {[llength $values] != 2} { return "" }
    return [tcl::mathfunc::[expr {$delay eq "max" ? "min" : "max"}] {*}$values]
}

# model conditions
# The models were written for inputs without a driving cell and 10 fF on every
# output, so the block's inputs get no slew and its outputs 10 fF with the
# flop's own pin counted in.
set flop_pin [lindex [get_lib_pins */DFFHQNx1_ASAP7_75t_R/D] 0]
set extra_load [expr {10 - [get_property $flop_pin capacitance]}]
dict for {port figures} $ports {
    if {[dict get $figures direction] eq "output"} {
        set_load $extra_load [get_nets block_$port]
    } else {
        set_assigned_transition 0 [get_pins u_block/$port]
    }
}

# first pass, top flops at the clock edge
# Each port's flop then gets the clock latency that puts its own path exactly
# on the block's budget: the input flops launch so that data reaches the block
# pin at the port's arrival in the block's timing, and the output flops
# capture at the window that the output delays leave.
set arcs {}
dict for {port figures} $ports {
    set pin u_block/$port
    set flop_clock [get_pins [flop_of $port]/CLK]
    if {[dict get $figures direction] eq "input"} {
        set setup [worst_path max -to [get_pins $pin]]
        set hold [worst_path min -to [get_pins $pin]]
        if {$setup eq "" || $hold eq ""} { fault "no check at $pin"; continue }
        set model_max [input_arc max $pin]
        set model_min [input_arc min $pin]
        if {$model_max eq "" || $model_min eq ""} { fault "no check of both transitions at $pin"; continue }
        set_clock_latency -max [expr {[dict get $figures arrival_max] - [get_property $setup arrival]}] $flop_clock
        set_clock_latency -min [expr {[dict get $figures arrival_min] - [get_property $hold arrival]}] $flop_clock
        set own_max [dict get $figures required_max]
        set own_min [dict get $figures required_min]
    } else {
        set setup [worst_path max -through [get_pins $pin]]
        set hold [worst_path min -through [get_pins $pin]]
        if {$setup eq "" || $hold eq ""} { fault "no path from $pin"; continue }
        # Setup captures on the early latency and hold on the late one.
        set_clock_latency -min [expr {[dict get $figures required_max] - [arrival_at $setup $pin] - [get_property $setup slack]}] $flop_clock
        set_clock_latency -max [expr {[get_property $hold slack] - [arrival_at $hold $pin] + [dict get $figures required_min]}] $flop_clock
        set model_max [output_arc max $pin]
        set model_min [output_arc min $pin]
        if {$model_max eq "" || $model_min eq ""} { fault "no path of both transitions from $pin"; continue }
        set own_max [dict get $figures arrival_max]
        set own_min [dict get $figures arrival_min]
    }
    dict set arcs $port [list [expr {$model_max - $own_max}] [expr {$model_min - $own_min}]]
}

# second pass, on the budgets
proc group_of {port} {
    return [list [lindex [split $port _] 0] [dict get $::ports $port direction] [dict get $::ports $port clock]]
}
set groups {}
dict for {port figures} $ports {
    dict lappend groups [group_of $port] $port
}

note "\ngroup  direction  clock     ports  setup slack  hold slack  worst arc difference (ps)"
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set setup_slack ""
    set hold_slack ""
    set worst_arc 0.0
    set worst_port ""
    foreach port $members {
        if {[dict get $ports $port direction] eq "input"} {
            set setup [worst_path max -to [get_pins u_block/$port]]
            set hold [worst_path min -to [get_pins u_block/$port]]
        } else {
            set setup [worst_path max -to [get_pins [flop_of $port]/D]]
            set hold [worst_path min -to [get_pins [flop_of $port]/D]]
        }
        if {$setup eq "" || $hold eq ""} { fault "no budgeted path at $port"; continue }
        set slack [get_property $setup slack]
        if {$setup_slack eq "" || $slack < $setup_slack} { set setup_slack $slack }
        set slack [get_property $hold slack]
        if {$hold_slack eq "" || $slack < $hold_slack} { set hold_slack $slack }
        if {![dict exists $arcs $port]} continue
        foreach difference [dict get $arcs $port] {
            if {abs($difference) > abs($worst_arc)} {
                set worst_arc $difference
                set worst_port $port
            }
        }
    }
    if {$setup_slack eq ""} continue
    note [format "%-6s %-10s %-8s %6d  %11.1f  %10.1f  %+8.1f %s" {*}$group [llength $members] \
        $setup_slack $hold_slack $worst_arc $worst_port]
}

# every arc, for the record
puts $report "\nport              late    early  (model less own, ps)"
foreach port [lsort -dictionary [dict keys $arcs]] {
    puts $report [format "%-16s %+6.1f  %+6.1f" $port {*}[dict get $arcs $port]]
}

# arcs against the block's own timing
set mismatches 0
dict for {port differences} $arcs {
    lassign $differences setup_difference hold_difference
    foreach {kind difference} [list late $setup_difference early $hold_difference] {
        if {abs($difference) <= $tolerance} continue
        incr mismatches
        set what [expr {[dict get $ports $port direction] eq "input" ? "$kind required time" : "$kind clock-to-output"}]
        fault [format "arc: %s of %s differs from the block's own timing by %+.1f ps (tolerance %.1f ps)" \
            $what $port $difference $tolerance]
    }
}
note "\n[dict size $arcs] ports compared at [string toupper $corner], $mismatches arcs beyond $tolerance ps"

close $report
if {[llength $faults]} {
    puts "top check at [string toupper $corner]: [llength $faults] faults"
    exit 1
}
puts "top check at [string toupper $corner]: passed"
