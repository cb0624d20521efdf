source flow/setup.tcl

# The same order as the views and the hand-off SDC: the constraints resolve
# their reference pins before the parasitics are read, so the pick below is the
# one that those files hold.
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

proc clock_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    format "early %.3f late %.3f middle %.3f" $early $late [expr {($early + $late) / 2}]
}

set clocks {core_clk reg_clk}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} { error "port_reference: $clock has no reference pin, so its port budgets count from the ideal edge" }
    set reference($clock) [lindex $words end]
    puts [format "reference %s %s" $clock [get_full_name $reference($clock)]]
    puts [format "before extraction %s mean %.3f reference %s" $clock [mean_clock_arrival $clock] \
        [clock_arrivals $reference($clock)]]
}

# after extraction
# The budgets take the reference pin's arrival as it is timed here. The register
# nearest the mean at this point is shown beside it.
read_spef $::env(FINAL_SPEF)
foreach clock $clocks {
    set nearest [get_full_name [lindex [at_mean_arrival $clock] end]]
    puts [format "extracted %s mean %.3f reference %s nearest %s" $clock [mean_clock_arrival $clock] \
        [clock_arrivals $reference($clock)] $nearest]
}
