module wb_read_seq
  import wb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_q,
  input  logic [HEIGHT_BITS-1:0]      stripe_height,
  input  logic [WRITE_COUNT_BITS-1:0] written_count,
  input  logic [TILES-1:0]            credit_return,

  output logic                        read_valid,
  output logic [BAND_INDEX_BITS-1:0]  read_band_row,
  output logic [TILES-1:0]            read_mask,
  output logic [ROW_INDEX_BITS-1:0]   read_image_row,
  output logic [COLUMN_TAG_BITS-1:0]  read_column,
  output logic                        reads_pending
);

  localparam int INDEX_BITS = ROW_INDEX_BITS;
  localparam int CREDIT_BITS = $clog2(SLOTS + 1);

  logic [HEIGHT_BITS-1:0]         height;
  logic [HEIGHT_BITS-1:0]         last_group;
  logic                           refill;

  logic [INDEX_BITS-1:0]          fetch_index;
  logic [WRITE_COUNT_BITS-1:0]    fetch_base;
  logic [COLUMN_TAG_BITS-1:0]     fetch_column;
  logic                           fetch_last;
  logic                           fetch;

  logic [2:0]                     group;
  logic [2:0]                     lane;
  logic [1:0]                     pair;
  logic [3:0]                     multiple;
  logic [3:0]                     offset;
  logic [TILES-1:0]               order_mask;
  logic [TILES:0][ROW_INDEX_BITS-1:0] stripe_start;
  logic [ROW_INDEX_BITS-1:0]      order_row;

  logic                           next_valid;
  logic                           next_first;
  logic [WRITE_COUNT_BITS-1:0]    next_base;
  logic [WRITE_COUNT_BITS-1:0]    next_position;
  logic [ROW_INDEX_BITS-1:0]      next_row;
  logic [TILES-1:0]               next_mask;
  logic [COLUMN_TAG_BITS-1:0]     next_column;

  logic                           move;
  logic                           head_valid;
  logic                           head_first;
  logic                           head_written;
  logic [WRITE_COUNT_BITS-1:0]    head_position;
  logic [ROW_INDEX_BITS-1:0]      head_row;
  logic [TILES-1:0]               head_mask;
  logic [COLUMN_TAG_BITS-1:0]     head_column;

  logic [WRITE_COUNT_BITS-1:0]    next_lead;
  logic [WRITE_COUNT_BITS-1:0]    head_lead;
  logic                           next_ready;
  logic                           head_ready;
  logic [TILES-1:0][CREDIT_BITS-1:0] credit;
  logic [TILES-1:0]               credit_empty;
  logic                           blocked;
  logic                           issue;

  // geometry copy, reloads the head when the core's geometry changes while drained
  // The values derived from the height are registered with it, so no path starts at the copy.
  // The copy is kept apart from the top's copies beside the tiles, which sample the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    height <= stripe_height;
    last_group <= stripe_height - 1'b1;
    for (int m = 0; m <= TILES; m++) begin
      stripe_start[m] <= ROW_INDEX_BITS'(m) * ROW_INDEX_BITS'(stripe_height);
    end
  end

  assign refill = height != stripe_height;

  // static read order
  // Row = stripe_start[multiple] + offset. Index bits [5:3] select the group of eight reads
  // (0 and 1 are group 0, H-1 is the last group) and bits [2:0] the lane in it.
  assign group = fetch_index[5:3];
  assign lane = fetch_index[2:0];
  assign pair = lane[2:1];

  always_comb begin
    if (group == 3'd0 && lane < 3'd6) begin
      multiple = {1'b0, pair, 1'b0} + 4'd2;
      offset = lane[0] ? 4'd0 : 4'hf;
      order_mask = TILES'(2'b11) << {pair, 1'b1};
    end else if (group == 3'd0) begin
      multiple = 4'd0;
      offset = {3'd0, lane[0]};
      order_mask = TILES'(1);
    end else if (group == 3'd1 && lane < 3'd6) begin
      multiple = lane[0] ? {1'b0, lane} + 4'd1 : {1'b0, lane} + 4'd2;
      offset = lane[0] ? 4'd1 : 4'he;
      order_mask = TILES'(2) << lane;
    end else if (group == 3'd1) begin
      multiple = 4'd8;
      offset = lane[0] ? 4'hf : 4'he;
      order_mask = TILES'(1) << (TILES - 1);
    end else if (group == last_group) begin
      multiple = {1'b0, pair, 1'b1};
      offset = lane[0] ? 4'd0 : 4'hf;
      order_mask = TILES'(2'b11) << {pair, 1'b0};
    end else begin
      multiple = lane[0] ? {1'b0, lane} + 4'd1 : {1'b0, lane};
      offset = lane[0] ? ~{1'b0, group} : {1'b0, group};
      order_mask = TILES'(1) << lane;
    end
  end

  assign order_row = stripe_start[multiple] + {{2{offset[3]}}, offset};

  // order pipeline: fetch, next register, head register
  assign fetch_last = fetch_index == {last_group, 3'b111};
  assign move = ~head_valid | issue;
  assign fetch = ~next_valid | move;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fetch_index <= '0;
      fetch_base <= '0;
      fetch_column <= '0;
      next_valid <= 1'b0;
      head_valid <= 1'b0;
      head_first <= 1'b1;
    end else if (refill) begin
      fetch_index <= '0;
      next_valid <= 1'b0;
      head_valid <= 1'b0;
      head_first <= 1'b1;
    end else begin
      if (fetch) begin
        fetch_index <= fetch_last ? '0 : fetch_index + 1'b1;
        if (fetch_last) begin
          fetch_base <= fetch_base + WRITE_COUNT_BITS'({height, 3'b000});
          fetch_column <= fetch_column + 1'b1;
        end
        next_valid <= 1'b1;
      end
      if (move) begin
        head_valid <= next_valid;
        head_first <= ~next_valid | next_first;
      end
    end
  end

  // the column base is added after the next register to keep the order arithmetic short
  assign next_position = next_base + WRITE_COUNT_BITS'(next_row);

  always_ff @(posedge clk) begin
    if (fetch) begin
      next_first <= fetch_index == '0;
      next_base <= fetch_base;
      next_row <= order_row;
      next_mask <= order_mask;
      next_column <= fetch_column;
    end
    if (move) begin
      head_position <= next_position;
      head_row <= next_row;
      head_mask <= next_mask;
      head_column <= next_column;
    end
  end

  // written check
  // A row is written once the registered write count has passed it. The distance stays
  // within half the count's range, because the ingress runs at most one ring ahead of the
  // oldest unread row and less than one column behind the head. The check is registered for
  // both the next entry and the head, so a read issues from flip-flops. A row written at edge
  // W is read from W+2, one edge later than the earliest the band allows.
  assign next_lead = written_count - next_position;
  assign head_lead = written_count - head_position;
  assign next_ready = (next_lead != '0) & ~next_lead[WRITE_COUNT_BITS-1];
  assign head_ready = (head_lead != '0) & ~head_lead[WRITE_COUNT_BITS-1];

  always_ff @(posedge clk) begin
    head_written <= move ? next_ready : head_ready;
  end

  // issue
  for (genvar t = 0; t < TILES; t++) begin : g_credit
    assign credit_empty[t] = credit[t] == '0;
  end

  assign blocked = |(head_mask & credit_empty);
  assign issue = head_valid & head_written & ~blocked;

  // slot credits, one back for every release
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= CREDIT_BITS'(SLOTS);
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= credit[t] + CREDIT_BITS'(credit_return[t]) - CREDIT_BITS'(issue & head_mask[t]);
      end
    end
  end

  // read issue register
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_valid <= 1'b0;
      reads_pending <= 1'b0;
    end else begin
      read_valid <= issue;
      reads_pending <= read_valid | ~head_first | (written_count != fetch_base);
    end
  end

  always_ff @(posedge clk) begin
    read_band_row <= head_position[BAND_INDEX_BITS-1:0];
    read_mask <= head_mask;
    read_image_row <= head_row;
    read_column <= head_column;
  end

  // credit checks
  // Simulation only, armed at the first edge that sees the reset, as in wb_bookkeep.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      for (int t = 0; t < TILES; t++) begin
        assert (!(credit_return[t] && credit[t] == CREDIT_BITS'(SLOTS)));
      end
    end
  end

endmodule
