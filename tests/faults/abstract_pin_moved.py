# deliberate test bug: the pclk pin of a copy of the abstract is moved 3 um
# east, off the west edge and away from its place in the routed database.
# ==============================================================================
# abstract_pin_moved.py: planted fault for the abstract check
# ==============================================================================
import re
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    lef = text.read()

pin = re.compile(r"(  PIN pclk\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", re.S)


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    return f"{match.group(1)}{x0 + 3.0:.3f} {y0:.3f} {x1 + 3.0:.3f} {y1:.3f}"


lef, count = pin.subn(moved, lef, count=1)
if count != 1:
    sys.exit(f"abstract_pin_moved: no pclk pin in {source}")
with open(target, "w") as text:
    text.write(lef)
