#!/bin/bash
# Prove one mutant equal to the unmutated RTL at the ports and SRAM pins; an undecided proof fails
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=${PROOF_ROOT:-$(git -C "$here" rev-parse --show-toplevel)}
number=$1
echo "proof $number: building the miter"
"$here/build_miter.sh" "$number" > /dev/null 2>&1 || { echo "PROOF $number: FAIL (miter not built)"; exit 1; }
cd "${PROOF_OUT:-$root/build/mutant_proof}/run_$number"
echo "proof $number: running ABC (signal correspondence, then dprove)"
timeout 1200 yosys-abc -c 'read_aiger miter.aig; strash; print_stats; &get; &scorr; &put; print_stats; dprove' > prove.log 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "PROOF $number: NOT PROVED: undecided at the 20-minute limit"
  exit 1
fi
if grep -q "^UNSATISFIABLE\|Networks are equivalent\|Property proved" prove.log && ! grep -q "SATISFIABLE *Time\|asserted in frame\|not equivalent" <(grep -v "^UNSATISFIABLE" prove.log); then
  echo "PROOF $number: equivalent ($(grep -m1 'i/o' prove.log | tr -s ' '))"
else
  echo "PROOF $number: NOT PROVED: $(tail -2 prove.log | tr '\n' ' ')"
  exit 1
fi
