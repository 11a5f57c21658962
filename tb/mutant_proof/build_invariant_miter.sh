#!/bin/bash
# Build the miter of one mutant with its written invariants and write it as AIGER
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=${PROOF_ROOT:-$(git -C "$here" rev-parse --show-toplevel)}
number=$1

# Pick the invariants written for this mutant
case $number in
  105)   invariants=$here/invariants_half_count.sv ;;
  19|96) invariants=$here/invariants_reverse_buffer.sv ;;
  18)    invariants=$here/invariants_worker_clock.sv ;;
  *)     invariants=$here/invariants_$number.sv ;;
esac
invariants=${PROOF_INVARIANTS:-$invariants}

# Take another mutant or a control with these invariants when asked
mutant=${PROOF_MUTANT:-$number}
base=${PROOF_OUT:-$root/build/mutant_proof}
if [ "$mutant" != "$number" ]; then base=$base/control_$number; fi
out=$base/run_$mutant

# Build the plain miter first
PROOF_OUT=$base "$here/build_miter.sh" "$mutant" > /dev/null 2>&1

# Map the memories, so that each word has a name
yosys -q -l "$out/mapped.log" -p "read_rtlil $out/miter_pre.il; memory_map; opt -fast; write_rtlil $out/miter_mapped.il"

# Add the invariants to the miter
python3 "$here/connect_invariants.py" "$out/miter_mapped.il" "$invariants" "$out/miter_invariants.il"

cat > "$out/invariants.ys" <<YS
read_rtlil $out/miter_invariants.il
read_verilog -sv -formal $invariants
hierarchy -top miter
proc
flatten
clk2fflogic
setundef -undriven -init -zero
opt -fast
dffunmap
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit -ywmap $out/miter_invariants.ywmap $out/miter_invariants.aig
YS
yosys -q -l "$out/invariants.log" "$out/invariants.ys"
grep -A3 "Number of cells" "$out/invariants.log" | head -3 || true
