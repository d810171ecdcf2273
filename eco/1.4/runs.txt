# Release 1.4 runs: REVISION and CONTROL, and the either set under both values of SINGULAR_EITHER
+test=registers +seed=15
+test=either +seed=16
+test=either_change +seed=17
+test=either_flight +seed=18
+test=either_resets +seed=19
