# N/T of 0.125, core reset asserted last, core reset released last
+ratio=0.125
+assert_last=core
+release_last=core
+power_rule=eco
