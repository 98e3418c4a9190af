#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_missing_pin.py : LEF abstract without the pin net_in_valid
# ----------------------------------------------------------------------------
# expect: check-views: FAIL LEF \S+ lacks port net_in_valid

import re
import sys

PIN = "net_in_valid"

good, bad = sys.argv[1:3]
text = open(good).read()
text, count = re.subn(rf"^  PIN {PIN}\n.*?^  END {PIN}\n", "", text, flags=re.M | re.S)
if count != 1:
    sys.exit(f"views_missing_pin: no pin {PIN} in {good}")
open(bad, "w").write(text)
print(f"views_missing_pin: pin {PIN} removed")
