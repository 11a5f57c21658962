#!/usr/bin/env bash
# Reset X-propagation check
set -u
check=reset_xprop

usage() {
  cat <<'EOF'
usage: checks/reset_xprop.sh [NETLIST.v] [+dec_reset_cycles=N] [+host_reset_hclk=M]
                             [+host_reset_dec=K] [+check_cycles=C]

Simulates sctcm_dec in Icarus from an all-unknown start. Both resets are
asserted from time 0, dec_rst_n for N dec_clk edges and hresetn for K dec_clk
edges and then M hclk edges (defaults 2, 2 and 0, the minimum lengths). From
the release of dec_rst_n, sym_ready, out_valid, out_eof and scan_out are
sampled on every dec_clk cycle for C cycles (default 400), and from the release
of hresetn, hreadyout and hresp on every hclk cycle. Any unknown bit fails.
Symbols are offered from the first cycle and registers read from the first
hclk cycle, while symbol data, write data and scan_in stay unknown.

RESET_DEFINES names macros to define, such as SCTCM_REV_B for revision B.
Without NETLIST.v the RTL in rtl/ is simulated, else the gate-level netlist
with checks/flop_models.v for its flip-flops. Other cells and the SRAMs use
the kit's Verilog models. Work files go to build/checks/reset_xprop/.

Seen to fail:
  on rtl/ while Icarus could not elaborate two constructs in it,
  on a synthesized netlist whose out_valid flop lost its reset (out_valid unknown from cycle 1),
  on a stitched netlist whose scan chains end on flops that no reset sets (scan_out unknown),
  on a missing netlist.
EOF
}

fail() {
  echo "$check: $*"
  echo "$check: FAIL"
  exit 1
}

netlist=""
plusargs=()
for argument in "$@"; do
  case "$argument" in
    -h|--help) usage; exit 0 ;;
    +*) plusargs+=("$argument") ;;
    *) [ -z "$netlist" ] || fail "more than one netlist given"; netlist="$argument" ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/reset_xprop
mkdir -p "$work" || fail "cannot create $work"

# Find the tools and models
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
source "$root/checks/kit_models.sh"

# Pick the design sources and cell models
# RTL instantiates only the clock gate, whose kit model is used as it is. A
# netlist gets the delayed flip-flops in place of the kit's.
defines=()
for name in ${RESET_DEFINES:-}; do
  defines+=("-D$name")
done
if [ -z "$netlist" ]; then
  label=rtl${RESET_DEFINES:+_$(echo $RESET_DEFINES | tr ' ' _)}
  sources=("$root"/rtl/*.sv)
  [ -f "${sources[0]}" ] || fail "no RTL in $root/rtl"
  cells=$cell_models/sg13g2_stdcell.v
else
  label=$(basename "$netlist" .v)
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  sources=("$flop_models" "$netlist")
  cells=$work/cells_without_flops.v
  write_gate_models "$netlist" "$cells"
fi
echo "$check: simulating $label"

# Compile
image=$work/$label.vvp
log=$work/$label.compile.log
rm -f "$image"
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -o "$image" -s reset_xprop_tb \
  "$root/checks/reset_xprop_tb.sv" "${sources[@]}" "${sram_files[@]}" \
  -l "$cells" -l $cell_models/sg13g2_udp.v >"$log" 2>&1
status=$?
grep -E "error|Error" "$log" | head -20
[ $status -eq 0 ] && [ -f "$image" ] || fail "Icarus could not build $label (see $log)"

# Run
log=$work/$label.sim.log
vvp -n "$image" "${plusargs[@]}" 2>&1 | tee "$log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "vvp stopped with an error"
last=$(grep "^$check: \(PASS\|FAIL\)$" "$log" | tail -1)
[ -n "$last" ] || fail "the simulation printed no verdict"
[ "$last" = "$check: PASS" ] || exit 1
