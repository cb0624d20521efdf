# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows and M5 straps take them up. M6 and M7
# straps carry them on to the M8/M9 mesh, so that no via stack leaves a landing
# pad on M6 or M7 wider than the deck's 0.64 um. M8 and M9 straps stand 1 um
# apart, the spacing that long wires need there. VSS has two straps for each
# of VDD's, because the VSS bumps lie 49 um from the southwest SRAMs and the
# VDD bumps 20 um, and with one strap each the mesh carried about 17 of the
# 23 mV that VSS dropped there (run grid7).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid core -layer M8 -nets {VSS VDD VSS} -width 1.5 -spacing 1.0 -pitch 7.5 -offset 1.0
add_pdn_stripe -grid core -layer M9 -nets {VSS VDD VSS} -width 1.5 -spacing 1.0 -pitch 7.5 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts and 57 nm between V8 cuts, wider than
# the via arrays that pdngen builds by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The SRAMs' supply pins run along M4, so M5 straps cross every macro and meet
# the core grid's M6 straps above it. They stand three times as dense as the
# core's, because each SRAM draws its 3 mW through them and at the core's pitch
# they set a third of the drop at the SRAM farthest from a VSS bump.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
