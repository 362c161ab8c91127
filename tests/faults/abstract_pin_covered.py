# deliberate test bug: the first sample pin of a copy of the abstract is
# covered by obstructions on its own layer and the layers next to it.
# ==============================================================================
# abstract_pin_covered.py: planted fault for the trial top level
# ==============================================================================
import re
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    lef = text.read()

pin = re.search(r"  PIN s_axis_tdata\[0\]\n.*?LAYER M(\d) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", lef, re.S)
if not pin:
    sys.exit(f"abstract_pin_covered: no s_axis_tdata[0] pin in {source}")
level = int(pin.group(1))
x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
covering = ""
for layer in (level - 1, level, level + 1):
    covering += f"    LAYER M{layer} ;\n     RECT  {x0 - 0.2:.3f} {y0 - 0.2:.3f} {x1 + 0.05:.3f} {y1 + 0.2:.3f} ;\n"

lef, count = re.subn(r"^  OBS\n", "  OBS\n" + covering, lef, count=1, flags=re.M)
if count != 1:
    sys.exit(f"abstract_pin_covered: no OBS section in {source}")
with open(target, "w") as text:
    text.write(lef)
