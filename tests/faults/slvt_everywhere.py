# deliberate test bug: every RVT cell of the placed DEF becomes its SLVT twin.
# ==============================================================================
# slvt_everywhere.py: planted fault for vt_share.py
# ==============================================================================
import re
import sys

with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        target.write(re.sub(r"(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", line))
