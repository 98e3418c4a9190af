# N/T of 0.125, network reset asserted last, core reset released last
+ratio=0.125
+assert_last=network
+release_last=core
+power_rule=eco
