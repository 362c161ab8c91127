#!/bin/bash
# =============================================================================
# prove_window_read.sh: weight store window_read mutant against the original
# =============================================================================
# Arguments: the mutant's patch and an empty work folder
set -euo pipefail
patch_file=$(realpath "$1")
work=$2
here=$(realpath "$(dirname "$0")")
root=$(realpath "$here/../..")

rm -rf "$work"
mkdir -p "$work/mutant/rtl"
for file in nbc_apb_regs nbc_weight_store nbc_sram_256x256 nbc_clock_gate; do
    cp "$root/rtl/$file.sv" "$work/"
done
cp "$here/clock_gate_model.sv" "$here/window_read_models.sv" "$here/window_read_miter.sv" \
   "$here/window_read.sby" "$work/"

# Mutated copy under a name of its own
cp "$root/rtl/nbc_weight_store.sv" "$work/mutant/rtl/"
(cd "$work/mutant" && patch -p1 -s < "$patch_file")
sed 's/^module nbc_weight_store (/module nbc_weight_store_mutant (/' "$work/mutant/rtl/nbc_weight_store.sv" > "$work/nbc_weight_store_mutant.sv"
grep -q '^module nbc_weight_store_mutant (' "$work/nbc_weight_store_mutant.sv"

cd "$work"
start=$SECONDS
status=0
timeout 1200 sby -f window_read.sby > miter.log 2>&1 || status=$?
if [ "$status" != 0 ] || ! grep -q 'engine_0 (abc pdr) returned PASS' miter.log; then
    echo "prove_window_read: miter FAIL (exit $status) after $((SECONDS - start)) s"
    grep 'failed assertion\|ERROR\|returned' miter.log | head -5 || true
    exit 1
fi
echo "prove_window_read: miter PASS in $((SECONDS - start)) s"
grep 'summary: engine_0' miter.log
