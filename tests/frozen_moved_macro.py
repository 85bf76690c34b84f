#!/usr/bin/env python3
"""Write a copy of a DEF with its first macro moved 1 um east, for the frozen check to refuse."""

import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
match = re.search(r"^\s*- \S+ fake\S+ \+ (?:FIXED|PLACED) \( (\d+) \d+ \)", text, re.M)
if not match:
    sys.exit("no placed macro in the DEF")
moved = text[: match.start(1)] + str(int(match.group(1)) + units) + text[match.end(1):]
open(sys.argv[2], "w").write(moved)
