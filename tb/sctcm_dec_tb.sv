// SCTCM decoder testbench
`timescale 1ns / 1ps

module sctcm_dec_tb;

  // Frame and vector sizes
  localparam int SYMBOLS = 1024;
  localparam int BEATS = 64;
  localparam int MAX_FRAMES = 16;
  localparam int VARIANTS = 3;
  localparam int V_ONE = 0;
  localparam int V_TWO = 1;
  localparam int V_EIGHT = 2;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMES_IN = 12'h010;
  localparam logic [11:0] ADDR_FRAMES_OUT = 12'h014;
  localparam logic [11:0] ADDR_SOF_ERRORS = 12'h018;
`ifdef SCTCM_REV_B
  localparam string REVISION = "B";
  localparam logic [31:0] ID_VALUE = 32'h5C7D_0101;
`else
  localparam string REVISION = "A";
  localparam logic [31:0] ID_VALUE = 32'h5C7D_0100;
`endif
  localparam logic [31:0] CTRL_RESET = 32'h0000_0701;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0701;
  localparam logic [31:0] CTRL_ONE = 32'h0000_0001;
  localparam logic [31:0] CTRL_TWO = 32'h0000_0101;
  localparam logic [31:0] CTRL_HOLD_ONE = 32'h0000_0000;
  localparam logic [31:0] CTRL_HOLD_TWO = 32'h0000_0100;
  localparam int STATUS_DECODING = 0;
  localparam int STATUS_FILLING = 1;
  localparam int STATUS_SENDING = 2;
  localparam int STATUS_CFG_MATCH = 3;
  localparam int COUNT_IN = 0;
  localparam int COUNT_OUT = 1;
  localparam int COUNT_SOF = 2;

  // Revision B does not count a sof on the symbol after the one that opened the frame
`ifdef SCTCM_REV_B
  localparam bit REPEAT_COUNTS = 1'b0;
`else
  localparam bit REPEAT_COUNTS = 1'b1;
