#!/usr/bin/env python3
# =============================================================================
# scan_chain_cut.py: deliberate test bug, a scan chain cut in the netlist
# =============================================================================
# deliberate test bug: the scan input of one flop of chain 3 is tied low, so
# the shift simulation must fail on that chain
import re
import sys

chains, netlist, out = sys.argv[1:4]
members = []
current = None
with open(chains) as listing:
    for line in listing:
        match = re.match(r"chain (\d+)", line)
        if match:
            current = int(match.group(1))
        elif current == 3 and line.strip():
            members.append(line.strip())
victim = members[len(members) // 2].replace("\\", "")
text = open(netlist).read()
start = text.index(" \\" + victim + " ")
end = text.index(";", start)
cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
open(out, "w").write(text[:start] + cell + text[end:])
print(f"scan_chain_cut: SI of {victim} tied low")
