# Release 2.0's spare groups (design review, G1): release 1.2's mix and reach,
# put in after the clock tree and its leaf-net restitch and before routing, so
# that no stitch sees them. There are no fillers yet, so each spare takes the
# free site that scripts/spare_plan.py chose for it (--space sites). Inputs go
# to the group's own tie cells, flops' clocks too, and outputs stay open.
source flow/setup.tcl

read_db $::env(CTS_DB)
set block [ord::get_db_block]
set start_nets [llength [$block getNets]]
set start_places [dict create]
foreach inst [$block getInsts] { dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]] }

set file [open $::env(SPARE_PLAN)]
set lines [lrange [split [string trim [read $file]] \n] 2 end]
close $file
set spares {}
foreach line $lines {
    lassign [split $line \t] name master_name x y orient tie kind group
    if {![string match spare_* $name]} { error "spares: $name is not named spare_*" }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst

    foreach level {hi lo} {
        if {[$block findNet spare_${group}_tie_$level] eq "NULL"} {
            odb::dbNet_create $block spare_${group}_tie_$level
        }
    }
    if {$tie eq "-"} {
        set level [expr {[string match *tiehi $name] ? "hi" : "lo"}]
        [$inst findITerm [expr {$level eq "hi" ? "H" : "L"}]] connect [$block findNet spare_${group}_tie_$level]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [$block findNet spare_${group}_tie_$tie] }
    }
}
global_connect
puts "spares: [llength $spares] cells in [expr {[llength [$block getNets]] - $start_nets}] tie nets"

# legality: the plan puts every spare on a free site, so legalization moves nothing
detailed_placement
set moved 0
foreach line $lines inst $spares {
    lassign [split $line \t] name master_name x y
    if {[$inst getLocation] ne [list $x $y]} {
        puts "spares: $name moved to [$inst getLocation]"
        incr moved
    }
}
set others 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {[list [$inst getLocation] [$inst getOrient]] ne $place} { incr others }
}
puts "spares: $moved spares and $others other cells moved in legalization"
if {$moved || $others} { error "spares: legalization moved cells" }
check_placement
foreach inst $spares { $inst setDoNotTouch 1 }

write_db $::env(OUT_DIR)/spares.odb
write_def $::env(OUT_DIR)/spares.def
