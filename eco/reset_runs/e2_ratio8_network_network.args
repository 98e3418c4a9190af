# N/T of 8, network reset asserted last, network reset released last
+ratio=8
+assert_last=network
+release_last=network
+power_rule=eco
