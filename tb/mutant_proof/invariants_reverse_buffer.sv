// Invariants of the reversal-buffer mutants 19 and 96

module invariants_reverse_buffer (
  (* path = "u_dec.u_seq.running_q" *)
  input logic gold_running,
  (* path = "u_dec.u_seq.count_q" *)
  input logic [10:0] gold_count,
  (* path = "u_dec.u_seq.half_q" *)
  input logic [3:0] gold_half,
  (* path = "u_dec.g_worker[0].u_worker.fwd_branch_valid" *)
  input logic gold_branch_valid,
  (* path = "u_dec.g_worker[0].u_worker.fwd_branch_valid", unread_in_gate *)
  input logic gate_branch_valid,
  (* path = "u_dec.g_worker[0].u_worker.bwd_acs_valid" *)
  input logic gold_backward_valid,
  (* path = "u_dec.g_worker[0].u_worker.bwd_window_end" *)
  input logic gold_window_end,
  (* path = "u_dec.g_worker[0].u_worker.bwd_save" *)
  input logic gold_save,
  (* path = "u_dec.g_worker[0].u_worker.reverse_slot" *)
  input logic [4:0] gold_slot,
  (* path = "u_dec.g_worker[0].u_worker.reverse_buffer[31], u_dec.g_worker[0].u_worker.reverse_buffer[30], u_dec.g_worker[0].u_worker.reverse_buffer[29], u_dec.g_worker[0].u_worker.reverse_buffer[28], u_dec.g_worker[0].u_worker.reverse_buffer[27], u_dec.g_worker[0].u_worker.reverse_buffer[26], u_dec.g_worker[0].u_worker.reverse_buffer[25], u_dec.g_worker[0].u_worker.reverse_buffer[24], u_dec.g_worker[0].u_worker.reverse_buffer[23], u_dec.g_worker[0].u_worker.reverse_buffer[22], u_dec.g_worker[0].u_worker.reverse_buffer[21], u_dec.g_worker[0].u_worker.reverse_buffer[20], u_dec.g_worker[0].u_worker.reverse_buffer[19], u_dec.g_worker[0].u_worker.reverse_buffer[18], u_dec.g_worker[0].u_worker.reverse_buffer[17], u_dec.g_worker[0].u_worker.reverse_buffer[16], u_dec.g_worker[0].u_worker.reverse_buffer[15], u_dec.g_worker[0].u_worker.reverse_buffer[14], u_dec.g_worker[0].u_worker.reverse_buffer[13], u_dec.g_worker[0].u_worker.reverse_buffer[12], u_dec.g_worker[0].u_worker.reverse_buffer[11], u_dec.g_worker[0].u_worker.reverse_buffer[10], u_dec.g_worker[0].u_worker.reverse_buffer[9], u_dec.g_worker[0].u_worker.reverse_buffer[8], u_dec.g_worker[0].u_worker.reverse_buffer[7], u_dec.g_worker[0].u_worker.reverse_buffer[6], u_dec.g_worker[0].u_worker.reverse_buffer[5], u_dec.g_worker[0].u_worker.reverse_buffer[4], u_dec.g_worker[0].u_worker.reverse_buffer[3], u_dec.g_worker[0].u_worker.reverse_buffer[2], u_dec.g_worker[0].u_worker.reverse_buffer[1], u_dec.g_worker[0].u_worker.reverse_buffer[0]" *)
  input logic [479:0] gold_buffer,
  (* path = "u_dec.g_worker[0].u_worker.reverse_buffer[31], u_dec.g_worker[0].u_worker.reverse_buffer[30], u_dec.g_worker[0].u_worker.reverse_buffer[29], u_dec.g_worker[0].u_worker.reverse_buffer[28], u_dec.g_worker[0].u_worker.reverse_buffer[27], u_dec.g_worker[0].u_worker.reverse_buffer[26], u_dec.g_worker[0].u_worker.reverse_buffer[25], u_dec.g_worker[0].u_worker.reverse_buffer[24], u_dec.g_worker[0].u_worker.reverse_buffer[23], u_dec.g_worker[0].u_worker.reverse_buffer[22], u_dec.g_worker[0].u_worker.reverse_buffer[21], u_dec.g_worker[0].u_worker.reverse_buffer[20], u_dec.g_worker[0].u_worker.reverse_buffer[19], u_dec.g_worker[0].u_worker.reverse_buffer[18], u_dec.g_worker[0].u_worker.reverse_buffer[17], u_dec.g_worker[0].u_worker.reverse_buffer[16], u_dec.g_worker[0].u_worker.reverse_buffer[15], u_dec.g_worker[0].u_worker.reverse_buffer[14], u_dec.g_worker[0].u_worker.reverse_buffer[13], u_dec.g_worker[0].u_worker.reverse_buffer[12], u_dec.g_worker[0].u_worker.reverse_buffer[11], u_dec.g_worker[0].u_worker.reverse_buffer[10], u_dec.g_worker[0].u_worker.reverse_buffer[9], u_dec.g_worker[0].u_worker.reverse_buffer[8], u_dec.g_worker[0].u_worker.reverse_buffer[7], u_dec.g_worker[0].u_worker.reverse_buffer[6], u_dec.g_worker[0].u_worker.reverse_buffer[5], u_dec.g_worker[0].u_worker.reverse_buffer[4], u_dec.g_worker[0].u_worker.reverse_buffer[3], u_dec.g_worker[0].u_worker.reverse_buffer[2], u_dec.g_worker[0].u_worker.reverse_buffer[1], u_dec.g_worker[0].u_worker.reverse_buffer[0]" *)
  input logic [479:0] gate_buffer,
  (* path = "u_dec.g_worker[0].u_worker.reverse_q, u_dec.g_worker[0].u_worker.reverse_delay_q" *)
  input logic [29:0] gold_stage1,
  (* path = "u_dec.g_worker[0].u_worker.reverse_q, u_dec.g_worker[0].u_worker.reverse_delay_q" *)
  input logic [29:0] gate_stage1,
  (* path = "u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[7], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[6], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[5], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[4], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[3], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[2], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[1], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[0], u_dec.g_worker[0].u_worker.u_bwd_bm.parallel_max_q[3], u_dec.g_worker[0].u_worker.u_bwd_bm.parallel_max_q[2], u_dec.g_worker[0].u_worker.u_bwd_bm.parallel_max_q[1], u_dec.g_worker[0].u_worker.u_bwd_bm.parallel_max_q[0], u_dec.g_worker[0].u_worker.bwd_apriori_q[0]" *)
  input logic [102:0] gold_stage2,
  (* path = "u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[7], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[6], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[5], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[4], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[3], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[2], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[1], u_dec.g_worker[0].u_worker.u_bwd_bm.group_q[0], u_dec.g_worker[0].u_worker.u_bwd_bm.parallel_max_q[3], u_dec.g_worker[0].u_worker.u_bwd_bm.parallel_max_q[2], u_dec.g_worker[0].u_worker.u_bwd_bm.parallel_max_q[1], u_dec.g_worker[0].u_worker.u_bwd_bm.parallel_max_q[0], u_dec.g_worker[0].u_worker.bwd_apriori_q[0]" *)
  input logic [102:0] gate_stage2,
  (* path = "u_dec.g_worker[0].u_worker.u_bwd_bm.branch, u_dec.g_worker[0].u_worker.bwd_apriori_q[1]" *)
  input logic [158:0] gold_stage3,
  (* path = "u_dec.g_worker[0].u_worker.u_bwd_bm.branch, u_dec.g_worker[0].u_worker.bwd_apriori_q[1]" *)
  input logic [158:0] gate_stage3,
  (* path = "u_dec.g_worker[0].u_worker.bwd_apriori_q[2]" *)
  input logic [14:0] gold_stage4,
  (* path = "u_dec.g_worker[0].u_worker.bwd_apriori_q[2]" *)
  input logic [14:0] gate_stage4,
  (* path = "u_dec.g_worker[0].u_worker.u_margin.apriori_q[0]" *)
  input logic [14:0] gold_stage5,
  (* path = "u_dec.g_worker[0].u_worker.u_margin.apriori_q[0]" *)
  input logic [14:0] gate_stage5,
  (* path = "u_dec.g_worker[0].u_worker.u_margin.apriori_q[1], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[7], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[6], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[5], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[4], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[3], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[2], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[1], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[0]" *)
  input logic [78:0] gold_stage6,
  (* path = "u_dec.g_worker[0].u_worker.u_margin.apriori_q[1], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[7], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[6], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[5], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[4], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[3], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[2], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[1], u_dec.g_worker[0].u_worker.u_margin.group_apriori_q[0]" *)
  input logic [78:0] gate_stage6,
  (* path = "u_dec.g_worker[0].u_worker.u_margin.prior_q[2], u_dec.g_worker[0].u_worker.u_margin.prior_q[1], u_dec.g_worker[0].u_worker.u_margin.prior_q[0], u_dec.g_worker[0].u_worker.u_margin.bit_max_q[2], u_dec.g_worker[0].u_worker.u_margin.bit_max_q[1], u_dec.g_worker[0].u_worker.u_margin.bit_max_q[0]" *)
  input logic [83:0] gold_stage7,
  (* path = "u_dec.g_worker[0].u_worker.u_margin.prior_q[2], u_dec.g_worker[0].u_worker.u_margin.prior_q[1], u_dec.g_worker[0].u_worker.u_margin.prior_q[0], u_dec.g_worker[0].u_worker.u_margin.bit_max_q[2], u_dec.g_worker[0].u_worker.u_margin.bit_max_q[1], u_dec.g_worker[0].u_worker.u_margin.bit_max_q[0]" *)
  input logic [83:0] gate_stage7,
  (* path = "u_dec.g_worker[0].u_worker.u_margin.extrinsic" *)
  input logic [14:0] gold_stage8,
  (* path = "u_dec.g_worker[0].u_worker.u_margin.extrinsic" *)
  input logic [14:0] gate_stage8,
  (* path = "u_dec.g_worker[0].u_worker.beta_last" *)
  input logic [39:0] gold_beta_last,
  (* path = "u_dec.g_worker[0].u_worker.beta_last" *)
  input logic [39:0] gate_beta_last,
  (* path = "u_dec.g_worker[0].u_worker.decisions" *)
  input logic [31:0] gold_decisions,
  (* path = "u_dec.g_worker[0].u_worker.decisions" *)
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
  (* path = "u_dec.u_sym.g_sym_bank[0].u_sram.wdata_q" *)
  input logic [47:0] gold_symbol_wdata0,
  (* path = "u_dec.u_sym.g_sym_bank[0].u_sram.wdata_q" *)
  input logic [47:0] gate_symbol_wdata0,
  (* path = "u_dec.u_sym.g_sym_bank[0].u_sram.write_enable_q" *)
  input logic gold_symbol_write0,
  (* path = "u_dec.u_sym.g_sym_bank[1].u_sram.wdata_q" *)
  input logic [47:0] gold_symbol_wdata1,
  (* path = "u_dec.u_sym.g_sym_bank[1].u_sram.wdata_q" *)
  input logic [47:0] gate_symbol_wdata1,
  (* path = "u_dec.u_sym.g_sym_bank[1].u_sram.write_enable_q" *)
  input logic gold_symbol_write1,
  (* path = "u_dec.u_sym.g_sym_bank[4].u_sram.wdata_q" *)
  input logic [47:0] gold_symbol_wdata4,
  (* path = "u_dec.u_sym.g_sym_bank[4].u_sram.wdata_q" *)
  input logic [47:0] gate_symbol_wdata4,
  (* path = "u_dec.u_sym.g_sym_bank[4].u_sram.write_enable_q" *)
  input logic gold_symbol_write4,
  (* path = "u_dec.u_sym.g_sym_bank[5].u_sram.wdata_q" *)
  input logic [47:0] gold_symbol_wdata5,
  (* path = "u_dec.u_sym.g_sym_bank[5].u_sram.wdata_q" *)
  input logic [47:0] gate_symbol_wdata5,
  (* path = "u_dec.u_sym.g_sym_bank[5].u_sram.write_enable_q" *)
  input logic gold_symbol_write5
);

  logic        counting;
  logic [10:0] step;
  logic [24:0] live;

  // Name the forward step whose slot the buffer serves at the coming edge
  assign counting = gold_running && (gold_count != 11'd0);
  assign step     = gold_count - 11'd5;

  // Mark the stages that carry a backward step, by their delay after the buffer read
  // A stage d cycles behind the read carries step count - 5 - d, and only
  // steps 32 to 543 are backward steps that reach the marginalization.
  assign live[0] = 1'b0;
  for (genvar delay = 1; delay < 25; delay++) begin : g_delay
    logic [10:0] carried;
    assign carried     = gold_count - 11'd5 - 11'(delay);
    assign live[delay] = gold_running && (carried >= 11'd32) && (carried <= 11'd543);
  end

  // Rest the count at 0 while no frame decodes
  always @* assert (gold_running || (gold_count == 11'd0));

  // Decode the stage flags of worker 0 from the count
  always @* assert (gold_branch_valid == (counting && (step < 11'd512)));
  always @* assert (gold_backward_valid == (counting && (gold_count - 11'd8 >= 11'd32) &&
                                            (gold_count - 11'd8 < 11'd544)));
  always @* assert (gold_window_end == (counting && ((gold_count - 11'd8) & 11'd31) == 11'd31));
  always @* assert (gold_save == (counting && (gold_count - 11'd9 >= 11'd32) && (gold_count - 11'd9 < 11'd544) &&
                                  ((gold_count - 11'd9) & 11'd31) == 11'd31));
  always @* assert (!counting || (gold_slot == (step[5] ? ~step[4:0] : step[4:0])));

  // Let the forward flag differ only before the worker's first edge of a frame
  always @* assert ((gold_branch_valid == gate_branch_valid) || !counting);

  // Let a slot differ only where the backward pass will not read it before it is rewritten
  // Window 0 fills the slots below the step, and the backward pass of the last
  // window empties the slots below the step minus 512.
  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic dead;
    assign dead = !gold_running || (step > 11'd543) || ((step < 11'd32) && (11'(slot) >= step)) ||
                  ((step >= 11'd512) && (11'(slot) < step - 11'd512));
    always @* assert ((gold_buffer[15*slot +: 15] == gate_buffer[15*slot +: 15]) || dead);
  end

  // Read the slot of the coming edge in both copies
  // This names the word that the first stage takes next, so that its
  // induction step does not have to search the 32 slots.
  logic [14:0] gold_read;
  logic [14:0] gate_read;

  always @* begin
    gold_read = 15'd0;
    gate_read = 15'd0;
    for (int slot = 0; slot < 32; slot++) begin
      if (gold_slot == 5'(slot)) begin
        gold_read = gold_buffer[15*slot +: 15];
        gate_read = gate_buffer[15*slot +: 15];
      end
    end
  end

  always @* assert ((gold_read == gate_read) || !counting || (step < 11'd32) || (step > 11'd543));

  // Let each stage after the buffer differ only while it carries no backward step
  // Each register gets its own assertion, which keeps every induction step small.
  always @* assert ((gold_stage1[29:15] == gate_stage1[29:15]) || !live[1]);
  always @* assert ((gold_stage1[14:0] == gate_stage1[14:0]) || !live[1]);
  for (genvar group = 0; group < 8; group++) begin : g_group
    always @* assert ((gold_stage2[47+7*group +: 7] == gate_stage2[47+7*group +: 7]) || !live[2]);
    always @* assert ((gold_stage6[8*group +: 8] == gate_stage6[8*group +: 8]) || !live[6]);
  end
  for (genvar target = 0; target < 4; target++) begin : g_target
    always @* assert ((gold_stage2[15+8*target +: 8] == gate_stage2[15+8*target +: 8]) || !live[2]);
  end
  always @* assert ((gold_stage2[14:0] == gate_stage2[14:0]) || !live[2]);
  for (genvar metric = 0; metric < 16; metric++) begin : g_metric
    always @* assert ((gold_stage3[15+9*metric +: 9] == gate_stage3[15+9*metric +: 9]) || !live[3]);
  end
  always @* assert ((gold_stage3[14:0] == gate_stage3[14:0]) || !live[3]);
  always @* assert ((gold_stage4 == gate_stage4) || !live[4]);
  always @* assert ((gold_stage5 == gate_stage5) || !live[5]);
  always @* assert ((gold_stage6[78:64] == gate_stage6[78:64]) || !live[6]);
  for (genvar position = 0; position < 3; position++) begin : g_position
    always @* assert ((gold_stage7[66+6*position +: 6] == gate_stage7[66+6*position +: 6]) || !live[7]);
    always @* assert ((gold_stage7[22*position +: 22] == gate_stage7[22*position +: 22]) || !live[7]);
  end
  always @* assert ((gold_stage8 == gate_stage8) || !live[8]);

  // Let each decision pair differ while it carries no backward step
  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    always @* assert ((gold_decisions[2*pair +: 2] == gate_decisions[2*pair +: 2]) || !live[8+pair]);
  end

  // Let the last beta of a window differ only while no save reads it
  always @* assert ((gold_beta_last == gate_beta_last) || !gold_save);

  // Let the write data at the macros differ only without a write
  always @* assert ((gold_extrinsic_wdata0 == gate_extrinsic_wdata0) || !gold_extrinsic_write0);
  always @* assert ((gold_extrinsic_wdata1 == gate_extrinsic_wdata1) || !gold_extrinsic_write1);
  always @* assert ((gold_symbol_wdata0 == gate_symbol_wdata0) || !gold_symbol_write0);
  always @* assert ((gold_symbol_wdata1 == gate_symbol_wdata1) || !gold_symbol_write1);
  always @* assert ((gold_symbol_wdata4 == gate_symbol_wdata4) || !gold_symbol_write4);
  always @* assert ((gold_symbol_wdata5 == gate_symbol_wdata5) || !gold_symbol_write5);

endmodule
