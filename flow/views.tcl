source flow/setup.tcl

read_db $::env(FINAL_DB)
set_dont_use $barred_cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_SPEF)
set top $::env(TOP)
set out $::env(OUT_DIR)

# timing model of this corner
# One corner a session: with both loaded, the fast model took the slow
# corner's clock-to-output elsewhere and hid hold at the top.
write_timing_model -library_name ${top}_$::env(VIEW_CORNER) $out/${top}_$::env(VIEW_CORNER).lib

# abstract and constraints, once
if {$::env(VIEW_CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_sdc $out/$top.sdc
}
