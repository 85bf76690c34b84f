#!/usr/bin/env python3
"""Copy a layout with the pin s_axis_tdata[5] taken from M4 to M6.

usage: pins_bad_def.py LAYOUT.def OUT.def
"""

import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(- s_axis_tdata\[5\] \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER )M4 ")
text, count = pattern.subn(r"\1M6 ", text)
if count != 1:
    sys.exit(f"s_axis_tdata[5] on M4 found {count} times")
open(sys.argv[2], "w").write(text)
