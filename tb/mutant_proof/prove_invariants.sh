#!/bin/bash
# Prove one mutant equal to the unmutated RTL with its written invariants; an undecided proof fails
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=${PROOF_ROOT:-$(git -C "$here" rev-parse --show-toplevel)}
number=$1
mutant=${PROOF_MUTANT:-$number}
limit=${PROOF_SECONDS:-1700}
conflicts=${PROOF_CONFLICTS:-1000}
echo "proof $mutant with the invariants of $number: building the miter"
"$here/build_invariant_miter.sh" "$number" > /dev/null 2>&1 || { echo "PROOF $mutant: FAIL (miter not built)"; exit 1; }
base=${PROOF_OUT:-$root/build/mutant_proof}
if [ "$mutant" != "$number" ]; then base=$base/control_$number; fi
cd "$base/run_$mutant"
count=$(python3 -c "import json; print(len(json.load(open('miter_invariants.ywmap'))['asserts']))")
echo "proof $mutant: $count invariants, running ABC (signal correspondence, then dprove)"

# Prove the port miter and every invariant together
# Signal correspondence takes each invariant as a candidate constant, so the
# invariants and the register equalities are proved by one induction.
timeout "$limit" yosys-abc -c "read_aiger miter_invariants.aig; strash; print_stats; scorr -C $conflicts; print_stats; write_blif reduced.blif; dprove" > prove_invariants.log 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "PROOF $mutant: NOT PROVED: undecided at the $((limit / 60))-minute limit"
  if [ -f reduced.blif ]; then python3 "$here/unproved_invariants.py" reduced.blif miter_invariants.ywmap | sort | uniq -c | head -20; fi
  exit 1
fi
if grep -q "Networks are equivalent\|Property proved" prove_invariants.log && ! grep -q "asserted in frame\|not equivalent\|failed in frame" prove_invariants.log; then
  echo "PROOF $mutant: equivalent ($(grep -m1 'i/o' prove_invariants.log | tr -s ' '))"
else
  echo "PROOF $mutant: NOT PROVED: $(tail -2 prove_invariants.log | tr '\n' ' ')"
  if [ -f reduced.blif ]; then python3 "$here/unproved_invariants.py" reduced.blif miter_invariants.ywmap | sort | uniq -c | head -20; fi
  exit 1
fi
