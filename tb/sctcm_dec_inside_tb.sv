// Internal-state bench on the RTL
`timescale 1ns / 1ps

module sctcm_dec_inside_tb;

  // Forward steps of one worker in a half-iteration, and the sequencer count
  // of the cycle before the write of forward step 0
  localparam int STEPS = 512;
  localparam int FIRST_WRITE_COUNT = 5;

  sctcm_dec_tb u_bench ();

  // Check one register against its reset value
  function automatic void expect_reset(string name, longint value, longint reset_value);
    if (value != reset_value)
      u_bench.fail($sformatf("%s is %0d after dec_rst_n, not its reset value %0d", name, value, reset_value));
  endfunction

  // Reversal-buffer writes of each worker
  // A write lands at the dec_clk edge after a cycle in which the buffer's write
  // enable is high and the worker's gate is open, so both are sampled on the
  // falling edge, with the sequencer count of that cycle. A slot whose word
  // changes between two falling edges must have been written in that cycle.
  for (genvar t = 0; t < 2; t++) begin : g_worker_watch
    longint writes = 0;
    longint last_count = -1;
    logic [14:0] slots [32];
    bit write_due = 1'b0;
    int write_slot = 0;
    bit primed = 1'b0;

    always @(negedge u_bench.dec_clk) begin
      longint count;
      for (int slot = 0; slot < 32; slot++) begin
        if (primed && u_bench.dut.g_worker[t].u_worker.reverse_buffer[slot] !== slots[slot] && !(write_due && slot == write_slot))
          u_bench.fail($sformatf("slot %0d of worker %0d's reversal buffer changed without a forward step", slot, t));
        slots[slot] = u_bench.dut.g_worker[t].u_worker.reverse_buffer[slot];
      end
      primed = 1'b1;
      write_due = 1'b0;
      if (u_bench.dut.g_worker[t].u_worker.fwd_branch_valid && (u_bench.dut.running || u_bench.scan_en)) begin
        count = longint'(u_bench.dut.u_seq.count_q);
        writes++;
        write_due = 1'b1;
        write_slot = int'(u_bench.dut.g_worker[t].u_worker.reverse_slot);
        if (!u_bench.dut.u_seq.running_q)
          u_bench.fail($sformatf("worker %0d wrote its reversal buffer while no frame was decoding", t));
        else if (count < FIRST_WRITE_COUNT || count >= FIRST_WRITE_COUNT + STEPS)
          u_bench.fail($sformatf("worker %0d wrote its reversal buffer at count %0d, outside its forward steps", t, count));
        else if (count == last_count)
          u_bench.fail($sformatf("worker %0d wrote its reversal buffer twice at count %0d", t, count));
        last_count = count;
      end
    end

    always @(posedge u_bench.idle_window)
      u_bench.note($sformatf("worker %0d has written its reversal buffer %0d times", t, writes));

    // Keep the schedule flags at their reset values, since the closed gate holds them
    always @(negedge u_bench.dec_clk) begin
      string at;
      if (u_bench.idle_window && u_bench.idle_reset) begin
        at = $sformatf("g_worker[%0d].u_worker.", t);
        expect_reset({at, "outer_q"}, u_bench.dut.g_worker[t].u_worker.outer_q, 0);
        expect_reset({at, "first_pass_q"}, u_bench.dut.g_worker[t].u_worker.first_pass_q, 0);
        expect_reset({at, "fwd_branch_valid"}, u_bench.dut.g_worker[t].u_worker.fwd_branch_valid, 0);
        expect_reset({at, "fwd_load"}, u_bench.dut.g_worker[t].u_worker.fwd_load, 0);
        expect_reset({at, "reverse_slot"}, u_bench.dut.g_worker[t].u_worker.reverse_slot, 0);
        expect_reset({at, "fwd_acs_valid"}, u_bench.dut.g_worker[t].u_worker.fwd_acs_valid, 0);
        expect_reset({at, "window_position"}, u_bench.dut.g_worker[t].u_worker.window_position, 0);
        expect_reset({at, "bwd_read_valid"}, u_bench.dut.g_worker[t].u_worker.bwd_read_valid, 0);
        expect_reset({at, "bwd_load"}, u_bench.dut.g_worker[t].u_worker.bwd_load, 0);
        expect_reset({at, "bwd_acs_valid"}, u_bench.dut.g_worker[t].u_worker.bwd_acs_valid, 0);
        expect_reset({at, "bwd_window_end"}, u_bench.dut.g_worker[t].u_worker.bwd_window_end, 0);
        expect_reset({at, "bwd_save"}, u_bench.dut.g_worker[t].u_worker.bwd_save, 0);
        expect_reset({at, "save_window"}, u_bench.dut.g_worker[t].u_worker.save_window, 0);
      end
    end
  end

  // Registers outside the workers that dec_rst_n clears, in every cycle of an idle stretch that follows it
  always @(negedge u_bench.dec_clk) begin
    if (u_bench.idle_window && u_bench.idle_reset) begin
      expect_reset("u_seq.state_q[0]", u_bench.dut.u_seq.state_q[0], 0);
      expect_reset("u_seq.state_q[1]", u_bench.dut.u_seq.state_q[1], 0);
      expect_reset("u_seq.fill_q", u_bench.dut.u_seq.fill_q, 0);
      expect_reset("u_seq.decode_q", u_bench.dut.u_seq.decode_q, 0);
      expect_reset("u_seq.read_q", u_bench.dut.u_seq.read_q, 0);
      expect_reset("u_seq.running_q", u_bench.dut.u_seq.running_q, 0);
      expect_reset("u_seq.count_q", u_bench.dut.u_seq.count_q, 0);
      expect_reset("u_seq.half_q", u_bench.dut.u_seq.half_q, 0);
      expect_reset("u_seq.iter_m1_q", u_bench.dut.u_seq.iter_m1_q, 0);
      expect_reset("u_seq.half_end_q", u_bench.dut.u_seq.half_end_q, 0);
      for (int h = 0; h < 2; h++) begin
        expect_reset($sformatf("u_seq.g_cluster[%0d] count", h), u_bench.dut.u_seq.cluster_count[h], 0);
        expect_reset($sformatf("u_seq.g_cluster[%0d] set", h), u_bench.dut.u_seq.cluster_set[h], 0);
        expect_reset($sformatf("u_seq.g_cluster[%0d] outer", h), u_bench.dut.u_seq.cluster_outer[h], 0);
        expect_reset($sformatf("u_seq.g_cluster[%0d] last half", h), u_bench.dut.u_seq.cluster_last_half[h], 0);
        expect_reset($sformatf("u_seq.g_cluster[%0d] running", h), u_bench.dut.u_seq.cluster_running[h], 0);
      end
      expect_reset("u_writer.open_q", u_bench.dut.u_writer.open_q, 0);
      expect_reset("u_writer.count_q", u_bench.dut.u_writer.count_q, 0);
      expect_reset("u_writer.orphan_q", u_bench.dut.u_writer.orphan_q, 0);
      expect_reset("u_writer.write_valid", u_bench.dut.u_writer.write_valid, 0);
      expect_reset("u_packer.phase_q", u_bench.dut.u_packer.phase_q, 0);
      expect_reset("u_packer.beat_q", u_bench.dut.u_packer.beat_q, 0);
      expect_reset("u_packer.out_valid", u_bench.dut.u_packer.out_valid, 0);
      expect_reset("u_packer.out_eof", u_bench.dut.u_packer.out_eof, 0);
    end
  end

endmodule
