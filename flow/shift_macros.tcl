source flow/setup.tcl

# one corner a session, whose views LIBS holds
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_SPEF)
set block [ord::get_db_block]

set check $::env(CHECK)
if {$check eq "setup"} {
    set slack_property slack_max
    set clock_property arrival_max_rise
} elseif {$check eq "hold"} {
    set slack_property slack_min
    set clock_property arrival_min_rise
} else {
    error "shift_macros: CHECK must be setup or hold, not $check"
}

# every input of every macro
set file [open $::env(OUT_FILE) w]
puts $file [join [list macro clock_rise inputs timed worst_$check worst_pin] \t]
set untimed {}
set worst ""
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [plain_name $inst]
    set clock [get_property [get_pins $name/clk] $clock_property]
    set inputs 0
    set timed 0
    set macro_worst ""
    set macro_pin -
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[string match */clk [get_full_name $pin]]} continue
        incr inputs
        set slack [get_property $pin $slack_property]
        if {$slack eq "" || [string match *INF $slack]} continue
        incr timed
        if {$macro_worst eq "" || $slack < $macro_worst} {
            set macro_worst $slack
            set macro_pin [get_full_name $pin]
        }
    }
    if {!$timed} {
        lappend untimed $name
        puts $file [join [list $name - $inputs 0 - -] \t]
        continue
    }
    puts $file [join [list $name [format %.1f $clock] $inputs $timed [format %.1f $macro_worst] $macro_pin] \t]
    if {$worst eq "" || $macro_worst < $worst} {
        set worst $macro_worst
        set worst_pin $macro_pin
    }
}

# A macro whose clock pin sees no rising edge has no check on its inputs, and
# its slack would be missing rather than bad.
if {!$macros} {
    close $file
    error "shift_macros: the layout holds no macro"
}
if {[llength $untimed]} {
    puts $file "untimed [llength $untimed] of $macros macros"
    close $file
    error "shift_macros: no input of [llength $untimed] of $macros macros is timed in shift ([lindex $untimed 0] first)"
}
puts $file [format "worst %s %.1f ps at %s, %d macros" $check $worst $worst_pin $macros]
close $file
