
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
STAGE_ASSERTS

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