`endif

  // Reset lengths and crossing bounds of the interface specification
  localparam int DEC_RESET_MIN = 2;
  localparam int HOST_RESET_MIN_HCLK = 2;
  localparam int HOST_RESET_MIN_DEC_EDGES = 4;
  localparam int READY_EDGE = 3;
  localparam int STATUS_LAG_HCLK = 3;
  localparam real EVENT_FLIGHT_NS = 400.0;
  localparam real CONFIG_COPY_NS = 400.0;
  localparam real CONFIG_MATCH_NS = 500.0;

  // Clocks and drive timing
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_OFFSET_NS = 3.3;
  localparam real DRIVE_SKEW_NS = 1.0;

  // Throughput limits by worker count
  localparam int FRAME_CYCLES_LIMIT_TWO = 9600;
  localparam int FRAME_CYCLES_LIMIT_ONE = 19200;

  // Ports
  logic        dec_clk = 1'b0;
  logic        dec_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_sof = 1'b0;
  logic [47:0] sym_data = '0;
  logic        out_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        other_wait = 1'b0;
  wire         hready;
  wire         sym_ready;
  wire         out_valid;
  wire         out_eof;
  wire  [31:0] out_data;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;

  // Model the bus ready as the selected slave's, or a wait state of another slave
  assign hready = other_wait ? 1'b0 : hreadyout;

  sctcm_dec dut (
    .dec_clk   (dec_clk),
    .dec_rst_n (dec_rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_sof   (sym_sof),
    .sym_data  (sym_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_eof   (out_eof),
    .out_data  (out_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hready    (hready),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  int workers = 2;
  real dec_period_ns = 8.8;
  bit finished = 1'b0;
  longint watchdog_cycles = 0;

  // Generate dec_clk from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", dec_period_ns)) dec_period_ns = 8.8;
    forever begin
      #(dec_period_ns / 2.0);
      dec_clk = ~dec_clk;
    end
  end

  // Offset the AHB clock so that its edges never meet a decoder edge at either decoder period
  initial begin
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  longint dec_cycle = 0;

  always @(posedge dec_clk) dec_cycle <= dec_cycle + 1;

  // Report and stop
  function automatic void note(string text);
    if (!finished) $display("[%10.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("[%10.1f ns] %s: error: %s", $realtime, test_name, reason);
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endfunction

  always @(posedge dec_clk) begin
    if (watchdog_cycles > 0 && dec_cycle > watchdog_cycles)
      fail($sformatf("watchdog: still running after %0d decoder cycles", watchdog_cycles));
  end

  // Draw from an own xorshift, so that a reseeded simulator generator changes nothing
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic logic [47:0] random_symbol();
    return {random_word()[15:0], random_word()};
  endfunction

  // Compute clock phases
  function automatic real since_dec_edge();
    real t;
    t = $realtime - dec_period_ns / 2.0;
    return t - dec_period_ns * $floor(t / dec_period_ns);
  endfunction

  function automatic real since_hclk_edge();
    real t;
    t = $realtime - HCLK_OFFSET_NS - HCLK_PERIOD_NS / 2.0;
    return t - HCLK_PERIOD_NS * $floor(t / HCLK_PERIOD_NS);
  endfunction

  task automatic dec_cycles(int count);
    repeat (count) @(posedge dec_clk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_SKEW_NS);
  endtask

  // Move off a decoder edge before driving west or east inputs
  task automatic align_dec();
    real since;
    since = since_dec_edge();
    if (since < 0.4 || since > dec_period_ns - 0.4) dec_cycles(1);
  endtask

  task automatic align_hclk();
    real since;
    since = since_hclk_edge();
    if (since < 0.4 || since > HCLK_PERIOD_NS - 0.4) hclk_cycles(1);
  endtask

  // Wait for a given fraction of the decoder period after its next edge
  task automatic dec_phase(real fraction);
    real delta;
    delta = fraction * dec_period_ns - since_dec_edge();
    if (delta < 0.05) delta = delta + dec_period_ns;
    #(delta);
  endtask

  // Vectors
  logic [47:0] symbol_table [MAX_FRAMES][SYMBOLS];
  logic [31:0] info_table [MAX_FRAMES][BEATS];
  logic [31:0] decode_table [MAX_FRAMES][VARIANTS][BEATS];
  bit          decode_present [MAX_FRAMES][VARIANTS];
  logic [47:0] symbol_load [SYMBOLS];
  logic [31:0] beat_load [BEATS];
  int          frame_count = 0;
  string       cases_dir = "tests/cases";

  function automatic int iterations_of_variant(int variant);
    case (variant)
      V_ONE: return 1;
      V_TWO: return 2;
      default: return 8;
    endcase
  endfunction

  // Count lines that hold a hex word, ignoring comments
  function automatic int data_lines(string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while ($fgets(line, fd) != 0) begin
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "/") break;
        if ((line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f") || (line[i] >= "A" && line[i] <= "F")) begin
          count++;
          break;
        end
      end
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_beats(string path, output bit present);
    int lines;
    lines = data_lines(path);
    present = 1'b0;
    if (lines < 0) return;
    if (lines != BEATS) fail($sformatf("%s holds %0d beats, not %0d", path, lines, BEATS));
    $readmemh(path, beat_load);
    present = 1'b1;
  endtask

  task automatic load_cases();
    string stem;
    string path;
    int lines;
    bit present;
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      stem = $sformatf("%s/frame%02d", cases_dir, frame);
      lines = data_lines({stem, "_sym.hex"});
      if (lines < 0) break;
      if (lines != SYMBOLS) fail($sformatf("%s_sym.hex holds %0d symbols, not %0d", stem, lines, SYMBOLS));
      $readmemh({stem, "_sym.hex"}, symbol_load);
      for (int i = 0; i < SYMBOLS; i++) symbol_table[frame][i] = symbol_load[i];

      load_beats({stem, "_info.hex"}, present);
      if (!present) fail($sformatf("%s_info.hex is missing", stem));
      for (int k = 0; k < BEATS; k++) info_table[frame][k] = beat_load[k];

      // Take only the variants built for this worker count
      for (int variant = 0; variant < VARIANTS; variant++) begin
        path = $sformatf("%s_dec_i%0d_w%0d.hex", stem, iterations_of_variant(variant), workers);
        load_beats(path, present);
        decode_present[frame][variant] = present;
        for (int k = 0; k < BEATS; k++) decode_table[frame][variant][k] = present ? beat_load[k] : '0;
      end
      frame_count++;
    end
    if (frame_count == 0) fail($sformatf("no frame vectors in %s", cases_dir));
    note($sformatf("%0d frames loaded from %s for %0d workers", frame_count, cases_dir, workers));
  endtask

  function automatic int decode_difference(int frame, int variant_a, int variant_b);
    int count;
    count = 0;
    for (int k = 0; k < BEATS; k++) count += $countones(decode_table[frame][variant_a][k] ^ decode_table[frame][variant_b][k]);
    return count;
  endfunction

  function automatic int decode_errors(int frame, int variant);
    int count;
    count = 0;
    for (int k = 0; k < BEATS; k++) count += $countones(decode_table[frame][variant][k] ^ info_table[frame][k]);
    return count;
  endfunction

  task automatic require_variant(int variant);
    for (int frame = 0; frame < frame_count; frame++)
      if (!decode_present[frame][variant])
        fail($sformatf("frame%02d has no %0d-iteration vectors for %0d workers", frame, iterations_of_variant(variant), workers));
  endtask

  // Configuration that the decoder may apply to a frame
  logic [31:0] ctrl_model = CTRL_RESET;
  logic [2:0]  config_mask = 3'b100;
  logic [2:0]  config_previous_mask = 3'b100;
  real         config_settle_ns = 0.0;
  real         config_reference_ns = 0.0;
  longint      ctrl_write_cycle = 0;

  function automatic logic [2:0] mask_of(logic [31:0] ctrl);
    case (ctrl[10:8])
      3'd0: return 3'b001;
      3'd1: return 3'b010;
      3'd7: return 3'b100;
      default: return 3'b000;
    endcase
  endfunction

  // Scoreboard of frames received and not yet sent
  typedef struct {
    int         frame;
    logic [2:0] mask;
    longint     closed_cycle;
  } expected_t;

  expected_t expected_queue [$];

  // A frame that has not started decoding takes the new image, so widen every waiting frame
  function automatic void config_changed(logic [31:0] ctrl);
    logic [2:0] mask;
    mask = mask_of(ctrl);
    for (int i = 0; i < expected_queue.size(); i++) expected_queue[i].mask = expected_queue[i].mask | mask;
    if ($realtime < config_settle_ns) config_previous_mask = config_previous_mask | config_mask;
    else config_previous_mask = config_mask;
    config_mask = mask;
    config_settle_ns = $realtime + CONFIG_COPY_NS;
  endfunction

  // Model each counter as a range, since an event in flight may land on either side of a clear
  longint count_low [3];
  longint count_high [3];
  real    event_ring [3][64];
  int     event_head [3];
  real    last_event_ns = 0.0;
  longint host_release_cycle = 0;

  function automatic int events_in_flight(int index);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) if (event_ring[index][i] > $realtime - EVENT_FLIGHT_NS) count++;
    return count;
  endfunction

  // Events during hresetn are lost. The specification counts from the third edge after the release at
  // which the decoder reports an event, one edge after the transfer at most, so at the ports the first edge
  // is never counted, the second and third may be, and later ones are.
  function automatic void count_event(int index);
    longint edge_number;
    event_ring[index][event_head[index]] = $realtime;
    event_head[index] = (event_head[index] + 1) % 64;
    last_event_ns = $realtime;
    edge_number = dec_cycle - host_release_cycle + 1;
    if (!hresetn || edge_number <= 1) return;
    count_high[index]++;
    if (edge_number > 3) count_low[index]++;
  endfunction

  function automatic void counter_cleared(int index);
    count_low[index] = 0;
    count_high[index] = events_in_flight(index);
  endfunction

  // West monitor and the input writer's frame model
  bit     port_checking = 1'b0;
  bit     bus_checking = 1'b0;
  int     sym_tag_frame = -1;
  int     sym_tag_index = 0;
  bit     writer_open = 1'b0;
  int     writer_count = 0;
  bit     writer_run = 1'b0;
  int     writer_frame = -1;
  bit     writer_clean = 1'b0;
  longint symbols_taken = 0;
  longint last_symbol_cycle = 0;
  longint frames_closed = 0;

  function automatic void frame_closed();
    expected_t entry;
    entry.frame = writer_clean ? writer_frame : -1;
    entry.mask = config_mask;
    if ($realtime < config_settle_ns) entry.mask = entry.mask | config_previous_mask;
    entry.closed_cycle = dec_cycle;
    expected_queue.push_back(entry);
    frames_closed++;
    count_event(COUNT_IN);
  endfunction

  function automatic void symbol_taken();
    symbols_taken++;
    last_symbol_cycle = dec_cycle;
    if (sym_sof) begin
      if (writer_open && (REPEAT_COUNTS || writer_count != 1)) count_event(COUNT_SOF);
      writer_open = 1'b1;
      writer_count = 0;
      writer_run = 1'b0;
      writer_frame = sym_tag_frame;
      writer_clean = sym_tag_frame >= 0;
    end else if (!writer_open) begin
      if (!writer_run) count_event(COUNT_SOF);
      writer_run = 1'b1;
      return;
    end
    if (sym_tag_frame != writer_frame || sym_tag_index != writer_count) writer_clean = 1'b0;
    writer_count++;
    if (writer_count == SYMBOLS) begin
      writer_open = 1'b0;
      frame_closed();
    end
  endfunction

  always @(posedge dec_clk) begin
    if (port_checking && !dec_rst_n) begin
      if (sym_ready) fail("sym_ready is high while dec_rst_n is asserted");
      if (out_valid) fail("out_valid is high while dec_rst_n is asserted");
    end
    if (port_checking && dec_rst_n && sym_valid && sym_ready) symbol_taken();
  end

  // East monitor
  logic [31:0] beat_buffer [BEATS];
  int          beat_count = 0;
  bit          out_waiting = 1'b0;
  logic [31:0] out_data_held = '0;
  logic        out_eof_held = 1'b0;
  longint      beats_taken = 0;
  longint      frames_seen = 0;
  longint      last_eof_cycle = 0;
  int          last_variant = -1;
  int          last_frame = -1;
  longint      last_latency = 0;
  longint      eof_log [$];

  function automatic void frame_sent();
    expected_t entry;
    int matched;
    int differences;
    string detail;
    count_event(COUNT_OUT);
    frames_seen++;
    last_eof_cycle = dec_cycle;
    eof_log.push_back(dec_cycle);
    if (expected_queue.size() == 0) begin
      fail("a frame came out that was never completely received");
      return;
    end
    entry = expected_queue.pop_front();
    last_frame = entry.frame;
    last_latency = dec_cycle - entry.closed_cycle;
    last_variant = -1;
    if (entry.frame < 0) begin
      note($sformatf("frame of mixed symbols out after %0d cycles, data not compared", last_latency));
      return;
    end
    matched = -1;
    detail = "";
    for (int variant = 0; variant < VARIANTS; variant++) begin
      if (matched < 0 && entry.mask[variant] && decode_present[entry.frame][variant]) begin
        differences = 0;
        for (int k = 0; k < BEATS; k++) differences += $countones(beat_buffer[k] ^ decode_table[entry.frame][variant][k]);
        if (differences == 0) matched = variant;
        else detail = {detail, $sformatf(" %0d bits differ from the %0d-iteration decode;", differences, iterations_of_variant(variant))};
      end
    end
    if (matched < 0) begin
      if (detail == "") detail = $sformatf(" no vectors for allowed mask %b;", entry.mask);
      for (int k = 0; k < BEATS; k++) begin
        if (entry.mask[V_EIGHT] && beat_buffer[k] != decode_table[entry.frame][V_EIGHT][k]) begin
          detail = {detail, $sformatf(" first bad beat %0d: %08h", k, beat_buffer[k])};
          break;
        end
      end
      fail($sformatf("frame%02d decoded wrongly:%s", entry.frame, detail));
      return;
    end
    last_variant = matched;
    note($sformatf("frame%02d out, all 2048 bits equal the %0d-iteration decode, %0d cycles after its last symbol",
                   entry.frame, iterations_of_variant(matched), last_latency));
  endfunction

  function automatic void beat_taken();
    beats_taken++;
    beat_buffer[beat_count] = out_data;
    beat_count++;
    if (out_eof) begin
      if (beat_count != BEATS) fail($sformatf("out_eof on beat %0d since the last out_eof or reset, not on beat %0d", beat_count, BEATS));
      beat_count = 0;
      frame_sent();
    end else if (beat_count == BEATS) begin
      fail("64 beats came out without out_eof");
    end
  endfunction

  always @(posedge dec_clk) begin
    if (port_checking && dec_rst_n) begin
      if (out_waiting && (!out_valid || out_data != out_data_held || out_eof != out_eof_held))
        fail("out_valid, out_data or out_eof changed while a beat waited for out_ready");
      if (out_valid && out_ready) beat_taken();
      out_waiting = out_valid && !out_ready;
      out_data_held = out_data;
      out_eof_held = out_eof;
    end else begin
      out_waiting = 1'b0;
    end
  end

  // Drop every frame in flight on dec_rst_n
  longint dec_resets = 0;

  always @(negedge dec_rst_n) begin
    if (port_checking) begin
      dec_resets++;
      expected_queue.delete();
      beat_count = 0;
      out_waiting = 1'b0;
      writer_open = 1'b0;
      writer_run = 1'b0;
    end
  end

  // Apply hresetn to the model
  always @(negedge hresetn) begin
    if (port_checking) begin
      for (int index = 0; index < 3; index++) begin
        count_low[index] = 0;
        count_high[index] = 0;
      end
      if (ctrl_model != CTRL_RESET) config_changed(CTRL_RESET);
      ctrl_model = CTRL_RESET;

      // The decoder keeps its copy until a round after the release
      config_settle_ns = 1.0e18;
    end
  end

  always @(posedge hresetn) begin
    host_release_cycle = dec_cycle;
    config_reference_ns = $realtime;
    config_settle_ns = $realtime + CONFIG_MATCH_NS;
  end

  always @(posedge dec_rst_n) config_reference_ns = $realtime;

  // Check hreadyout, hresp and idle hrdata
  bit read_phase = 1'b0;

  always @(posedge hclk) begin
    if (bus_checking) begin
      if (hreadyout !== 1'b1) fail("hreadyout is low; the registers must answer without wait states");
      if (hresp !== 1'b0) fail("hresp is high; every transfer must end OKAY");
      if (!read_phase && hrdata !== '0) fail($sformatf("hrdata is %08h outside the data phase of a mapped read", hrdata));
    end
    read_phase = hresetn && hsel && hready && htrans[1] && !hwrite && mapped(haddr);
  end

  // Drive out_ready
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BUT_LAST = 3;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;

  initial begin
    forever begin
      @(posedge dec_clk);
      #(DRIVE_SKEW_NS);
      case (ready_mode)
        READY_ALWAYS: out_ready = 1'b1;
        READY_NEVER: out_ready = 1'b0;
        READY_BUT_LAST: out_ready = beat_count < BEATS - 1;
        default: out_ready = random_range(0, 99) < ready_percent;
      endcase
    end
  end

  // Drive the west port from one process, since Verilator inlines a task at every call
  localparam int JOB_SYMBOLS = 0;
  localparam int JOB_NOISE = 1;
  localparam int JOB_IDLE = 2;

  bit west_request = 1'b0;
  int west_kind = JOB_IDLE;
  int west_frame = 0;
  int west_first = 0;
  int west_count = 0;
  bit west_sof = 1'b0;
  int west_percent = 0;

  task automatic idle_symbols(int count);
    align_dec();
    sym_valid = 1'b0;
    for (int i = 0; i < count; i++) begin
      // Keep noise on sof and data while valid is low
      sym_sof = random_word()[0];
      sym_data = random_symbol();
      dec_cycles(1);
    end
    sym_sof = 1'b0;
  endtask

  // Present one symbol until it is taken
  task automatic put_symbol(logic [47:0] data, logic sof, int tag_frame, int tag_index);
    align_dec();
    sym_data = data;
    sym_sof = sof;
    sym_tag_frame = tag_frame;
    sym_tag_index = tag_index;
    sym_valid = 1'b1;
    forever begin
      @(posedge dec_clk);
      if (sym_ready && dec_rst_n) break;
    end
    #(DRIVE_SKEW_NS);
    sym_valid = 1'b0;
    sym_sof = 1'b0;
  endtask

  initial begin
    forever begin
      wait (west_request);
      case (west_kind)
        JOB_SYMBOLS: begin
          for (int i = west_first; i < west_first + west_count && i < SYMBOLS; i++) begin
            if (west_percent > 0 && random_range(0, 99) < west_percent) idle_symbols(random_range(1, 4));
            put_symbol(symbol_table[west_frame][i], west_sof && i == west_first, west_frame, i);
          end
        end
        JOB_NOISE: begin
          for (int i = 0; i < west_count; i++)
            put_symbol(random_symbol(), random_range(0, 99) < west_percent, -1, 0);
        end
        default: idle_symbols(west_count);
      endcase
      west_request = 1'b0;
    end
  end

  task automatic west_job(int kind, int frame, int first, int count, bit sof, int percent);
    if (west_request) fail("bench: two west jobs at once");
    west_kind = kind;
    west_frame = frame;
    west_first = first;
    west_count = count;
    west_sof = sof;
    west_percent = percent;
    west_request = 1'b1;
    wait (!west_request);
  endtask

  task automatic send_symbols(int frame, int first, int count, bit sof_first, int gap_percent);
    west_job(JOB_SYMBOLS, frame, first, count, sof_first, gap_percent);
  endtask

  task automatic send_frame(int frame, int gap_percent);
    west_job(JOB_SYMBOLS, frame, 0, SYMBOLS, 1'b1, gap_percent);
  endtask

  task automatic send_noise(int count, int sof_percent);
    west_job(JOB_NOISE, 0, 0, count, 1'b0, sof_percent);
  endtask

  task automatic symbol_idle(int count);
    west_job(JOB_IDLE, 0, 0, count, 1'b0, 0);
  endtask

  // Run AHB transfers back to back
  localparam int MAX_OPS = 32;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  int          op_count = 0;
  bit          op_select [MAX_OPS];
  logic [1:0]  op_trans [MAX_OPS];
  bit          op_write [MAX_OPS];
  logic [11:0] op_addr [MAX_OPS];
  logic [2:0]  op_size [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  bit          op_wait [MAX_OPS];

  function automatic void ops_clear();
    op_count = 0;
  endfunction

  function automatic void op_add(bit select, logic [1:0] trans, bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata);
    if (op_count >= MAX_OPS) begin
      fail("too many queued AHB transfers");
      return;
    end
    op_select[op_count] = select;
    op_trans[op_count] = trans;
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_size[op_count] = size;
    op_wdata[op_count] = wdata;
    op_rdata[op_count] = '0;
    op_wait[op_count] = 1'b0;
    op_count++;
  endfunction

  function automatic logic [31:0] lane_mask(logic [1:0] low, logic [2:0] size);
    case (size)
      3'd0: return 32'h0000_00FF << (8 * low);
      3'd1: return 32'h0000_FFFF << (16 * low[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_FRAMES_IN, ADDR_FRAMES_OUT, ADDR_SOF_ERRORS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Apply a finished transfer to the model and check what the model can predict
  function automatic void op_finished(int i);
    logic [11:0] word;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] value;
    if (!(op_select[i] && op_trans[i][1] && !op_wait[i])) return;
    word = {op_addr[i][11:2], 2'b00};
    mask = lane_mask(op_addr[i][1:0], op_size[i]);
    if (op_write[i]) begin
      case (word)
        ADDR_CTRL: begin
          value = ((ctrl_model & ~mask) | (op_wdata[i] & mask)) & CTRL_FIELDS;
          ctrl_write_cycle = dec_cycle;
          config_reference_ns = $realtime;
          if (value != ctrl_model) begin
            ctrl_model = value;
            config_changed(value);
          end
        end
        ADDR_FRAMES_IN: counter_cleared(COUNT_IN);
        ADDR_FRAMES_OUT: counter_cleared(COUNT_OUT);
        ADDR_SOF_ERRORS: counter_cleared(COUNT_SOF);
        default: ;
      endcase
      return;
    end
    op_rdata[i] = hrdata;
    if (word == ADDR_ID && hrdata != ID_VALUE)
      fail($sformatf("ID reads %08h at 0x%03h (size %0d), expected %08h in revision %s", hrdata, op_addr[i], op_size[i], ID_VALUE, REVISION));
    expected = '0;
    case (word)
      ADDR_ID: expected = ID_VALUE;
      ADDR_CTRL: expected = ctrl_model;
      ADDR_STATUS, ADDR_FRAMES_IN, ADDR_FRAMES_OUT, ADDR_SOF_ERRORS: return;
      default: expected = '0;
    endcase
    if (hrdata != expected)
      fail($sformatf("read of 0x%03h (size %0d) returned %08h, expected %08h", op_addr[i], op_size[i], hrdata, expected));
  endfunction

  bit bus_request = 1'b0;

  initial begin
    forever begin
      wait (bus_request);
      align_hclk();
      for (int i = 0; i <= op_count; i++) begin
        if (i < op_count) begin
          hsel = op_select[i];
          haddr = op_addr[i];
          htrans = op_trans[i];
          hwrite = op_write[i];
          hsize = op_size[i];
          other_wait = op_wait[i];
        end else begin
          hsel = 1'b0;
          haddr = random_word()[11:0];
          htrans = IDLE;
          hwrite = random_word()[0];
          hsize = 3'b010;
          other_wait = 1'b0;
        end
        hburst = random_word()[2:0];
        hprot = random_word()[3:0];
        if (i > 0 && op_write[i - 1]) hwdata = op_wdata[i - 1];
        else hwdata = random_word();
        @(posedge hclk);
        if (i > 0) op_finished(i - 1);
        #(DRIVE_SKEW_NS);
      end
      hwrite = 1'b0;
      bus_request = 1'b0;
    end
  end

  task automatic ops_run();
    if (bus_request) fail("bench: two AHB sequences at once");
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b1, addr, 3'b010, data);
    ops_run();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b0, addr, 3'b010, '0);
    ops_run();
    data = op_rdata[0];
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != expected) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:4] != '0) fail($sformatf("STATUS reads %08h; bits 31:4 must read 0", status));
  endtask

  // Poll a STATUS bit until it reaches a level
  task automatic wait_status(int position, bit level, int max_reads, string what);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      read_status(status);
      if (status[position] == level) return;
    end
    fail($sformatf("%s: STATUS bit %0d did not reach %0d in %0d reads (last %08h)", what, position, level, max_reads, status));
  endtask

  // CFG_MATCH must read 1 within its bound of the last CTRL write or reset release
  task automatic wait_config_match(string what);
    logic [31:0] status;
    forever begin
      read_status(status);
      if (status[STATUS_CFG_MATCH]) break;
      if ($realtime > config_reference_ns + CONFIG_MATCH_NS + 2.0 * HCLK_PERIOD_NS)
        fail($sformatf("%s: CFG_MATCH still 0 %0.0f ns after the last CTRL write or reset release", what, $realtime - config_reference_ns));
    end
  endtask

  task automatic set_ctrl(logic [31:0] value);
    reg_write(ADDR_CTRL, value);
    wait_config_match($sformatf("CTRL %08h", value));
  endtask

  // Compare one counter with the model, which then takes the value read
  function automatic void compare_counter(int index, logic [31:0] value, string what);
    string name;
    case (index)
      COUNT_IN: name = "FRAMES_IN";
      COUNT_OUT: name = "FRAMES_OUT";
      default: name = "SOF_ERRORS";
    endcase
    if (64'(value) < count_low[index] || 64'(value) > count_high[index]) begin
      if (count_low[index] == count_high[index])
        fail($sformatf("%s: %s reads %0d, expected %0d", what, name, value, count_low[index]));
      else
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, name, value, count_low[index], count_high[index]));
    end
    count_low[index] = 64'(value);
    count_high[index] = 64'(value);
  endfunction

  // Compare the counters with the model once no event is in flight
  task automatic check_counters(string what);
    logic [31:0] value;
    logic [11:0] addresses [3];
    addresses[0] = ADDR_FRAMES_IN;
    addresses[1] = ADDR_FRAMES_OUT;
    addresses[2] = ADDR_SOF_ERRORS;
    while ($realtime < last_event_ns + EVENT_FLIGHT_NS) hclk_cycles(4);
    for (int index = 0; index < 3; index++) begin
      reg_read(addresses[index], value);
      compare_counter(index, value, what);
    end
    note($sformatf("%s: FRAMES_IN %0d, FRAMES_OUT %0d, SOF_ERRORS %0d as expected", what, count_low[0], count_low[1], count_low[2]));
  endtask

  // Compare SOF_ERRORS alone while frames may still be coming out
  task automatic check_sof_errors(string what);
    logic [31:0] value;
    while (events_in_flight(COUNT_SOF) > 0) hclk_cycles(4);
    reg_read(ADDR_SOF_ERRORS, value);
    compare_counter(COUNT_SOF, value, what);
  endtask

  // Cover a crossing's bound in decoder cycles
  function automatic int sweep_cycles(real bound_ns);
    return int'($ceil(bound_ns / dec_period_ns)) + 2;
  endfunction

  // Resets
  task automatic host_reset(int length);
    align_hclk();
    hresetn = 1'b0;
    hclk_cycles(length);
    hresetn = 1'b1;
  endtask

  // Two AHB cycles, longer only if they would hold fewer than four decoder edges
  function automatic int host_reset_min();
    int length;
    length = HOST_RESET_MIN_HCLK;
    while (real'(length) * HCLK_PERIOD_NS < real'(HOST_RESET_MIN_DEC_EDGES) * dec_period_ns) length++;
    return length;
  endfunction

  // Release the decoder reset; sym_ready must stay low for three edges and then rise
  task automatic dec_release();
    dec_rst_n = 1'b1;
    fork
      begin
        for (int edge_number = 1; edge_number <= READY_EDGE + 1; edge_number++) begin
          @(posedge dec_clk);
          if (!dec_rst_n) break;
          if (edge_number <= READY_EDGE && sym_ready)
            fail($sformatf("sym_ready is high at decoder edge %0d after dec_rst_n release, with the logic still in reset", edge_number));
          if (edge_number > READY_EDGE && !sym_ready)
            fail($sformatf("sym_ready did not rise at decoder edge %0d after dec_rst_n release", READY_EDGE));
        end
      end
    join_none
  endtask

  // Assert at once and release off the edges
  task automatic dec_reset(int length);
    dec_rst_n = 1'b0;
    repeat (length) @(posedge dec_clk);
    dec_phase(0.3 + 0.4 * real'(random_range(0, 100)) / 100.0);
    dec_release();
  endtask

  // Present a frame from the first decoder edge after release
  task automatic first_frame_after_reset(int frame);
    longint taken;
    taken = symbols_taken;
    send_frame(frame, 0);
    if (symbols_taken - taken != SYMBOLS) fail("the frame sent right after reset was not taken whole");
  endtask

  task automatic wait_frames(longint count, int budget_cycles, string what);
    longint start;
    start = dec_cycle;
    while (frames_seen < count) begin
      @(posedge dec_clk);
      if (dec_cycle - start > budget_cycles)
        fail($sformatf("%s: %0d of %0d frames out after %0d cycles", what, frames_seen, count, budget_cycles));
    end
    dec_cycles(1);
  endtask

  // Wait until every received frame has come out
  task automatic drain(int budget_cycles, string what);
    longint start;
    start = dec_cycle;
    while (expected_queue.size() > 0 || beat_count > 0) begin
      @(posedge dec_clk);
      if (dec_cycle - start > budget_cycles)
        fail($sformatf("%s: %0d frames still inside after %0d cycles", what, expected_queue.size(), budget_cycles));
    end
    dec_cycles(1);
  endtask

  function automatic int frame_budget(int iterations);
    return (workers == 1 ? 2600 : 1400) * iterations + 2000;
  endfunction

  task automatic initial_reset();
    dec_rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(8);
    port_checking = 1'b1;
    hresetn = 1'b1;
    bus_checking = 1'b1;
    dec_phase(0.5);
    dec_release();
    dec_cycles(READY_EDGE + 2);
    wait_config_match("after reset");
  endtask

  // Random traffic from a seeded start, to leave the design in an arbitrary state
  bit traffic_stop = 1'b0;

  task automatic random_west(longint stop_cycle);
    int choice;
    int frame;
    while (dec_cycle < stop_cycle && !traffic_stop) begin
      choice = random_range(0, 99);
      frame = random_range(0, frame_count - 1);
      if (choice < 45) send_frame(frame, random_range(0, 3) * 5);
      else if (choice < 60) send_symbols(frame, 0, random_range(1, 700), 1'b1, 10);
      else if (choice < 70) send_noise(random_range(1, 20), 30);
      else if (choice < 80) send_symbols(frame, random_range(0, 900), random_range(1, 100), 1'b0, 0);
      else symbol_idle(random_range(1, 300));
    end
  endtask

  task automatic random_bus(longint stop_cycle);
    int choice;
    logic [31:0] data;
    while (dec_cycle < stop_cycle && hresetn && !traffic_stop) begin
      hclk_cycles(random_range(2, 40));
      if (!hresetn || dec_cycle >= stop_cycle || traffic_stop) break;
      choice = random_range(0, 99);
      if (choice < 30) reg_write(ADDR_CTRL, random_word()[0] ? CTRL_ONE : CTRL_TWO);
      else if (choice < 45) begin
        ops_clear();
        op_add(1'b1, NONSEQ, 1'b1, ADDR_FRAMES_IN + 12'(4 * random_range(0, 2)), 3'(random_range(0, 2)), random_word());
        ops_run();
      end else reg_read(12'(4 * random_range(0, 7)), data);
    end
  endtask

  task automatic random_traffic(int length);
    longint stop_cycle;
    stop_cycle = dec_cycle + length;
    ready_mode = READY_RANDOM;
    ready_percent = random_range(30, 100);
    fork
      random_west(stop_cycle);
      random_bus(stop_cycle);
    join
  endtask

  // Leave nothing half sent and every frame decoded with a known setting
  task automatic settle_traffic(string what);
    ready_mode = READY_ALWAYS;
    reg_write(ADDR_CTRL, CTRL_ONE);
    if (writer_open) send_noise(SYMBOLS, 0);
    drain(6 * frame_budget(8), what);
    wait_config_match(what);
  endtask

  // Tests

  // Sustained frames with both ports always ready
  task automatic test_workload();
    int frames [5];
    longint interval;
    longint worst;
    int limit;
    frames[0] = 4 % frame_count;
    frames[1] = 5 % frame_count;
    frames[2] = 6 % frame_count;
    frames[3] = 7 % frame_count;
    frames[4] = 2 % frame_count;
    limit = workers == 1 ? FRAME_CYCLES_LIMIT_ONE : FRAME_CYCLES_LIMIT_TWO;
    require_variant(V_EIGHT);
    watchdog_cycles = 8 * frame_budget(8);
    initial_reset();
    expect_reg(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
    ready_mode = READY_ALWAYS;
    note("sending 5 frames back to back, 8 iterations");
    fork
      for (int i = 0; i < 5; i++) send_frame(frames[i], 0);
      wait_frames(5, 7 * frame_budget(8), "workload");
    join
    worst = 0;
    for (int i = 1; i < eof_log.size(); i++) begin
      interval = eof_log[i] - eof_log[i - 1];
      note($sformatf("out_eof %0d to %0d: %0d cycles", i - 1, i, interval));
      if (interval > worst) worst = interval;
    end
    $display("FIGURE frame_cycles %0d", worst);
    if (worst > limit) fail($sformatf("frame period %0d cycles is over the limit of %0d", worst, limit));
    check_counters("after the workload");
  endtask

  // First transfers after each reset, the first frame, and a single frame
  task automatic test_startup();
    logic [31:0] data;
    int frame_a;
    int frame_b;
    frame_a = 4 % frame_count;
    frame_b = 7 % frame_count;
    require_variant(V_EIGHT);
    require_variant(V_ONE);
    watchdog_cycles = frame_budget(8) + frame_budget(1) + 4000;
    dec_rst_n = 1'b0;
    hresetn = 1'b0;
    dec_cycles(DEC_RESET_MIN + 4);
    port_checking = 1'b1;

    // Release the decoder long before the AHB side and send a frame at once
    note("dec_rst_n released, hresetn held; frame sent from the first cycle");
    dec_phase(0.4);
    dec_release();
    first_frame_after_reset(frame_a);
    dec_cycles(200);
    if (expected_queue.size() != 1) fail("the first frame after reset was not taken in whole");
    if (expected_queue[0].mask != 3'b100) fail("bench: first frame not expected at the reset configuration");

    // Release hresetn in step with hclk and write, then read, in its first cycle
    hclk_cycles(1);
    hresetn = 1'b1;
    bus_checking = 1'b1;
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, CTRL_ONE);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_ID, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_STATUS, 3'b010, '0);
    ops_run();
    if (op_rdata[1] != CTRL_ONE) fail($sformatf("CTRL written in the first cycle after hresetn reads %08h", op_rdata[1]));
    if (op_rdata[3][STATUS_CFG_MATCH]) fail("CFG_MATCH read 1 before the first round after hresetn");
    note("write and read in the first cycle after hresetn release completed");

    // The first frame decodes with the reset configuration and comes out alone
    wait_frames(1, frame_budget(8), "first frame after reset");
    if (last_variant != V_EIGHT) fail("the first frame was not decoded with 8 iterations");
    dec_cycles(500);
    if (beats_taken != BEATS) fail($sformatf("%0d beats came out for one frame", beats_taken));
    wait_config_match("CTRL written after hresetn");

    // One more frame with the written configuration, then nothing
    note("second frame with one iteration, then idle");
    send_frame(frame_b, 0);
    wait_frames(2, frame_budget(1), "single frame");
    if (last_variant != V_ONE) fail("the frame after the CTRL write was not decoded with one iteration");
    dec_cycles(300);
    if (beats_taken != 2 * BEATS) fail($sformatf("%0d beats came out for two frames", beats_taken));
    read_status(data);
    if (data[2:0] != 3'b000) fail($sformatf("STATUS %08h while idle", data));

    // The frame received during hresetn is not counted
    check_counters("after the single frame");
  endtask

  // The same frame back to back, after a noisy frame, and with a changed iteration count
  task automatic test_repeat();
    int frame_a;
    int frame_noise;
    int worst;
    int errors;
    longint latency_two;
    require_variant(V_TWO);
    require_variant(V_ONE);
    watchdog_cycles = 6 * frame_budget(2) + 4000;

    // Pick the frames least settled after two iterations
    frame_noise = 0;
    worst = -1;
    for (int frame = 0; frame < frame_count; frame++) begin
      errors = decode_errors(frame, V_TWO);
      if (errors > worst) begin
        worst = errors;
        frame_noise = frame;
      end
    end
    frame_a = (frame_noise + 1) % frame_count;
    worst = -1;
    for (int frame = 0; frame < frame_count; frame++) begin
      errors = decode_errors(frame, V_TWO);
      if (frame != frame_noise && errors > worst) begin
        worst = errors;
        frame_a = frame;
      end
    end
    note($sformatf("frame%02d twice, frame%02d, frame%02d again, 2 iterations", frame_a, frame_noise, frame_a));

    initial_reset();
    set_ctrl(CTRL_TWO);
    ready_mode = READY_ALWAYS;
    fork
      begin
        send_frame(frame_a, 0);
        send_frame(frame_a, 0);
        send_frame(frame_noise, 0);
        send_frame(frame_a, 0);
      end
      wait_frames(4, 4 * frame_budget(2), "repeated frames");
    join
    latency_two = last_latency;

    // Change the iteration count between frames
    set_ctrl(CTRL_ONE);
    send_frame(frame_a, 0);
    wait_frames(5, frame_budget(1), "one iteration");
    if (last_variant != V_ONE) fail("the iteration setting did not take effect at the next frame");
    note($sformatf("latency %0d cycles with 2 iterations, %0d with 1", latency_two, last_latency));
    if (last_latency >= latency_two) fail("one iteration took no less time than two");
    check_counters("after the repeated frames");
  endtask

  // Decoder reset in the middle of an output frame
  task automatic test_output_reset();
    int frame_a;
    int frame_b;
    int frame_c;
    frame_a = 2 % frame_count;
    frame_b = 3 % frame_count;
    frame_c = 6 % frame_count;
    require_variant(V_ONE);
    watchdog_cycles = 8 * frame_budget(1);
    initial_reset();
    set_ctrl(CTRL_ONE);

    // Cut the first frame after 40 beats, with the second one queued
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    fork
      begin
        send_frame(frame_a, 0);
        send_frame(frame_b, 0);
      end
    join_none
    while (beat_count < 40) dec_cycles(1);
    dec_phase(0.6);
    if (frames_closed != 2) fail("the second frame was not in before the first came out");
    note($sformatf("dec_rst_n after %0d beats of the first frame, the second frame waiting", beat_count));
    dec_reset(DEC_RESET_MIN);
    first_frame_after_reset(frame_c);
    ready_mode = READY_ALWAYS;
    wait_frames(1, frame_budget(1), "frame after reset");
    if (last_frame != frame_c) fail("the frame after the reset is not the one sent after it");

    // Cut a frame whose last beat is waiting
    ready_mode = READY_BUT_LAST;
    send_frame(frame_a, 0);
    while (!(out_valid && out_eof)) dec_cycles(1);
    dec_cycles(20);
    note("dec_rst_n with out_eof waiting");
    dec_phase(0.2);
    dec_reset(DEC_RESET_MIN);
    ready_mode = READY_ALWAYS;
    dec_cycles(200);
    if (frames_seen != 1) fail("a frame cut by dec_rst_n still came out");
    send_frame(frame_b, 0);
    wait_frames(2, frame_budget(1), "frame after second reset");
    if (last_frame != frame_b) fail("the frame after the second reset is not the one sent after it");
    check_counters("after the output resets");
  endtask

  // Random valid and ready, and long back-pressure
  task automatic test_flow();
    logic [31:0] status;
    longint start;
    require_variant(V_ONE);
    watchdog_cycles = 12 * frame_budget(1) + 6 * frame_budget(2) + 16000;
    initial_reset();
    set_ctrl(CTRL_ONE);

    note("three frames with random gaps and random out_ready");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    fork
      for (int i = 0; i < 3; i++) send_frame((i + 2) % frame_count, 30);
      wait_frames(3, 3 * frame_budget(1) + 6000, "random flow");
    join

    // Hold out_ready low until both frame sets are full and the west port stops
    note("out_ready held low");
    ready_mode = READY_NEVER;
    fork
      for (int i = 0; i < 3; i++) send_frame((i + 5) % frame_count, 0);
    join_none
    start = dec_cycle;
    while (frames_closed < 5) begin
      dec_cycles(1);
      if (dec_cycle - start > 3 * frame_budget(1)) fail("two frames were not taken while out_ready was low");
    end
    dec_cycles(frame_budget(1));
    if (frames_closed != 5) fail("a third frame was taken with both frame sets occupied");
    start = symbols_taken;
    dec_cycles(3000);
    if (symbols_taken != start) fail("symbols were taken with both frame sets occupied");
    if (!out_valid) fail("out_valid is low with a decoded frame waiting");
    read_status(status);
    if (status[STATUS_SENDING] != 1'b1 || status[STATUS_DECODING] != 1'b0)
      fail($sformatf("STATUS %08h while a decoded frame waits for out_ready", status));
    // The waiting symbol goes in at the edge after the one that takes the first out_eof
    note("out_ready released");
    start = symbols_taken;
    ready_mode = READY_ALWAYS;
    while (frames_seen < 4) dec_cycles(1);
    while (symbols_taken == start) dec_cycles(1);
    if (last_symbol_cycle != last_eof_cycle + 1)
      fail($sformatf("the set freed at cycle %0d took its first symbol at cycle %0d, not in the next cycle", last_eof_cycle, last_symbol_cycle));
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_frames(6, 4 * frame_budget(1), "after back-pressure");
    drain(frame_budget(1) * 2, "after back-pressure");
    if (frames_seen != 6) fail("frames lost under back-pressure");
    check_counters("after back-pressure");

    // ENABLE = 0 lets the frame that is decoding finish and holds the next two full
    note("ENABLE cleared while a frame decodes");
    set_ctrl(CTRL_TWO);
    ready_mode = READY_ALWAYS;
    send_frame(4 % frame_count, 0);
    wait_status(STATUS_DECODING, 1'b1, 40, "decoding");
    reg_write(ADDR_CTRL, CTRL_HOLD_TWO);
    fork
      for (int i = 0; i < 3; i++) send_frame((i + 2) % frame_count, 0);
      wait_frames(7, frame_budget(2), "frame decoding when ENABLE fell");
    join_none
    start = dec_cycle;
    while (frames_closed < 9) begin
      dec_cycles(1);
      if (dec_cycle - start > 4 * frame_budget(1)) fail("two frames were not taken while ENABLE was 0");
    end
    wait_frames(7, frame_budget(2), "frame decoding when ENABLE fell");
    dec_cycles(2000);
    if (frames_seen != 7 || frames_closed != 9) fail("a frame was decoded, or a third one taken, while ENABLE was 0");
    if (sym_ready) fail("sym_ready is high with both frame sets full");
    read_status(status);
    if (status[2:0] != 3'b000) fail($sformatf("STATUS %08h with two full sets held by ENABLE = 0", status));
    set_ctrl(CTRL_TWO);
    wait_frames(10, 3 * frame_budget(2), "frames held by ENABLE");
    check_counters("after ENABLE");
  endtask

  // Frame-start errors, compared in the model and in SOF_ERRORS
  task automatic sof_case(string what, longint errors_before, longint expected_a, longint expected_b);
    longint expected;
    expected = REPEAT_COUNTS ? expected_a : expected_b;
    dec_cycles(4);
    if (count_low[COUNT_SOF] - errors_before != expected)
      fail($sformatf("bench: %s counted %0d SOF errors in the model, expected %0d", what, count_low[COUNT_SOF] - errors_before, expected));
    check_sof_errors(what);
    note($sformatf("%s: %0d SOF error(s)", what, expected));
  endtask

  task automatic test_sof();
    longint errors_start;
    longint frames_before;
    require_variant(V_ONE);
    watchdog_cycles = 20 * frame_budget(1);
    initial_reset();
    set_ctrl(CTRL_ONE);
    ready_mode = READY_ALWAYS;

    // Missing: symbols with no frame open, then a proper frame
    errors_start = count_low[COUNT_SOF];
    send_symbols(2, 0, 100, 1'b0, 0);
    sof_case("missing sof", errors_start, 1, 1);
    send_frame(2 % frame_count, 0);

    // Early: a restart 500 symbols into a frame
    errors_start = count_low[COUNT_SOF];
    send_symbols(3 % frame_count, 0, 500, 1'b1, 0);
    send_frame(4 % frame_count, 0);
    sof_case("early sof", errors_start, 1, 1);

    // Repeated: sof on two symbols in a row
    errors_start = count_low[COUNT_SOF];
    send_noise(1, 100);
    send_frame(5 % frame_count, 0);
    sof_case("repeated sof, run of 2", errors_start, 1, 0);

    // Repeated: sof on three symbols in a row
    errors_start = count_low[COUNT_SOF];
    send_noise(2, 100);
    send_frame(1 % frame_count, 0);
    sof_case("repeated sof, run of 3", errors_start, 2, 0);

    // Repeated with sym_valid low between the symbols, while sym_sof toggles
    errors_start = count_low[COUNT_SOF];
    send_noise(1, 100);
    symbol_idle(3);
    send_noise(1, 100);
    symbol_idle(6);
    send_frame(0 % frame_count, 0);
    sof_case("repeated sof with sym_valid gaps", errors_start, 2, 0);

    // Repeated, starting as an early sof 300 symbols into a frame
    errors_start = count_low[COUNT_SOF];
    send_symbols(8 % frame_count, 0, 300, 1'b1, 0);
    send_noise(2, 100);
    send_frame(8 % frame_count, 0);
    sof_case("early sof, run of 3", errors_start, 3, 1);

    // Repeated, starting on the 1,024th symbol, with gaps up to the frame's end
    errors_start = count_low[COUNT_SOF];
    send_symbols(6 % frame_count, 0, SYMBOLS - 1, 1'b1, 0);
    send_noise(1, 100);
    symbol_idle(2);
    send_frame(6 % frame_count, 20);
    sof_case("sof on the last symbol, run of 2", errors_start, 2, 1);

    // Late: a run of symbols past the end of a frame, then the next frame
    errors_start = count_low[COUNT_SOF];
    send_frame(6 % frame_count, 0);
    send_noise(3, 0);
    send_frame(7 % frame_count, 0);
    sof_case("late sof", errors_start, 1, 1);

    // Early by one: sof on the 1024th symbol of an open frame
    errors_start = count_low[COUNT_SOF];
    send_symbols(3 % frame_count, 0, SYMBOLS - 1, 1'b1, 0);
    send_frame(3 % frame_count, 0);
    sof_case("sof on the last symbol", errors_start, 1, 1);

    // On time: sof right after the 1024th symbol is no error
    errors_start = count_low[COUNT_SOF];
    send_frame(2 % frame_count, 0);
    send_frame(4 % frame_count, 0);
    sof_case("sof just after a frame", errors_start, 0, 0);

    drain(8 * frame_budget(1), "sof cases");
    if (frames_seen != 12) fail($sformatf("%0d frames out, 12 expected", frames_seen));
    check_counters("after the sof cases");

    // Drop sym_ready between two sof symbols by a decoder reset, which closes the first frame
    // A frame that is filling keeps sym_ready high, so only a reset can lower it there.
    errors_start = count_low[COUNT_SOF];
    send_noise(1, 100);
    dec_reset(DEC_RESET_MIN);
    send_frame(5 % frame_count, 0);
    sof_case("sof, decoder reset, sof", errors_start, 0, 0);
    drain(2 * frame_budget(1), "frame after the decoder reset");
    if (frames_seen != 13) fail($sformatf("%0d frames out, 13 expected", frames_seen));
    check_counters("after the decoder reset");

    // A write of any size clears a counter
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b1, ADDR_SOF_ERRORS + 12'd3, 3'b000, 32'h0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_SOF_ERRORS, 3'b010, 32'h0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_FRAMES_IN + 12'd2, 3'b001, 32'hFFFF_FFFF);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_FRAMES_IN, 3'b010, 32'h0);
    ops_run();
    if (op_rdata[1] != 0 || op_rdata[3] != 0) fail($sformatf("counters read %0d and %0d right after a clear", op_rdata[1], op_rdata[3]));
    frames_before = frames_closed;
    send_noise(5, 0);
    check_counters("after clearing");
    if (frames_closed != frames_before) fail("bench: noise closed a frame");
  endtask

  // Register map, transfer sizes and bus qualifiers
  task automatic test_registers();
    logic [31:0] status;
    int frame;
    frame = 3 % frame_count;
    require_variant(V_ONE);
    watchdog_cycles = 4 * frame_budget(1) + 20000;
    initial_reset();

    // Reset values
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    read_status(status);
    if (status != 32'h0000_0008) fail($sformatf("STATUS %08h after reset, expected 00000008", status));
    check_counters("after reset");

    // Every size on CTRL, and the read in the next cycle
    note("CTRL by words, halfwords and bytes");
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, 32'hFFFF_FFFF);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, 32'h0000_0000);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL + 12'd1, 3'b000, 32'h0000_0500);
    op_add(1'b1, SEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b000, 32'hFFFF_FF01);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b000, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL + 12'd2, 3'b001, 32'hFFFF_FFFF);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL + 12'd3, 3'b000, 32'hFFFF_FFFF);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL + 12'd1, 3'b000, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b001, 32'h0000_0200);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b001, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b011, 32'h0000_0601);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b111, 32'h0000_0300);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    ops_run();
    if (ctrl_model != 32'h0000_0300) fail("bench: CTRL sequence did not end where planned");

    // Read-only registers ignore writes
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b1, ADDR_ID, 3'b010, 32'h0000_0000);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_ID, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_STATUS, 3'b010, 32'hFFFF_FFFF);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_ID, 3'b000, '0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_ID + 12'd3, 3'b000, '0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_ID + 12'd2, 3'b001, '0);
    ops_run();

    // Unmapped addresses read 0 and ignore writes, including aliases of CTRL
    note("unmapped addresses");
    for (int bit_index = 3; bit_index < 12; bit_index++) begin
      ops_clear();
      op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL | 12'(1 << bit_index), 3'b010, 32'hFFFF_FFFF);
      op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL | 12'(1 << bit_index), 3'b010, '0);
      op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
      op_add(1'b1, NONSEQ, 1'b1, ADDR_FRAMES_IN | 12'(1 << bit_index), 3'b010, 32'h0);
      op_add(1'b1, NONSEQ, 1'b0, ADDR_ID | 12'(1 << bit_index), 3'b010, '0);
      ops_run();
    end
    ops_clear();
    for (int word = 0; word < 16; word++) op_add(1'b1, NONSEQ, 1'b0, 12'(4 * word), 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b0, 12'hFFC, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b0, 12'h01C, 3'b010, '0);
    ops_run();

    // IDLE, BUSY, another slave, and a transfer under a wait state of another slave
    note("IDLE, BUSY and unselected transfers");
    ops_clear();
    op_add(1'b1, IDLE, 1'b1, ADDR_CTRL, 3'b010, 32'h0000_0001);
    op_add(1'b1, BUSY, 1'b1, ADDR_CTRL, 3'b010, 32'h0000_0001);
    op_add(1'b0, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, 32'h0000_0001);
    op_add(1'b0, SEQ, 1'b1, ADDR_CTRL, 3'b010, 32'h0000_0001);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, 32'h0000_0001);
    op_add(1'b1, IDLE, 1'b0, ADDR_CTRL, 3'b010, 32'h0000_0001);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    op_wait[4] = 1'b1;
    ops_run();
    if (ctrl_model != 32'h0000_0300) fail("bench: an ignored transfer changed the CTRL model");

    // Back-to-back writes and reads of the counters, with events to clear
    set_ctrl(CTRL_HOLD_ONE);
    ready_mode = READY_NEVER;
    send_noise(3, 0);
    send_noise(4, 100);
    check_counters("after noise");
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b1, ADDR_SOF_ERRORS, 3'b000, 32'h0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_SOF_ERRORS, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, CTRL_HOLD_TWO);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, CTRL_HOLD_ONE);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    ops_run();
    if (op_rdata[1] != 0) fail($sformatf("SOF_ERRORS reads %0d in the cycle after its clear", op_rdata[1]));
    wait_config_match("CTRL back to back");

    // CFG_MATCH falls in the cycle after a write that changes CTRL, and stays up for the same value
    // Writing the old value back may or may not meet a load of the new one, so that read is not judged.
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, CTRL_HOLD_ONE);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_STATUS, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b001, CTRL_HOLD_TWO);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_STATUS, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL + 12'd1, 3'b000, CTRL_HOLD_ONE);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_STATUS, 3'b010, '0);
    ops_run();
    if (ctrl_model != CTRL_HOLD_ONE) fail("bench: CFG_MATCH sequence did not end where planned");
    if (!op_rdata[1][STATUS_CFG_MATCH]) fail("CFG_MATCH fell after a write of the value CTRL already held");
    if (op_rdata[3][STATUS_CFG_MATCH]) fail("CFG_MATCH read 1 in the cycle after a write that changed CTRL");
    wait_config_match("CTRL changed");

    // STATUS while filling, held by ENABLE = 0, decoding and sending
    note("STATUS through a frame");
    fork
      begin
        send_symbols(frame, 0, 600, 1'b1, 0);
        symbol_idle(300);
        send_symbols(frame, 600, SYMBOLS - 600, 1'b0, 0);
      end
      begin
        dec_cycles(100);
        wait_status(STATUS_FILLING, 1'b1, 40, "filling");
      end
    join
    dec_cycles(100);
    read_status(status);
    if (status != 32'h0000_0008) fail($sformatf("STATUS %08h with a frame held by ENABLE = 0", status));
    if (frames_seen != 0 || out_valid) fail("a frame was decoded while ENABLE was 0");
    reg_write(ADDR_CTRL, CTRL_ONE);
    wait_status(STATUS_DECODING, 1'b1, 40, "decoding");
    wait_status(STATUS_SENDING, 1'b1, 800, "sending");
    read_status(status);
    if (status[STATUS_DECODING] || status[STATUS_FILLING]) fail($sformatf("STATUS %08h while only sending", status));
    ready_mode = READY_ALWAYS;
    wait_frames(1, frame_budget(1), "status frame");
    hclk_cycles(STATUS_LAG_HCLK + 2);
    read_status(status);
    if (status != 32'h0000_0008) fail($sformatf("STATUS %08h when idle again", status));
    check_counters("after the status frame");

    // Counters are cleared by a write in the cycle after the event
    ops_clear();
    op_add(1'b1, NONSEQ, 1'b1, ADDR_FRAMES_OUT, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_FRAMES_OUT, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_FRAMES_IN, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_FRAMES_IN, 3'b010, '0);
    ops_run();
    if (op_rdata[1] != 0 || op_rdata[3] != 0) fail("frame counters not cleared");
    check_counters("after clearing");
  endtask

  // Each reset alone in every cycle of a configuration round
  task automatic test_reset_config();
    logic [31:0] values [4];
    logic [31:0] value;
    logic [31:0] data;
    int offset;
    values[0] = CTRL_ONE;
    values[1] = CTRL_TWO;
    values[2] = CTRL_HOLD_TWO;
    values[3] = 32'h0000_0201;
    require_variant(V_ONE);
    require_variant(V_TWO);
    watchdog_cycles = 80000;
    initial_reset();
    note("random start");
    random_traffic(random_range(1000, 4000));
    settle_traffic("random start");
    check_counters("after random traffic");

    // dec_rst_n in each decoder cycle after a CTRL write
    note("dec_rst_n swept over the time a CTRL write takes to reach the decoder");
    for (offset = 0; offset < sweep_cycles(CONFIG_COPY_NS); offset++) begin
      value = values[offset % 4];
      reg_write(ADDR_CTRL, value);
      repeat (offset) @(posedge dec_clk);
      dec_phase(0.1 + 0.8 * real'(random_range(0, 100)) / 100.0);
      dec_reset(DEC_RESET_MIN);
      hclk_cycles(1);
      expect_reg(ADDR_CTRL, value, $sformatf("CTRL after dec_rst_n at offset %0d", offset));
      wait_config_match($sformatf("dec_rst_n at offset %0d", offset));
    end
    check_counters("after the dec_rst_n sweep");

    // hresetn in each AHB cycle after a CTRL write
    note("hresetn swept over the time a CTRL write takes to reach the decoder");
    for (offset = 0; offset < int'(CONFIG_COPY_NS / HCLK_PERIOD_NS) + 2; offset++) begin
      value = values[offset % 4];
      reg_write(ADDR_CTRL, value);
      if (offset > 0) hclk_cycles(offset);
      host_reset(host_reset_min());
      ops_clear();
      op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
      ops_run();
      wait_config_match($sformatf("hresetn at offset %0d", offset));
    end
    check_counters("after the hresetn sweep");

    // The decoder copy is live: one frame with the last value
    set_ctrl(CTRL_TWO);
    send_frame(5 % frame_count, 0);
    drain(frame_budget(2), "after the sweeps");
    if (last_variant != V_TWO) fail("the frame after the sweeps did not decode with 2 iterations");

    // Writes back to back complete without wait states while the decoder is in reset
    note("CTRL writes back to back with dec_rst_n held");
    dec_phase(0.5);
    dec_rst_n = 1'b0;
    hclk_cycles(2);
    ops_clear();
    for (int i = 0; i < 8; i++) op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, values[i % 4]);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, CTRL_ONE);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b1, ADDR_SOF_ERRORS, 3'b010, '0);
    op_add(1'b1, NONSEQ, 1'b0, ADDR_SOF_ERRORS, 3'b010, '0);
    ops_run();
    if (op_rdata[9] != CTRL_ONE) fail("CTRL lost a write while dec_rst_n was held");
    hclk_cycles(STATUS_LAG_HCLK + 2);
    read_status(data);
    if (data != 32'h0) fail($sformatf("STATUS %08h while dec_rst_n is held; all bits must read 0", data));
    dec_phase(0.5);
    dec_release();
    dec_cycles(READY_EDGE + 1);
    wait_config_match("after the held decoder reset");
    send_frame(6 % frame_count, 0);
    drain(frame_budget(1), "after the held decoder reset");
    if (last_variant != V_ONE) fail("the frame after the held decoder reset did not use the written CTRL");
    check_counters("at the end");
  endtask

  // One SOF error event, then a reset at a chosen delay after it
  // Revision B counts no sof on the second symbol of a frame, so a plain symbol goes there first.
  task automatic event_then_reset(bit host, int offset);
    if (!writer_open) send_noise(1, 100);
    if (!REPEAT_COUNTS && writer_count == 1) send_noise(1, 0);
    send_noise(1, 100);
    if (host) begin
      if (offset > 0) hclk_cycles(offset);
      host_reset(host_reset_min());
    end else begin
      repeat (offset) @(posedge dec_clk);
      dec_phase(0.1 + 0.8 * real'(random_range(0, 100)) / 100.0);
      dec_reset(DEC_RESET_MIN);
      dec_cycles(READY_EDGE + 1);
    end
  endtask

  // Send a frame, hold its out_eof beat, then let it go and return just after the edge that takes it
  task automatic eof_then_wait(int frame);
    longint target;
    target = frames_seen + 1;
    ready_mode = READY_BUT_LAST;
    send_frame(frame, 0);
    while (!(out_valid && out_eof && beat_count == BEATS - 1)) dec_cycles(1);
    ready_mode = READY_ALWAYS;
    while (frames_seen < target) dec_cycles(1);
    ready_mode = READY_NEVER;
    if (dec_cycle != last_eof_cycle + 1) fail("bench: out_eof edge not just passed");
  endtask

  // Alternate sof and plain symbols, one on each decoder edge
  task automatic sof_every_other(int count);
    for (int i = 0; i < count; i++) send_noise(1, i % 2 == 0 ? 100 : 0);
  endtask

  // Each reset alone in every cycle of a count event
  task automatic test_reset_count();
    int frame;
    frame = 3 % frame_count;
    require_variant(V_ONE);
    watchdog_cycles = 200000;
    initial_reset();
    note("random start");
    random_traffic(random_range(1000, 4000));
    settle_traffic("random start");
    check_counters("after random traffic");
    ready_mode = READY_ALWAYS;

    // SOF error events
    note("dec_rst_n swept over the time an event takes to reach its counter");
    for (int offset = 0; offset < sweep_cycles(EVENT_FLIGHT_NS); offset++) begin
      send_noise(random_range(0, 3), 50);
      event_then_reset(1'b0, offset);
      check_counters($sformatf("dec_rst_n %0d cycles after a SOF error", offset));
    end
    note("hresetn swept over the time an event takes to reach its counter");
    for (int offset = 0; offset < int'(EVENT_FLIGHT_NS / HCLK_PERIOD_NS) + 2; offset++) begin
      event_then_reset(1'b1, offset);
      check_counters($sformatf("hresetn %0d cycles after a SOF error", offset));
      send_noise(2, 100);
      check_counters("events after hresetn");
    end
    set_ctrl(CTRL_ONE);

    // hresetn across a stream of events, one on every decoder edge
    // Revision B counts no sof right after a sof, so there its stream has an event on every other edge.
    note(REPEAT_COUNTS ? "hresetn during a SOF error on every edge" : "hresetn during a SOF error on every other edge");
    for (int offset = 0; offset < 6; offset++) begin
      fork
        if (REPEAT_COUNTS) send_noise(40, 100);
        else sof_every_other(40);
        begin
          dec_cycles(10 + offset);
          host_reset(host_reset_min());
        end
      join
      check_counters($sformatf("hresetn in a stream of events, start %0d", offset));
    end
    set_ctrl(CTRL_ONE);

    // Frame-in events: the 1,024th symbol taken at a known cycle
    note("dec_rst_n swept over a frame-in event");
    for (int offset = 0; offset < 12; offset++) begin
      send_frame(frame, 0);
      repeat (offset) @(posedge dec_clk);
      dec_phase(0.5);
      dec_reset(DEC_RESET_MIN);
      dec_cycles(READY_EDGE + 1);
      check_counters($sformatf("dec_rst_n %0d cycles after a frame-in event", offset));
    end

    // Frame-out events: the out_eof beat taken at a known cycle
    note("dec_rst_n swept over a frame-out event");
    for (int offset = 0; offset < 8; offset++) begin
      eof_then_wait(frame);
      repeat (offset) @(posedge dec_clk);
      dec_phase(0.5);
      dec_reset(DEC_RESET_MIN);
      dec_cycles(READY_EDGE + 1);
      check_counters($sformatf("dec_rst_n %0d cycles after a frame-out event", offset));
    end
    ready_mode = READY_ALWAYS;
    note("hresetn swept over a frame-out event");
    for (int offset = 0; offset < 6; offset++) begin
      eof_then_wait(frame);
      hclk_cycles(offset);
      host_reset(host_reset_min());
      reg_write(ADDR_CTRL, CTRL_ONE);
      check_counters($sformatf("hresetn %0d cycles after a frame-out event", offset));
    end
  endtask

  // hresetn in each cycle of the round that carries a new CTRL value
  task automatic held_frame(int frame, logic [31:0] release_value, int reset_offset, output longint cycles);
    longint start;
    reg_write(ADDR_CTRL, release_value & ~32'h1);
    wait_config_match("hold frames");
    send_frame(frame, 0);
    dec_cycles(50);
    if (expected_queue.size() != 1 || out_valid) fail("the held frame is not waiting");
    reg_write(ADDR_CTRL, release_value);
    start = ctrl_write_cycle;
    if (reset_offset >= 0) begin
      hclk_cycles(reset_offset);
      host_reset(host_reset_min());
    end
    wait_frames(frames_seen + 1, frame_budget(8), "held frame");
    cycles = last_eof_cycle - start;
  endtask

  task automatic test_config_tear();
    int frame;
    int best;
    int difference;
    int iterations;
    longint cycles_one;
    longint cycles_two;
    longint cycles;
    longint step;
    require_variant(V_ONE);
    require_variant(V_TWO);
    require_variant(V_EIGHT);
    watchdog_cycles = (int'(CONFIG_COPY_NS / HCLK_PERIOD_NS) + 6) * frame_budget(8);

    // A frame whose one- and eight-iteration decodes differ most
    frame = 0;
    best = -1;
    for (int f = 0; f < frame_count; f++) begin
      difference = decode_difference(f, V_ONE, V_EIGHT);
      if (difference > best) begin
        best = difference;
        frame = f;
      end
    end
    initial_reset();
    ready_mode = READY_ALWAYS;

    // Time a held frame released with one and with two iterations
    held_frame(frame, CTRL_ONE, -1, cycles_one);
    if (last_variant != V_ONE) fail("calibration frame did not use one iteration");
    held_frame(frame, CTRL_TWO, -1, cycles_two);
    if (last_variant != V_TWO) fail("calibration frame did not use two iterations");
    step = cycles_two - cycles_one;
    note($sformatf("frame%02d: %0d cycles with one iteration, %0d more per iteration", frame, cycles_one, step));
    if (step < 100) fail("bench: iteration time too short to tell settings apart");

    // Every later frame uses either the written or the reset image
    for (int offset = 0; offset < int'(CONFIG_COPY_NS / HCLK_PERIOD_NS) + 2; offset++) begin
      held_frame(frame, CTRL_ONE, offset, cycles);
      iterations = 1 + $rtoi(real'(cycles - cycles_one) / real'(step) + 0.5);
      note($sformatf("hresetn %0d hclk cycles after the CTRL write: %0d cycles, about %0d iterations", offset, cycles, iterations));
      if (!((iterations == 1 && last_variant == V_ONE) || (iterations == 8 && last_variant == V_EIGHT)))
        fail($sformatf("torn configuration: frame took %0d cycles (about %0d iterations), decoded as %0d iterations",
                       cycles, iterations, last_variant < 0 ? 0 : iterations_of_variant(last_variant)));
    end
  endtask

  // Resets in the middle of random traffic
  task automatic resets_round(int kind);
    int length;
    int frame;
    frame = random_range(0, frame_count - 1);
    length = random_range(300, 3000);
    note($sformatf("random traffic for %0d cycles", length));
    fork
      random_traffic(length);
      begin
        dec_cycles(random_range(100, length));

        // Start no new traffic item, and let the current one run through the reset
        traffic_stop = 1'b1;
        if (kind != 0 && kind != 4) while (bus_request) hclk_cycles(1);
        case (kind)
          0: begin
            note("dec_rst_n alone, minimum length");
            dec_phase(0.25);
            dec_reset(DEC_RESET_MIN);
          end
          1: begin
            note("hresetn alone, minimum length");
            host_reset(host_reset_min());
          end
          2: begin
            note("both resets together, minimum length");
            align_hclk();
            fork
              dec_reset(DEC_RESET_MIN);
              host_reset(host_reset_min());
            join
          end
          3: begin
            note("both resets, overlapping at random");
            align_hclk();
            fork
              dec_reset(random_range(DEC_RESET_MIN, 200));
              begin
                dec_cycles(random_range(0, 100));
                host_reset(random_range(host_reset_min(), 60));
              end
            join
          end
          4: begin
            note("dec_rst_n alone, long, with bus traffic");
            dec_phase(0.7);
            dec_reset(random_range(50, 500));
          end
          default: begin
            note("hresetn alone, long");
            host_reset(random_range(20, 200));
          end
        endcase

        // Access each port that was reset in its first cycle; no round has completed yet
        if (kind != 0 && kind != 4) begin
          ops_clear();
          op_add(1'b1, NONSEQ, 1'b1, ADDR_CTRL, 3'b010, CTRL_ONE);
          op_add(1'b1, NONSEQ, 1'b0, ADDR_CTRL, 3'b010, '0);
          op_add(1'b1, NONSEQ, 1'b0, ADDR_STATUS, 3'b010, '0);
          ops_run();
          if (op_rdata[2][STATUS_CFG_MATCH]) fail("CFG_MATCH read 1 before the first round after hresetn");
        end
        if (kind != 1 && kind != 5 && !west_request) first_frame_after_reset(frame);
      end
    join
    traffic_stop = 1'b0;
    settle_traffic("after the reset");
    check_counters("after the reset");
  endtask

  task automatic test_resets();
    require_variant(V_ONE);
    watchdog_cycles = 400000;
    initial_reset();
    set_ctrl(CTRL_ONE);
    for (int kind = 0; kind < 6; kind++) resets_round(kind);

    // A decode after everything, with a known frame
    set_ctrl(CTRL_ONE);
    send_frame(2 % frame_count, 0);
    drain(frame_budget(1), "final frame");
    if (last_variant != V_ONE || last_frame != 2 % frame_count) fail("the final frame did not decode");
  endtask

  // Idle stretches, watched by the clock-gate and SRAM checks of tb/sctcm_dec_watch_tb.sv
  // idle_set names the frame set of the one frame that passed since the last
  // stretch, or is -1 where the stretch follows a reset or no single whole frame.
  // idle_reset marks a stretch that follows dec_rst_n.
  localparam int IDLE_SETTLE = 8;
  localparam int IDLE_CYCLES = 200;

  bit idle_window = 1'b0;
  int idle_set = -1;
  int idle_iterations = 1;
  bit idle_reset = 1'b0;
  int idle_stretches = 0;

  task automatic hold_idle(int set, bit after_reset, string what);
    dec_cycles(IDLE_SETTLE);
    note($sformatf("idle for %0d cycles %s", IDLE_CYCLES, what));
    idle_set = set;
    idle_iterations = iterations_of_variant(last_variant);
    idle_reset = after_reset;
    idle_window = 1'b1;
    dec_cycles(IDLE_CYCLES);
    idle_window = 1'b0;
    idle_stretches++;
  endtask

  // Reset the decoder a given number of cycles after a frame's last symbol
  task automatic reset_in_decode(int frame, int low, int high);
    int cut;
    send_frame(frame, 0);
    cut = random_range(low, high);
    dec_cycles(cut);
    note($sformatf("dec_rst_n %0d cycles after the last symbol, during the decode", cut));
    dec_phase(0.6);
    dec_reset(DEC_RESET_MIN);
    hold_idle(-1, 1'b1, "after dec_rst_n during a decode");
  endtask

  // Each unit idle after reset, after a frame in each set and after decoder resets
  task automatic test_idle();
    int frame_a;
    int frame_b;
    int cut;
    frame_a = (seed + 1) % frame_count;
    frame_b = (seed + 4) % frame_count;
    require_variant(V_ONE);
    require_variant(V_TWO);
    watchdog_cycles = 12 * frame_budget(2);
    initial_reset();
    set_ctrl(CTRL_ONE);
    ready_mode = READY_ALWAYS;
    hold_idle(-1, 1'b1, "after reset");

    // One frame into each set, nothing in flight
    send_frame(frame_a, 0);
    wait_frames(1, frame_budget(1), "frame into set 0");
    hold_idle(0, 1'b0, "after one frame in set 0");
    set_ctrl(CTRL_TWO);
    send_frame(frame_b, 0);
    wait_frames(2, frame_budget(2), "frame into set 1");
    if (last_variant != V_TWO) fail("the frame into set 1 was not decoded with two iterations");
    hold_idle(1, 1'b0, "after one frame in set 1");
    set_ctrl(CTRL_ONE);

    // dec_rst_n part way into a frame's input
    cut = random_range(1, SYMBOLS - 1);
    note($sformatf("dec_rst_n after %0d symbols of a frame", cut));
    send_symbols(frame_a, 0, cut, 1'b1, 0);
    dec_phase(0.3);
    dec_reset(DEC_RESET_MIN);
    hold_idle(-1, 1'b1, "after dec_rst_n during input");

    // dec_rst_n in the forward pass of the first half-iteration, then in the second half-iteration
    // One iteration takes two half-iterations of about 557 cycles.
    reset_in_decode(frame_b, 20, 500);
    reset_in_decode(frame_a, 600, 1080);
    if (frames_seen != 2) fail("a frame cut by dec_rst_n still came out");

    // The next frames decode bit-exact
    fork
      begin
        send_frame(frame_b, 0);
        send_frame(frame_a, 0);
      end
      wait_frames(4, 3 * frame_budget(1), "frames after the decoder resets");
    join
    if (last_frame != frame_a) fail("the last frame is not the one sent last");
    hold_idle(-1, 1'b0, "at the end");
    check_counters("after the idle stretches");
  endtask

  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("workers=%d", workers)) ;
    if ($value$plusargs("cases=%s", text)) cases_dir = text;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == '0) random_state = 64'h1;
    for (int index = 0; index < 3; index++) begin
      count_low[index] = 0;
      count_high[index] = 0;
      event_head[index] = 0;
      for (int i = 0; i < 64; i++) event_ring[index][i] = -1.0e9;
    end
    #0;
    note($sformatf("revision %s, seed %0d, decoder period %0.2f ns, AHB period %0.2f ns", REVISION, seed, dec_period_ns, HCLK_PERIOD_NS));
    load_cases();
    if (workers == 1 && test_name != "workload") fail("only the workload runs with one worker");
    case (test_name)
      "workload": test_workload();
      "startup": test_startup();
      "repeat": test_repeat();
      "output_reset": test_output_reset();
      "flow": test_flow();
      "sof": test_sof();
      "registers": test_registers();
      "reset_config": test_reset_config();
      "reset_count": test_reset_count();
      "config_tear": test_config_tear();
      "resets": test_resets();
      "idle": test_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!finished) begin
      note($sformatf("%0d frames out, %0d decoder cycles", frames_seen, dec_cycle));
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
