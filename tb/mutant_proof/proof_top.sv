// Top of one miter copy: functional mode, AHB cut

module proof_top (
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        sym_sof,
  input  logic [47:0] sym_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_eof,
  output logic [31:0] out_data
);
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;
  sctcm_dec u_dec (
    .dec_clk (dec_clk), .dec_rst_n (dec_rst_n), .hclk (1'b0), .hresetn (1'b0),
    .sym_valid (sym_valid), .sym_ready (sym_ready), .sym_sof (sym_sof), .sym_data (sym_data),
    .out_valid (out_valid), .out_ready (out_ready), .out_eof (out_eof), .out_data (out_data),
    .hsel (1'b0), .haddr (12'd0), .htrans (2'd0), .hwrite (1'b0), .hsize (3'd2), .hburst (3'd0),
    .hprot (4'd0), .hready (1'b1), .hwdata (32'd0), .hreadyout (hreadyout), .hresp (hresp),
    .hrdata (hrdata), .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );
endmodule
