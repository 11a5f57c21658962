#!/bin/bash
# Internal-state checks on the RTL and on the mutants that they must catch
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/tb/inside
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
seeds="1 2 3"
mutants="19 96 105"

rm -rf "$out"
mkdir -p "$out"

# Take the RTL list from design.json
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "run_inside: FAIL, cannot read the RTL list from design.json"
  exit 1
}

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done

# Build the bench on one copy of the RTL
# The runs are short, so the C++ is compiled without optimization, which builds three times faster.
build() {
  local name=$1 sources=$2
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module sctcm_dec_inside_tb --Mdir "$out/$name/obj" -o bench -j 2 -CFLAGS -O0 \
    $sources tb/sctcm_dec_tb.sv tb/sctcm_dec_inside_tb.sv $models > "$out/$name/build.log" 2>&1
}

# Write each mutant into its own copy of rtl/
echo "run_inside: building the bench on the RTL and on mutants $mutants"
mkdir -p "$out/rtl"
pids=()
build rtl "$files" &
pids+=($!)
for number in $mutants; do
  mkdir -p "$out/$number"
  if ! python3 tb/mutant_proof/mutate.py "$number" rtl "$out/$number/rtl" > "$out/$number/mutate.log" 2>&1; then
    echo "run_inside: FAIL, mutant $number was not written: $(tail -1 "$out/$number/mutate.log")"
    exit 1
  fi
  build "$number" "$(for file in $files; do echo "$out/$number/$file"; done)" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || {
    echo "run_inside: FAIL, a build stopped; see $out/*/build.log"
    exit 1
  }
done

# Run one seed from a start of zeros, so that only the decoder resets of the run
# can leave a register away from its reset value, and give the last line
run() {
  local name=$1 seed=$2 log
  log="$out/$name/idle_$seed.log"
  "$out/$name/obj/bench" +verilator+seed+1 +verilator+rand+reset+0 +test=idle +seed="$seed" +period_ns=8.8 > "$log" 2>&1
  grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1
}

failed=0

# Every seed passes on the RTL
for seed in $seeds; do
  verdict=$(run rtl "$seed")
  echo "run_inside: RTL, seed $seed: $verdict"
  [ "$verdict" = "BENCH PASS" ] || failed=1
done

# Every seed fails on each mutant, with a check's own message
for number in $mutants; do
  for seed in $seeds; do
    verdict=$(run "$number" "$seed")
    echo "run_inside: mutant $number, seed $seed: $verdict"
    case "$verdict" in
      "BENCH FAIL idle: "*"reversal buffer"*|"BENCH FAIL idle: "*"after dec_rst_n, not its reset value"*) ;;
      *) failed=1 ;;
    esac
  done
done

if [ $failed -ne 0 ]; then
  echo "run_inside: FAIL"
  exit 1
fi
echo "run_inside: PASS"
