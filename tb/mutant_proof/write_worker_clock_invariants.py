#!/usr/bin/env python3
# Writer of the invariants of mutant 18
import re
import sys

# Read the register widths from a mapped miter, such as run_105/miter_mapped.il of prove.sh.
miter_file = sys.argv[1]
here = sys.path[0]
w="u_dec.g_worker[1].u_worker."
def L(xs): return ", ".join(w+x for x in xs)
groups = {
 0: ["outer_q","first_pass_q","fwd_branch_valid","fwd_load","reverse_slot","fwd_acs_valid","window_position","bwd_read_valid","bwd_load","bwd_acs_valid","bwd_window_end","bwd_save","save_window","window_select","fwd_apriori_q"]
    + [f"u_fwd_bm.group_q[{i}]" for i in range(7,-1,-1)] + [f"u_fwd_bm.parallel_max_q[{i}]" for i in range(3,-1,-1)]
    + ["bwd_symbol_q[0]","peer_q"],
 1: ["u_fwd_bm.branch","reverse_q","reverse_delay_q","bwd_symbol_q[1]","beta_start_q","u_margin.alpha_q","g_win_bank[0].u_sram.addr_q","g_win_bank[1].u_sram.addr_q"],
 2: ["bwd_symbol_q[2]","bwd_apriori_q[0]"] + [f"u_bwd_bm.group_q[{i}]" for i in range(7,-1,-1)] + [f"u_bwd_bm.parallel_max_q[{i}]" for i in range(3,-1,-1)],
 3: ["bwd_symbol_q[3]","bwd_apriori_q[1]","u_bwd_bm.branch"],
 4: ["bwd_apriori_q[2]","u_margin.symbol_q"],
 5: ["u_margin.target_sum_q[1]","u_margin.target_sum_q[0]","u_margin.apriori_q[0]"],
 6: [f"u_margin.group_best_q[{i}]" for i in range(7,-1,-1)] + ["u_margin.apriori_q[1]"] + [f"u_margin.group_apriori_q[{i}]" for i in range(7,-1,-1)],
 7: [f"u_margin.prior_q[{i}]" for i in range(2,-1,-1)] + [f"u_margin.bit_max_q[{i}]" for i in range(2,-1,-1)],
 8: ["u_margin.extrinsic"],
}
text=open(miter_file).read()
width={}
for m in re.finditer(r"^  wire (?:width (\d+) )?(?:.* )?\\gold\.(\S+)$", text, re.M):
    width[m.group(2)] = int(m.group(1) or 1)
ports=[]
def port(side,name,wd,path,extra=""):
    rng=f" [{wd-1}:0]" if wd>1 else ""
    ports.append(f'  (* path = "{path}"{extra} *)\n  input logic{rng} {side}_{name},')
port("gold","running",1,"u_dec.u_seq.running_q")
port("gold","count",11,"u_dec.u_seq.count_q")
port("gold","half",4,"u_dec.u_seq.half_q")
flags=["fwd_branch_valid","fwd_load","fwd_acs_valid","bwd_read_valid","bwd_load","bwd_acs_valid","bwd_window_end","bwd_save","g_win_bank[0].u_sram.mem_enable_q","g_win_bank[1].u_sram.mem_enable_q"]
port("gold","flags",len(flags),L(flags))
port("gate","flags",len(flags),L(flags))
for k,xs in groups.items():
    wd=sum(width[w+x] for x in xs)
    for s in ("gold","gate"): port(s,f"stage{k}",wd,L(xs))
port("gold","decisions",32,w+"decisions"); port("gate","decisions",32,w+"decisions")
for b in (0,1):
    for s in ("gold","gate"): port(s,f"extrinsic_wdata{b}",15,f"u_dec.u_ilv.g_ext_bank[{b}].u_sram.wdata_q")
    port("gold",f"extrinsic_write{b}",1,f"u_dec.u_ilv.g_ext_bank[{b}].u_sram.write_enable_q")
for b in (2,3,6,7):
    for s in ("gold","gate"): port(s,f"symbol_wdata{b}",48,f"u_dec.u_sym.g_sym_bank[{b}].u_sram.wdata_q")
    port("gold",f"symbol_write{b}",1,f"u_dec.u_sym.g_sym_bank[{b}].u_sram.write_enable_q")
ports[-1]=ports[-1].rstrip(",")
body = open(here + '/invariants_worker_clock_body.sv').read()
lines = []
for k,xs in groups.items():
    offset = sum(width[w+x] for x in xs)
    for x in xs:
        wd = width[w+x]
        offset -= wd
        parts = [(offset + 9*m, 9) for m in range(16)] if x.endswith("branch") else [(offset, wd)]
        for low, size in parts:
            lines.append(f"  always @* assert ((gold_stage{k}[{low+size-1}:{low}] == gate_stage{k}[{low+size-1}:{low}]) || early[{k}]);")
body = body.replace("STAGE_ASSERTS\n", "\n".join(lines) + "\n")
open(here + '/invariants_worker_clock.sv','w').write("// Invariants of the worker clock-gate mutant 18\n// Written by write_worker_clock_invariants.py from invariants_worker_clock_body.sv\n\nmodule invariants_worker_clock (\n" + "\n".join(ports) + "\n);\n" + body)
