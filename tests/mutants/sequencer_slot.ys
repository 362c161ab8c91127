# =============================================================================
# sequencer_slot.ys: AIGER miter of the sequencer and its mutant
# =============================================================================

read_slang --ignore-assertions --top nbc_sequencer --top nbc_sequencer_mutant nbc_sequencer.sv nbc_sequencer_mutant.sv
read_verilog -sv -formal sequencer_slot_miter.sv
prep -top sequencer_slot_miter
chformal -lower
memory_map
flatten

# Both copies start from all zeros, as in the mutant check
setundef -init -zero

async2sync
formalff -setundef -clk2ff
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit sequencer_slot.aig
