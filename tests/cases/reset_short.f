+core_reset_cycles=1
+ctrl_reset_cycles=1
