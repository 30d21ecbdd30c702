+test=drain_stalls
+test=drain_stalls_reset
+test=drain_stalls_carry
