+core_reset_cycles=0
+ctrl_reset_cycles=0
