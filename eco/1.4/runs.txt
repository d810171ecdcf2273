# Bench runs of the 1.4 design description, which sign-off runs: at most 12.
# The five runs of the locked bench left out here (gaps, core_reset,
# ring_reset, thr_change and resets) run on the 1.4 copy in make r14-bench
# with the rest; the new runs cover resets and configuration changes again.
+test=workload
+test=quarter
+test=idle
+test=special +seed=4
+test=special_thr +seed=5
+test=buffer_ahead +seed=6
+test=full +seed=12
+test=registers +seed=15
+test=either +seed=16
+test=either_change +seed=17
+test=either_flight +seed=18
+test=either_resets +seed=19
