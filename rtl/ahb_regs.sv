// AHB-Lite register file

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

  // Number the metal revision in the low byte
`ifdef SCTCM_REV_B
  localparam logic [31:0] ID_VALUE = 32'h5C7D_0101;
`else
  localparam logic [31:0] ID_VALUE = 32'h5C7D_0100;
`endif

  localparam logic [2:0] INDEX_ID         = 3'd0;
  localparam logic [2:0] INDEX_CTRL       = 3'd1;
  localparam logic [2:0] INDEX_STATUS     = 3'd2;
  localparam logic [2:0] INDEX_FRAMES_IN  = 3'd4;
  localparam logic [2:0] INDEX_FRAMES_OUT = 3'd5;
  localparam logic [2:0] INDEX_SOF_ERRORS = 3'd6;

  localparam int COUNTERS    = 3;
  localparam int DELTA_WIDTH = 8;

  logic                                  take;
  logic                                  mapped;
  logic                                  byte_size;
  logic                                  half_size;
  logic                                  lane0;
  logic                                  lane1;
  logic                                  read_q;
  logic                                  write_q;
  logic [2:0]                            index_q;
  logic                                  lane0_q;
  logic                                  lane1_q;
  logic                                  ctrl_write;
  logic                                  ctrl_enable;
  logic [2:0]                            ctrl_iter_m1;
  logic [3:0]                            ctrl_image;
  logic                                  cfg_match;
  logic [2:0]                            status_q;
  logic [2:0]                            status_sync;
  logic [COUNTERS-1:0]                   events;
  logic [COUNTERS-1:0][DELTA_WIDTH-1:0]  delta;
  logic                                  delta_valid;
  logic [COUNTERS-1:0]                   clear;
  logic [COUNTERS-1:0][31:0]             count_q;
  logic [COUNTERS-1:0][31:0]             count_base;
  logic [COUNTERS-1:0][31:0]             count_step;
  logic [31:0]                           read_value;

  // Answer every transfer at once
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // Decode the address phase
  assign take      = hsel && hready && htrans[1];
  assign mapped    = (haddr[11:5] == 7'd0) && (haddr[4:2] != 3'd3) && (haddr[4:2] != 3'd7);
  assign byte_size = (hsize == 3'd0);
  assign half_size = (hsize == 3'd1);
  assign lane0     = !(byte_size || half_size) || (byte_size && (haddr[1:0] == 2'd0)) || (half_size && !haddr[1]);
  assign lane1     = !(byte_size || half_size) || (byte_size && (haddr[1:0] == 2'd1)) || (half_size && !haddr[1]);

  // Register the address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_q  <= 1'b0;
      write_q <= 1'b0;
      index_q <= INDEX_ID;
      lane0_q <= 1'b0;
      lane1_q <= 1'b0;
    end else begin
      read_q  <= take && !hwrite && mapped;
      write_q <= take && hwrite && mapped;
      if (take) begin
        index_q <= haddr[4:2];
        lane0_q <= lane0;
        lane1_q <= lane1;
      end
    end
  end

  // Write CTRL lane by lane in the data phase
  assign ctrl_write = write_q && (index_q == INDEX_CTRL);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable  <= 1'b1;
      ctrl_iter_m1 <= 3'd7;
    end else begin
      if (ctrl_write && lane0_q) begin
        ctrl_enable <= hwdata[0];
      end
      if (ctrl_write && lane1_q) begin
        ctrl_iter_m1 <= hwdata[10:8];
      end
    end
  end

  assign ctrl_image = {ctrl_iter_m1, ctrl_enable};

  // Send the configuration image to dec_clk
  cfg_cdc #(
    .WIDTH       (4),
    .RESET_IMAGE ({3'd7, 1'b1})
  ) u_cfg_cdc (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .image     (ctrl_image),
    .match     (cfg_match),
    .dec_clk   (dec_clk),
    .dec_rst_n (dec_rst_n),
    .copy      ({cfg_iter_m1, cfg_enable})
  );

  // Register the status levels before they cross
  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= {st_sending, st_filling, st_decoding};
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_q),
    .q     (status_sync)
  );

  // Carry event counts to hclk
  assign events = {ev_sof_error, ev_frame_out, ev_frame_in};

  event_cdc #(
    .COUNT (COUNTERS),
    .WIDTH (DELTA_WIDTH)
  ) u_event_cdc (
    .dec_clk     (dec_clk),
    .hresetn     (hresetn),
    .scan_mode   (scan_mode),
    .events      (events),
    .hclk        (hclk),
    .delta       (delta),
    .delta_valid (delta_valid),
    .event_rst_n (event_rst_n)
  );

  // Clear on any write and add each delivered delta
  // A clear and a delta in the same cycle leave the delta, so no event is lost.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    assign clear[c]      = write_q && (index_q == INDEX_FRAMES_IN + 3'(c));
    assign count_base[c] = clear[c] ? 32'd0 : count_q[c];
    assign count_step[c] = delta_valid ? 32'(delta[c]) : 32'd0;

    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        count_q[c] <= 32'd0;
      end else begin
        count_q[c] <= count_base[c] + count_step[c];
      end
    end
  end

  // Select read data in the data phase
  always_comb begin
    case (index_q)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_CTRL:       read_value = {21'd0, ctrl_iter_m1, 7'd0, ctrl_enable};
      INDEX_STATUS:     read_value = {28'd0, cfg_match, status_sync};
      INDEX_FRAMES_IN:  read_value = count_q[0];
      INDEX_FRAMES_OUT: read_value = count_q[1];
      INDEX_SOF_ERRORS: read_value = count_q[2];
      default:          read_value = 32'd0;
    endcase
  end

  assign hrdata = read_q ? read_value : 32'd0;

endmodule
