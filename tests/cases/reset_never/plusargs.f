+core_reset_cycles=0
+reg_reset_cycles=0
