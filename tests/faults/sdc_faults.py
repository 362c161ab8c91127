# deliberate test bug: two broken copies of the functional constraints, one
# without the APB output delays and one that names a port that does not exist.
# ==============================================================================
# sdc_faults.py: planted constraint faults for the global-placement checks
# ==============================================================================
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()

unconstrained = "\n".join(line for line in text.splitlines() if "$apb_outputs" not in line)
open(f"{folder}/unconstrained.sdc", "w").write(unconstrained + "\n")

unmatched = text.replace("[get_ports m_axis_tready]", "[get_ports m_axis_tready_n]")
open(f"{folder}/unmatched.sdc", "w").write(unmatched)
