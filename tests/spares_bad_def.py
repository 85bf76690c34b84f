#!/usr/bin/env python3
import re
import sys
from pathlib import Path

LANE = 2
KIND = re.compile(r"^AO32x\w+_ASAP7_")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares_bad_def.py LAYOUT.def OUTPUT.def")
    text = Path(sys.argv[1]).read_text()
    start = text.find("\nCOMPONENTS ")
    middle = text.find("\nEND COMPONENTS", start)
    nets = text.find("\nNETS ", middle)
    end = text.find("\nEND NETS", nets)
    if min(start, middle, nets, end) < 0:
        sys.exit("no components or nets in the layout")

    # the lane set's AO32 spares
    component = re.compile(rf"^\s*- (spare_lane{LANE}_\d+_\d+) (\S+) .*\n", re.M)
    removed = {match.group(1) for match in component.finditer(text, start, middle)
               if KIND.match(match.group(2))}
    if not removed:
        sys.exit(f"no AO32 spare of lane {LANE} in the layout")
    components = component.sub(lambda match: "" if match.group(1) in removed else match.group(0),
                               text[start:middle])
    count = int(re.match(r"\nCOMPONENTS (\d+) ;", components).group(1))
    components = re.sub(r"^\nCOMPONENTS \d+ ;", f"\nCOMPONENTS {count - len(removed)} ;", components)

    # their pins on the tie nets
    pins = 0

    def drop(match):
        nonlocal pins
        if match.group(1) in removed:
            pins += 1
            return ""
        return match.group(0)

    connections = re.sub(r" \( (spare_\S+) \S+ \)", drop, text[nets:end])
    Path(sys.argv[2]).write_text(text[:start] + components + text[middle:nets] + connections + text[end:])
    print(f"{len(removed)} AO32 spares of lane {LANE} and {pins} of their pins removed")


if __name__ == "__main__":
    main()
