set scan_chains 16
set scan_flop_pattern {SDFHx*}
set lockup_master DLLx1_ASAP7_75t_R
set sync_first_stage_pattern {*stage1*}

proc ensure_port {name direction} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} { return $bterm }
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    return $bterm
}

# Each plain flop becomes its scan twin, which has the same D, CLK and QN pins; SE
# goes to scan_en at once, and SI is stitched after global placement.
proc swap_scan_flops {} {
    global scan_chains
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[ensure_port scan_en INPUT] getNet]
    for {set index 0} {$index < $scan_chains} {incr index} {
        ensure_port "scan_in\[$index\]" INPUT
        ensure_port "scan_out\[$index\]" OUTPUT
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            set iterm [$inst findITerm $pin]
            dict set nets $pin [$iterm getNet]
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $scan_en
        if {$group ne "NULL"} { $group addInst $inst }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Orders flops along serpentine rows of the given height.
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc sort_by_axis {insts axis} {
    set keyed [lmap inst $insts { list [lindex [$inst getLocation] $axis] $inst }]
    return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# Stitches equal chains by location: core_clk flops in four columns of four
# chains, then a lockup latch and the reg_clk flops at the end of the last chain.
# A chain never ends on a synchronizer's first stage.
proc stitch_scan_chains {report} {
    global scan_chains scan_flop_pattern lockup_master sync_first_stage_pattern
    set block [ord::get_db_block]
    set band [um 10.0]
    set core_flops {}
    set reg_flops {}
    set clock_of {}
    foreach inst [$block getInsts] {
        if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {![dict exists $clock_of $clock_net]} { dict set clock_of $clock_net [clock_port $clock_net] }
        switch -- [dict get $clock_of $clock_net] {
            core_clk { lappend core_flops $inst }
            reg_clk { lappend reg_flops $inst }
            default { error "scan: [$inst getName] has no clock from core_clk or reg_clk" }
        }
    }
    set total [expr {[llength $core_flops] + [llength $reg_flops]}]
    set base [expr {$total / $scan_chains}]
    set longer [expr {$total % $scan_chains}]
    set lengths {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        lappend lengths [expr {$base + ($index >= $scan_chains - $longer)}]
    }
    set last [expr {$scan_chains - 1}]
    if {[llength $reg_flops] >= [lindex $lengths $last]} {
        error "scan: [llength $reg_flops] reg_clk flops do not fit the tail of one chain"
    }
    set core_lengths $lengths
    lset core_lengths $last [expr {[lindex $lengths $last] - [llength $reg_flops]}]

    # four columns west to east, four chains each from north to south
    set chains {}
    set remaining [sort_by_axis $core_flops 0]
    for {set column 0} {$column < 4} {incr column} {
        set counts [lrange $core_lengths [expr {4 * $column}] [expr {4 * $column + 3}]]
        set size [tcl::mathop::+ {*}$counts]
        set part [lreverse [sort_by_axis [lrange $remaining 0 [expr {$size - 1}]] 1]]
        set remaining [lrange $remaining $size end]
        foreach count $counts {
            lappend chains [snake_order [lrange $part 0 [expr {$count - 1}]] $band]
            set part [lrange $part $count end]
        }
    }

    # reg_clk tail behind a lockup latch on core_clk
    set tail [lindex $chains $last]
    if {[llength $reg_flops]} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup$last]
        [$latch findITerm CLK] connect [[$block findBTerm core_clk] getNet]
        lassign [[lindex $reg_flops 0] getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend tail $latch {*}[snake_order $reg_flops $band]
    }
    lset chains $last $tail

    set file [open $report w]
    for {set index 0} {$index < $scan_chains} {incr index} {
        set chain [lindex $chains $index]
        # move a synchronizer's first stage off the end of the chain
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [string match $sync_first_stage_pattern [[lindex $chain $end] getName]]} { incr end -1 }
        if {$end < [llength $chain] - 1} {
            set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
        }
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $chain {
            set input [$inst findITerm SI]
            if {$input eq "NULL"} { set input [$inst findITerm D] }
            $input connect $net
            set output [$inst findITerm QN]
            if {$output eq "NULL"} { set output [$inst findITerm Q] }
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_net_[$inst getName]"]
                $output connect $net
            }
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
        puts $file "chain $index [llength $chain] [join [lmap inst $chain { $inst getName }] { }]"
    }
    close $file
    puts "scan: [llength $core_flops] core_clk and [llength $reg_flops] reg_clk flops in $scan_chains chains of $base to [expr {$base + ($longer > 0)}]"
}
