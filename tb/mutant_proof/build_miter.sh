#!/bin/bash
# Build the miter of the unmutated RTL against one mutant and write it as AIGER
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=${PROOF_ROOT:-$(git -C "$here" rev-parse --show-toplevel)}
number=$1
defines=""
if [ "$number" = 99 ]; then defines="-DPROOF_RAW_ADDRESS"; fi
out=${PROOF_OUT:-$root/build/mutant_proof}/run_$number
mkdir -p "$out"
python3 "$here/mutate.py" none "$root/rtl" "$out/gold"
python3 "$here/mutate.py" "$number" "$root/rtl" "$out/gate"

copy_script() {
  local side=$1
  local files=""
  for f in sctcm_dec cfg_cdc dec_seq event_cdc icg ilv_steer out_packer rst_sync siso_acs siso_bm siso_margin \
           siso_worker sram_2p_512x16 sram_sp_256x48 sram_sp_64x64 sym_banks sym_writer sync_2ff; do
    files="$files $out/$side/$f.sv"
  done
  cat <<YS
read_verilog -sv $defines $here/models.v
read_slang --top proof_top --ignore-assertions $here/ahb_stub.sv $here/proof_top.sv $files
hierarchy -top proof_top
proc
flatten
expose w:*.proof_*
setundef -undriven -expose
opt_clean
rename proof_top $side
design -stash $side
YS
}

{
  copy_script gold
  copy_script gate
  cat <<YS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt_clean
write_rtlil $out/miter_pre.il
memory_map
opt -fast
clk2fflogic
setundef -undriven -init -zero
opt -fast
dffunmap
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit $out/miter.aig
YS
} > "$out/miter.ys"
yosys -q -l "$out/miter.log" "$out/miter.ys"
grep -A30 "Number of cells" "$out/miter.log" | head -5 || true
