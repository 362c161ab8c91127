#!/bin/bash
# =============================================================================
# prove_gate_write.sh: requantizer gate-write mutant against the original
# =============================================================================
# Arguments: the mutant's patch and an empty work folder
set -euo pipefail
patch_file=$(realpath "$1")
work=$2
here=$(realpath "$(dirname "$0")")
root=$(realpath "$here/../..")

rm -rf "$work"
mkdir -p "$work/mutant/rtl"
for file in nbc_clock_gate nbc_sequencer nbc_requant nbc_squeeze; do
    cp "$root/rtl/$file.sv" "$work/"
done
cp "$here/clock_gate_model.sv" "$here/requant_gate_miter.sv" "$here/requant_gate.sby" \
   "$here/requant_outputs.ys" "$here/requant_outputs.skip" "$work/"

# Mutated copy under a name of its own
cp "$root/rtl/nbc_requant.sv" "$work/mutant/rtl/"
(cd "$work/mutant" && patch -p1 -s < "$patch_file")
sed 's/^module nbc_requant (/module nbc_requant_mutant (/' "$work/mutant/rtl/nbc_requant.sv" > "$work/nbc_requant_mutant.sv"
grep -q '^module nbc_requant_mutant (' "$work/nbc_requant_mutant.sv"

cd "$work"
run_step() {
    local name=$1 limit=$2
    shift 2
    local start=$SECONDS status=0
    timeout "$limit" "$@" > "$name.log" 2>&1 || status=$?
    if [ "$status" != 0 ]; then
        echo "prove_gate_write: $name FAIL (exit $status) after $((SECONDS - start)) s"
        grep -h 'failed assertion\|ERROR\|Assertion\|Unproven' "$name.log" | head -5 || true
        exit 1
    fi
    echo "prove_gate_write: $name PASS in $((SECONDS - start)) s"
}

# Outputs of the two requantizers but result_to_gate
run_step outputs 600 yosys -q -s requant_outputs.ys

# Gate registers at the lanes, given the lemma
run_step miter 600 sby -f requant_gate.sby miter
grep -q 'successful proof by k-induction' miter.log

# Lemma: no register written by the mutant alone is read by the lanes
run_step lemma 2400 sby -f requant_gate.sby lemma
grep -q 'engine_0 (abc pdr) returned PASS' lemma.log

echo "prove_gate_write: PASS"
