set corner $::env(CORNER)
set out $::env(OUT_DIR)
set tolerance $::env(ARC_TOLERANCE)
set faults {}
set report [open $out/top_shift_$corner.rpt w]

proc note {text} {
    puts $::report $text
    puts $text
}

proc fault {text} {
    lappend ::faults $text
    note "fault: $text"
}

# views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)_top

# clocks, derates and scan_en of the shift mode
# As in the functional top check, the lines come from the block's constraints
# and the SRAM derates are left out. The case analysis holds the top's scan_en
# port at the block's value.
set held {}
set file [open $::env(MODE_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_timing_derate|set_case_analysis) } $line] && ![string match *get_lib_cells* $line]} {
        eval $line
        if {[regexp {^set_case_analysis (\S+) \[get_ports (\S+)\]} $line -> value port]} { dict set held $port $value }
    }
}
close $file
if {[llength [all_clocks]] == 0} { fault "no clock found in $::env(MODE_SDC)" }
set_propagated_clock [all_clocks]

# clocks in phase
# Shift times the paths between the two clocks as synchronous, which holds
# only for equal periods and edges.
set waveforms {}
foreach clock [all_clocks] {
    # The clock object gives its edges in seconds and its period property in ps.
    set period [get_property $clock period]
    set scale [expr {$period / [$clock period]}]
    set waveform [list $period {*}[lmap edge [$clock waveform] { format %.1f [expr {$edge * $scale}] }]]
    lappend waveforms $waveform
    note [format "clock %-8s period %.1f ps, edges at %s ps" [get_name $clock] $period [join [lrange $waveform 1 end] " and "]]
}
if {[llength [lsort -unique $waveforms]] > 1} { fault "the clocks of $::env(MODE_SDC) are not in phase" }

# scan_en
# It is held by case analysis in shift and has no budget, so the model must
# carry no arc at it.
if {![dict exists $held scan_en]} { fault "$::env(MODE_SDC) holds no value on scan_en" }
set scan_en_arcs 0
foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
    if {[string match {*u_block/scan_en *} "[get_full_name $edge] "]} { incr scan_en_arcs }
}
if {$scan_en_arcs} {
    fault "the model times scan_en ($scan_en_arcs arcs), though the shift mode holds it"
} elseif {[dict exists $held scan_en]} {
    note "scan_en held at [dict get $held scan_en], no arc in the model"
}

# least period and pulse width of the model's clock pins
set clock_pins [lsort [lmap clock [all_clocks] { get_full_name [get_pins u_block/[get_name $clock]] }]]
report_check_types -min_period -min_pulse_width -max_count 100 -digits 1 > $out/clock_checks_$corner.rpt
set file [open $out/clock_checks_$corner.rpt]
set period_pins {}
set pulse_pins {}
foreach line [split [read $file] \n] {
    if {[regexp {^(u_block/\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+) \((\S+)\)} $line -> pin level required actual slack result]} {
        lappend pulse_pins $pin
        set check "pulse width ($level) $required ps of $actual ps"
    } elseif {[regexp {^(u_block/\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((\S+)\)} $line -> pin actual required slack result]} {
        lappend period_pins $pin
        set check "least period $required ps against $actual ps"
    } else {
        continue
    }
    note "$pin: $check, slack $slack"
    if {$result ne "MET"} { fault "clock: $pin fails its $check" }
}
close $file
foreach {kind found} [list "least period" $period_pins "pulse width" $pulse_pins] {
    foreach pin $clock_pins {
        if {$pin ni $found} { fault "clock: no $kind check at $pin" }
    }
}

# block's own port timing in shift at this corner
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
foreach pattern {scan_in* scan_out*} {
    if {[llength [dict filter $ports key $pattern]] == 0} { fault "no clocked $pattern port in $::env(PORTS)" }
}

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

# model arcs over both transitions, at their latest and earliest value, as in
# the functional top check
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

# model conditions: inputs without slew, 10 fF on every output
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
# Each port's flop gets the clock latency that puts its path on the block's
# shift budget.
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
note "\n[dict size $arcs] ports compared in shift at [string toupper $corner], $mismatches arcs beyond $tolerance ps"

close $report
if {[llength $faults]} {
    puts "top check in shift at [string toupper $corner]: [llength $faults] faults"
    exit 1
}
puts "top check in shift at [string toupper $corner]: passed"
