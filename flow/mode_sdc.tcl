source flow/setup.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_SPEF)

# The port budgets name a reference pin that the mean clock arrival picks, so
# the constraints are written out as this layout resolves them.
write_sdc $::env(OUT_SDC)
