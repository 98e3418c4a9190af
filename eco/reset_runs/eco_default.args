# ECO 1 rule at the default ratio
+power_rule=eco
