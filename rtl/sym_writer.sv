// Input writer

module sym_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic        sym_sof,
  input  logic [47:0] sym_data,
  input  logic        sym_ready,
  input  logic        fill_set,
  output logic        frame_open,
  output logic        frame_close,
  output logic        sof_error,
  output logic        write_valid,
  output logic        write_set,
  output logic [9:0]  write_symbol,
  output logic [47:0] write_data
);

  logic       open_q;
  logic [9:0] count_q;
  logic       orphan_q;
  logic       accept;
  logic       store;

  assign accept = sym_valid && sym_ready;
  assign store  = accept && (sym_sof || open_q);

  // Open or restart a frame on sof, close it on the 1,024th symbol
  assign frame_open  = accept && sym_sof;
  assign frame_close = accept && !sym_sof && open_q && (count_q == 10'd1023);

  // Flag a sof inside an open frame, and the first of a run of symbols with no frame
  // Revision B does not flag a sof right after the sof that opened the frame,
  // because the demodulator holds sym_sof for several symbols when it
  // reacquires. Only frame_open sets count_q to 1.
`ifdef SCTCM_REV_B
  assign sof_error = (accept && sym_sof && open_q && (count_q != 10'd1)) || (accept && !sym_sof && !open_q && !orphan_q);
`else
  assign sof_error = (accept && sym_sof && open_q) || (accept && !sym_sof && !open_q && !orphan_q);
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q   <= 1'b0;
      count_q  <= 10'd0;
      orphan_q <= 1'b0;
    end else if (frame_open) begin
      open_q   <= 1'b1;
      count_q  <= 10'd1;
      orphan_q <= 1'b0;
    end else if (accept && open_q) begin
      open_q  <= !frame_close;
      count_q <= count_q + 10'd1;
    end else if (accept) begin
      orphan_q <= 1'b1;
    end
  end

  // Register the symbol for the bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    write_set    <= fill_set;
    write_symbol <= sym_sof ? 10'd0 : count_q;
    write_data   <= sym_data;
  end

endmodule
