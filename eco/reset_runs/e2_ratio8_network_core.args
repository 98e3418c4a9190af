# N/T of 8, network reset asserted last, core reset released last
+ratio=8
+assert_last=network
+release_last=core
+power_rule=eco
