// Invariants of the half-count mutant 105

module invariants_half_count (
  (* path = "u_dec.u_seq.running_q" *)  input logic        gold_running,
  (* path = "u_dec.u_seq.count_q" *)    input logic [10:0] gold_count,
  (* path = "u_dec.u_seq.half_q" *)     input logic [3:0]  gold_half,
  (* path = "u_dec.u_seq.half_q" *)     input logic [3:0]  gate_half,

  (* path = "u_dec.u_seq.g_cluster[0].running_copy_q, u_dec.u_seq.g_cluster[1].running_copy_q" *)
  input logic [1:0] gold_cluster_running,
  (* path = "u_dec.u_seq.g_cluster[0].count_copy_q, u_dec.u_seq.g_cluster[1].count_copy_q" *)
  input logic [21:0] gold_cluster_count,
  (* path = "u_dec.u_seq.g_cluster[0].outer_copy_q, u_dec.u_seq.g_cluster[0].last_half_copy_q" *)
  input logic [1:0] gold_cluster0_half,
  (* path = "u_dec.u_seq.g_cluster[0].outer_copy_q, u_dec.u_seq.g_cluster[0].last_half_copy_q" *)
  input logic [1:0] gate_cluster0_half,
  (* path = "u_dec.u_seq.g_cluster[1].outer_copy_q, u_dec.u_seq.g_cluster[1].last_half_copy_q" *)
  input logic [1:0] gold_cluster1_half,
  (* path = "u_dec.u_seq.g_cluster[1].outer_copy_q, u_dec.u_seq.g_cluster[1].last_half_copy_q" *)
  input logic [1:0] gate_cluster1_half,

  (* path = "u_dec.u_ilv.apriori" *) input logic [29:0] gold_apriori,
  (* path = "u_dec.u_ilv.apriori" *) input logic [29:0] gate_apriori,

  (* path = "u_dec.g_worker[0].u_worker.fwd_branch_valid, u_dec.g_worker[0].u_worker.fwd_acs_valid, u_dec.g_worker[0].u_worker.fwd_load" *)
  input logic [2:0] gold_flags0,
  (* path = "u_dec.g_worker[1].u_worker.fwd_branch_valid, u_dec.g_worker[1].u_worker.fwd_acs_valid, u_dec.g_worker[1].u_worker.fwd_load" *)
  input logic [2:0] gold_flags1,
  (* path = "u_dec.g_worker[0].u_worker.fwd_branch_valid, u_dec.g_worker[0].u_worker.fwd_acs_valid, u_dec.g_worker[0].u_worker.fwd_load" *)
  input logic [2:0] gate_flags0,
  (* path = "u_dec.g_worker[1].u_worker.fwd_branch_valid, u_dec.g_worker[1].u_worker.fwd_acs_valid, u_dec.g_worker[1].u_worker.fwd_load" *)
  input logic [2:0] gate_flags1,

  (* path = "u_dec.g_worker[0].u_worker.fwd_apriori_q, u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[0], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[1], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[2], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[3], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[4], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[5], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[6], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[7], u_dec.g_worker[0].u_worker.u_fwd_bm.parallel_max_q[0], u_dec.g_worker[0].u_worker.u_fwd_bm.parallel_max_q[1], u_dec.g_worker[0].u_worker.u_fwd_bm.parallel_max_q[2], u_dec.g_worker[0].u_worker.u_fwd_bm.parallel_max_q[3]" *)
  input logic [102:0] gold_front0,
  (* path = "u_dec.g_worker[0].u_worker.fwd_apriori_q, u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[0], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[1], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[2], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[3], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[4], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[5], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[6], u_dec.g_worker[0].u_worker.u_fwd_bm.group_q[7], u_dec.g_worker[0].u_worker.u_fwd_bm.parallel_max_q[0], u_dec.g_worker[0].u_worker.u_fwd_bm.parallel_max_q[1], u_dec.g_worker[0].u_worker.u_fwd_bm.parallel_max_q[2], u_dec.g_worker[0].u_worker.u_fwd_bm.parallel_max_q[3]" *)
  input logic [102:0] gate_front0,
  (* path = "u_dec.g_worker[1].u_worker.fwd_apriori_q, u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[0], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[1], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[2], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[3], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[4], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[5], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[6], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[7], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[0], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[1], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[2], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[3]" *)
  input logic [102:0] gold_front1,
  (* path = "u_dec.g_worker[1].u_worker.fwd_apriori_q, u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[0], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[1], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[2], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[3], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[4], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[5], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[6], u_dec.g_worker[1].u_worker.u_fwd_bm.group_q[7], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[0], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[1], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[2], u_dec.g_worker[1].u_worker.u_fwd_bm.parallel_max_q[3]" *)
  input logic [102:0] gate_front1,

  (* path = "u_dec.g_worker[0].u_worker.u_fwd_bm.branch" *) input logic [143:0] gold_branch0,
  (* path = "u_dec.g_worker[0].u_worker.u_fwd_bm.branch" *) input logic [143:0] gate_branch0,
  (* path = "u_dec.g_worker[1].u_worker.u_fwd_bm.branch" *) input logic [143:0] gold_branch1,
  (* path = "u_dec.g_worker[1].u_worker.u_fwd_bm.branch" *) input logic [143:0] gate_branch1
);

  logic first;
  logic early1;

  // Name the first cycles of a frame
  // The half-iteration count is 0 only in the first half of a frame, so a
  // count of at most 2 there means the cycles just after the frame start.
  assign first  = gold_running && (gold_half == 4'd0) && (gold_count <= 11'd2);
  assign early1 = !gold_running || ((gold_half == 4'd0) && (gold_count <= 11'd1));

  // Rest the count at 0 while no frame decodes
  always @* assert (gold_running || (gold_count == 11'd0));
  always @* assert (gold_cluster_running[1] || (gold_cluster_count[21:11] == 11'd0));
  always @* assert (gold_cluster_running[0] || (gold_cluster_count[10:0] == 11'd0));

  // Keep the forward stages off while idle and in the first cycles
  always @* assert ((gold_running && !first) || (gold_flags0 == 3'd0));
  always @* assert ((gold_running && !first) || (gold_flags1 == 3'd0));
  always @* assert ((gold_running && !first) || (gate_flags0 == 3'd0));
  always @* assert ((gold_running && !first) || (gate_flags1 == 3'd0));

  // Let the half count differ only while idle
  always @* assert ((gold_half == gate_half) || !gold_running);
  always @* assert ((gold_cluster0_half == gate_cluster0_half) || !gold_cluster_running[1]);
  always @* assert ((gold_cluster1_half == gate_cluster1_half) || !gold_cluster_running[0]);

  // Let the a-priori register differ only while idle and in the start cycle
  always @* assert ((gold_apriori == gate_apriori) || !gold_running ||
                    ((gold_half == 4'd0) && (gold_count == 11'd0)));

  // Let the worker's a-priori copy and first branch-metric stage differ one cycle more
  // Each register gets its own assertion, which keeps every induction step small.
  always @* assert ((gold_front0[102:88] == gate_front0[102:88]) || early1);
  always @* assert ((gold_front1[102:88] == gate_front1[102:88]) || early1);
  for (genvar group = 0; group < 8; group++) begin : g_group
    always @* assert ((gold_front0[32+7*group +: 7] == gate_front0[32+7*group +: 7]) || early1);
    always @* assert ((gold_front1[32+7*group +: 7] == gate_front1[32+7*group +: 7]) || early1);
  end
  for (genvar target = 0; target < 4; target++) begin : g_target
    always @* assert ((gold_front0[8*target +: 8] == gate_front0[8*target +: 8]) || early1);
    always @* assert ((gold_front1[8*target +: 8] == gate_front1[8*target +: 8]) || early1);
  end

  // Let the branch metrics differ one cycle more again
  for (genvar metric = 0; metric < 16; metric++) begin : g_metric
    always @* assert ((gold_branch0[9*metric +: 9] == gate_branch0[9*metric +: 9]) || !gold_running || first);
    always @* assert ((gold_branch1[9*metric +: 9] == gate_branch1[9*metric +: 9]) || !gold_running || first);
  end

endmodule
