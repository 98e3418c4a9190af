# N/T of 8, core reset asserted last, core reset released last
+ratio=8
+assert_last=core
+release_last=core
+power_rule=eco
