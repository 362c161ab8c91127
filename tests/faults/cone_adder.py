#!/usr/bin/env python3
# =============================================================================
# cone_adder.py: deliberate test bug, a full adder after an input
# =============================================================================
# deliberate test bug: s_axis_tdata[32] drives a full adder whose sum is
# registered, as in release 1.1, so the input cone check must fail on it
import re
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    netlist = text.read()

if len(re.findall(r"^\s*module\b", netlist, re.M)) != 1:
    sys.exit(f"cone_adder: {source} does not hold exactly one module")
if not re.search(r"^\s*input\s+\[63:0\]\s+s_axis_tdata\s*;", netlist, re.M):
    sys.exit(f"cone_adder: no input s_axis_tdata[63:0] in {source}")
if not re.search(r"^\s*input\s+clk\s*;", netlist, re.M):
    sys.exit(f"cone_adder: no input clk in {source}")
end = netlist.rfind("endmodule")
if end < 0:
    sys.exit(f"cone_adder: no endmodule in {source}")

planted = """\
  wire cone_fault_carry;
  wire cone_fault_sum;
  wire cone_fault_q;
  FAx1_ASAP7_75t_R cone_fault_adder (.A(s_axis_tdata[32]), .B(s_axis_tdata[32]), .CI(s_axis_tdata[32]),
    .CON(cone_fault_carry), .SN(cone_fault_sum));
  DFFHQNx1_ASAP7_75t_R cone_fault_flop (.CLK(clk), .D(cone_fault_sum), .QN(cone_fault_q));
"""
with open(target, "w") as text:
    text.write(netlist[:end] + planted + netlist[end:])
print("cone_adder: s_axis_tdata[32] drives cone_fault_adder (FAx1_ASAP7_75t_R) into cone_fault_flop")
