#!/usr/bin/env bash
# Project checks after the build
set -u
check=run_all

usage() {
  cat <<'TEXT'
usage: checks/run_all.sh

Runs the project's own checks in order on what make has built, and fails if
any of them fails or cannot run:
  reset_xprop on rtl/, on SYNTH_NETLIST and on FINAL_NETLIST (a whole frame each)
  scan_shift on FINAL_NETLIST with CHAIN_REPORT
  clock_tree on CLOCK_DB at slow, typical and fast, in func and shift mode
Each path can be set in the environment. Logs go to RUN_ALL_LOGS, build/checks/run_all/
unless set.

Seen to fail:
  on a scratch build with a quick stock clock tree (reset_xprop_final and all six clock_tree runs failed),
  before the flow had written a final netlist and database (eight of ten checks failed).
TEXT
}

case "${1:-}" in -h|--help) usage; exit 0 ;; esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
logs=${RUN_ALL_LOGS:-build/checks/run_all}
mkdir -p $logs || { echo "$check: cannot create $logs"; echo "$check: FAIL"; exit 1; }

SYNTH_NETLIST=${SYNTH_NETLIST:-build/flow/synth.v}
FINAL_NETLIST=${FINAL_NETLIST:-build/flow/final.v}
CHAIN_REPORT=${CHAIN_REPORT:-build/flow/scan_chains.rpt}
CLOCK_DB=${CLOCK_DB:-build/flow/final.odb}
FRAME_CYCLES=12000

results=()
failed=0

# Run one check, keep its log and its verdict
run() {
  local name=$1
  shift
  echo "$check: $name"
  "$@" >"$logs/$name.log" 2>&1
  local status=$?
  grep -E "after reset$|insertion min|is over|must not|own worker|wrong bits|control samples$|stopped|missing|: (PASS|FAIL)$" \
    "$logs/$name.log" | head -n 7 | sed 's/^/    /'
  local verdict=$(grep -E ": (PASS|FAIL)$" "$logs/$name.log" | tail -1 | sed 's/.*: //')
  if [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
    results+=("FAIL  $name")
    failed=$((failed + 1))
  else
    results+=("PASS  $name")
  fi
}

# Reset X-propagation
run reset_xprop_rtl checks/reset_xprop.sh +check_cycles=$FRAME_CYCLES
run reset_xprop_synth checks/reset_xprop.sh "$SYNTH_NETLIST" +check_cycles=$FRAME_CYCLES
run reset_xprop_final checks/reset_xprop.sh "$FINAL_NETLIST" +check_cycles=$FRAME_CYCLES

# Scan shift
run scan_shift checks/scan_shift.sh "$FINAL_NETLIST" "$CHAIN_REPORT"

# Clock tree, one corner and mode per session
for mode in func shift; do
  for corner in slow typical fast; do
    run clock_tree_${mode}_$corner env CLOCK_DB="$CLOCK_DB" CORNER=$corner MODE=$mode \
      openroad -exit -no_init -no_splash -threads 4 checks/clock_tree.tcl
  done
done

printf '%s\n' "${results[@]}"
if [ $failed -gt 0 ]; then
  echo "$check: $failed of ${#results[@]} checks failed"
  echo "$check: FAIL"
  exit 1
fi
echo "$check: PASS"
