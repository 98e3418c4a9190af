# N/T of 0.125, network reset asserted last, network reset released last
+ratio=0.125
+assert_last=network
+release_last=network
+power_rule=eco
