# Release 2.0's floorplan: release 1.0's floorplan stage as it stands, then every
# signal pin moved to where release 1.3's final DEF has it, with its layer and
# shape (design review, G4). The outline, macro columns and M8/M9 mesh come from
# release 1.0's stage unchanged, and the drop-in check compares all of them with
# release 1.3's DEF.
source flow/floorplan.tcl

# PINS of the reference DEF: name, layer, shape and place, in its units
set file [open $::env(PIN_REFERENCE) r]
set text [read $file]
close $file
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> reference_units]} { error "pins: no units in $::env(PIN_REFERENCE)" }
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} { error "pins: no PINS section in $::env(PIN_REFERENCE)" }
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) / $reference_units}]
set moved 0
foreach entry [split [string map {";\n" "\x01"} $pins_text] "\x01"] {
    set entry [string trimright [string trim $entry] " ;"]
    if {$entry eq "" || [string match "*+ USE POWER*" $entry] || [string match "*+ USE GROUND*" $entry]} continue
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
            $entry -> name layer x0 y0 x1 y1 status x y]} {
        error "pins: unread entry in $::env(PIN_REFERENCE): $entry"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} { error "pins: no port $name in the netlist" }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pins: $name has [llength $bpins] pins" }
    set bpin [lindex $bpins 0]
    foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbBox_create $bpin $tech_layer [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIXED" : "PLACED"}]
    incr moved
}
set signal_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports } }
if {$moved != $signal_ports} { error "pins: $moved pins placed from the reference, $signal_ports signal ports in the netlist" }
puts "pins: $moved signal pins placed as in $::env(PIN_REFERENCE)"

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
