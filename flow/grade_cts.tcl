# Release 2.0's clock tree: release 1.0's stage, except that the 15 SRAM clock
# gates of the patched RTL stay in the macros' clock paths (design review, G2).
# Each macro's clock buffer is fed from its own gate, and the gate from the
# nearest ungated leaf, as release 1.1's stage placed them.
source flow/setup.tcl

read_db $::env(PLACED_DB)
set_dont_use $barred_cells
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
outline_geometry
set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform's clock wire value is for M1-M3; the tree runs on M5.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# port buffers
# buffer_ports leaves out scan_en, which case analysis holds, so it gets its
# buffer by hand ahead of the tree that placement built behind it.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_port
detailed_placement

# fences
# The tree builder keeps its buffers out of a fence of either type, so the leaf
# buffers of the clusters' flops stood up to 60 um away and the tree doubled. The
# fences are removed once the cells are placed, and legalizing moves cells little.
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# sram clock gates
# Each SRAM's clock pin is driven by its clock gate, u_clock_gate.u_icg of its
# wrapper. The gates' clock inputs leave core_clk while the tree is built, so that
# the builder neither balances the macros nor places a tree behind each gate; the
# gates go back onto the built tree below. The spot table's four gates are SLVT:
# their chip enables arrive late, and the SLVT gate's enable setup is 20 to 30 ps
# shorter (release 1.1's stage).
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || ![string match {*.u_clock_gate.u_icg} [plain_name $gate]]} {
        error "sram clocks: [$inst getName] is not driven by its clock gate"
    }
    if {[llength [[$pin getNet] getITerms]] != 2} { error "sram clocks: the gated clock of [$inst getName] has other loads" }
    if {[string match {u_spot_sampler.u_table.*} [plain_name $inst]]} {
        $gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
    }
    [$gate findITerm CLK] disconnect
    lappend sram_gates [list $gate $pin]
}
if {[llength $sram_gates] != 15} { error "sram clocks: [llength $sram_gates] gated SRAMs, expected 15" }

# clock trees
# LVT buffers keep the insertion delay short at SS. The skew limit of 60 ps, 7% of
# the core period, holds the tree's own skew and the builder's reserve for routing
# together. The tree's own nets are held to a slew of 50 ps and its sinks to
# 60 ps, the specification's bound on a clock pin's slew.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -max_skew 60 -max_slew 50 -max_sink_slew 60

# timing with the tree
# Port budgets count from the mean register arrival once the tree stands, so the
# constraints are read again. SRAMs are no part of that mean.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc mean_arrival {clock} {
    set arrivals [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        get_property $pin arrival_max_rise
    }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# reg_clk latency
# In scan shift both clocks come in phase, so the paths from the register port
# into the core have hold checks there, which the functional constraints leave
# out. Buffers go ahead of the reg_clk tree until its registers' mean arrival at
# SS is within 10 ps of core_clk's, or the short tree misses hold by its length.
set core_arrival [mean_arrival core_clk]
set delay_buffers 0
while {[mean_arrival reg_clk] < $core_arrival - 10 && $delay_buffers < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net reg_clk -buffer_name reg_clk_delay -net_name reg_clk_delay
    estimate_parasitics -placement
    incr delay_buffers
}
puts [format "reg_clk: %d delay buffers, mean arrival %.1f ps against %.1f ps of core_clk" \
    $delay_buffers [mean_arrival reg_clk] $core_arrival]

# sram clocks on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, driven by its
# gate, so that the 25 fF pin stays off the ICGx1's output: an ICGx1 at the pin
# would miss the slew limit at SS. The gate stays where placement put it, between
# its enable's logic and the macro, and takes its clock from the nearest ungated
# leaf, one level further up at a time until the macro pin's late arrival at SS is
# no later than the mean of the flops. Write paths into the SRAMs are the tight
# ones, so an earlier clock, which would spare hold buffers, costs setup there.
proc buffered_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set flops 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops && [buffered_port [[$inst findITerm A] getNet]] eq "core_clk"} { lappend leaf_buffers $inst }
}
puts [format "sram clocks: %d ungated leaf buffers, mean flop arrival %.1f ps" [llength $leaf_buffers] $core_arrival]

set index 0
foreach entry $sram_gates {
    lassign $entry gate pin
    set sram [$pin getInst]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$sram getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [um 3.0]}]
    } else {
        set x [expr {[$box xMax] + [um 1.0]}]
    }
    set gated [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_buffer$index]
    set net [odb::dbNet_create $block sram_clock$index]
    $net setSigType CLOCK
    $gated setSigType CLOCK
    $pin disconnect
    [$buffer findITerm Y] connect $net
    $pin connect $net
    [$buffer findITerm A] connect $gated
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED

    lassign [$gate getLocation] gate_x gate_y
    set nearest ""
    set best 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set input [$gate findITerm CLK]
    set feed [[$nearest findITerm A] getNet]
    $input connect $feed
    estimate_parasitics -placement
    set levels 0
    while {[get_property [get_pins [$pin getName]] arrival_max_rise] > $core_arrival && $levels < 8} {
        set driver NULL
        foreach iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        set upper [[$driver getInst] findITerm A]
        if {$upper eq "NULL"} break
        set feed [$upper getNet]
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        incr levels
    }
    puts [format "sram clocks: %s through %s (%s) on %s, %d levels above the leaf, arrival %.1f ps" [$sram getName] \
        [plain_name $gate] [[$gate getMaster] getName] [$feed getName] $levels [get_property [get_pins [$pin getName]] arrival_max_rise]]
    incr index
}
global_connect

# scan chains by leaf clock net
# Chains stitched by location alone passed between leaf nets at 9,462 of their
# 16,476 links, and each such link carries the tree's skew into a shift hold
# check. Stitched again leaf by leaf, they cross the tree only between leaves.
source flow/scan.tcl
restitch_scan_chains $::env(OUT_DIR)/chains.txt

# tree as built
detailed_placement
estimate_parasitics -placement
set report $::env(OUT_DIR)/tree.rpt
report_clock_skew -digits 1 > $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report

# repair at both corners
# Case analysis holds scan_en in the functional constraints, which hides its tree
# from repair, and in shift mode its far ends saw 440 ps of slew at SS. The tree
# is repaired with the constant lifted. Hold repair keeps 3 ps beyond the
# uncertainty, because the routed layout's own hold figures read 0.7 ps (FF) and
# 0.9 ps (SS) above sign-off's extracted ones (run final7).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_hold_behind_port_buffers 3
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set report $::env(OUT_DIR)/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach corner {slow fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scene $corner -format end -group_path_count 1 -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report

write_db $::env(OUT_DIR)/cts.odb
write_def $::env(OUT_DIR)/cts.def
