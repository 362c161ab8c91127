#!/bin/sh
# =============================================================================
# eco_map.sh: maps an ECO's patch module onto the spare kinds
# =============================================================================
# Arguments: the patch's Verilog, a gate library of the spare kinds, and the
# mapped Verilog to write
set -e
TMPDIR=/tmp yosys -q -l "$3.log" -p "read_verilog $1; synth -top patch -flatten; abc -genlib $2; opt_clean -purge; write_verilog -noattr $3"
