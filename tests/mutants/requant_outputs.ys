# =============================================================================
# requant_outputs.ys: requantizer outputs but result_to_gate, against mutant
# =============================================================================

read_slang --ignore-assertions --top nbc_requant --top nbc_requant_mutant nbc_clock_gate.sv nbc_requant.sv nbc_requant_mutant.sv clock_gate_model.sv
setattr -mod -unset top
proc
flatten
memory
opt_clean

# The clock-gate latches become plain registers here. Both sides are built
# from the same cells, so this model serves the comparison.
async2sync

equiv_make -blacklist requant_outputs.skip nbc_requant nbc_requant_mutant requant_equiv
hierarchy -top requant_equiv
equiv_struct
equiv_simple -seq 2
equiv_induct
equiv_status -assert
