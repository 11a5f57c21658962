// Clock-gate and SRAM watch bench
`timescale 1ns / 1ps

package sctcm_dec_watch_pkg;

  // Set from the bench while every unit must be idle
  bit idle = 1'b0;
  bit scan_en = 1'b0;

  // Clock-gate edges and select cycles, by instance
  longint gate_edges [string];
  longint selects [string];

  // Name the watched instance from the RTL's or a flat netlist's hierarchy alike
  // The watcher's own name, the last part of the path, is dropped.
  function automatic string place_of(string path);
    string place;
    int start;
    int stop;
    start = 0;
    stop = path.len();
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") start = i + 5;
    end
    for (int i = start; i < path.len(); i++) begin
      if (path[i] == ".") stop = i;
    end
    place = "";
    for (int i = start; i < stop; i++) begin
      if (path[i] != "\\" && path[i] != " ") place = {place, path.substr(i, i)};
    end
    return place;
  endfunction

endpackage

// Count the gated clock's edges, none while idle
module gate_watch (
  input logic clk,
  input logic gclk
);

  string place;

  initial begin
    place = sctcm_dec_watch_pkg::place_of($sformatf("%m"));
    sctcm_dec_watch_pkg::gate_edges[place] = 0;
  end

  always @(posedge gclk) begin
    sctcm_dec_watch_pkg::gate_edges[place] = sctcm_dec_watch_pkg::gate_edges[place] + 1;
    if (sctcm_dec_watch_pkg::idle && !sctcm_dec_watch_pkg::scan_en)
      sctcm_dec_watch_tb.u_bench.fail($sformatf("clock gate %s gave an edge while the decoder was idle", place));
  end

endmodule

// Count the cycles in which a port of an SRAM is selected, none while idle
module select_watch #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic select
);

  string place;

  initial begin
    place = {sctcm_dec_watch_pkg::place_of($sformatf("%m")), " port ", PORT};
    sctcm_dec_watch_pkg::selects[place] = 0;
  end

  always @(posedge clk) begin
    if (select === 1'b1) begin
      sctcm_dec_watch_pkg::selects[place] = sctcm_dec_watch_pkg::selects[place] + 1;
      if (sctcm_dec_watch_pkg::idle)
        sctcm_dec_watch_tb.u_bench.fail($sformatf("SRAM %s was selected while the decoder was idle", place));
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_watch u_gate_watch (.clk(CLK), .gclk(GCLK));
bind RM_IHPSG13_1P_256x48_c2_bm_bist select_watch u_select_watch (.clk(A_CLK), .select(A_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist select_watch u_select_watch (.clk(A_CLK), .select(A_MEN));
bind RM_IHPSG13_2P_512x16_c2_bm_bist select_watch #(.PORT("A")) u_read_watch (.clk(A_CLK), .select(A_MEN));
bind RM_IHPSG13_2P_512x16_c2_bm_bist select_watch #(.PORT("B")) u_write_watch (.clk(B_CLK), .select(B_MEN));

module sctcm_dec_watch_tb;

  // Watched instances: 8 symbol, 4 window and 2 extrinsic banks with two ports
  localparam int SELECT_PLACES = 16;
  localparam int GATE_PLACES = 3;

  // Cycles of one half-iteration pair and SRAM accesses of one frame, by the schedule
  localparam int ITERATION_CYCLES = 556 + 558;
  localparam int SYMBOL_WRITES = 256;
  localparam int SYMBOL_READS_PER_ITERATION = 512;
  localparam int DECISION_ACCESSES = 64;
  localparam int WINDOW_ACCESSES_PER_HALF = 512;
  localparam int EXTRINSIC_ACCESSES_PER_HALF = 512;

  sctcm_dec_tb u_bench ();

  longint select_mark [string];
  longint gate_mark [string];

  always_comb begin
    sctcm_dec_watch_pkg::idle = u_bench.idle_window;
    sctcm_dec_watch_pkg::scan_en = u_bench.scan_en;
  end

  // Read the number that follows a marker in an instance name, or -1
  function automatic int index_after(string place, string marker);
    int value;
    for (int i = 0; i + marker.len() <= place.len(); i++) begin
      if (place.substr(i, i + marker.len() - 1) == marker) begin
        value = 0;
        for (int j = i + marker.len(); j < place.len() && place[j] >= "0" && place[j] <= "9"; j++)
          value = 10 * value + (place[j] - "0");
        return value;
      end
    end
    return -1;
  endfunction

  // Select cycles that one frame of the given set and iteration count takes
  function automatic longint frame_selects(string place, int set, int iterations);
    int bank;
    bank = index_after(place, "g_sym_bank[");
    if (bank >= 0) begin
      if (bank / 4 != set) return 0;
      return SYMBOL_WRITES + SYMBOL_READS_PER_ITERATION * iterations + ((bank % 2 == 0) ? DECISION_ACCESSES : 0);
    end
    if (index_after(place, "g_win_bank[") >= 0) return WINDOW_ACCESSES_PER_HALF * 2 * iterations;
    // Port A reads from the second half-iteration on, port B writes in every one
    if (index_after(place, "g_ext_bank[") >= 0 && index_after(place, " port A") >= 0)
      return EXTRINSIC_ACCESSES_PER_HALF * (2 * iterations - 1);
    if (index_after(place, "g_ext_bank[") >= 0 && index_after(place, " port B") >= 0)
      return EXTRINSIC_ACCESSES_PER_HALF * 2 * iterations;
    return -1;
  endfunction

  // Compare each instance's count since the last idle stretch with one frame's schedule
  always @(posedge u_bench.idle_window) begin
    longint expected;
    longint seen;
    if (u_bench.idle_set >= 0) begin
      if (sctcm_dec_watch_pkg::selects.num() != SELECT_PLACES)
        u_bench.fail($sformatf("%0d SRAM ports are watched, not %0d", sctcm_dec_watch_pkg::selects.num(), SELECT_PLACES));
      if (sctcm_dec_watch_pkg::gate_edges.num() != GATE_PLACES)
        u_bench.fail($sformatf("%0d clock gates are watched, not %0d", sctcm_dec_watch_pkg::gate_edges.num(), GATE_PLACES));
      foreach (sctcm_dec_watch_pkg::selects[place]) begin
        expected = frame_selects(place, u_bench.idle_set, u_bench.idle_iterations);
        seen = sctcm_dec_watch_pkg::selects[place] - (select_mark.exists(place) ? select_mark[place] : 0);
        if (expected < 0) u_bench.fail($sformatf("bench: no access count for %s", place));
        if (seen != expected)
          u_bench.fail($sformatf("%s was selected in %0d cycles for one frame, where the schedule has %0d accesses", place, seen, expected));
      end
      foreach (sctcm_dec_watch_pkg::gate_edges[place]) begin
        seen = sctcm_dec_watch_pkg::gate_edges[place] - (gate_mark.exists(place) ? gate_mark[place] : 0);
        if (index_after(place, "g_worker[") >= 0 && seen != ITERATION_CYCLES * u_bench.idle_iterations)
          u_bench.fail($sformatf("clock gate %s gave %0d edges for one frame, not %0d", place, seen, ITERATION_CYCLES * u_bench.idle_iterations));
      end
      u_bench.note($sformatf("SRAM selects and worker clock edges of the frame in set %0d match the schedule", u_bench.idle_set));
    end
    select_mark = sctcm_dec_watch_pkg::selects;
    gate_mark = sctcm_dec_watch_pkg::gate_edges;
  end

endmodule
