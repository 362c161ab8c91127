# deliberate test bug: an M4 obstruction is put between the first sample pin
# of a copy of the abstract and the notch edge, where the top enters.
# ==============================================================================
# abstract_pin_blocked.py: planted fault for the abstract check
# ==============================================================================
import re
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    lef = text.read()

pin = re.search(r"  PIN s_axis_tdata\[0\]\n.*?LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", lef, re.S)
if not pin:
    sys.exit(f"abstract_pin_blocked: no s_axis_tdata[0] pin in {source}")
layer = pin.group(1)
x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
blocking = f"    LAYER {layer} ;\n     RECT  {x1 + 0.024:.3f} {y0:.3f} {x1 + 0.048:.3f} {y1:.3f} ;\n"

lef, count = re.subn(r"^  OBS\n", "  OBS\n" + blocking, lef, count=1, flags=re.M)
if count != 1:
    sys.exit(f"abstract_pin_blocked: no OBS section in {source}")
with open(target, "w") as text:
    text.write(lef)
