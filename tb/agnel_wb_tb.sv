/* verilator lint_off UNUSEDSIGNAL */
module agnel_wb_tb;

  localparam int TILES = 8;
  localparam int SCAN_CHAINS = 37;
  localparam int AXI_TIMEOUT = 500;
  localparam int MAX_FAILURES = 20;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int STEADY_STALL = 4;
  localparam int CLEAR_WAIT = 4;
  localparam int CLEAR_SWEEP = 20;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] GEOMETRY = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] ACTIVE_GEOMETRY = 8'h0C;
  localparam logic [7:0] ERROR_COUNT = 8'h10;
  localparam logic [7:0] BIST_STATUS = 8'h14;

  localparam logic [31:0] GEOMETRY_RESET = 32'h0010_0006;
  localparam logic [31:0] GEOMETRY_FIELDS = 32'h03FF_0007;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;

  localparam int DATA_RANDOM = 0;
  localparam int DATA_VIRUS = 1;

  typedef struct packed {
    logic [511:0] data;
    logic [6:0] user;
    logic last;
    logic [15:0] gap;
  } beat_t;

  // ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  logic [511:0] s_axis_tdata;
  logic [6:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;

  logic [575:0] win_data [TILES];
  logic [TILES-1:0] win_valid;
  logic [TILES-1:0] win_ready;

  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  agnel_wb dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .win0_data(win_data[0]),
    .win1_data(win_data[1]),
    .win2_data(win_data[2]),
    .win3_data(win_data[3]),
    .win4_data(win_data[4]),
    .win5_data(win_data[5]),
    .win6_data(win_data[6]),
    .win7_data(win_data[7]),
    .win0_valid(win_valid[0]),
    .win1_valid(win_valid[1]),
    .win2_valid(win_valid[2]),
    .win3_valid(win_valid[3]),
    .win4_valid(win_valid[4]),
    .win5_valid(win_valid[5]),
    .win6_valid(win_valid[6]),
    .win7_valid(win_valid[7]),
    .win0_ready(win_ready[0]),
    .win1_ready(win_ready[1]),
    .win2_ready(win_ready[2]),
    .win3_ready(win_ready[3]),
    .win4_ready(win_ready[4]),
    .win5_ready(win_ready[5]),
    .win6_ready(win_ready[6]),
    .win7_ready(win_ready[7]),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name;
  real period_ns;
  real drive_delay;
  real act_delay;
  longint cycle;
  bit setup_done;
  int failures;
  logic [63:0] random_state;

  // stimulus
  beat_t tx_queue [$];
  beat_t stage [$];
  bit presenting;
  int gap_count;
  logic rst_next;
  int ready_mode;
  int ready_percent;
  longint stall_until [TILES];
  int trigger_tile;
  longint trigger_at [$];
  int trigger_length [$];
  int upstream_gap_percent;

  // reference of the ingress and the band
  logic [511:0] segment_store [$];
  bit segment_valid [$];
  int frame_height [$];
  int frame_width [$];
  int frame_base [$];
  bit frame_cut [$];
  bit in_frame;
  int frame_now;
  int position_column;
  int position_row;
  int active_height;
  int active_width;
  logic [31:0] geometry_register;
  bit request_pending;
  logic [31:0] request_value;
  longint request_cycle;
  bit status_row;
  bit status_last;
  bit status_early;
  bit status_dropped;
  int error_count;
  longint accepted_total;
  longint dropped_total;
  longint zero_filled_total;
  logic [511:0] previous_segment;
  longint toggled_bits;
  longint toggle_pairs;

  // reference of the window ports
  int tile_frame [TILES];
  int tile_index [TILES];
  longint window_total [TILES];
  longint zero_windows;
  bit stalled_before [TILES];
  logic [575:0] stalled_data [TILES];

  // core reset tracking
  bit core_in_reset;
  bit core_armed;
  longint reset_edge;
  longint release_edge;
  longint core_resets;
  int frames_before_reset;
  longint trace_from;
  longint last_accept_cycle;
  longint trace_to;
  longint offer_gaps;
  longint release_takes;

  // configuration restart
  bit start_since_reset;
  longint start_accept_cycle;
  longint ready_low_edge;

  // stream stalls and frame starts held for a drain
  bit stall_watch;
  longint stall_from;
  longint stall_to;
  longint stall_run;
  longint stall_longest;
  longint stall_cycles;
  int hold_frame [$];
  longint hold_limit [$];

  // throughput window
  bit measuring;
  longint measure_from;
  longint measure_to;
  longint measure_start_cycle;
  longint measure_end_cycle;
  longint measure_start_windows [TILES];
  longint measure_end_windows [TILES];

  // configuration side
  bit cfg_in_reset;
  bit cfg_armed;
  int writes_open;
  int reads_open;
  bit b_stalled;
  logic [1:0] b_stalled_response;
  bit r_stalled;
  logic [1:0] r_stalled_response;
  logic [31:0] r_stalled_data;
  longint write_accept_cycle;
  longint read_accept_cycle;
  longint read_accept_segments;
  longint response_cycle;
  int response_lead;
  int response_delay;
  int read_lead;
  logic [1:0] last_response;

  function automatic void fail(string reason);
    if (failures >= MAX_FAILURES) return;
    failures++;
    $display("BENCH FAIL: %s (clk cycle %0d, %0t)", reason, cycle, $time);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [511:0] random_segment();
    logic [511:0] value;
    for (int p = 0; p < 8; p++) value[64*p +: 64] = next_random();
    return value;
  endfunction

  // virus data: pixels alternate between a pattern and its complement, so every slot bit flips on each rotation
  function automatic logic [511:0] virus_segment(logic [63:0] pattern, int row);
    logic [511:0] value;
    logic [63:0] base;
    base = row[0] ? ~pattern : pattern;
    for (int p = 0; p < 8; p++) value[64*p +: 64] = p[0] ? ~base : base;
    return value;
  endfunction

  function automatic logic [31:0] geometry_word(int height, int width);
    logic [31:0] word;
    word = '0;
    word[2:0] = height[2:0];
    word[25:16] = width[9:0];
    return word;
  endfunction

  function automatic bit geometry_legal(logic [31:0] word);
    return word[2:0] >= 3 && word[2:0] <= 6 && word[25:16] != 0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] geometry_merged(logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = strobe_mask(strobe);
    return ((geometry_register & ~mask) | (data & mask)) & GEOMETRY_FIELDS;
  endfunction

  function automatic logic [1:0] write_response(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      CONTROL, STATUS, ERROR_COUNT: return OKAY;
      GEOMETRY: return geometry_legal(geometry_merged(data, strobe)) ? OKAY : SLVERR;
      default: return SLVERR;
    endcase
  endfunction

  function automatic bit address_mapped(logic [7:0] address);
    return address == CONTROL || address == GEOMETRY || address == STATUS || address == ACTIVE_GEOMETRY
        || address == ERROR_COUNT || address == BIST_STATUS;
  endfunction

  function automatic logic [3:0] status_word();
    return {status_dropped, status_early, status_last, status_row};
  endfunction

  // ingress reference
  function automatic void count_error();
    if (error_count < 65535) error_count++;
  endfunction

  function automatic void start_frame();
    int height;
    int width;
    if (request_pending) begin
      if (cycle - request_cycle >= 8) begin
        active_height = int'(request_value[2:0]);
        active_width = int'(request_value[25:16]);
        request_pending = 0;
      end else begin
        fail($sformatf("bench: a geometry update completed %0d cycles before a frame start, where either frame may take it",
                       cycle - request_cycle));
      end
    end
    height = active_height;
    width = active_width;
    frame_height.push_back(height);
    frame_width.push_back(width);
    frame_base.push_back(segment_store.size());
    frame_cut.push_back(0);
    for (int n = 0; n < 8 * height * width; n++) begin
      segment_store.push_back('0);
      segment_valid.push_back(0);
    end
    frame_now = frame_height.size() - 1;
    in_frame = 1;
    position_column = 0;
    position_row = 0;
  endfunction

  // writes the next position of the running frame and returns its error bits
  function automatic logic [1:0] write_position(logic [511:0] data, logic [6:0] user, logic last, bit checked);
    int height;
    int width;
    int index;
    bit frame_last;
    logic [1:0] errors;
    height = frame_height[frame_now];
    width = frame_width[frame_now];
    index = frame_base[frame_now] + position_column * 8 * height + position_row;
    segment_store[index] = data;
    segment_valid[index] = 1;
    frame_last = position_column == width - 1 && position_row == 8 * height - 1;
    errors = '0;
    if (checked) begin
      errors[0] = int'(user[5:0]) != position_row;
      errors[1] = last != frame_last;
    end
    position_row++;
    if (position_row == 8 * height) begin
      position_row = 0;
      position_column++;
    end
    if (frame_last) in_frame = 0;
    return errors;
  endfunction

  function automatic void ingress_beat(logic [511:0] data, logic [6:0] user, logic last);
    logic [1:0] errors;
    bit early;
    early = 0;
    if (in_frame && user[6]) begin
      early = 1;
      status_early = 1;
      while (in_frame) begin
        void'(write_position('0, '0, 0, 0));
        zero_filled_total++;
      end
    end
    if (!in_frame && !user[6]) begin
      status_dropped = 1;
      count_error();
      dropped_total++;
      return;
    end
    if (!in_frame) start_frame();
    errors = write_position(data, user, last, 1);
    if (errors[0]) status_row = 1;
    if (errors[1]) status_last = 1;
    if (early || errors != 0) count_error();
  endfunction

  function automatic void core_reset_reference();
    if (in_frame) frame_cut[frame_now] = 1;
    in_frame = 0;
    active_height = int'(geometry_register[2:0]);
    active_width = int'(geometry_register[25:16]);
    request_pending = 0;
    status_row = 0;
    status_last = 0;
    status_early = 0;
    status_dropped = 0;
    error_count = 0;
    start_since_reset = 0;
  endfunction

  function automatic string window_place(int t);
    int f;
    int height;
    int index;
    f = tile_frame[t];
    index = tile_index[t];
    if (f >= frame_height.size()) return $sformatf("tile %0d after frame %0d", t, f - 1);
    height = frame_height[f];
    return $sformatf("tile %0d frame %0d (H %0d S %0d) column %0d step %0d window %0d", t, f, height, frame_width[f],
                     index / (6 * height), (index / 6) % height, index % 6);
  endfunction

  // the window that tile t owes next
  function automatic bit expected_window(int t, output logic [575:0] window, output string why);
    int f;
    int height;
    int index;
    int column;
    int step;
    int offset;
    int y;
    int row;
    int slot;
    logic [511:0] segment;
    window = '0;
    why = "";
    f = tile_frame[t];
    if (f >= frame_height.size()) begin
      why = "no window is owed";
      return 0;
    end
    height = frame_height[f];
    index = tile_index[t];
    column = index / (6 * height);
    step = (index / 6) % height;
    offset = index % 6;
    y = t[0] ? t * height + height - 1 - step : t * height + step;
    for (int dy = 0; dy < 3; dy++) begin
      row = y - 1 + dy;
      if (row >= 0 && row < 8 * height) begin
        slot = frame_base[f] + column * 8 * height + row;
        if (!segment_valid[slot]) begin
          why = $sformatf("image row %0d of that column has not been accepted", row);
          return 0;
        end
        segment = segment_store[slot];
        for (int dx = 0; dx < 3; dx++) window[64 * (3 * dy + dx) +: 64] = segment[64 * (offset + dx) +: 64];
      end
    end
    return 1;
  endfunction

  function automatic void advance_tile(int t);
    int f;
    f = tile_frame[t];
    tile_index[t]++;
    if (tile_index[t] == 6 * frame_height[f] * frame_width[f]) begin
      tile_frame[t]++;
      tile_index[t] = 0;
    end
  endfunction

  function automatic void check_window(int t, logic [575:0] data);
    logic [575:0] expected;
    string why;
    if (!expected_window(t, expected, why)) begin
      fail($sformatf("window on tile %0d not expected at %s: %s", t, window_place(t), why));
      return;
    end
    if (data !== expected) begin
      for (int tap = 0; tap < 9; tap++) begin
        if (data[64*tap +: 64] !== expected[64*tap +: 64]) begin
          fail($sformatf("window mismatch at %s, tap %0d: got %h expected %h", window_place(t), tap,
                         data[64*tap +: 64], expected[64*tap +: 64]));
          break;
        end
      end
    end
    if (expected == '0) zero_windows++;
    advance_tile(t);
  endfunction

  function automatic bit windows_owed();
    for (int t = 0; t < TILES; t++) if (tile_frame[t] < frame_height.size()) return 1;
    return 0;
  endfunction

  // a frame start held for a drain lets in one more segment (the skid), then nothing until
  // every window of the frame before has been taken
  function automatic void check_holds();
    bit owed;
    for (int h = hold_frame.size() - 1; h >= 0; h--) begin
      owed = 0;
      for (int t = 0; t < TILES; t++) if (tile_frame[t] <= hold_frame[h]) owed = 1;
      if (!owed) begin
        hold_frame.delete(h);
        hold_limit.delete(h);
      end else if (accepted_total > hold_limit[h]) begin
        fail($sformatf("segment %0d accepted while windows of frame %0d were still owed, frame start not held",
                       accepted_total, hold_frame[h]));
        hold_frame.delete(h);
        hold_limit.delete(h);
      end
    end
  endfunction

  // core edge: everything is sampled as the design sees it
  function automatic void sample_core_edge();
    bit reset_near;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst_n %b tvalid %b tready %b tuser %h tlast %b valid %b ready %b", cycle, rst_n,
               s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast, win_valid, win_ready);
    if (!rst_n) begin
      if (s_axis_tready) fail("s_axis_tready high at a clk edge that samples rst_n low");
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_edge = cycle;
        core_resets++;
        core_reset_reference();
        frames_before_reset = frame_height.size();
      end else begin
        active_height = int'(geometry_register[2:0]);
        active_width = int'(geometry_register[25:16]);
        request_pending = 0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      release_edge = cycle;
      core_armed = 1;
    end
    if (rst_n && cycle >= release_edge && cycle <= release_edge + 3 && s_axis_tready)
      fail($sformatf("s_axis_tready high at edge D0+%0d of a core reset", cycle - release_edge));
    if (!s_axis_tready) ready_low_edge = cycle;

    // a segment offered over the whole reset must be taken at D0+4 and not before
    if (!rst_n && cycle == reset_edge) offer_gaps = 0;
    if ((core_in_reset || cycle <= release_edge + 4) && !s_axis_tvalid) offer_gaps++;
    if (core_armed && rst_n && cycle == release_edge + 4 && s_axis_tvalid) begin
      if (s_axis_tready) release_takes++;
      else fail("s_axis_tready low at edge D0+4 of a core reset with a segment offered");
    end

    // windows of the interrupted stream are owed only up to E0+2
    if (cycle == reset_edge + 3) begin
      for (int t = 0; t < TILES; t++) begin
        tile_frame[t] = frames_before_reset;
        tile_index[t] = 0;
      end
    end

    // window ports
    reset_near = core_in_reset || cycle <= reset_edge + 3;
    for (int t = 0; t < TILES; t++) begin
      if (core_armed && stalled_before[t] && !reset_near) begin
        if (!win_valid[t]) fail($sformatf("win%0d_valid dropped before win%0d_ready", t, t));
        else if (win_data[t] !== stalled_data[t]) fail($sformatf("win%0d_data changed while stalled", t));
      end
      if (core_armed && core_in_reset && cycle >= reset_edge + 3 && win_valid[t])
        fail($sformatf("win%0d_valid high at edge E0+%0d of a core reset", t, cycle - reset_edge));
      else if (core_armed && win_valid[t] && win_ready[t])
        check_window(t, win_data[t]);
      if (core_armed && win_valid[t] && win_ready[t]) window_total[t]++;
      stalled_before[t] = core_armed && win_valid[t] && !win_ready[t];
      stalled_data[t] = win_data[t];
    end

    // stalls of an offered segment inside the watched range
    if (stall_watch && accepted_total >= stall_from && accepted_total < stall_to && s_axis_tvalid && !s_axis_tready) begin
      stall_run++;
      stall_cycles++;
      if (stall_run > stall_longest) stall_longest = stall_run;
    end else begin
      stall_run = 0;
    end

    // stream ingress
    if (core_armed && rst_n && s_axis_tvalid && s_axis_tready) begin
      if (!presenting || tx_queue.size() == 0) fail("bench: s_axis transfer without a presented beat");
      else void'(tx_queue.pop_front());
      presenting = 0;
      accepted_total++;
      last_accept_cycle = cycle;
      if (accepted_total > 1) begin
        toggled_bits += $countones(previous_segment ^ s_axis_tdata);
        toggle_pairs++;
      end
      previous_segment = s_axis_tdata;
      if (s_axis_tuser[6]) begin
        start_since_reset = 1;
        start_accept_cycle = cycle;
      end
      ingress_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      check_holds();
      if (measuring && accepted_total == measure_from) begin
        measure_start_cycle = cycle;
        for (int t = 0; t < TILES; t++) measure_start_windows[t] = window_total[t];
      end
      if (measuring && accepted_total == measure_to) begin
        measure_end_cycle = cycle;
        for (int t = 0; t < TILES; t++) measure_end_windows[t] = window_total[t];
        measuring = 0;
      end
    end
  endfunction

  function automatic void drive_core_inputs();
    bit ready;
    rst_n = rst_next;

    if (!presenting && tx_queue.size() > 0) begin
      if (gap_count < int'(tx_queue[0].gap)) gap_count++;
      else begin
        presenting = 1;
        gap_count = 0;
      end
    end
    s_axis_tvalid = presenting;
    if (presenting) begin
      s_axis_tdata = tx_queue[0].data;
      s_axis_tuser = tx_queue[0].user;
      s_axis_tlast = tx_queue[0].last;
    end

    if (trigger_at.size() > 0 && window_total[trigger_tile] >= trigger_at[0]) begin
      stall_until[trigger_tile] = cycle + longint'(trigger_length[0]);
      void'(trigger_at.pop_front());
      void'(trigger_length.pop_front());
    end
    for (int t = 0; t < TILES; t++) begin
      case (ready_mode)
        READY_TOGGLE: ready = ((cycle + longint'(t)) % 2) == 0;
        READY_RANDOM: ready = (next_random() % 100) < 64'(ready_percent);
        default: ready = 1;
      endcase
      if (cycle < stall_until[t]) ready = 0;
      win_ready[t] = ready;
    end
  endfunction

  // configuration edge: protocol as seen at the ports
  initial begin
    wait (setup_done);
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          fail("an AXI4-Lite ready is high at a cfg_clk edge that samples cfg_rst_n low");
        if (cfg_in_reset && cfg_armed && (s_axil_bvalid || s_axil_rvalid))
          fail("s_axil_bvalid or s_axil_rvalid high after the first cfg_clk edge in reset");
        cfg_in_reset = 1;
        writes_open = 0;
        reads_open = 0;
        b_stalled = 0;
        r_stalled = 0;
      end else begin
        if (cfg_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready))
          fail("an AXI4-Lite ready is high at the first cfg_clk edge after cfg_rst_n is released");
        if (cfg_in_reset) cfg_armed = 1;
        cfg_in_reset = 0;
        if (cfg_armed) begin
          if (s_axil_awready !== s_axil_wready) fail("s_axil_awready and s_axil_wready differ");
          if (b_stalled && (!s_axil_bvalid || s_axil_bresp !== b_stalled_response))
            fail("s_axil_bvalid dropped or s_axil_bresp changed before s_axil_bready");
          if (s_axil_bvalid && writes_open == 0) fail("s_axil_bvalid without an accepted write");
          if (s_axil_bvalid && s_axil_bready && writes_open > 0) writes_open--;
          b_stalled = s_axil_bvalid && !s_axil_bready;
          b_stalled_response = s_axil_bresp;

          if (r_stalled && (!s_axil_rvalid || s_axil_rresp !== r_stalled_response || s_axil_rdata !== r_stalled_data))
            fail("s_axil_rvalid dropped or the read payload changed before s_axil_rready");
          if (s_axil_rvalid && reads_open == 0) fail("s_axil_rvalid without an accepted read");
          if (s_axil_rvalid && s_axil_rready && reads_open > 0) reads_open--;
          r_stalled = s_axil_rvalid && !s_axil_rready;
          r_stalled_response = s_axil_rresp;
          r_stalled_data = s_axil_rdata;

          if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
            fail("AXI4-Lite AW and W accepted on different edges");
          if (s_axil_awvalid && s_axil_awready) begin
            if (writes_open != 0) fail("a write accepted while a write response is pending");
            writes_open++;
          end
          if (s_axil_arvalid && s_axil_arready) begin
            if (reads_open != 0) fail("a read accepted while a read response is pending");
            reads_open++;
          end
        end
      end
    end
  end

  // clocks and the core side
  initial begin
    test_name = "";
    period_ns = 0.941176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_from = -1;
    last_accept_cycle = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    drive_delay = period_ns * 0.2;
    act_delay = period_ns * 0.1;
    cycle = 0;
    failures = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;

    clk = 0;
    cfg_clk = 0;
    rst_n = 0;
    rst_next = 0;
    cfg_rst_n = 0;
    // the power-up run resets the configuration domain after the core
    if (test_name == "power_up") cfg_rst_n = 1;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    win_ready = '1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    scan_en = 0;
    scan_in = '0;

    presenting = 0;
    gap_count = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    trigger_tile = 0;
    upstream_gap_percent = 0;
    in_frame = 0;
    frame_now = 0;
    position_column = 0;
    position_row = 0;
    geometry_register = GEOMETRY_RESET;
    active_height = 6;
    active_width = 16;
    request_pending = 0;
    request_value = GEOMETRY_RESET;
    request_cycle = 0;
    status_row = 0;
    status_last = 0;
    status_early = 0;
    status_dropped = 0;
    error_count = 0;
    accepted_total = 0;
    dropped_total = 0;
    zero_filled_total = 0;
    previous_segment = '0;
    toggled_bits = 0;
    toggle_pairs = 0;
    zero_windows = 0;
    core_in_reset = 0;
    core_armed = 0;
    reset_edge = -100;
    release_edge = -100;
    core_resets = 0;
    frames_before_reset = 0;
    stall_watch = 0;
    stall_from = 0;
    stall_to = 0;
    stall_run = 0;
    stall_longest = 0;
    stall_cycles = 0;
    read_accept_segments = 0;
    offer_gaps = 0;
    release_takes = 0;
    start_since_reset = 0;
    start_accept_cycle = -1;
    ready_low_edge = -1;
    response_cycle = 0;
    response_lead = 2;
    measuring = 0;
    measure_from = 0;
    measure_to = 0;
    measure_start_cycle = 0;
    measure_end_cycle = 0;
    cfg_in_reset = 0;
    cfg_armed = 0;
    writes_open = 0;
    reads_open = 0;
    b_stalled = 0;
    b_stalled_response = '0;
    r_stalled = 0;
    r_stalled_response = '0;
    r_stalled_data = '0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    response_delay = 0;
    read_lead = 0;
    last_response = '0;
    for (int t = 0; t < TILES; t++) begin
      stall_until[t] = 0;
      tile_frame[t] = 0;
      tile_index[t] = 0;
      window_total[t] = 0;
      stalled_before[t] = 0;
      stalled_data[t] = '0;
      measure_start_windows[t] = 0;
      measure_end_windows[t] = 0;
    end
    setup_done = 1;

    // cfg_clk rises with every other rising edge of clk
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    wait (setup_done);
    forever begin
      @(posedge clk);
      sample_core_edge();
      #(drive_delay);
      drive_core_inputs();
    end
  end

  initial begin
    wait (setup_done);
    @(posedge clk);
    while (cycle < WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: the run did not end within %0d clk cycles", WATCHDOG_CYCLES));
    $finish;
  end

  // timing helpers
  task automatic core_tick(int count = 1);
    repeat (count) @(posedge clk);
    #(act_delay);
  endtask

  task automatic cfg_tick(int count = 1);
    repeat (count) @(posedge cfg_clk);
    #(drive_delay);
  endtask

  // AXI4-Lite master, entered and left at a cfg_clk drive slot
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [1:0] expected;
    logic [31:0] merged;
    int waited;
    expected = write_response(address, data, strobe);
    merged = geometry_merged(data, strobe);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(s_axil_awready || s_axil_wready) && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI4-Lite write to 0x%02h not accepted within %0d cfg_clk cycles", address, AXI_TIMEOUT));
      #(drive_delay);
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      response = 2'bxx;
      return;
    end
    write_accept_cycle = cycle;

    // register reference at acceptance
    if (address == GEOMETRY && expected == OKAY && strobe != 0) geometry_register = merged;
    if (address == STATUS && strobe[0]) begin
      if (data[0]) status_row = 0;
      if (data[1]) status_last = 0;
      if (data[2]) status_early = 0;
      if (data[3]) status_dropped = 0;
    end
    if (address == ERROR_COUNT && strobe != 0) error_count = 0;

    #(drive_delay);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (response_delay > 0) begin
      s_axil_bready = 0;
      cfg_tick(response_delay);
      s_axil_bready = 1;
    end
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(s_axil_bvalid && s_axil_bready) && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("no write response for 0x%02h within %0d cfg_clk cycles", address, AXI_TIMEOUT));
      response = 2'bxx;
    end else begin
      response = s_axil_bresp;
      response_cycle = cycle;
      if (response !== expected)
        fail($sformatf("write 0x%08h strobe %b to 0x%02h: response %b, expected %b", data, strobe, address,
                       response, expected));
      if (address == GEOMETRY && expected == OKAY && strobe != 0) begin
        request_pending = 1;
        request_value = merged;
        request_cycle = cycle;
      end
    end
    #(drive_delay);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_arready && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("AXI4-Lite read of 0x%02h not accepted within %0d cfg_clk cycles", address, AXI_TIMEOUT));
      #(drive_delay);
      s_axil_arvalid = 0;
      data = 'x;
      response = 2'bxx;
      return;
    end
    read_accept_cycle = cycle;
    read_accept_segments = accepted_total;
    #(drive_delay);
    s_axil_arvalid = 0;
    if (response_delay > 0) begin
      s_axil_rready = 0;
      cfg_tick(response_delay);
      s_axil_rready = 1;
    end
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(s_axil_rvalid && s_axil_rready) && waited < AXI_TIMEOUT);
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("no read response for 0x%02h within %0d cfg_clk cycles", address, AXI_TIMEOUT));
      data = 'x;
      response = 2'bxx;
    end else begin
      data = s_axil_rdata;
      response = s_axil_rresp;
      if (address_mapped(address) && response !== OKAY)
        fail($sformatf("read of 0x%02h: response %b, expected OKAY", address, response));
      if (!address_mapped(address) && (response !== SLVERR || data !== '0))
        fail($sformatf("read of unmapped 0x%02h: response %b data 0x%08h, expected SLVERR and 0", address, response, data));
    end
    #(drive_delay);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    cfg_tick();
    axi_write(address, data, strobe, response);
    last_response = response;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    cfg_tick();
    axi_read(address, data, response);
    last_response = response;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                     expected, mask));
  endtask

  task automatic expect_status(string what);
    expect_register(STATUS, {28'd0, status_word()}, 32'hFFFF_FFFF, $sformatf("%s, STATUS", what));
    expect_register(ERROR_COUNT, error_count, 32'hFFFF_FFFF, $sformatf("%s, ERROR_COUNT", what));
  endtask

  task automatic clear_status();
    write_register(STATUS, 32'h0000_000F);
    write_register(ERROR_COUNT, 32'h0000_0000);
    core_tick(8);
  endtask

  task automatic set_geometry(int height, int width);
    write_register(GEOMETRY, geometry_word(height, width));
    core_tick(12);
  endtask

  // stimulus helpers
  task automatic stage_frame(int height, int width, int kind);
    logic [63:0] pattern;
    beat_t beat;
    for (int c = 0; c < width; c++) begin
      pattern = next_random();
      for (int r = 0; r < 8 * height; r++) begin
        beat.data = kind == DATA_VIRUS ? virus_segment(pattern, r) : random_segment();
        beat.user = {c == 0 && r == 0, r[5:0]};
        beat.last = c == width - 1 && r == 8 * height - 1;
        beat.gap = '0;
        if (upstream_gap_percent > 0 && (next_random() % 100) < 64'(upstream_gap_percent)) beat.gap = 16'(1 + next_random() % 3);
        stage.push_back(beat);
      end
    end
  endtask

  task automatic send_stage();
    while (stage.size() > 0) tx_queue.push_back(stage.pop_front());
  endtask

  task automatic send_frames(int height, int width, int count, int kind = DATA_RANDOM);
    repeat (count) stage_frame(height, width, kind);
    send_stage();
  endtask

  task automatic wait_accepted(longint count, int timeout, string what);
    int waited;
    waited = 0;
    while (accepted_total < count && waited < timeout) begin
      core_tick();
      waited++;
    end
    if (accepted_total < count)
      fail($sformatf("%s: only %0d of %0d segments accepted after %0d cycles", what, accepted_total, count, timeout));
  endtask

  task automatic wait_input(int timeout, string what);
    int waited;
    waited = 0;
    while ((tx_queue.size() > 0 || presenting) && waited < timeout) begin
      core_tick();
      waited++;
    end
    if (tx_queue.size() > 0 || presenting)
      fail($sformatf("%s: %0d segments still not accepted after %0d cycles", what, tx_queue.size(), timeout));
  endtask

  // every owed window must arrive, and nothing more after it
  task automatic drain(int timeout, string what);
    int waited;
    wait_input(timeout, what);
    waited = 0;
    while (windows_owed() && waited < timeout) begin
      core_tick();
      waited++;
    end
    if (in_frame) fail($sformatf("%s: the input ended inside a frame", what));
    for (int t = 0; t < TILES; t++) begin
      if (tile_frame[t] < frame_height.size())
        fail($sformatf("%s: windows missing after %0d cycles, next owed is %s", what, timeout, window_place(t)));
    end
    core_tick(64);
  endtask

  task automatic watch_stalls(longint from, longint to);
    stall_from = from;
    stall_to = to;
    stall_run = 0;
    stall_longest = 0;
    stall_cycles = 0;
    stall_watch = 1;
  endtask

  task automatic reset_core(int length);
    rst_next = 0;
    core_tick(length);
    rst_next = 1;
    core_tick(1);
  endtask

  // waits past D0+4 of the core reset in progress
  task automatic check_release(longint takes_before, string what);
    while (core_in_reset || !rst_n || cycle <= release_edge + 4) core_tick();
    if (offer_gaps != 0)
      fail($sformatf("bench: %s, s_axis_tvalid low at %0d edges from E0 to D0+4", what, offer_gaps));
    if (release_takes != takes_before + 1) fail($sformatf("%s: no segment taken at D0+4", what));
  endtask

  task automatic print_summary();
    longint total;
    total = 0;
    for (int t = 0; t < TILES; t++) total += window_total[t];
    $display("checked: %0d segments accepted, %0d dropped, %0d zero-filled, %0d frames, %0d windows compared (%0d all zero), %0d core resets",
             accepted_total, dropped_total, zero_filled_total, frame_height.size(), total, zero_windows, core_resets);
  endtask

  // tests

  task automatic test_virus();
    int height;
    int width;
    int frames;
    longint segments;
    longint cycles;
    real segment_rate;
    real window_rate;
    real lowest;
    real toggle_rate;
    int lowest_tile;
    height = 6;
    width = 83;
    frames = 5;
    set_geometry(height, width);
    segments = longint'(8 * height * width * frames);

    measure_from = accepted_total + 8 * height;
    measure_to = accepted_total + segments;
    measuring = 1;
    toggled_bits = 0;
    toggle_pairs = 0;
    send_frames(height, width, frames, DATA_VIRUS);
    drain(int'(segments) * 4, "virus");
    expect_register(ACTIVE_GEOMETRY, geometry_word(height, width), 32'hFFFF_FFFF, "virus");
    expect_status("virus");

    cycles = measure_end_cycle - measure_start_cycle;
    if (measuring || cycles <= 0) begin
      fail("virus: the throughput window was never closed");
      return;
    end
    segment_rate = real'(measure_to - measure_from) / real'(cycles);
    lowest = 10.0;
    lowest_tile = 0;
    for (int t = 0; t < TILES; t++) begin
      window_rate = real'(measure_end_windows[t] - measure_start_windows[t]) / real'(cycles);
      if (window_rate < lowest) begin
        lowest = window_rate;
        lowest_tile = t;
      end
    end
    toggle_rate = real'(toggled_bits) / real'(toggle_pairs * 512);
    $display("virus: H %0d S %0d, %0d frames back to back, %0d segments, steady window from clk cycle %0d to %0d",
             height, width, frames, segments, measure_start_cycle, measure_end_cycle);
    $display("virus: ingress data toggle rate %0.4f, lowest window rate on tile %0d", toggle_rate, lowest_tile);
    $display("FIGURE segments_per_cycle %0.4f", segment_rate);
    $display("FIGURE windows_per_tile_per_cycle %0.4f", lowest);
    $display("FIGURE steady_start_ns %0.1f", real'(measure_start_cycle) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(measure_end_cycle) * period_ns);
    if (toggle_rate < 0.40) fail($sformatf("virus: ingress toggle rate %0.4f below 0.40", toggle_rate));
    if (segment_rate < 0.995) fail($sformatf("virus: %0.4f segments per cycle, below 0.995", segment_rate));
    if (lowest < 0.746) fail($sformatf("virus: %0.4f windows per cycle on tile %0d, below 0.746", lowest, lowest_tile));
  endtask

  task automatic test_geometry();
    longint first;
    int wide;
    int height_now;
    int width_now;
    int height_next;
    int width_next;
    real rate;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    upstream_gap_percent = 10;
    for (int height = 3; height <= 6; height++) begin
      set_geometry(height, 1);
      send_frames(height, 1, 3);
      drain(4000, $sformatf("H %0d S 1", height));
      expect_register(ACTIVE_GEOMETRY, geometry_word(height, 1), 32'hFFFF_FFFF, $sformatf("H %0d S 1", height));
    end
    $display("geometry: H 3 to 6 with S 1, three frames each");

    set_geometry(3, 5);
    send_frames(3, 5, 5);
    drain(8000, "H 3 S 5");
    set_geometry(5, 7);
    send_frames(5, 7, 3);
    drain(8000, "H 5 S 7");
    $display("geometry: odd S, five frames H 3 S 5 and three frames H 5 S 7 back to back");

    upstream_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    wide = 1023;
    set_geometry(3, wide);
    measure_from = accepted_total + 24;
    measure_to = accepted_total + 24 * wide;
    measuring = 1;
    send_frames(3, wide, 1);
    drain(8 * 3 * wide * 3, "wide S");
    expect_register(ACTIVE_GEOMETRY, geometry_word(3, wide), 32'hFFFF_FFFF, "wide S");
    rate = real'(measure_to - measure_from) / real'(measure_end_cycle - measure_start_cycle);
    $display("geometry: one frame H 3 S %0d, %0.4f segments per cycle after its first column", wide, rate);
    if (measuring || rate < 0.995) fail($sformatf("wide S: %0.4f segments per cycle at H 3, below 0.995", rate));
    measuring = 0;

    // back-to-back frames, each with a new geometry written during the one before
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    set_geometry(4, 2);
    first = accepted_total;
    height_now = 4;
    width_now = 2;
    for (int n = 0; n < 8; n++) begin
      height_next = 3 + int'(next_random() % 4);
      width_next = 2 + int'(next_random() % 3);
      stage_frame(height_now, width_now, DATA_RANDOM);
      send_stage();
      wait_accepted(first + 1, 3000, "geometry sequence");
      write_register(GEOMETRY, geometry_word(height_next, width_next));
      if (accepted_total >= first + longint'(8 * height_now * width_now) - 12)
        fail("bench: the geometry write completed too close to the next frame start");
      first += longint'(8 * height_now * width_now);
      height_now = height_next;
      width_now = width_next;
    end
    stage_frame(height_now, width_now, DATA_RANDOM);
    send_stage();
    drain(8000, "geometry sequence");
    expect_register(ACTIVE_GEOMETRY, geometry_word(height_now, width_now), 32'hFFFF_FFFF, "geometry sequence");
    ready_mode = READY_ALWAYS;
    $display("geometry: nine back-to-back frames of random H and S, each written during the frame before, random ready");

    // height changes between back-to-back frames
    set_geometry(6, 4);
    first = accepted_total;
    stage_frame(6, 4, DATA_RANDOM);
    stage_frame(4, 3, DATA_RANDOM);
    stage_frame(3, 2, DATA_RANDOM);
    send_stage();
    $display("case C3 geometry applied only after the drain, H 6 S 4 then H 4 S 3 then H 3 S 2 back to back");
    wait_accepted(first + 40, 2000, "H change");
    write_register(GEOMETRY, geometry_word(4, 3));
    hold_frame.push_back(frame_now);
    hold_limit.push_back(first + 192 + 2);
    expect_register(ACTIVE_GEOMETRY, geometry_word(6, 4), 32'hFFFF_FFFF, "during the H 6 frame after the new GEOMETRY");
    wait_accepted(first + 192 + 20, 2000, "H change");
    expect_register(ACTIVE_GEOMETRY, geometry_word(4, 3), 32'hFFFF_FFFF, "during the H 4 frame");
    write_register(GEOMETRY, geometry_word(3, 2));
    hold_frame.push_back(frame_now);
    hold_limit.push_back(first + 192 + 96 + 2);
    wait_accepted(first + 192 + 96 + 10, 2000, "H change");
    expect_register(ACTIVE_GEOMETRY, geometry_word(3, 2), 32'hFFFF_FFFF, "during the H 3 frame");
    drain(4000, "H change");
    if (frame_height.size() < 3 || frame_height[frame_height.size() - 3] != 6 || frame_height[frame_height.size() - 2] != 4
        || frame_height[frame_height.size() - 1] != 3)
      fail("H change: the frames did not take the heights 6, 4, 3");
    if (hold_frame.size() != 0) fail("H change: a held frame start was never checked");
    $display("geometry: H 6 to 4 to 3 between back-to-back frames, GEOMETRY written during the earlier frame");

    // a leaked count would stop the ingress when the ring comes back to its row, and the
    // drain for the new geometry would never end
    $display("case C1 double release of one band row, H 3 S 8 back to back at full rate, GEOMETRY written in the first frame");
    set_geometry(3, 8);
    first = accepted_total;
    stage_frame(3, 8, DATA_RANDOM);
    stage_frame(4, 8, DATA_RANDOM);
    send_stage();
    watch_stalls(first + 24, first + 192);
    wait_accepted(first + 40, 2000, "C1");
    write_register(GEOMETRY, geometry_word(4, 8));
    hold_frame.push_back(frame_now);
    hold_limit.push_back(first + 192 + 2);
    wait_accepted(first + 192 + 20, 4000, "C1");
    expect_register(ACTIVE_GEOMETRY, geometry_word(4, 8), 32'hFFFF_FFFF, "C1 second frame");
    drain(6000, "C1");
    stall_watch = 0;
    $display("C1: %0d cycles of s_axis_tready low in the first frame after its first column, longest %0d",
             stall_cycles, stall_longest);
    if (stall_longest > STEADY_STALL)
      fail($sformatf("C1: s_axis_tready low for %0d cycles in a row at full rate", stall_longest));

    // every tile retires three slots at each column end
    $display("case C5 three retires at every column end, H 3 S 16, two frames back to back at full rate");
    set_geometry(3, 16);
    first = accepted_total;
    measure_from = first + 24;
    measure_to = first + 2 * 384;
    measuring = 1;
    watch_stalls(first + 24, first + 2 * 384);
    send_frames(3, 16, 2);
    drain(8000, "C5");
    stall_watch = 0;
    rate = real'(measure_to - measure_from) / real'(measure_end_cycle - measure_start_cycle);
    $display("C5: %0.4f segments per cycle over %0d segments, longest stall %0d", rate, measure_to - measure_from,
             stall_longest);
    if (measuring || rate < 0.995) fail($sformatf("C5: %0.4f segments per cycle at H 3, below 0.995", rate));
    if (stall_longest > STEADY_STALL)
      fail($sformatf("C5: s_axis_tready low for %0d cycles in a row at full rate", stall_longest));
    measuring = 0;
    expect_status("geometry");
  endtask

  task automatic test_backpressure();
    longint others;
    longint base;
    longint bound;
    longint stopped;
    int offset;
    int frame;
    int column;

    // A tile holds at most three windows beyond its port, so while tile 3 owes a window of
    // column c it has not released row 3H-1 of column c+1. The ingress may run no further
    // past that row than the ring (128) and its head and skid registers. A write over a row
    // in use would keep taking segments.
    $display("case C2 write over a row in use, H 6 S 16 at full rate from the first cycle after a core reset, win3_ready low for 400 cycles from cycle 100");
    rst_next = 0;
    core_tick(4);
    base = accepted_total;
    send_frames(6, 16, 1);
    rst_next = 1;
    core_tick(1);
    while (cycle < release_edge + 100) core_tick();
    frame = frame_height.size() - 1;
    stall_until[3] = cycle + 400;
    stopped = 0;
    for (int n = 0; n < 400; n++) begin
      core_tick();
      column = tile_frame[3] == frame ? tile_index[3] / (6 * 6) : 16;
      bound = base + longint'((column + 1) * 8 * 6 + 3 * 6 - 1 + 128 + 2);
      if (accepted_total > bound) begin
        fail($sformatf("C2: %0d segments accepted with tile 3 stalled in column %0d, at most %0d allowed",
                       accepted_total - base, column, bound - base));
        break;
      end
      if (n == 300) stopped = accepted_total;
    end
    if (accepted_total != stopped) fail("C2: the ingress still took segments in the last 100 cycles of the stall");
    $display("C2: the ingress stopped after %0d segments with tile 3 owing windows of column %0d", accepted_total - base,
             tile_index[3] / (6 * 6));
    drain(8000, "C2");

    // ready toggling every cycle
    set_geometry(5, 4);
    ready_mode = READY_TOGGLE;
    send_frames(5, 4, 3);
    drain(8000, "toggling ready");
    $display("backpressure: ready toggling every cycle on all tiles, three frames H 5 S 4");

    // one tile stalled for long while the others run
    ready_mode = READY_ALWAYS;
    set_geometry(4, 8);
    others = window_total[0];
    stall_until[2] = cycle + 3000;
    send_frames(4, 8, 3);
    core_tick(2500);
    if (window_total[0] - others < 24) fail("long stall: tile 0 did not finish its first column while tile 2 was stalled");
    drain(8000, "long stall on tile 2");
    $display("backpressure: tile 2 stalled for 3000 cycles while the others ran");

    // tile 7 stalled inside the last step of a column at H = 3
    set_geometry(3, 8);
    trigger_tile = 7;
    base = window_total[7];
    for (int c = 0; c < 12; c++) begin
      offset = 18 * c + 12 + c % 6;
      trigger_at.push_back(base + longint'(offset));
      trigger_length.push_back(c < 6 ? 1 + c : 10 * c);
    end
    send_frames(3, 8, 2);
    drain(8000, "tile 7 stalled in its last step");
    if (trigger_at.size() != 0) fail("tile 7 stall: not every stall was applied");
    trigger_at.delete();
    trigger_length.delete();
    $display("backpressure: tile 7 alone stalled 12 times inside the last step of a column at H 3");

    // random ready and upstream gaps
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    upstream_gap_percent = 30;
    set_geometry(6, 3);
    send_frames(6, 3, 2);
    drain(8000, "random ready");
    ready_mode = READY_ALWAYS;
    upstream_gap_percent = 0;
    $display("backpressure: random ready at 50%% on all tiles with upstream gaps, two frames H 6 S 3");
    expect_status("backpressure");
  endtask

  task automatic test_core_reset();
    longint first;
    longint takes;
    set_geometry(4, 6);
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // an error before the reset, so that the reset is seen to clear it
    stage_frame(4, 6, DATA_RANDOM);
    stage[50].user[5:0] = 6'd9;
    send_stage();
    send_frames(4, 6, 3);
    first = accepted_total;
    wait_accepted(first + 192 + 100, 3000, "core reset");
    expect_status("before the core reset");

    // reset mid-frame with the upstream still offering, a frame start offered at D0
    rst_next = 0;
    core_tick(6);
    if (!presenting) fail("core reset: the upstream was not offering during the reset");
    tx_queue.delete();
    presenting = 0;
    send_frames(4, 6, 2);
    takes = release_takes;
    rst_next = 1;
    check_release(takes, "core reset mid-frame");
    drain(6000, "after a core reset mid-frame");
    expect_register(GEOMETRY, geometry_word(4, 6), 32'hFFFF_FFFF, "GEOMETRY kept over a core reset");
    expect_register(ACTIVE_GEOMETRY, geometry_word(4, 6), 32'hFFFF_FFFF, "ACTIVE_GEOMETRY after a core reset");
    expect_status("after a core reset");
    $display("core reset: 6 cycles mid-frame with s_axis_tvalid high, s_axis_tready low to D0+3, frame start taken at D0+4");

    // windows waiting at the ports when the reset comes
    ready_mode = READY_ALWAYS;
    send_frames(4, 6, 2);
    first = accepted_total;
    wait_accepted(first + 120, 3000, "core reset with stalled windows");
    for (int t = 0; t < TILES; t++) stall_until[t] = cycle + 40;
    core_tick(30);
    rst_next = 0;
    for (int t = 0; t < TILES; t++) stall_until[t] = 0;
    core_tick(10);
    tx_queue.delete();
    presenting = 0;
    send_frames(4, 6, 1);
    takes = release_takes;
    rst_next = 1;
    check_release(takes, "core reset with stalled windows");
    drain(6000, "after a core reset with stalled windows");
    $display("core reset: with windows held at every port, ready raised during the reset");

    // reset with a geometry update pending takes the register's value
    send_frames(4, 6, 2);
    first = accepted_total;
    wait_accepted(first + 60, 3000, "core reset with an update pending");
    write_register(GEOMETRY, geometry_word(5, 2));
    core_tick(10);
    rst_next = 0;
    core_tick(3);
    tx_queue.delete();
    presenting = 0;
    send_frames(5, 2, 2);
    takes = release_takes;
    rst_next = 1;
    check_release(takes, "core reset with an update pending");
    expect_register(ACTIVE_GEOMETRY, geometry_word(5, 2), 32'hFFFF_FFFF, "ACTIVE_GEOMETRY loaded by a core reset");
    drain(6000, "after a core reset with an update pending");
    expect_status("core reset");
    $display("core reset: with a geometry update pending, the new geometry taken from the register");

    // single-cycle resets while segments stream in, each right after an accepted segment
    ready_mode = READY_ALWAYS;
    for (int pulse = 0; pulse < 3; pulse++) begin
      send_frames(5, 2, 3);
      first = accepted_total;
      wait_accepted(first + 37 + 43 * pulse, 3000, "single-cycle core reset");
      while (last_accept_cycle != cycle && accepted_total < first + 200) core_tick();
      rst_next = 0;
      core_tick(1);
      tx_queue.delete();
      presenting = 0;
      send_frames(5, 2, 1);
      takes = release_takes;
      rst_next = 1;
      check_release(takes, "single-cycle core reset");
      drain(6000, "after a single-cycle core reset");
    end
    expect_status("single-cycle core reset");
    $display("core reset: three single-cycle resets, each at an edge right after an accepted segment");
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_cfg_reset();
    longint first;
    int waited;
    int last;

    // a completed march and a row error before the configuration reset
    write_register(CONTROL, 32'h1);
    wait_bist_done(30000, "march before the configuration reset");
    set_geometry(4, 5);
    stage_frame(4, 5, DATA_RANDOM);
    stage[33].user[5:0] = 6'd0;
    send_stage();
    send_frames(4, 5, 6);
    first = accepted_total;
    wait_accepted(first + 240, 4000, "configuration reset");
    expect_status("before the configuration reset");

    // a write response held, a second write and a read offered during the reset
    cfg_tick();
    s_axil_bready = 0;
    s_axil_rready = 0;
    s_axil_awaddr = CONTROL;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_awready && waited < 100);
    #(drive_delay);
    s_axil_awaddr = GEOMETRY;
    s_axil_wdata = geometry_word(5, 3);
    s_axil_araddr = GEOMETRY;
    s_axil_arvalid = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_arready && waited < 100);
    #(drive_delay);
    if (!s_axil_bvalid) fail("configuration reset: the held write response is not pending");
    cfg_tick(2);
    cfg_rst_n = 0;
    cfg_tick(3);
    cfg_rst_n = 1;
    geometry_register = GEOMETRY_RESET;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_rready = 1;

    // a read offered in the first cycle after the reset
    s_axil_araddr = GEOMETRY;
    s_axil_arvalid = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_arready && waited < 100);
    if (waited >= 100) fail("configuration reset: the read offered after the reset was not accepted");
    #(drive_delay);
    s_axil_arvalid = 0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_rvalid && waited < 100);
    if (waited >= 100 || s_axil_rresp !== OKAY || s_axil_rdata !== GEOMETRY_RESET)
      fail($sformatf("configuration reset: first read after the reset gave 0x%08h response %b", s_axil_rdata,
                     s_axil_rresp));
    #(drive_delay);

    // a write offered through a second reset and its first cycle after
    s_axil_awaddr = CONTROL;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    cfg_rst_n = 0;
    cfg_tick(2);
    cfg_rst_n = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(s_axil_awready || s_axil_wready) && waited < 100);
    if (waited >= 100) fail("configuration reset: the write offered after the reset was not accepted");
    #(drive_delay);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_bvalid && waited < 100);
    if (waited >= 100 || s_axil_bresp !== OKAY) fail("configuration reset: no OKAY for the write after the reset");
    #(drive_delay);

    expect_register(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "GEOMETRY after a configuration reset");
    expect_register(ACTIVE_GEOMETRY, geometry_word(4, 5), 32'hFFFF_FFFF, "ACTIVE_GEOMETRY after a configuration reset");
    expect_register(BIST_STATUS, 32'h2, 32'hFFFF_FFFF, "BIST_STATUS after a configuration reset");
    expect_status("after a configuration reset");

    // a write with no strobe requests no update, so the stream keeps H 4
    write_register(GEOMETRY, geometry_word(3, 2), 4'b0000);
    send_frames(4, 5, 2);
    drain(8000, "stream over a configuration reset");
    if (frame_height[frame_height.size() - 1] != 4) fail("configuration reset: the stream left H 4");
    expect_register(ACTIVE_GEOMETRY, geometry_word(4, 5), 32'hFFFF_FFFF, "ACTIVE_GEOMETRY after the stream");
    $display("configuration reset: mid-stream at H 4 with a write response held, a write and a read offered");
    $display("configuration reset: registers at defaults, core geometry, STATUS, ERROR_COUNT and BIST_STATUS kept");

    // an update written in mid-frame and pending over a one-cycle reset, whose C0 is the edge after B
    set_geometry(6, 10);
    first = accepted_total;
    stage_frame(6, 10, DATA_RANDOM);
    stage_frame(4, 10, DATA_RANDOM);
    stage_frame(4, 10, DATA_RANDOM);
    send_stage();
    wait_accepted(first + 100, 2000, "update over a configuration reset");
    write_register(GEOMETRY, geometry_word(4, 10));
    cfg_rst_n = 0;
    cfg_tick();
    cfg_rst_n = 1;
    geometry_register = GEOMETRY_RESET;
    hold_frame.push_back(frame_now);
    hold_limit.push_back(first + 480 + 2);
    expect_register(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "GEOMETRY after the reset, update pending");
    expect_register(ACTIVE_GEOMETRY, geometry_word(6, 10), 32'hFFFF_FFFF, "ACTIVE_GEOMETRY before the update");
    if (read_accept_segments >= first + 480) fail("bench: the H 6 frame ended before ACTIVE_GEOMETRY was read");
    wait_accepted(first + 480 + 20, 4000, "update over a configuration reset");
    expect_register(ACTIVE_GEOMETRY, geometry_word(4, 10), 32'hFFFF_FFFF, "ACTIVE_GEOMETRY, update pending over the reset");
    expect_register(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "GEOMETRY after the update was applied");
    drain(8000, "update over a configuration reset");
    last = frame_height.size() - 1;
    if (last < 2 || frame_height[last - 1] != 4 || frame_width[last - 1] != 10 || frame_height[last] != 4
        || frame_width[last] != 10)
      fail("bench: the frames after the configuration reset did not take H 4 S 10");
    if (hold_frame.size() != 0) fail("update over a configuration reset: the held frame start was never checked");
    expect_register(ACTIVE_GEOMETRY, geometry_word(4, 10), 32'hFFFF_FFFF, "ACTIVE_GEOMETRY after the frames");
    $display("configuration reset: H 4 S 10 written in an H 6 S 10 frame and reset at the next cfg_clk edge");
    $display("configuration reset: the next frames at H 4 S 10 while GEOMETRY reads its reset value");

    // a core reset now loads the reset value
    reset_core(2);
    expect_register(ACTIVE_GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "ACTIVE_GEOMETRY, core reset after a configuration reset");
  endtask

  task automatic test_malformed();
    longint first_zero;
    beat_t beat;
    set_geometry(3, 3);
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // wrong row
    stage_frame(3, 3, DATA_RANDOM);
    stage[24 + 4].user[5:0] = 6'd9;
    send_stage();
    drain(3000, "wrong row");
    if (!status_row || error_count != 1) fail("bench: wrong row not in the reference");
    expect_status("wrong row");
    clear_status();
    expect_status("after clearing");
    $display("malformed: wrong row in TUSER, written where expected, ROW_ERROR and one count");

    // misplaced and missing last
    stage_frame(3, 3, DATA_RANDOM);
    stage[10].last = 1;
    stage_frame(3, 3, DATA_RANDOM);
    stage[72 + 71].last = 0;
    stage_frame(3, 3, DATA_RANDOM);
    send_stage();
    drain(4000, "misplaced and missing TLAST");
    expect_status("misplaced and missing TLAST");
    clear_status();
    $display("malformed: TLAST misplaced in one frame and missing in the next, LAST_ERROR and two counts");

    // early frame start, the rest of the frame filled with zeros
    stage_frame(3, 3, DATA_RANDOM);
    repeat (72 - 40) void'(stage.pop_back());
    stage_frame(3, 3, DATA_RANDOM);
    send_stage();
    first_zero = zero_windows;
    drain(4000, "early frame start");
    if (zero_windows == first_zero) fail("bench: the early frame start gave no zero windows");
    expect_status("early frame start");
    clear_status();
    $display("malformed: frame start after 40 segments, 32 zero segments and their windows, EARLY_START and one count");

    // one surplus unmarked segment between frames
    stage_frame(3, 3, DATA_RANDOM);
    stage_frame(3, 1, DATA_RANDOM);
    stage[72].user[6] = 0;
    repeat (23) void'(stage.pop_back());
    stage_frame(3, 3, DATA_RANDOM);
    send_stage();
    drain(4000, "surplus segment");
    if (dropped_total != 1) fail("bench: the surplus segment was not dropped in the reference");
    expect_status("surplus segment");
    clear_status();
    $display("malformed: one unmarked segment between frames, dropped, DROPPED and one count");

    // core reset mid-frame, then the rest of that frame and a new one
    send_frames(3, 3, 1);
    wait_accepted(accepted_total + 30, 2000, "core reset mid-frame");
    rst_next = 0;
    core_tick(5);
    while (tx_queue.size() > 3) void'(tx_queue.pop_front());
    presenting = 0;
    rst_next = 1;
    stage_frame(3, 3, DATA_RANDOM);
    send_stage();
    drain(4000, "core reset mid-frame");
    expect_status("core reset mid-frame");
    if (!status_dropped || error_count < 2) fail("bench: no drops after the core reset in the reference");
    clear_status();
    $display("malformed: core reset mid-frame, the rest of the frame dropped and counted, the next frame correct");

    // ERROR_COUNT saturates
    beat.data = '0;
    beat.user = '0;
    beat.last = 0;
    beat.gap = '0;
    repeat (65540) tx_queue.push_back(beat);
    wait_input(70000, "dropped segments");
    core_tick(20);
    if (error_count != 65535) fail("bench: the reference count did not saturate");
    expect_status("65540 dropped segments");
    clear_status();
    expect_status("after clearing a saturated count");
    $display("malformed: 65540 unmarked segments, ERROR_COUNT saturated at 0xFFFF and cleared");
    ready_mode = READY_ALWAYS;
  endtask

  // BUSY covers the request and the march, so the march is over when BUSY falls. With held
  // set, no segment past that count may have been accepted when a read of BUSY = 1 was.
  task automatic wait_bist_done(int timeout, string what, int limit = 0, longint held = -1);
    logic [31:0] data;
    longint start;
    start = cycle;
    read_register(BIST_STATUS, data);
    if (!data[0]) fail($sformatf("%s: BIST_STATUS 0x%08h not BUSY after the start", what, data));
    while (data[0] && cycle - start < longint'(timeout)) begin
      if (held >= 0 && read_accept_segments > held) begin
        fail($sformatf("%s: %0d segments accepted while the march was pending or running, %0d allowed", what,
                       read_accept_segments, held));
        held = -1;
      end
      core_tick(20);
      read_register(BIST_STATUS, data);
    end
    if (data[0]) fail($sformatf("%s: march still BUSY after %0d cycles", what, timeout));
    else if (!data[1]) fail($sformatf("%s: BUSY fell without DONE, BIST_STATUS 0x%08h", what, data));
    else $display("%s: BUSY for at most %0d cycles, FAIL 0x%02h", what, cycle - start, data[15:8]);
    if (limit > 0 && cycle - start > longint'(limit))
      fail($sformatf("%s: the march of an idle block took %0d cycles, over %0d", what, cycle - start, limit));
  endtask

  // s_axis_tready falls at the grant when the upstream is idle
  task automatic wait_grant(int timeout, string what);
    int waited;
    waited = 0;
    while (s_axis_tready && waited < timeout) begin
      core_tick();
      waited++;
    end
    if (s_axis_tready) fail($sformatf("%s: s_axis_tready did not fall for the march within %0d cycles", what, timeout));
  endtask

  task automatic test_bist();
    longint first;
    logic [31:0] data;

    // passing march, a second start while BUSY ignored
    write_register(CONTROL, 32'h1);
    write_register(CONTROL, 32'h1);
    wait_bist_done(30000, "passing march", 1700);
    for (int poll = 0; poll < 90; poll++) begin
      expect_register(BIST_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "after a start written while BUSY");
      core_tick(20);
    end
    expect_register(BIST_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "passing march");
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");

    // stuck bit in macro 5
    fakeregfile_fault::stick(5, "", 37, 11, 1'b1);
    write_register(CONTROL, 32'h1);
    wait_bist_done(30000, "march with a fault in macro 5", 1700);
    expect_register(BIST_STATUS, 32'h0000_2002, 32'hFFFF_FFFF, "fault in macro 5");
    fakeregfile_fault::clear();
    write_register(CONTROL, 32'h1);
    wait_bist_done(30000, "march after the fault is removed");
    expect_register(BIST_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "FAIL cleared by a new march");

    // coupling faults, each present for one background only
    // A rising write of word 100 sets bit 19 of word 20 in macro 2. Only a descending element
    // writes word 100 before it reads word 20, and in the all-zero background only the
    // descending r0,w1 element raises word 100 that way. The fault is removed before the
    // all-one background, whose own descending r0,w1 element would find it even if the
    // first background ran that element upward.
    $display("case march coupling fault, all-zero background: rising write of word 100 sets word 20 in macro 2");
    write_register(CONTROL, 32'h1);
    wait_grant(2000, "coupling fault in the first background");
    fakeregfile_fault::couple(2, "", 100, 20, 19, 1'b1, 1'b1);
    core_tick(900);
    fakeregfile_fault::clear();
    wait_bist_done(30000, "march with a coupling fault in the first background");
    expect_register(BIST_STATUS, 32'h0000_0402, 32'hFFFF_FFFF, "coupling fault in the first background");

    // the same in the all-one background with a falling write, found by its descending r1,w0
    // element, and set only after the all-zero background's own descending r1,w0 element
    $display("case march coupling fault, all-one background: falling write of word 100 clears word 20 in macro 6");
    write_register(CONTROL, 32'h1);
    wait_grant(2000, "coupling fault in the second background");
    core_tick(900);
    fakeregfile_fault::couple(6, "", 100, 20, 42, 1'b0, 1'b0);
    wait_bist_done(30000, "march with a coupling fault in the second background");
    fakeregfile_fault::clear();
    expect_register(BIST_STATUS, 32'h0000_4002, 32'hFFFF_FFFF, "coupling fault in the second background");

    // start right after a frame, upstream resuming at once
    set_geometry(3, 4);
    first = accepted_total;
    send_frames(3, 4, 3);
    wait_accepted(first + 96, 3000, "start after a frame");
    write_register(CONTROL, 32'h1);
    wait_bist_done(30000, "march started right after a frame");
    expect_register(BIST_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "march started right after a frame");
    drain(8000, "frames around a march");
    if (accepted_total - first != 3 * 96) fail("start after a frame: segments were lost or added");
    $display("bist: started after a frame's last segment, the next frames offered at once and all correct");

    // the request reaches the core before the frame's last segment, so the next frame start
    // waits for the march, and the last column is still read from the band when the frame ends
    $display("case C4 march requested 20 segments before TLAST, H 6 S 4, next frame offered at once");
    set_geometry(6, 4);
    first = accepted_total;
    send_frames(6, 4, 2);
    wait_accepted(first + 192 - 20, 3000, "C4");
    write_register(CONTROL, 32'h1);
    if (accepted_total >= first + 192) fail("C4: the start reached the core after the frame's last segment");
    wait_bist_done(30000, "C4 march requested inside a frame", 0, first + 192 + 2);
    expect_register(BIST_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "C4");
    drain(8000, "C4");
    if (accepted_total - first != 2 * 192) fail("C4: segments were lost or added");
    set_geometry(3, 4);

    // a start and a frame start meeting, the frame offered 0 to 8 cycles after the write begins
    for (int delay = 0; delay <= 12; delay++) begin
      first = accepted_total;
      cfg_tick();
      fork
        begin
          logic [1:0] response;
          axi_write(CONTROL, 32'h1, 4'hF, response);
        end
        begin
          core_tick(delay);
          send_frames(3, 4, 1);
        end
      join
      wait_bist_done(30000, $sformatf("march meeting a frame start %0d cycles later", delay));
      drain(4000, "frame meeting a march");
      if (accepted_total - first != 96) fail("start meeting a frame: segments were lost or added");
    end
    $display("bist: a start and a frame start meeting at 13 offsets, march and frame both complete");

    // start during a core reset is lost
    rst_next = 0;
    core_tick(4);
    write_register(CONTROL, 32'h1);
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "read during a core reset");
    core_tick(10);
    rst_next = 1;
    core_tick(4);
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "start during a core reset");
    core_tick(2000);
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "start during a core reset, later");
    send_frames(3, 4, 1);
    drain(4000, "frame after a lost start");
    $display("bist: a start written during a core reset is lost");

    // core reset during the march
    write_register(CONTROL, 32'h1);
    core_tick(20);
    read_register(BIST_STATUS, data);
    if (!data[0]) fail($sformatf("march to abort: BIST_STATUS 0x%08h not BUSY", data));
    core_tick(300);
    reset_core(4);
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "core reset during the march");
    core_tick(2000);
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "core reset during the march, later");
    send_frames(3, 4, 1);
    drain(4000, "frame after an aborted march");
    write_register(CONTROL, 32'h1);
    wait_bist_done(30000, "march after an aborted one");
    expect_register(BIST_STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "march after an aborted one");
    $display("bist: a core reset during the march aborts it, the next march passes");
  endtask

  // read and write offered so that both are accepted on one edge
  task automatic read_with_write(logic [7:0] address, logic [31:0] data, logic [31:0] old_value, logic [31:0] mask,
                                 string what, output bit aligned);
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response_seen;
    cfg_tick();
    fork
      begin
        if (read_lead < 0) cfg_tick(-read_lead);
        axi_write(address, data, 4'hF, write_response_seen);
      end
      begin
        if (read_lead > 0) cfg_tick(read_lead);
        axi_read(address, read_data, read_response);
      end
    join
    last_response = read_response | write_response_seen;
    aligned = write_accept_cycle == read_accept_cycle;
    if (aligned && (read_data & mask) !== (old_value & mask))
      fail($sformatf("%s: read on the edge of the write returned 0x%08h, expected the old 0x%08h", what, read_data,
                     old_value));
    if (!aligned) begin
      $display("%s: write accepted at clk cycle %0d, read at %0d", what, write_accept_cycle, read_accept_cycle);
      read_lead += int'(write_accept_cycle - read_accept_cycle) / 2;
    end
  endtask

  // finds the read start that puts a read on the edge B taking a write response, using a
  // write of 0 to STATUS, which changes nothing
  task automatic align_response_read();
    logic [1:0] write_seen;
    logic [1:0] read_seen;
    logic [31:0] data;
    for (int attempt = 0; attempt < 4; attempt++) begin
      cfg_tick();
      fork
        begin
          cfg_tick(CLEAR_WAIT);
          axi_write(STATUS, 32'h0, 4'hF, write_seen);
        end
        begin
          cfg_tick(CLEAR_WAIT + response_lead);
          axi_read(STATUS, data, read_seen);
        end
      join
      if (read_accept_cycle == response_cycle) return;
      response_lead += int'(response_cycle - read_accept_cycle) / 2;
    end
    fail("a read was never accepted at the edge that takes a write response");
  endtask

  function automatic string response_edge(longint offset);
    return offset < 0 ? $sformatf("B-%0d", -offset) : $sformatf("B+%0d", offset);
  endfunction

  // 0 cleared, 1 set on the clear's edge, 2 set after it, -1 none of these
  function automatic int clear_outcome(logic [7:0] address, logic [31:0] at_response, logic [31:0] settled);
    logic [31:0] one;
    one = address == STATUS ? 32'h8 : 32'h1;
    if (at_response === '0 && settled === '0) return 0;
    if (at_response === one && settled === one) return 1;
    if (at_response === '0 && settled === one) return 2;
    return -1;
  endfunction

  // A clear of STATUS.DROPPED or of ERROR_COUNT, and a dropped segment offered delay clk cycles
  // after the start. The read accepted at the edge B that takes the write response returns the
  // value after the clear's core edge B+1, so only an event on that edge reads as set there.
  task automatic clear_meets_drop(logic [7:0] address, logic [31:0] data, int delay, output longint offset,
                                  output logic [31:0] at_response, output logic [31:0] settled);
    logic [1:0] response;
    logic [1:0] read_response;
    beat_t beat;
    beat.data = random_segment();
    beat.user = '0;
    beat.last = 0;
    beat.gap = '0;

    // a drop well before, so that the clear has something to clear
    tx_queue.push_back(beat);
    wait_input(200, "drop before a clear");
    core_tick(8);

    cfg_tick();
    fork
      begin
        cfg_tick(CLEAR_WAIT);
        axi_write(address, data, 4'hF, response);
      end
      begin
        cfg_tick(CLEAR_WAIT + response_lead);
        axi_read(address, at_response, read_response);
      end
      begin
        core_tick(delay);
        tx_queue.push_back(beat);
      end
    join
    if (read_accept_cycle != response_cycle)
      fail($sformatf("bench: read of 0x%02h accepted at clk cycle %0d, the write response taken at %0d", address,
                     read_accept_cycle, response_cycle));
    wait_input(200, "drop meeting a clear");
    core_tick(8);
    offset = last_accept_cycle - response_cycle;
    read_register(address, settled);
  endtask

  // The latency from an accepted segment to STATUS and ERROR_COUNT is not part of the interface,
  // so the segment is swept over a range of edges around the clear. Exactly one offset must put the
  // event on the clear's edge, with every earlier one cleared and every later one set.
  task automatic sweep_clear(logic [7:0] address, logic [31:0] data, string what);
    longint offset;
    longint previous_offset;
    logic [31:0] at_response;
    logic [31:0] settled;
    int outcome;
    int previous;
    int tally [3];
    longint meet_offset;
    previous = 0;
    previous_offset = 0;
    meet_offset = 0;
    tally = '{0, 0, 0};
    for (int delay = 1; delay <= CLEAR_SWEEP; delay++) begin
      clear_meets_drop(address, data, delay, offset, at_response, settled);
      if (delay > 1 && offset != previous_offset + 1)
        fail($sformatf("bench: %s, segment at %s after one at %s", what, response_edge(offset),
                       response_edge(previous_offset)));
      previous_offset = offset;
      outcome = clear_outcome(address, at_response, settled);
      if (outcome < 0) begin
        fail($sformatf("%s, segment taken at %s: 0x%08h read at B, 0x%08h after", what, response_edge(offset),
                       at_response, settled));
      end else begin
        if (outcome < previous)
          fail($sformatf("%s, segment taken at %s: %s after a later outcome", what, response_edge(offset),
                         outcome == 0 ? "cleared" : "set on the clear's edge"));
        if (outcome == 1) meet_offset = offset;
        tally[outcome]++;
        previous = outcome;
      end
      if (address == STATUS) status_dropped = settled[3];
      else error_count = int'(settled[15:0]);
    end
    if (tally[1] != 1 || tally[0] == 0 || tally[2] == 0)
      fail($sformatf("%s: %0d offsets cleared, %0d set on the clear's edge, %0d set after it, expected one on the edge",
                     what, tally[0], tally[1], tally[2]));
    else
      $display("%s: event on the clear's edge B+1 for a segment taken at %s, %0d offsets before and %0d after",
               what, response_edge(meet_offset), tally[0], tally[2]);
  endtask

  task automatic test_registers();
    bit aligned;
    logic [31:0] old_value;
    // reset values
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "reset CONTROL");
    expect_register(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "reset GEOMETRY");
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "reset STATUS");
    expect_register(ACTIVE_GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "reset ACTIVE_GEOMETRY");
    expect_register(ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "reset ERROR_COUNT");
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "reset BIST_STATUS");
    $display("registers: reset values");

    // unmapped and read-only offsets
    expect_register(8'h18, 32'h0, 32'hFFFF_FFFF, "unmapped 0x18");
    expect_register(8'h1C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x1C");
    expect_register(8'h80, 32'h0, 32'hFFFF_FFFF, "unmapped 0x80");
    expect_register(8'hFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFC");
    write_register(8'h18, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'h0000_0005);
    write_register(ACTIVE_GEOMETRY, geometry_word(3, 9));
    write_register(BIST_STATUS, 32'hFFFF_FFFF);
    expect_register(ACTIVE_GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "ACTIVE_GEOMETRY after a write");
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a write");
    expect_register(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "GEOMETRY after writes elsewhere");
    $display("registers: SLVERR and 0 for unmapped offsets, SLVERR and no effect for read-only ones");

    // strobes
    response_delay = 2;
    write_register(GEOMETRY, 32'hFFFF_FF05, 4'b0001);
    expect_register(GEOMETRY, geometry_word(5, 16), 32'hFFFF_FFFF, "GEOMETRY byte 0");
    write_register(GEOMETRY, 32'h0020_0000, 4'b0100);
    expect_register(GEOMETRY, geometry_word(5, 32), 32'hFFFF_FFFF, "GEOMETRY byte 2");
    write_register(GEOMETRY, 32'h0100_0000, 4'b1000);
    expect_register(GEOMETRY, geometry_word(5, 288), 32'hFFFF_FFFF, "GEOMETRY byte 3");
    write_register(GEOMETRY, 32'h0000_0003, 4'b0000);
    expect_register(GEOMETRY, geometry_word(5, 288), 32'hFFFF_FFFF, "GEOMETRY with no strobe");
    write_register(GEOMETRY, geometry_word(3, 1023));
    expect_register(GEOMETRY, geometry_word(3, 1023), 32'hFFFF_FFFF, "GEOMETRY H 3 S 1023");
    response_delay = 0;
    $display("registers: byte strobes on GEOMETRY, responses held by BREADY and RREADY");

    // illegal geometry
    write_register(GEOMETRY, geometry_word(2, 8));
    write_register(GEOMETRY, geometry_word(7, 8));
    write_register(GEOMETRY, geometry_word(0, 8));
    write_register(GEOMETRY, geometry_word(4, 0));
    write_register(GEOMETRY, 32'h0000_0002, 4'b0001);
    write_register(GEOMETRY, 32'h0000_0000, 4'b1100);
    expect_register(GEOMETRY, geometry_word(3, 1023), 32'hFFFF_FFFF, "GEOMETRY after illegal writes");
    $display("registers: SLVERR and no change for HEIGHT 0, 2, 7 and WIDTH 0, also through strobes");

    // the legal value reaches the core at the next frame
    set_geometry(3, 2);
    send_frames(3, 2, 1);
    drain(3000, "frame after register writes");
    expect_register(ACTIVE_GEOMETRY, geometry_word(3, 2), 32'hFFFF_FFFF, "ACTIVE_GEOMETRY after a frame");

    // sticky status, write one to clear
    stage_frame(3, 1, DATA_RANDOM);
    stage[0].user[6] = 0;
    repeat (23) void'(stage.pop_back());
    stage_frame(3, 2, DATA_RANDOM);
    stage[1 + 5].user[5:0] = 6'd7;
    stage[1 + 47].last = 0;
    send_stage();
    drain(3000, "errors for STATUS");
    expect_status("three errors");
    write_register(STATUS, 32'h1);
    expect_status("ROW_ERROR cleared");
    write_register(STATUS, 32'h0);
    expect_status("STATUS written with 0");
    write_register(STATUS, 32'hF, 4'b0000);
    expect_status("STATUS written with no strobe");
    write_register(STATUS, 32'hA);
    expect_status("STATUS cleared");
    write_register(ERROR_COUNT, 32'h0, 4'b0000);
    expect_status("ERROR_COUNT written with no strobe");
    write_register(ERROR_COUNT, 32'h1234);
    expect_status("ERROR_COUNT cleared");
    write_register(CONTROL, 32'h0);
    core_tick(40);
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "CONTROL written with 0");
    $display("registers: STATUS write-1-to-clear per bit, ERROR_COUNT cleared by a write");

    // read and write accepted on one edge, the offset between the two channels found on GEOMETRY first
    aligned = 0;
    for (int attempt = 0; attempt < 4 && !aligned; attempt++) begin
      old_value = geometry_register;
      read_with_write(GEOMETRY, geometry_word(4 + attempt % 2, 5), old_value, 32'hFFFF_FFFF, "GEOMETRY", aligned);
    end
    if (!aligned) fail("GEOMETRY: a read and a write were never accepted on one edge");
    expect_register(GEOMETRY, geometry_register, 32'hFFFF_FFFF, "GEOMETRY after the same-edge write");
    stage_frame(3, 1, DATA_RANDOM);
    stage[0].user[6] = 0;
    repeat (23) void'(stage.pop_back());
    send_stage();
    wait_input(200, "dropped segment");
    core_tick(20);
    read_with_write(STATUS, 32'h8, 32'h8, 32'hFFFF_FFFF, "STATUS", aligned);
    if (!aligned) fail("STATUS: the read and the write were not accepted on one edge");
    core_tick(8);
    expect_status("STATUS after the same-edge write");
    stage_frame(3, 1, DATA_RANDOM);
    stage[0].user[6] = 0;
    repeat (23) void'(stage.pop_back());
    send_stage();
    wait_input(200, "dropped segment");
    core_tick(20);
    read_with_write(ERROR_COUNT, 32'h0, 32'h2, 32'hFFFF_FFFF, "ERROR_COUNT", aligned);
    if (!aligned) fail("ERROR_COUNT: the read and the write were not accepted on one edge");
    core_tick(8);
    expect_status("ERROR_COUNT after the same-edge write");
    $display("registers: a read and a write accepted on one edge read the old value");

    // an event and a clear on one core edge
    clear_status();
    align_response_read();
    sweep_clear(STATUS, 32'h8, "DROPPED and its clear");
    expect_status("after DROPPED met its clear");
    sweep_clear(ERROR_COUNT, 32'h0, "a counted drop and an ERROR_COUNT clear");
    expect_status("after a count met its clear");
  endtask

  // core reset at clk edges 1 to 8, configuration reset at edges 17 to 24
  task automatic power_up_core_first();
    while (cycle < 8) core_tick();
    rst_next = 1;
    while (cycle < 16) core_tick();
    cfg_rst_n = 0;
    while (cycle < 24) core_tick();
    cfg_rst_n = 1;
  endtask

  task automatic test_power_up();
    longint first;
    logic [31:0] data;
    logic [1:0] response;
    if (reset_edge != 1 || release_edge != 9)
      fail($sformatf("bench: core reset from edge %0d to %0d, expected 1 to 8", reset_edge, release_edge - 1));

    // a read offered at C1, then the power-up values
    axi_read(GEOMETRY, data, response);
    if (data !== GEOMETRY_RESET)
      fail($sformatf("power-up GEOMETRY, read offered at C1: 0x%08h, expected 0x%08h", data, GEOMETRY_RESET));
    expect_register(ACTIVE_GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "power-up ACTIVE_GEOMETRY");
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "power-up BIST_STATUS");
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "power-up STATUS");
    expect_register(ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "power-up ERROR_COUNT");

    // two frames in the reset geometry
    first = accepted_total;
    send_frames(6, 16, 2);
    drain(8000, "power-up frames");
    if (accepted_total - first != 2 * 768)
      fail($sformatf("power-up frames: %0d segments accepted, expected 1536", accepted_total - first));
    expect_register(ACTIVE_GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "ACTIVE_GEOMETRY after the power-up frames");
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the power-up frames");
    expect_register(ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT after the power-up frames");
    $display("power-up: core reset at edges 1 to 8, configuration reset at 17 to 24, no write");
    $display("power-up: reset values read, two frames H 6 S 16 at full rate in the reset geometry");
  endtask

  // restart of the core's copy
  function automatic void restart_reference();
    active_height = int'(GEOMETRY_RESET[2:0]);
    active_width = int'(GEOMETRY_RESET[25:16]);
    request_pending = 0;
  endfunction

  // cfg_rst_n low at length cfg_clk edges, C0 given as a clk cycle
  task automatic reset_configuration(int length, output longint c0);
    cfg_rst_n = 0;
    core_tick();
    while (!cfg_clk) core_tick();
    c0 = cycle;
    if (!start_since_reset) restart_reference();
    geometry_register = GEOMETRY_RESET;
    core_tick(2 * length - 1);
    cfg_rst_n = 1;
  endtask

  // cfg_rst_n low at C0 alone, and a frame start accepted at clk edge C0 + offset (0 or 1)
  task automatic restart_meets_frame(int offset, int height, int width, output longint c0);
    while (cfg_clk) core_tick();
    cfg_rst_n = 0;
    if (offset == 0) send_frames(height, width, 1);
    core_tick();
    c0 = cycle;
    if (!start_since_reset) restart_reference();
    geometry_register = GEOMETRY_RESET;
    if (offset == 1) send_frames(height, width, 1);
    core_tick();
    cfg_rst_n = 1;
    core_tick();
    if (start_accept_cycle != c0 + offset)
      fail($sformatf("bench: frame start accepted at clk edge %0d, not at C0+%0d (%0d)", start_accept_cycle, offset,
                     c0 + offset));
  endtask

  task automatic drop_segment(string what);
    beat_t beat;
    beat.data = random_segment();
    beat.user = '0;
    beat.last = 0;
    beat.gap = '0;
    tx_queue.push_back(beat);
    wait_input(100, what);
    core_tick(4);
  endtask

  task automatic test_cfg_restart();
    longint c0;
    longint first;
    longint ready_edge;
    logic [31:0] data;

    // a: update discarded, copy reloaded
    write_register(GEOMETRY, geometry_word(5, 10));
    reset_core(2);
    core_tick(8);
    expect_register(ACTIVE_GEOMETRY, geometry_word(5, 10), 32'hFFFF_FFFF, "restart a, copy loaded by the core reset");
    drop_segment("restart a");
    write_register(GEOMETRY, geometry_word(4, 20));
    expect_register(GEOMETRY, geometry_word(4, 20), 32'hFFFF_FFFF, "restart a, GEOMETRY written");
    expect_register(ACTIVE_GEOMETRY, geometry_word(5, 10), 32'hFFFF_FFFF, "restart a, update pending");
    expect_status("restart a, before the configuration reset");
    reset_configuration(2, c0);
    expect_register(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "restart a, GEOMETRY after the configuration reset");
    expect_register(ACTIVE_GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF,
                    "restart a, ACTIVE_GEOMETRY after the configuration reset");
    expect_status("restart a, kept over the configuration reset");
    first = accepted_total;
    watch_stalls(first, first + 64);
    send_frames(6, 16, 1);
    drain(6000, "restart a");
    stall_watch = 0;
    if (stall_cycles != 0)
      fail($sformatf("restart a: the frame start was held for %0d cycles, no update should be pending", stall_cycles));
    expect_register(ACTIVE_GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "restart a, after the frame");
    $display("restart a: H 4 S 20 written after a core reset, configuration reset at clk edge %0d, a frame H 6 S 16",
             c0);

    // b: running march stopped
    reset_core(2);
    core_tick(8);
    write_register(CONTROL, 32'h1);
    wait_grant(2000, "restart b");
    fakeregfile_fault::stick(5, "", 37, 11, 1'b1);
    core_tick(300);
    fakeregfile_fault::clear();
    read_register(BIST_STATUS, data);
    if (!data[0] || s_axis_tready)
      fail($sformatf("restart b: no march running before the configuration reset, BIST_STATUS 0x%08h", data));
    reset_configuration(2, c0);
    while (cycle < c0 + 24) core_tick();
    ready_edge = ready_low_edge - c0;
    if (ready_edge > 3) fail($sformatf("restart b: s_axis_tready low at clk edge C0+%0d, the march ended at C0+1", ready_edge));
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "restart b, march stopped");
    send_frames(6, 16, 1);
    drain(6000, "restart b");
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "restart b, after the frame");
    $display("restart b: BIST_STATUS 0x%08h in the march, configuration reset at clk edge %0d, a frame H 6 S 16", data, c0);
    $display("restart b: s_axis_tready last low at C0+%0d", ready_edge);

    // c: ended march cleared
    reset_core(2);
    core_tick(8);
    fakeregfile_fault::stick(3, "", 37, 11, 1'b1);
    write_register(CONTROL, 32'h1);
    wait_bist_done(4000, "restart c", 1700);
    fakeregfile_fault::clear();
    expect_register(BIST_STATUS, 32'h0000_0802, 32'hFFFF_FFFF, "restart c, march with a fault in macro 3");
    reset_configuration(2, c0);
    expect_register(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "restart c, DONE and FAIL after the configuration reset");
    $display("restart c: configuration reset after a march that ended with FAIL 0x08");

    // d: restart after a frame start
    write_register(GEOMETRY, geometry_word(3, 2));
    reset_core(2);
    core_tick(8);
    fakeregfile_fault::stick(6, "", 37, 11, 1'b1);
    write_register(CONTROL, 32'h1);
    wait_bist_done(4000, "restart d", 1700);
    fakeregfile_fault::clear();
    send_frames(3, 2, 1);
    drain(2000, "restart d");
    expect_register(BIST_STATUS, 32'h0000_4002, 32'hFFFF_FFFF, "restart d, march with a fault in macro 6");
    reset_configuration(2, c0);
    expect_register(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "restart d, GEOMETRY after the configuration reset");
    expect_register(ACTIVE_GEOMETRY, geometry_word(3, 2), 32'hFFFF_FFFF, "restart d, ACTIVE_GEOMETRY kept");
    expect_register(BIST_STATUS, 32'h0000_4002, 32'hFFFF_FFFF, "restart d, BIST_STATUS kept");
    send_frames(3, 2, 1);
    drain(2000, "restart d, frame after the configuration reset");
    expect_register(ACTIVE_GEOMETRY, geometry_word(3, 2), 32'hFFFF_FFFF, "restart d, after the frame");
    $display("restart d: configuration reset after a march with FAIL 0x40 and a frame H 3 S 2");

    // e: frame start at C0
    write_register(GEOMETRY, geometry_word(3, 2));
    reset_core(2);
    core_tick(8);
    restart_meets_frame(0, 3, 2, c0);
    drain(2000, "restart e");
    expect_register(GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "restart e, GEOMETRY");
    expect_register(ACTIVE_GEOMETRY, geometry_word(3, 2), 32'hFFFF_FFFF, "restart e, ACTIVE_GEOMETRY");
    $display("restart e: frame start at C0 with the copy at H 3 S 2");

    // f: frame start after C0
    write_register(GEOMETRY, geometry_word(3, 2));
    reset_core(2);
    core_tick(8);
    write_register(GEOMETRY, geometry_word(4, 2));
    core_tick(12);
    first = accepted_total;
    watch_stalls(first, first + 64);
    restart_meets_frame(1, 6, 16, c0);
    drain(6000, "restart f");
    stall_watch = 0;
    if (stall_cycles != 0)
      fail($sformatf("restart f: the frame start was held for %0d cycles, the update was discarded", stall_cycles));
    expect_register(ACTIVE_GEOMETRY, GEOMETRY_RESET, 32'hFFFF_FFFF, "restart f, ACTIVE_GEOMETRY");
    expect_status("restart f");
    $display("restart f: frame start at C0+1 with the copy at H 3 S 2 and H 4 S 2 pending");
  endtask

  initial begin
    wait (setup_done);
    if (test_name == "power_up") begin
      power_up_core_first();
    end else begin
      core_tick(12);
      rst_next = 1;
      cfg_tick();
      cfg_rst_n = 1;
      core_tick(8);
    end
    $display("test %s, clk period %0.6f ns", test_name, period_ns);

    case (test_name)
      "virus": test_virus();
      "geometry": test_geometry();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "malformed": test_malformed();
      "bist": test_bist();
      "registers": test_registers();
      "power_up": test_power_up();
      "cfg_restart": test_cfg_restart();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    drain(20000, "end of run");
    print_summary();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
