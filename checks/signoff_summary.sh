#!/usr/bin/env bash
# Sign-off summary
set -u
check=signoff_summary

usage() {
  cat <<'TEXT'
usage: checks/signoff_summary.sh RESULTS EXPECTED PENDING SIGNOFF_LOG...

Prints one table of the sign-off verdicts and the project's checks, and sets
the exit status of make signoff.

RESULTS holds one line per project check: name, what it ran on, exit status
and log, separated by tabs. A line whose name is run_all stands for the
checks that checks/run_all.sh lists as PASS or FAIL in its log. EXPECTED
holds one line per check that must have a row: name and what it ran on. Each
SIGNOFF_LOG is the output of one signoff run.

A failed check whose name is a key of PENDING (a row whose key has no colon)
is printed as FAILED and listed, as the sign-off command treats a listed
item, where the check ran and judged: exit status 1 and its "NAME: failed ("
verdict in its log. The summary then ends OPEN, with exit 0. It ends FAIL, with exit 1, on
any other failure: a check that failed, an expected check without a row, a log
without a verdict, a verdict other than SIGNOFF PASS or SIGNOFF OPEN, or a
missing or unreadable input.

Seen to fail:
  on a results file with an unlisted failed check (clock_tree_func_slow),
  on a sign-off log cut before its verdict, on a missing run_all log, and on a
  listed loop_box row whose log holds no verdict, and on an expected mask_diff
  check without a row.
TEXT
}

case "${1:-}" in -h|--help) usage; exit 0 ;; esac
if [ $# -lt 4 ]; then
  usage
  echo "$check: FAIL"
  exit 1
fi

results_file=$1
expected_file=$2
pending_file=$3
shift 3

rows=()
listed=()
failures=()

# Record one row of the table
row() {
  local verdict=$1 name=$2 what=$3
  rows+=("$(printf '%-8s %-24s %s' "$verdict" "$name" "$what")")
}

# Tell whether signoff/pending lists a project check by name
is_listed() {
  awk -v key="$1" '$1 == key && $1 !~ /:/ { found = 1 } END { exit !found }' "$pending_file"
}

# Judge one failed check
# A listed check counts as a listed miss only where it ran and judged: exit 1 and its own
# "failed" verdict in its log. Any other exit means that it could not run.
failed() {
  local name=$1 what=$2 detail=$3 status=${4:-1} log=${5:-}
  if is_listed "$name" && [ "$status" = 1 ] && [ -r "$log" ] && grep -q "^$name: failed (" "$log"; then
    row "FAILED" "$name" "$what ($detail; listed in signoff/pending)"
    listed+=("$name")
  else
    row "FAIL" "$name" "$what ($detail)"
    failures+=("$name on $what")
  fi
}

if [ ! -r "$pending_file" ]; then
  echo "$check: cannot read $pending_file"
  echo "$check: FAIL"
  exit 1
fi

# Sign-off verdicts
for log in "$@"; do
  if [ ! -r "$log" ]; then
    row "FAIL" "signoff" "$log (missing)"
    failures+=("signoff log $log")
    continue
  fi
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  case "$verdict" in
    "SIGNOFF PASS"*) row "PASS" "signoff" "${verdict#SIGNOFF PASS }" ;;
    "SIGNOFF OPEN"*) row "OPEN" "signoff" "${verdict#SIGNOFF OPEN }"; listed+=("signoff items") ;;
    "") row "FAIL" "signoff" "$log (no verdict)"; failures+=("signoff log $log") ;;
    *) row "FAIL" "signoff" "$verdict"; failures+=("$verdict") ;;
  esac
done

# Project checks
if [ ! -r "$results_file" ]; then
  echo "$check: cannot read $results_file"
  echo "$check: FAIL"
  exit 1
fi
while IFS=$'\t' read -r name what status log; do
  [ -n "$name" ] || continue
  if [ "$name" = run_all ]; then
    if [ ! -r "$log" ] || ! grep -qE '^run_all: (PASS|FAIL)$' "$log"; then
      failed run_all "$what" "no verdict in $log"
      continue
    fi
    while read -r verdict inner; do
      if [ "$verdict" = PASS ]; then
        row "PASS" "$inner" "$what"
      else
        failed "$inner" "$what" "see $(dirname "$log")"
      fi
    done < <(grep -E '^(PASS|FAIL)  [a-z_]+$' "$log")
    if [ "$status" != 0 ] && grep -q '^run_all: PASS$' "$log"; then
      failed run_all "$what" "exit $status"
    fi
  elif [ "$status" = 0 ]; then
    row "PASS" "$name" "$what"
  else
    failed "$name" "$what" "exit $status, see $log" "$status" "$log"
  fi
done < "$results_file"

# Expected checks without a row
if [ ! -r "$expected_file" ]; then
  echo "$check: cannot read $expected_file"
  echo "$check: FAIL"
  exit 1
fi
while IFS=$'\t' read -r name what; do
  [ -n "$name" ] || continue
  if ! awk -F '\t' -v name="$name" -v what="$what" '$1 == name && $2 == what { found = 1 } END { exit !found }' "$results_file"; then
    row "FAIL" "$name" "$what (no row)"
    failures+=("$name on $what without a row")
  fi
done < "$expected_file"

echo "signoff summary"
printf '  %s\n' "${rows[@]}"
if [ ${#failures[@]} -gt 0 ]; then
  echo "$check: FAIL: ${failures[*]}"
  exit 1
fi
if [ ${#listed[@]} -gt 0 ]; then
  echo "$check: OPEN: listed $(printf '%s\n' "${listed[@]}" | sort -u | paste -sd ' ')"
  exit 0
fi
echo "$check: PASS"
