# N/T of 8, core reset asserted last, network reset released last
+ratio=8
+assert_last=core
+release_last=network
+power_rule=eco
