# congestion estimate of the placed design, without changing it
check_routability -report_file $::env(OUT_DIR)/congestion.rpt
