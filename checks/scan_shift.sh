#!/usr/bin/env bash
# Scan chain shift check
set -u
check=scan_shift

usage() {
  cat <<'TEXT'
usage: checks/scan_shift.sh NETLIST.v CHAINS.rpt

Shifts every scan chain of the stitched netlist in Icarus with scan_mode and
scan_en high and both resets released: 0011 repeated until the chain is
flushed, then a single one among zeros. A chain fails unless scan_out returns
every bit exactly its reported length later. The check also fails when the
netlist has more flip-flops than the chains hold.

CHAINS.rpt has one line per chain, as the flow writes it:
  chain 0 clock hclk length 45 in scan_in[0] out scan_out[0]
There must be eight, numbered 0 to 7, each on its own scan_in and scan_out bit.

Flip-flops use checks/flop_models.v (the kit's function with a clock-to-Q
delay), every other cell and the SRAMs the kit's Verilog models. Work files go
to build/checks/scan_shift/. Run from the repository root.

Seen to fail:
  on a report that gives chain 3 one flop more than the netlist has (marker after 653 cycles),
  on a netlist in which one flop of chain 5 is bypassed (marker after 652 cycles),
  on a missing netlist and on a report with seven chains.
TEXT
}

fail() {
  echo "$check: $*"
  echo "$check: FAIL"
  exit 1
}

case "${1:-}" in -h|--help) usage; exit 0 ;; esac
[ $# -eq 2 ] || { usage; fail "expected a netlist and a chain report"; }
netlist=$1
report=$2

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan_shift
mkdir -p "$work" || fail "cannot create $work"

# Find the tools, models and inputs
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
source "$root/checks/kit_models.sh"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$report" ] || fail "chain report $report is missing"

# Read the chain report
plusargs=()
chains=0
while read -r word index clock_word clock length_word length in_word in_port out_word out_port rest; do
  [ "$word" = chain ] || continue
  [ "$clock_word $length_word $in_word $out_word" = "clock length in out" ] && [ -z "$rest" ] \
    || fail "cannot read this line of $report: chain $index $clock_word $clock $length_word $length ..."
  [[ "$index" =~ ^[0-7]$ && "$length" =~ ^[1-9][0-9]*$ ]] || fail "bad chain $index or length $length in $report"
  [ "$in_port" = "scan_in[$index]" ] && [ "$out_port" = "scan_out[$index]" ] \
    || fail "chain $index runs from $in_port to $out_port, not scan_in[$index] to scan_out[$index]"
  echo "$check: chain $index on $clock, $length flops"
  plusargs+=("+length$index=$length")
  chains=$((chains + 1))
done < "$report"
[ $chains -eq 8 ] || fail "$report lists $chains chains, not 8"
[ $(printf '%s\n' "${plusargs[@]}" | cut -d= -f1 | sort -u | wc -l) -eq 8 ] || fail "$report lists a chain twice"

# Count the flip-flops, since full scan leaves none outside the chains but the spare ones
chained=$(( $(printf '%s\n' "${plusargs[@]}" | cut -d= -f2 | paste -sd+) ))
flops=$(grep -E '^\s*sg13g2_(df|sdf)[a-z0-9_]*\s' "$netlist" | grep -cvE '^\s*\S+\s+spare_')
spares=$(grep -cE '^\s*sg13g2_(df|sdf)[a-z0-9_]*\s+spare_' "$netlist")
echo "$check: $flops flip-flops in the netlist, $chained in the chains, $spares spare flip-flops on none"
[ "$flops" -eq "$chained" ] || fail "$((flops - chained)) flip-flops of the netlist are in no chain"

# Compile
label=$(basename "$netlist" .v)
cells=$work/cells_without_flops.v
write_gate_models "$netlist" "$cells"
image=$work/$label.vvp
log=$work/$label.compile.log
rm -f "$image"
echo "$check: compiling $netlist"
iverilog -g2012 -DFUNCTIONAL -o "$image" -s scan_shift_tb \
  "$root/checks/scan_shift_tb.sv" "$flop_models" "$netlist" "${sram_files[@]}" \
  -l "$cells" -l $cell_models/sg13g2_udp.v >"$log" 2>&1
status=$?
grep -E "error|Error" "$log" | head -20
[ $status -eq 0 ] && [ -f "$image" ] || fail "Icarus could not build $label (see $log)"

# Shift
log=$work/$label.sim.log
vvp -n "$image" "${plusargs[@]}" 2>&1 | tee "$log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "vvp stopped with an error"
last=$(grep "^$check: \(PASS\|FAIL\)$" "$log" | tail -1)
[ -n "$last" ] || fail "the simulation printed no verdict"
[ "$last" = "$check: PASS" ] || exit 1
