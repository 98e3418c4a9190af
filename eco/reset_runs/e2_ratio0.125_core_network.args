# N/T of 0.125, core reset asserted last, network reset released last
+ratio=0.125
+assert_last=core
+release_last=network
+power_rule=eco
