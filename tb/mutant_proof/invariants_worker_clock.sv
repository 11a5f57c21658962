// Invariants of the worker clock-gate mutant 18
// Written by write_worker_clock_invariants.py from invariants_worker_clock_body.sv

module invariants_worker_clock (
  (* path = "u_dec.u_seq.running_q" *)
  input logic gold_running,
  (* path = "u_dec.u_seq.count_q" *)
  input logic [10:0] gold_count,
  (* path = "u_dec.u_seq.half_q" *)
  input logic [3:0] gold_half,
  (* path = "u_dec.g_worker[1].u_worker.fwd_branch_valid, u_dec.g_worker[1].u_worker.fwd_load, u_dec.g_worker[1].u_worker.fwd_acs_valid, u_dec.g_worker[1].u_worker.bwd_read_valid, u_dec.g_worker[1].u_worker.bwd_load, u_dec.g_worker[1].u_worker.bwd_acs_valid, u_dec.g_worker[1].u_worker.bwd_window_end, u_dec.g_worker[1].u_worker.bwd_save, u_dec.g_worker[1].u_worker.g_win_bank[0].u_sram.mem_enable_q, u_dec.g_worker[1].u_worker.g_win_bank[1].u_sram.mem_enable_q" *)
  input logic [9:0] gold_flags,
  (* path = "u_dec.g_worker[1].u_worker.fwd_branch_valid, u_dec.g_worker[1].u_worker.fwd_load, u_dec.g_worker[1].u_worker.fwd_acs_valid, u_dec.g_worker[1].u_worker.bwd_read_valid, u_dec.g_worker[1].u_worker.bwd_load, u_dec.g_worker[1].u_worker.bwd_acs_valid, u_dec.g_worker[1].u_worker.bwd_window_end, u_dec.g_worker[1].u_worker.bwd_save, u_dec.g_worker[1].u_worker.g_win_bank[0].u_sram.mem_enable_q, u_dec.g_worker[1].u_worker.g_win_bank[1].u_sram.mem_enable_q" *)
  input logic [9:0] gate_flags,
  (* path = "u_dec.g_worker[1].u_worker.outer_q, u_dec.g_worker[1].u_worker.first_pass_q, u_dec.g_worker[1].u_worker.fwd_branch_valid, u_dec.g_worker[1].u_worker.fwd_load, u_dec.g_worker[1].u_worker.reverse_slot, u_dec.g_worker[1].u_worker.fwd_acs_valid, u_dec.g_worker[1].u_worker.window_position, u_dec.g_worker[1].u_worker.bwd_read_valid, u_dec.g_worker[1].u_worker.bwd_load, u_dec.g_worker[1].u_worker.bwd_acs_valid, u_dec.g_worker[1].u_worker.bwd_window_end, u_dec.g_worker[1].u_worker.bwd_save, u_dec.g_worker[1].u_worker.save_window, u_dec.g_worker[1].u_worker.window_select, u_dec.g_worker[1].u_worker.fwd_apriori_q, u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[7], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[6], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[5], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[4], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[3], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[2], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[1], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[0], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[3], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[2], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[1], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[0], u_dec.g_worker[1].u_worker.bwd_symbol_q[0], u_dec.g_worker[1].u_worker.peer_q" *)
  input logic [207:0] gold_stage0,
  (* path = "u_dec.g_worker[1].u_worker.outer_q, u_dec.g_worker[1].u_worker.first_pass_q, u_dec.g_worker[1].u_worker.fwd_branch_valid, u_dec.g_worker[1].u_worker.fwd_load, u_dec.g_worker[1].u_worker.reverse_slot, u_dec.g_worker[1].u_worker.fwd_acs_valid, u_dec.g_worker[1].u_worker.window_position, u_dec.g_worker[1].u_worker.bwd_read_valid, u_dec.g_worker[1].u_worker.bwd_load, u_dec.g_worker[1].u_worker.bwd_acs_valid, u_dec.g_worker[1].u_worker.bwd_window_end, u_dec.g_worker[1].u_worker.bwd_save, u_dec.g_worker[1].u_worker.save_window, u_dec.g_worker[1].u_worker.window_select, u_dec.g_worker[1].u_worker.fwd_apriori_q, u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[7], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[6], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[5], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[4], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[3], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[2], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[1], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[0], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[3], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[2], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[1], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[0], u_dec.g_worker[1].u_worker.bwd_symbol_q[0], u_dec.g_worker[1].u_worker.peer_q" *)
  input logic [207:0] gate_stage0,
  (* path = "u_dec.g_worker[1].u_worker.u_fwd_bm.branch, u_dec.g_worker[1].u_worker.reverse_q, u_dec.g_worker[1].u_worker.reverse_delay_q, u_dec.g_worker[1].u_worker.bwd_symbol_q[1], u_dec.g_worker[1].u_worker.beta_start_q, u_dec.g_worker[1].u_worker.u_margin.alpha_q, u_dec.g_worker[1].u_worker.g_win_bank[0].u_sram.addr_q, u_dec.g_worker[1].u_worker.g_win_bank[1].u_sram.addr_q" *)
  input logic [284:0] gold_stage1,
  (* path = "u_dec.g_worker[1].u_worker.u_fwd_bm.branch, u_dec.g_worker[1].u_worker.reverse_q, u_dec.g_worker[1].u_worker.reverse_delay_q, u_dec.g_worker[1].u_worker.bwd_symbol_q[1], u_dec.g_worker[1].u_worker.beta_start_q, u_dec.g_worker[1].u_worker.u_margin.alpha_q, u_dec.g_worker[1].u_worker.g_win_bank[0].u_sram.addr_q, u_dec.g_worker[1].u_worker.g_win_bank[1].u_sram.addr_q" *)
  input logic [284:0] gate_stage1,
  (* path = "u_dec.g_worker[1].u_worker.bwd_symbol_q[2], u_dec.g_worker[1].u_worker.bwd_apriori_q[0], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[7], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[6], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[5], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[4], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[3], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[2], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[1], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[0], u_dec.g_worker[1].u_worker.u_bwd_bm.parallel_max_q[3], u_dec.g_worker[1].u_worker.u_bwd_bm.parallel_max_q[2], u_dec.g_worker[1].u_worker.u_bwd_bm.parallel_max_q[1], u_dec.g_worker[1].u_worker.u_bwd_bm.parallel_max_q[0]" *)
  input logic [150:0] gold_stage2,
  (* path = "u_dec.g_worker[1].u_worker.bwd_symbol_q[2], u_dec.g_worker[1].u_worker.bwd_apriori_q[0], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[7], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[6], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[5], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[4], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[3], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[2], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[1], u_dec.g_worker[1].u_worker.u_bwd_bm.group_q[0], u_dec.g_worker[1].u_worker.u_bwd_bm.parallel_max_q[3], u_dec.g_worker[1].u_worker.u_bwd_bm.parallel_max_q[2], u_dec.g_worker[1].u_worker.u_bwd_bm.parallel_max_q[1], u_dec.g_worker[1].u_worker.u_bwd_bm.parallel_max_q[0]" *)
  input logic [150:0] gate_stage2,
  (* path = "u_dec.g_worker[1].u_worker.bwd_symbol_q[3], u_dec.g_worker[1].u_worker.bwd_apriori_q[1], u_dec.g_worker[1].u_worker.u_bwd_bm.branch" *)
  input logic [206:0] gold_stage3,
  (* path = "u_dec.g_worker[1].u_worker.bwd_symbol_q[3], u_dec.g_worker[1].u_worker.bwd_apriori_q[1], u_dec.g_worker[1].u_worker.u_bwd_bm.branch" *)
  input logic [206:0] gate_stage3,
  (* path = "u_dec.g_worker[1].u_worker.bwd_apriori_q[2], u_dec.g_worker[1].u_worker.u_margin.symbol_q" *)
  input logic [62:0] gold_stage4,
  (* path = "u_dec.g_worker[1].u_worker.bwd_apriori_q[2], u_dec.g_worker[1].u_worker.u_margin.symbol_q" *)
  input logic [62:0] gate_stage4,
  (* path = "u_dec.g_worker[1].u_worker.u_margin.target_sum_q[1], u_dec.g_worker[1].u_worker.u_margin.target_sum_q[0], u_dec.g_worker[1].u_worker.u_margin.apriori_q[0]" *)
  input logic [102:0] gold_stage5,
  (* path = "u_dec.g_worker[1].u_worker.u_margin.target_sum_q[1], u_dec.g_worker[1].u_worker.u_margin.target_sum_q[0], u_dec.g_worker[1].u_worker.u_margin.apriori_q[0]" *)
  input logic [102:0] gate_stage5,
  (* path = "u_dec.g_worker[1].u_worker.u_margin.group_best_q[7], u_dec.g_worker[1].u_worker.u_margin.group_best_q[6], u_dec.g_worker[1].u_worker.u_margin.group_best_q[5], u_dec.g_worker[1].u_worker.u_margin.group_best_q[4], u_dec.g_worker[1].u_worker.u_margin.group_best_q[3], u_dec.g_worker[1].u_worker.u_margin.group_best_q[2], u_dec.g_worker[1].u_worker.u_margin.group_best_q[1], u_dec.g_worker[1].u_worker.u_margin.group_best_q[0], u_dec.g_worker[1].u_worker.u_margin.apriori_q[1], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[7], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[6], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[5], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[4], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[3], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[2], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[1], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[0]" *)
  input logic [166:0] gold_stage6,
  (* path = "u_dec.g_worker[1].u_worker.u_margin.group_best_q[7], u_dec.g_worker[1].u_worker.u_margin.group_best_q[6], u_dec.g_worker[1].u_worker.u_margin.group_best_q[5], u_dec.g_worker[1].u_worker.u_margin.group_best_q[4], u_dec.g_worker[1].u_worker.u_margin.group_best_q[3], u_dec.g_worker[1].u_worker.u_margin.group_best_q[2], u_dec.g_worker[1].u_worker.u_margin.group_best_q[1], u_dec.g_worker[1].u_worker.u_margin.group_best_q[0], u_dec.g_worker[1].u_worker.u_margin.apriori_q[1], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[7], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[6], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[5], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[4], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[3], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[2], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[1], u_dec.g_worker[1].u_worker.u_margin.group_apriori_q[0]" *)
  input logic [166:0] gate_stage6,
  (* path = "u_dec.g_worker[1].u_worker.u_margin.prior_q[2], u_dec.g_worker[1].u_worker.u_margin.prior_q[1], u_dec.g_worker[1].u_worker.u_margin.prior_q[0], u_dec.g_worker[1].u_worker.u_margin.bit_max_q[2], u_dec.g_worker[1].u_worker.u_margin.bit_max_q[1], u_dec.g_worker[1].u_worker.u_margin.bit_max_q[0]" *)
  input logic [83:0] gold_stage7,
  (* path = "u_dec.g_worker[1].u_worker.u_margin.prior_q[2], u_dec.g_worker[1].u_worker.u_margin.prior_q[1], u_dec.g_worker[1].u_worker.u_margin.prior_q[0], u_dec.g_worker[1].u_worker.u_margin.bit_max_q[2], u_dec.g_worker[1].u_worker.u_margin.bit_max_q[1], u_dec.g_worker[1].u_worker.u_margin.bit_max_q[0]" *)
  input logic [83:0] gate_stage7,
  (* path = "u_dec.g_worker[1].u_worker.u_margin.extrinsic" *)
  input logic [14:0] gold_stage8,
  (* path = "u_dec.g_worker[1].u_worker.u_margin.extrinsic" *)
  input logic [14:0] gate_stage8,
  (* path = "u_dec.g_worker[1].u_worker.decisions" *)
  input logic [31:0] gold_decisions,
  (* path = "u_dec.g_worker[1].u_worker.decisions" *)
  input logic [31:0] gate_decisions,
  (* path = "u_dec.u_ilv.g_ext_bank[0].u_sram.wdata_q" *)
  input logic [14:0] gold_extrinsic_wdata0,
  (* path = "u_dec.u_ilv.g_ext_bank[0].u_sram.wdata_q" *)
  input logic [14:0] gate_extrinsic_wdata0,
  (* path = "u_dec.u_ilv.g_ext_bank[0].u_sram.write_enable_q" *)
  input logic gold_extrinsic_write0,
  (* path = "u_dec.u_ilv.g_ext_bank[1].u_sram.wdata_q" *)
  input logic [14:0] gold_extrinsic_wdata1,
  (* path = "u_dec.u_ilv.g_ext_bank[1].u_sram.wdata_q" *)
  input logic [14:0] gate_extrinsic_wdata1,
  (* path = "u_dec.u_ilv.g_ext_bank[1].u_sram.write_enable_q" *)
  input logic gold_extrinsic_write1,
  (* path = "u_dec.u_sym.g_sym_bank[2].u_sram.wdata_q" *)
  input logic [47:0] gold_symbol_wdata2,
  (* path = "u_dec.u_sym.g_sym_bank[2].u_sram.wdata_q" *)
  input logic [47:0] gate_symbol_wdata2,
  (* path = "u_dec.u_sym.g_sym_bank[2].u_sram.write_enable_q" *)
  input logic gold_symbol_write2,
  (* path = "u_dec.u_sym.g_sym_bank[3].u_sram.wdata_q" *)
  input logic [47:0] gold_symbol_wdata3,
  (* path = "u_dec.u_sym.g_sym_bank[3].u_sram.wdata_q" *)
  input logic [47:0] gate_symbol_wdata3,
  (* path = "u_dec.u_sym.g_sym_bank[3].u_sram.write_enable_q" *)
  input logic gold_symbol_write3,
  (* path = "u_dec.u_sym.g_sym_bank[6].u_sram.wdata_q" *)
  input logic [47:0] gold_symbol_wdata6,
  (* path = "u_dec.u_sym.g_sym_bank[6].u_sram.wdata_q" *)
  input logic [47:0] gate_symbol_wdata6,
  (* path = "u_dec.u_sym.g_sym_bank[6].u_sram.write_enable_q" *)
  input logic gold_symbol_write6,
  (* path = "u_dec.u_sym.g_sym_bank[7].u_sram.wdata_q" *)
  input logic [47:0] gold_symbol_wdata7,
  (* path = "u_dec.u_sym.g_sym_bank[7].u_sram.wdata_q" *)
  input logic [47:0] gate_symbol_wdata7,
  (* path = "u_dec.u_sym.g_sym_bank[7].u_sram.write_enable_q" *)
  input logic gold_symbol_write7
);

  logic [24:0] early;

  // Mark the idle cycles and the first cycles of a frame
  // A stage k registers behind the count decode is rewritten by count k + 1
  // of the first half-iteration.
  for (genvar delay = 0; delay < 25; delay++) begin : g_delay
    assign early[delay] = !gold_running || ((gold_half == 4'd0) && (gold_count <= 11'(delay)));
  end

  // Rest the count at 0 while no frame decodes
  always @* assert (gold_running || (gold_count == 11'd0));

  // Keep the stage flags and window-bank enables of worker 1 off while idle and in the first cycles
  // The mutant's worker 1 is clocked while idle, where the count rests at 0
  // and every flag decodes to off, so its flags are held to the same bound.
  always @* assert (!early[3] || (gold_flags == '0));
  always @* assert (!early[3] || (gate_flags == '0));

  // Let each stage differ only until the first cycles of a frame have rewritten it
  // Each register gets its own assertion, which keeps every induction step small.
  always @* assert ((gold_stage0[207:204] == gate_stage0[207:204]) || early[0]);
  always @* assert ((gold_stage0[203:203] == gate_stage0[203:203]) || early[0]);
  always @* assert ((gold_stage0[202:202] == gate_stage0[202:202]) || early[0]);
  always @* assert ((gold_stage0[201:201] == gate_stage0[201:201]) || early[0]);
  always @* assert ((gold_stage0[200:196] == gate_stage0[200:196]) || early[0]);
  always @* assert ((gold_stage0[195:195] == gate_stage0[195:195]) || early[0]);
  always @* assert ((gold_stage0[194:189] == gate_stage0[194:189]) || early[0]);
  always @* assert ((gold_stage0[188:188] == gate_stage0[188:188]) || early[0]);
  always @* assert ((gold_stage0[187:187] == gate_stage0[187:187]) || early[0]);
  always @* assert ((gold_stage0[186:186] == gate_stage0[186:186]) || early[0]);
  always @* assert ((gold_stage0[185:185] == gate_stage0[185:185]) || early[0]);
  always @* assert ((gold_stage0[184:184] == gate_stage0[184:184]) || early[0]);
  always @* assert ((gold_stage0[183:178] == gate_stage0[183:178]) || early[0]);
  always @* assert ((gold_stage0[177:175] == gate_stage0[177:175]) || early[0]);
  always @* assert ((gold_stage0[174:160] == gate_stage0[174:160]) || early[0]);
  always @* assert ((gold_stage0[159:153] == gate_stage0[159:153]) || early[0]);
  always @* assert ((gold_stage0[152:146] == gate_stage0[152:146]) || early[0]);
  always @* assert ((gold_stage0[145:139] == gate_stage0[145:139]) || early[0]);
  always @* assert ((gold_stage0[138:132] == gate_stage0[138:132]) || early[0]);
  always @* assert ((gold_stage0[131:125] == gate_stage0[131:125]) || early[0]);
  always @* assert ((gold_stage0[124:118] == gate_stage0[124:118]) || early[0]);
  always @* assert ((gold_stage0[117:111] == gate_stage0[117:111]) || early[0]);
  always @* assert ((gold_stage0[110:104] == gate_stage0[110:104]) || early[0]);
  always @* assert ((gold_stage0[103:96] == gate_stage0[103:96]) || early[0]);
  always @* assert ((gold_stage0[95:88] == gate_stage0[95:88]) || early[0]);
  always @* assert ((gold_stage0[87:80] == gate_stage0[87:80]) || early[0]);
  always @* assert ((gold_stage0[79:72] == gate_stage0[79:72]) || early[0]);
  always @* assert ((gold_stage0[71:24] == gate_stage0[71:24]) || early[0]);
  always @* assert ((gold_stage0[23:0] == gate_stage0[23:0]) || early[0]);
  always @* assert ((gold_stage1[149:141] == gate_stage1[149:141]) || early[1]);
  always @* assert ((gold_stage1[158:150] == gate_stage1[158:150]) || early[1]);
  always @* assert ((gold_stage1[167:159] == gate_stage1[167:159]) || early[1]);
  always @* assert ((gold_stage1[176:168] == gate_stage1[176:168]) || early[1]);
  always @* assert ((gold_stage1[185:177] == gate_stage1[185:177]) || early[1]);
  always @* assert ((gold_stage1[194:186] == gate_stage1[194:186]) || early[1]);
  always @* assert ((gold_stage1[203:195] == gate_stage1[203:195]) || early[1]);
  always @* assert ((gold_stage1[212:204] == gate_stage1[212:204]) || early[1]);
  always @* assert ((gold_stage1[221:213] == gate_stage1[221:213]) || early[1]);
  always @* assert ((gold_stage1[230:222] == gate_stage1[230:222]) || early[1]);
  always @* assert ((gold_stage1[239:231] == gate_stage1[239:231]) || early[1]);
  always @* assert ((gold_stage1[248:240] == gate_stage1[248:240]) || early[1]);
  always @* assert ((gold_stage1[257:249] == gate_stage1[257:249]) || early[1]);
  always @* assert ((gold_stage1[266:258] == gate_stage1[266:258]) || early[1]);
  always @* assert ((gold_stage1[275:267] == gate_stage1[275:267]) || early[1]);
  always @* assert ((gold_stage1[284:276] == gate_stage1[284:276]) || early[1]);
  always @* assert ((gold_stage1[140:126] == gate_stage1[140:126]) || early[1]);
  always @* assert ((gold_stage1[125:111] == gate_stage1[125:111]) || early[1]);
  always @* assert ((gold_stage1[110:63] == gate_stage1[110:63]) || early[1]);
  always @* assert ((gold_stage1[62:39] == gate_stage1[62:39]) || early[1]);
  always @* assert ((gold_stage1[38:12] == gate_stage1[38:12]) || early[1]);
  always @* assert ((gold_stage1[11:6] == gate_stage1[11:6]) || early[1]);
  always @* assert ((gold_stage1[5:0] == gate_stage1[5:0]) || early[1]);
  always @* assert ((gold_stage2[150:103] == gate_stage2[150:103]) || early[2]);
  always @* assert ((gold_stage2[102:88] == gate_stage2[102:88]) || early[2]);
  always @* assert ((gold_stage2[87:81] == gate_stage2[87:81]) || early[2]);
  always @* assert ((gold_stage2[80:74] == gate_stage2[80:74]) || early[2]);
  always @* assert ((gold_stage2[73:67] == gate_stage2[73:67]) || early[2]);
  always @* assert ((gold_stage2[66:60] == gate_stage2[66:60]) || early[2]);
  always @* assert ((gold_stage2[59:53] == gate_stage2[59:53]) || early[2]);
  always @* assert ((gold_stage2[52:46] == gate_stage2[52:46]) || early[2]);
  always @* assert ((gold_stage2[45:39] == gate_stage2[45:39]) || early[2]);
  always @* assert ((gold_stage2[38:32] == gate_stage2[38:32]) || early[2]);
  always @* assert ((gold_stage2[31:24] == gate_stage2[31:24]) || early[2]);
  always @* assert ((gold_stage2[23:16] == gate_stage2[23:16]) || early[2]);
  always @* assert ((gold_stage2[15:8] == gate_stage2[15:8]) || early[2]);
  always @* assert ((gold_stage2[7:0] == gate_stage2[7:0]) || early[2]);
  always @* assert ((gold_stage3[206:159] == gate_stage3[206:159]) || early[3]);
  always @* assert ((gold_stage3[158:144] == gate_stage3[158:144]) || early[3]);
  always @* assert ((gold_stage3[8:0] == gate_stage3[8:0]) || early[3]);
  always @* assert ((gold_stage3[17:9] == gate_stage3[17:9]) || early[3]);
  always @* assert ((gold_stage3[26:18] == gate_stage3[26:18]) || early[3]);
  always @* assert ((gold_stage3[35:27] == gate_stage3[35:27]) || early[3]);
  always @* assert ((gold_stage3[44:36] == gate_stage3[44:36]) || early[3]);
  always @* assert ((gold_stage3[53:45] == gate_stage3[53:45]) || early[3]);
  always @* assert ((gold_stage3[62:54] == gate_stage3[62:54]) || early[3]);
  always @* assert ((gold_stage3[71:63] == gate_stage3[71:63]) || early[3]);
  always @* assert ((gold_stage3[80:72] == gate_stage3[80:72]) || early[3]);
  always @* assert ((gold_stage3[89:81] == gate_stage3[89:81]) || early[3]);
  always @* assert ((gold_stage3[98:90] == gate_stage3[98:90]) || early[3]);
  always @* assert ((gold_stage3[107:99] == gate_stage3[107:99]) || early[3]);
  always @* assert ((gold_stage3[116:108] == gate_stage3[116:108]) || early[3]);
  always @* assert ((gold_stage3[125:117] == gate_stage3[125:117]) || early[3]);
  always @* assert ((gold_stage3[134:126] == gate_stage3[134:126]) || early[3]);
  always @* assert ((gold_stage3[143:135] == gate_stage3[143:135]) || early[3]);
  always @* assert ((gold_stage4[62:48] == gate_stage4[62:48]) || early[4]);
  always @* assert ((gold_stage4[47:0] == gate_stage4[47:0]) || early[4]);
  always @* assert ((gold_stage5[102:59] == gate_stage5[102:59]) || early[5]);
  always @* assert ((gold_stage5[58:15] == gate_stage5[58:15]) || early[5]);
  always @* assert ((gold_stage5[14:0] == gate_stage5[14:0]) || early[5]);
  always @* assert ((gold_stage6[166:156] == gate_stage6[166:156]) || early[6]);
  always @* assert ((gold_stage6[155:145] == gate_stage6[155:145]) || early[6]);
  always @* assert ((gold_stage6[144:134] == gate_stage6[144:134]) || early[6]);
  always @* assert ((gold_stage6[133:123] == gate_stage6[133:123]) || early[6]);
  always @* assert ((gold_stage6[122:112] == gate_stage6[122:112]) || early[6]);
  always @* assert ((gold_stage6[111:101] == gate_stage6[111:101]) || early[6]);
  always @* assert ((gold_stage6[100:90] == gate_stage6[100:90]) || early[6]);
  always @* assert ((gold_stage6[89:79] == gate_stage6[89:79]) || early[6]);
  always @* assert ((gold_stage6[78:64] == gate_stage6[78:64]) || early[6]);
  always @* assert ((gold_stage6[63:56] == gate_stage6[63:56]) || early[6]);
  always @* assert ((gold_stage6[55:48] == gate_stage6[55:48]) || early[6]);
  always @* assert ((gold_stage6[47:40] == gate_stage6[47:40]) || early[6]);
  always @* assert ((gold_stage6[39:32] == gate_stage6[39:32]) || early[6]);
  always @* assert ((gold_stage6[31:24] == gate_stage6[31:24]) || early[6]);
  always @* assert ((gold_stage6[23:16] == gate_stage6[23:16]) || early[6]);
  always @* assert ((gold_stage6[15:8] == gate_stage6[15:8]) || early[6]);
  always @* assert ((gold_stage6[7:0] == gate_stage6[7:0]) || early[6]);
  always @* assert ((gold_stage7[83:78] == gate_stage7[83:78]) || early[7]);
  always @* assert ((gold_stage7[77:72] == gate_stage7[77:72]) || early[7]);
  always @* assert ((gold_stage7[71:66] == gate_stage7[71:66]) || early[7]);
  always @* assert ((gold_stage7[65:44] == gate_stage7[65:44]) || early[7]);
  always @* assert ((gold_stage7[43:22] == gate_stage7[43:22]) || early[7]);
  always @* assert ((gold_stage7[21:0] == gate_stage7[21:0]) || early[7]);
  always @* assert ((gold_stage8[14:0] == gate_stage8[14:0]) || early[8]);

  // Let each decision pair differ one cycle longer than the one before
  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    always @* assert ((gold_decisions[2*pair +: 2] == gate_decisions[2*pair +: 2]) || early[8+pair]);
  end

  // Let the write data at the macros differ only without a write
  always @* assert ((gold_extrinsic_wdata0 == gate_extrinsic_wdata0) || !gold_extrinsic_write0);
  always @* assert ((gold_extrinsic_wdata1 == gate_extrinsic_wdata1) || !gold_extrinsic_write1);
  always @* assert ((gold_symbol_wdata2 == gate_symbol_wdata2) || !gold_symbol_write2);
  always @* assert ((gold_symbol_wdata3 == gate_symbol_wdata3) || !gold_symbol_write3);
  always @* assert ((gold_symbol_wdata6 == gate_symbol_wdata6) || !gold_symbol_write6);
  always @* assert ((gold_symbol_wdata7 == gate_symbol_wdata7) || !gold_symbol_write7);

endmodule
