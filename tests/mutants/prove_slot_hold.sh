#!/bin/bash
# =============================================================================
# prove_slot_hold.sh: sequencer slot mutant against the original
# =============================================================================
# Arguments: the mutant's patch and an empty work folder
set -euo pipefail
patch_file=$(realpath "$1")
work=$2
here=$(realpath "$(dirname "$0")")
root=$(realpath "$here/../..")

rm -rf "$work"
mkdir -p "$work/mutant/rtl"
cp "$root/rtl/nbc_sequencer.sv" "$here/sequencer_slot_miter.sv" "$here/sequencer_slot.ys" "$work/"

# Mutated copy under a name of its own
cp "$root/rtl/nbc_sequencer.sv" "$work/mutant/rtl/"
(cd "$work/mutant" && patch -p1 -s < "$patch_file")
sed 's/^module nbc_sequencer #(/module nbc_sequencer_mutant #(/' "$work/mutant/rtl/nbc_sequencer.sv" > "$work/nbc_sequencer_mutant.sv"
grep -q '^module nbc_sequencer_mutant #(' "$work/nbc_sequencer_mutant.sv"

cd "$work"
start=$SECONDS
timeout 300 yosys -q -l model.log -s sequencer_slot.ys > /dev/null 2>&1 || { tail -3 model.log; exit 1; }

# dprove runs signal correspondence, retiming and interpolation in turn; only
# its closing line of equivalence counts as a pass.
status=0
timeout 900 yosys-abc -c "read_aiger sequencer_slot.aig; fold; strash; print_stats; dprove -v" > dprove.log 2>&1 || status=$?
if [ "$status" != 0 ] || ! grep -q '^Networks are equivalent' dprove.log; then
    echo "prove_slot_hold: dprove FAIL (exit $status) after $((SECONDS - start)) s"
    grep -i 'not equivalent\|undecided\|timeout\|error' dprove.log | head -3 || true
    exit 1
fi
echo "prove_slot_hold: dprove PASS in $((SECONDS - start)) s"
grep '^Networks are equivalent' dprove.log
