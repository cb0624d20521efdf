source flow/setup.tcl

# timing at the macros of a final layout, from its extracted parasitics
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_constraints
foreach scene {slow fast shift_slow shift_fast} { read_spef -corner $scene $::env(FINAL_SPEF) }
set block [ord::get_db_block]

proc worst {pins property} {
    set value ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$value eq "" || $slack < $value} { set value $slack }
    }
    if {$value eq ""} { return "-" }
    return [format %.1f $value]
}

set file [open $::env(OUT_FILE) w]
puts $file [join {macro clock_ss clock_ff enable_setup_ss gate_enable_setup_ss input_setup_ss input_hold_ff read_setup_ss read_hold_ff} \t]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} { lappend inputs $pin }
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set gate [regsub {\.u_macro$} $name {.u_clock_gate.u_icg}]

    set_scene slow
    set clock_ss [format %.1f [get_property [get_pins $name/clk] arrival_max_rise]]
    set enable_ss [worst [get_pins $name/ce_in] slack_max]
    set gate_ss "-"
    if {[get_cells -quiet $gate] ne ""} { set gate_ss [worst [get_pins $gate/ENA] slack_max] }
    set input_setup [worst $inputs slack_max]
    set read_setup "-"
    set loads {}
    foreach pin $outputs {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] { lappend loads $load }
    }
    set_scene fast
    set clock_ff [format %.1f [get_property [get_pins $name/clk] arrival_min_rise]]
    set input_hold [worst $inputs slack_min]
    set read_hold "-"

    # read paths: the worst path from the macro's outputs at each corner
    set_scene slow
    set paths [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1]
    if {[llength $paths]} { set read_setup [format %.1f [get_property [lindex $paths 0] slack]] }
    set_scene fast
    set paths [find_timing_paths -from [get_cells $name] -path_delay min -group_path_count 1]
    if {[llength $paths]} { set read_hold [format %.1f [get_property [lindex $paths 0] slack]] }

    puts $file [join [list $name $clock_ss $clock_ff $enable_ss $gate_ss $input_setup $input_hold $read_setup $read_hold] \t]
}

# cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr counts $vt }
}
puts $file [format "cells %d rvt %d lvt %d slvt %d slvt_share %.2f%%" $total [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
close $file
