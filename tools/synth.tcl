set out $::env(SYNTH_OUT)
set threads $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
set_dont_use $::env(DONT_USE)
set_thread_count $threads

foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# registers
# Keep every register of the RTL by name, constant and equal ones too, so that the
# sign-off check against the RTL pairs them and the scan chains hold them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units keep their names in the flat netlist, so that fences and reports find their
# cells, while logic is still optimised across their borders.
set_keep_hierarchy -all -across -min_size 200

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$::env(TOP).v
