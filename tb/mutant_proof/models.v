// Proof models of the SRAM macros, the clock gate and the AHB register file

// Hold the read word until the next access, and take it from a free input
// shared by both copies of the miter. Writes are compared, and so are the
// accesses and their addresses. With PROOF_RAW_ADDRESS the address is compared
// in every cycle instead, which lets one copy read where the other does not.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [47:0] A_DIN,
  input A_DLY, output [47:0] A_DOUT, input [47:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [47:0] A_BIST_DIN, input [47:0] A_BIST_BM);
  wire [47:0] proofin_read;
  reg  [47:0] dout;
  always @(posedge A_CLK) if (A_MEN) dout <= proofin_read;
  assign A_DOUT = dout;
  (* keep *) wire        proof_write = A_MEN & A_WEN;
`ifdef PROOF_RAW_ADDRESS
  (* keep *) wire [7:0]  proof_addr = A_ADDR;
`else
  (* keep *) wire        proof_access = A_MEN;
  (* keep *) wire [7:0]  proof_addr = A_MEN ? A_ADDR : 8'd0;
`endif
  (* keep *) wire [47:0] proof_wdata = proof_write ? A_DIN : 48'd0;
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [5:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
  wire [63:0] proofin_read;
  reg  [63:0] dout;
  always @(posedge A_CLK) if (A_MEN) dout <= proofin_read;
  assign A_DOUT = dout;
  (* keep *) wire        proof_write = A_MEN & A_WEN;
`ifdef PROOF_RAW_ADDRESS
  (* keep *) wire [5:0]  proof_addr = A_ADDR;
`else
  (* keep *) wire        proof_access = A_MEN;
  (* keep *) wire [5:0]  proof_addr = A_MEN ? A_ADDR : 6'd0;
`endif
  (* keep *) wire [63:0] proof_wdata = proof_write ? A_DIN : 64'd0;
endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [15:0] A_DIN,
  input A_DLY, output [15:0] A_DOUT, input [15:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [15:0] A_BIST_DIN, input [15:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [8:0] B_ADDR, input [15:0] B_DIN,
  input B_DLY, output [15:0] B_DOUT, input [15:0] B_BM, input B_BIST_CLK, input B_BIST_EN,
  input B_BIST_MEN, input B_BIST_WEN, input B_BIST_REN, input [8:0] B_BIST_ADDR,
  input [15:0] B_BIST_DIN, input [15:0] B_BIST_BM);
  wire [15:0] proofin_read;
  reg  [15:0] dout;
  always @(posedge A_CLK) if (A_MEN) dout <= proofin_read;
  assign A_DOUT = dout;
  assign B_DOUT = 16'd0;
  (* keep *) wire        proof_a_write = A_MEN & A_WEN;
`ifdef PROOF_RAW_ADDRESS
  (* keep *) wire [8:0]  proof_a_addr = A_ADDR;
`else
  (* keep *) wire        proof_a_access = A_MEN;
  (* keep *) wire [8:0]  proof_a_addr = A_MEN ? A_ADDR : 9'd0;
`endif
  (* keep *) wire        proof_b_write = B_MEN & B_WEN;
  (* keep *) wire [8:0]  proof_b_addr = proof_b_write ? B_ADDR : 9'd0;
  (* keep *) wire [15:0] proof_b_wdata = proof_b_write ? B_DIN : 16'd0;
endmodule

// Latch the enable while the clock is low
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
