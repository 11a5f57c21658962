// Cut of the AHB register file: its decoder-side outputs are free inputs, its inputs are compared

module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        scan_mode,
  output logic        cfg_enable,
  output logic [2:0]  cfg_iter_m1,
  output logic        event_rst_n,
  input  logic        ev_frame_in,
  input  logic        ev_frame_out,
  input  logic        ev_sof_error,
  input  logic        st_decoding,
  input  logic        st_filling,
  input  logic        st_sending
);
  wire [4:0] proofin_cfg;
  (* keep *) logic [5:0] proof_events;
  assign hreadyout   = 1'b1;
  assign hresp       = 1'b0;
  assign hrdata      = 32'd0;
  assign cfg_enable  = proofin_cfg[0];
  assign cfg_iter_m1 = proofin_cfg[3:1];
  assign event_rst_n = proofin_cfg[4];
  assign proof_events = {ev_frame_in, ev_frame_out, ev_sof_error, st_decoding, st_filling, st_sending};
endmodule
