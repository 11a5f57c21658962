#!/bin/bash
# Revision A and B benches on revision A and B RTL
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/test/revisions
tests="registers sof"

# Stop on a missing tool or kit
for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_revisions: FAIL ($tool not found)"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
  echo "run_revisions: FAIL (no IHP SG13G2 kit under PDK_ROOT)"
  exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$out"
mkdir -p "$out"

# Take the RTL list and the decoder period from design.json
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "run_revisions: FAIL (cannot read the RTL list from design.json)"
  exit 1
}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || {
  echo "run_revisions: FAIL (cannot read the decoder period from design.json)"
  exit 1
}

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done

# Set the define ahead of each side
# Verilator keeps a define from one file to the next, so a file that sets or clears SCTCM_REV_B
# ahead of the RTL, and another ahead of the bench, gives each side its own revision.
printf '`undef SCTCM_REV_B\n' > "$out/revision_a.vh"
printf '`define SCTCM_REV_B\n' > "$out/revision_b.vh"

# Build one bench on one RTL
# The runs are short, so the C++ is compiled without optimization, which builds three times faster.
build() {
  local bench=$1 rtl=$2 name=bench_$1_rtl_$2
  mkdir -p "$out/$name"
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module sctcm_dec_tb --Mdir "$out/$name/obj" -o bench -j 2 -CFLAGS -O0 \
    "$out/revision_$rtl.vh" $files "$out/revision_$bench.vh" tb/sctcm_dec_tb.sv $models \
    > "$out/$name/build.log" 2>&1
}

echo "run_revisions: building the benches of revisions A and B on the RTL of each"
start=$SECONDS
pids=()
names=()
for bench in a b; do
  for rtl in a b; do
    build "$bench" "$rtl" &
    pids+=($!)
    names+=("bench_${bench}_rtl_${rtl}")
  done
done
broken=
for i in "${!pids[@]}"; do
  if ! wait "${pids[$i]}"; then
    grep -m 3 '%Error' "$out/${names[$i]}/build.log" | sed 's/^/  /'
    broken="$broken ${names[$i]}"
  fi
done
if [ -n "$broken" ]; then
  echo "run_revisions: FAIL (build error in$broken; see $out/*/build.log)"
  exit 1
fi
echo "run_revisions: built in $((SECONDS - start)) s"

# Run one test with the plusargs of design.json and give its last line
run() {
  local name=$1 test=$2 args log
  args=$(python3 -c 'import json, sys
print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[1]))' "$test") || {
    echo "no plusargs for $test in design.json"
    return
  }
  log="$out/$name/$test.log"
  # shellcheck disable=SC2086
  timeout 300 "$out/$name/obj/bench" +verilator+seed+1 $args +period_ns="$period" > "$log" 2>&1
  grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1
}

# Name the message that a bench gives when the other revision answers
message_of() {
  case $1 in
    registers) echo 'ID reads [0-9a-f]* at 0x000' ;;
    sof) echo 'SOF_ERRORS reads' ;;
  esac
}

failures=()
for bench in a b; do
  for rtl in a b; do
    name=bench_${bench}_rtl_${rtl}
    label="bench ${bench^^} on RTL ${rtl^^}"
    for test in $tests; do
      verdict=$(run "$name" "$test")

      # Matched pairs pass
      if [ "$bench" = "$rtl" ]; then
        if [ "$verdict" = "BENCH PASS" ]; then
          echo "run_revisions: $label, $test: passes"
        else
          echo "run_revisions: $label, $test: does not pass: $verdict"
          failures+=("$label $test did not pass")
        fi
        continue
      fi

      # Mismatched pairs fail on the revision's own register or count
      if echo "$verdict" | grep -q "^BENCH FAIL $test: .*$(message_of "$test")"; then
        echo "run_revisions: $label, $test: fails as it must: $verdict"
      else
        echo "run_revisions: $label, $test: does not fail on ID or SOF_ERRORS: $verdict"
        failures+=("$label $test did not fail on ID or SOF_ERRORS")
      fi
    done
  done
done

if [ ${#failures[@]} -ne 0 ]; then
  reasons=$(printf '%s, ' "${failures[@]}")
  echo "run_revisions: FAIL (${reasons%, })"
  exit 1
fi
echo "run_revisions: PASS"
