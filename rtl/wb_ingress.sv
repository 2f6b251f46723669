module wb_ingress
  import wb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_q,

  input  logic [SEGMENT_BITS-1:0]     s_axis_tdata,
  input  logic [ROW_INDEX_BITS:0]     s_axis_tuser,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  input  logic                        geometry_request,
  input  logic [HEIGHT_BITS-1:0]      geometry_height,
  input  logic [WIDTH_BITS-1:0]       geometry_width,
  input  logic                        status_clear_request,
  input  logic [STATUS_BITS-1:0]      status_clear_bits,
  input  logic                        error_clear_request,
  input  logic                        bist_request,
  input  logic                        config_reset,

  input  logic                        row_free,
  input  logic                        drained,
  output logic                        write_valid,
  output logic [BAND_INDEX_BITS-1:0]  write_band_row,
  output logic [ROW_INDEX_BITS-1:0]   write_image_row,
  output logic [1:0]                  write_consumers,
  output logic [SEGMENT_BITS-1:0]     write_data,
  output logic [WRITE_COUNT_BITS-1:0] written_count,
  output logic [HEIGHT_BITS-1:0]      active_height,
  output logic [WIDTH_BITS-1:0]       active_width,

  output logic                        config_restart,
  output logic                        bist_start,
  output logic                        bist_requested,
  input  logic                        bist_busy,

  output logic [STATUS_BITS-1:0]      status,
  output logic [ERROR_COUNT_BITS-1:0] error_count
);

  typedef enum logic [1:0] {
    WAIT_START,
    IN_FRAME,
    ZERO_FILL,
    BIST_RUN
  } state_t;

  localparam logic [2:0] LAST_STRIPE = 3'(TILES - 1);

  state_t                      state;
  state_t                      state_next;

  logic                        tready;
  logic                        accept;
  logic                        accept_start;

  logic                        head_valid;
  logic [SEGMENT_BITS-1:0]     head_data;
  logic [ROW_INDEX_BITS-1:0]   head_row;
  logic                        head_start;
  logic                        head_last;
  logic                        head_apply;
  logic [HEIGHT_BITS-1:0]      head_height;
  logic [WIDTH_BITS-1:0]       head_width;

  logic                        skid_valid;
  logic                        skid_valid_next;
  logic [SEGMENT_BITS-1:0]     skid_data;
  logic [ROW_INDEX_BITS-1:0]   skid_row;
  logic                        skid_start;
  logic                        skid_last;
  logic                        skid_apply;
  logic [HEIGHT_BITS-1:0]      skid_height;
  logic [WIDTH_BITS-1:0]       skid_width;

  logic                        head_from_pins;
  logic                        head_from_skid;
  logic                        skid_from_pins;
  logic                        head_open;
  logic                        head_data_load;
  logic                        skid_data_load;
  logic [SEGMENT_BITS-1:0]     head_data_next;

  logic                        geometry_request_seen;
  logic                        status_clear_seen;
  logic                        error_clear_seen;
  logic                        bist_request_seen;
  logic                        geometry_event;
  logic                        status_clear_event;
  logic                        error_clear_event;
  logic                        bist_event;

  logic                        awaiting_frame;
  logic                        reload;
  logic                        geometry_pending;
  logic [HEIGHT_BITS-1:0]      staged_height;
  logic [WIDTH_BITS-1:0]       staged_width;
  logic                        load_geometry;
  logic [HEIGHT_BITS-1:0]      load_height;
  logic [WIDTH_BITS-1:0]       load_width;

  logic [WIDTH_BITS-1:0]       column;
  logic [ROW_INDEX_BITS-1:0]   row;
  logic [2:0]                  stripe;
  logic [HEIGHT_BITS-1:0]      stripe_row;
  logic [WIDTH_BITS-1:0]       last_column;
  logic [ROW_INDEX_BITS-1:0]   last_row;
  logic [HEIGHT_BITS-1:0]      last_stripe_row;
  logic                        position_last;
  logic                        shared_row;

  logic                        write_valid_delayed;
  logic                        drained_now;
  logic                        in_wait;
  logic                        grant;
  logic                        drop;
  logic                        frame_open;
  logic                        apply;
  logic                        start;
  logic                        early;
  logic                        frame_write;
  logic                        fill_write;
  logic                        head_write;
  logic                        write;
  logic                        consume;

  logic                        row_error;
  logic                        last_error;
  logic                        held_counted;
  logic                        counted;
  logic [STATUS_BITS-1:0]      status_set;
  logic [STATUS_BITS-1:0]      status_kept;

  // stream port
  assign s_axis_tready = tready & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign accept_start = accept & s_axis_tuser[ROW_INDEX_BITS];

  assign head_from_pins = accept & (~head_valid | consume);
  assign head_from_skid = consume & skid_valid;
  assign skid_from_pins = accept & head_valid & ~consume;
  assign skid_valid_next = skid_from_pins | (skid_valid & ~consume);

  // The ready register also clears on the pin, because a reset of one cycle ends
  // before the registered reset reaches it.
  always_ff @(posedge clk) begin
    if (!rst_q | !rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= ~skid_valid_next & (state_next != ZERO_FILL) & (state_next != BIST_RUN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_from_pins | head_from_skid | (head_valid & ~consume);
      skid_valid <= skid_valid_next;
    end
  end

  // segment data
  // The data registers take their load enables from registers alone, because tvalid arrives late in
  // the cycle. They leave out tvalid and may load a segment that is not accepted. That is harmless,
  // because the head and the skid are only read while their valid bits are set. The skid is full
  // only while tready is low, so skid_valid alone picks the head's source.
  assign head_open = ~head_valid | consume;
  assign head_data_load = head_open & (tready | skid_valid);
  assign skid_data_load = tready & head_valid & ~consume;
  assign head_data_next = skid_valid ? skid_data : s_axis_tdata;

  // These three load through their D pins, not through clock gates. Their enables come from the
  // admission logic at the centre, up to 400 um from the pixel registers, and a gate's clock pin
  // sits about 200 ps ahead of the registers it drives, so the gates' enable setup was missed.
  always_ff @(posedge clk) begin
    if (head_data_load) begin
      head_data <= head_data_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_data_load) begin
      skid_data <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_data <= head_data & {SEGMENT_BITS{head_write}};
    end
  end

  // a frame start takes the geometry request that was pending when it was accepted
  always_ff @(posedge clk) begin
    if (head_from_pins) begin
      head_row <= s_axis_tuser[ROW_INDEX_BITS-1:0];
      head_start <= s_axis_tuser[ROW_INDEX_BITS];
      head_last <= s_axis_tlast;
      head_apply <= geometry_pending & ~config_restart;
      head_height <= staged_height;
      head_width <= staged_width;
    end else if (head_from_skid) begin
      head_row <= skid_row;
      head_start <= skid_start;
      head_last <= skid_last;
      head_apply <= skid_apply;
      head_height <= skid_height;
      head_width <= skid_width;
    end else if (apply) begin
      head_apply <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_from_pins) begin
      skid_row <= s_axis_tuser[ROW_INDEX_BITS-1:0];
      skid_start <= s_axis_tuser[ROW_INDEX_BITS];
      skid_last <= s_axis_tlast;
      skid_apply <= geometry_pending & ~config_restart;
      skid_height <= staged_height;
      skid_width <= staged_width;
    end
  end

  // requests from the configuration clock
  // The request levels last two core cycles. The copies follow them in reset too,
  // so a request that was raised during a core reset is never seen as new.
  always_ff @(posedge clk) begin
    geometry_request_seen <= geometry_request;
    status_clear_seen <= status_clear_request;
    error_clear_seen <= error_clear_request;
    bist_request_seen <= bist_request;
  end

  assign geometry_event = geometry_request & ~geometry_request_seen;
  assign status_clear_event = status_clear_request & ~status_clear_seen;
  assign error_clear_event = error_clear_request & ~error_clear_seen;
  assign bist_event = bist_request & ~bist_request_seen;

  // configuration reset before the first frame
  // At power-up the core reset can end before the configuration domain's first reset, and the
  // copy then holds GEOMETRY's power-up content. Until the ingress accepts a frame start, a
  // configuration reset therefore restarts the core's copy, a pending update and the BIST state.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      awaiting_frame <= 1'b1;
    end else if (accept_start) begin
      awaiting_frame <= 1'b0;
    end
  end

  assign config_restart = awaiting_frame & config_reset;

  // geometry
  always_ff @(posedge clk) begin
    if (!rst_q | config_restart) begin
      geometry_pending <= 1'b0;
    end else if (geometry_event) begin
      geometry_pending <= 1'b1;
    end else if (accept_start) begin
      geometry_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (geometry_event) begin
      staged_height <= geometry_height;
      staged_width <= geometry_width;
    end
  end

  // the copy follows the register during either restart
  assign reload = ~rst_q | config_restart;
  assign load_geometry = reload | apply;
  assign load_height = reload ? geometry_height : head_height;
  assign load_width = reload ? geometry_width : head_width;

  always_ff @(posedge clk) begin
    if (load_geometry) begin
      active_height <= load_height;
      active_width <= load_width;
      last_stripe_row <= load_height - 1'b1;
      last_row <= {load_height - 1'b1, 3'b111};
      last_column <= load_width - 1'b1;
    end
  end

  // frame control
  // A registered drained sees a write one edge late, so it is ignored while a
  // write is in flight and in the cycle after.
  assign drained_now = drained & ~write_valid & ~write_valid_delayed;
  assign in_wait = state == WAIT_START;
  assign grant = in_wait & bist_requested & drained_now;
  assign drop = in_wait & head_valid & ~head_start;
  assign frame_open = in_wait & ~bist_requested & head_valid & head_start;
  assign apply = frame_open & head_apply & drained_now;
  assign start = frame_open & ~head_apply & row_free;
  assign early = (state == IN_FRAME) & head_valid & head_start;
  assign frame_write = (state == IN_FRAME) & head_valid & ~head_start & row_free;
  assign fill_write = (state == ZERO_FILL) & row_free;
  assign head_write = start | frame_write;
  assign write = head_write | fill_write;
  assign consume = drop | head_write;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_START: begin
        if (grant) begin
          state_next = BIST_RUN;
        end else if (start) begin
          state_next = IN_FRAME;
        end
      end
      IN_FRAME: begin
        if (early) begin
          state_next = ZERO_FILL;
        end else if (frame_write & position_last) begin
          state_next = WAIT_START;
        end
      end
      ZERO_FILL: begin
        if (fill_write & position_last) begin
          state_next = WAIT_START;
        end
      end
      BIST_RUN: begin
        if (~bist_start & ~bist_busy) begin
          state_next = WAIT_START;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q | config_restart) begin
      state <= WAIT_START;
    end else begin
      state <= state_next;
    end
  end

  // frame position
  assign position_last = (column == last_column) & (row == last_row);
  assign shared_row = ((stripe_row == '0) & (stripe != '0)) | ((stripe_row == last_stripe_row) & (stripe != LAST_STRIPE));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      column <= '0;
      row <= '0;
      stripe <= '0;
      stripe_row <= '0;
    end else if (write) begin
      if (row == last_row) begin
        row <= '0;
        stripe <= '0;
        stripe_row <= '0;
        column <= (column == last_column) ? '0 : column + 1'b1;
      end else begin
        row <= row + 1'b1;
        if (stripe_row == last_stripe_row) begin
          stripe_row <= '0;
          stripe <= stripe + 1'b1;
        end else begin
          stripe_row <= stripe_row + 1'b1;
        end
      end
    end
  end

  // band write register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_valid <= 1'b0;
      write_valid_delayed <= 1'b0;
      written_count <= '0;
    end else begin
      write_valid <= write;
      write_valid_delayed <= write_valid;
      if (write) begin
        written_count <= written_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      write_band_row <= written_count[BAND_INDEX_BITS-1:0];
      write_image_row <= row;
      write_consumers <= shared_row ? 2'd2 : 2'd1;
    end
  end

  // memory test grant
  always_ff @(posedge clk) begin
    if (!rst_q | config_restart) begin
      bist_requested <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (bist_event & ~bist_requested & ~bist_busy) begin
        bist_requested <= 1'b1;
      end else if (bist_start) begin
        bist_requested <= 1'b0;
      end
      bist_start <= grant;
    end
  end

  // checks and counts
  assign row_error = head_row != row;
  assign last_error = head_last != position_last;
  assign counted = drop | early | (head_write & (row_error | last_error) & ~held_counted);
  assign status_set = {drop, early, head_write & last_error, head_write & row_error};
  assign status_kept = status_clear_event ? status & ~status_clear_bits : status;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      held_counted <= 1'b0;
      status <= '0;
      error_count <= '0;
    end else begin
      if (early) begin
        held_counted <= 1'b1;
      end else if (consume) begin
        held_counted <= 1'b0;
      end
      status <= status_kept | status_set;
      if (error_clear_event) begin
        error_count <= ERROR_COUNT_BITS'(counted);
      end else if (counted & ~&error_count) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

endmodule
