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
            foreach iterm [$old getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
            }
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }
        puts $file "chain $index [llength $chain] [join [lmap inst $chain { $inst getName }] { }]"
    }
    close $file
    puts "scan: [llength $core_flops] core_clk and [llength $reg_flops] reg_clk flops in $scan_chains chains of $base to [expr {$base + ($longer > 0)}]"
}

# Orders flops by their leaf clock net, so that a chain runs through one leaf
# net's flops before it moves to the next. Flops of one leaf see the same clock
# edge, and only the links between leaves carry the tree's skew.
proc leaf_order {insts key_axis descending} {
    set members {}
    foreach inst $insts { dict lappend members [[$inst findITerm CLK] getNet] $inst }
    set keyed {}
    set index 0
    dict for {net group} $members {
        set x 0.0
        set y 0.0
        foreach inst $group {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        foreach inst [snake_order $group [um 2.7]] {
            lappend keyed [list [lindex $centre $key_axis] $index $inst]
        }
        incr index
    }
    set direction [expr {$descending ? "-decreasing" : "-increasing"}]
    set order [lsort -real $direction -index 0 $keyed]
    return [lmap item $order { lindex $item 2 }]
}

# Orders one chain's flops leaf by leaf, the leaves along serpentine rows.
proc leaf_snake {insts band} {
    set members {}
    foreach inst $insts { dict lappend members [[$inst findITerm CLK] getNet] $inst }
    set keyed {}
    set index 0
    dict for {net group} $members {
        set x 0.0
        set y 0.0
        foreach inst $group {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set x [expr {$x / [llength $group]}]
        set row [expr {int($y / [llength $group] / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $index [snake_order $group [um 2.7]]]
        incr index
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend order {*}[lindex $item 3] }
    return $order
}

# Stitches the chains again once the clock tree stands, in the same four
# columns of four chains and with the same lengths, but leaf net by leaf net.
# The ports may already have buffers, so each chain starts on the net that its
# scan_in buffer drives and ends at the input of its scan_out buffer.
proc restitch_scan_chains {report} {
    global scan_chains scan_flop_pattern sync_first_stage_pattern
    set block [ord::get_db_block]
    set band [um 10.0]

    # ports and their buffers
    set starts {}
    set ends {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        lappend starts $net
        set port [$block findBTerm "scan_out\[$index\]"]
        set end $port
        set driver NULL
        foreach iterm [[$port getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set end [[$driver getInst] findITerm A]
        }
        lappend ends $end
    }

    # flops, the lockup latch, and their old links
    set core_flops {}
    set reg_flops {}
    set latch NULL
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match scan_lockup* [$inst getName]]} {
            set latch $inst
            [$inst findITerm D] disconnect
            continue
        }
        if {![string match $scan_flop_pattern $master]} continue
        [$inst findITerm SI] disconnect
        if {[clock_port [[$inst findITerm CLK] getNet]] eq "reg_clk"} {
            lappend reg_flops $inst
        } else {
            lappend core_flops $inst
        }
    }
    foreach end $ends { $end disconnect }

    # lengths as in the first stitch
    set total [expr {[llength $core_flops] + [llength $reg_flops]}]
    set base [expr {$total / $scan_chains}]
    set longer [expr {$total % $scan_chains}]
    set lengths {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        lappend lengths [expr {$base + ($index >= $scan_chains - $longer)}]
    }
    set last [expr {$scan_chains - 1}]
    set core_lengths $lengths
    lset core_lengths $last [expr {[lindex $lengths $last] - [llength $reg_flops]}]

    # four columns west to east, four chains each from north to south
    set chains {}
    set remaining [leaf_order $core_flops 0 0]
    for {set column 0} {$column < 4} {incr column} {
        set counts [lrange $core_lengths [expr {4 * $column}] [expr {4 * $column + 3}]]
        set size [tcl::mathop::+ {*}$counts]
        set part [leaf_order [lrange $remaining 0 [expr {$size - 1}]] 1 1]
        set remaining [lrange $remaining $size end]
        foreach count $counts {
            lappend chains [leaf_snake [lrange $part 0 [expr {$count - 1}]] $band]
            set part [lrange $part $count end]
        }
    }
    set tail [lindex $chains $last]
    if {[llength $reg_flops]} {
        if {$latch eq "NULL"} { error "scan: the lockup latch is missing" }
        lappend tail $latch {*}[leaf_snake $reg_flops $band]
    }
    lset chains $last $tail

    # links
    # A chain is turned round where its serpentine ends farther from its
    # scan_out pin than it starts, to keep the last link to the port's buffer
    # short. The last chain keeps its reg_clk tail at the end.
    set file [open $report w]
    set crossings 0
    for {set index 0} {$index < $scan_chains} {incr index} {
        set chain [lindex $chains $index]
        if {$index != $last} {
            set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
            set pin_x [$pin_box xMin]
            set pin_y [$pin_box yMin]
            lassign [[lindex $chain 0] getLocation] first_x first_y
            lassign [[lindex $chain end] getLocation] last_x last_y
            if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
                set chain [lreverse $chain]
            }
        }
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [string match $sync_first_stage_pattern [[lindex $chain $end] getName]]} { incr end -1 }
        if {$end < [llength $chain] - 1} {
            set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
        }
        set net [lindex $starts $index]
        set previous ""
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
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} { incr crossings }
            set previous $leaf
        }
        [lindex $ends $index] connect $net
        puts $file "chain $index [llength $chain] [join [lmap inst $chain { $inst getName }] { }]"
    }
    close $file

    # the old links' buffers and inverters, which now drive nothing
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    puts "scan: chains stitched again by leaf clock net, [llength $core_flops] core_clk and [llength $reg_flops] reg_clk flops, $crossings links between leaf nets, $removed old link buffers removed"
}
