"""Copy of a netlist in which one scan flop's SI is left open, cutting its chain"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit(f"no scan flops in {source}")
flop = flops[len(flops) // 2]
pins, count = re.subn(r"\.SI\([^)]*\)", ".SI()", flop.group(2))
if count != 1:
    sys.exit(f"{flop.group(1)} has no SI connection")
open(target, "w").write(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"SI of {flop.group(1)} left open")
