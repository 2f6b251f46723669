module agnel_wb
  import wb_pkg::*;
(
  input  logic                        clk,
  input  logic                        cfg_clk,
  input  logic                        rst_n,
  input  logic                        cfg_rst_n,

  input  logic [SEGMENT_BITS-1:0]     s_axis_tdata,
  input  logic [ROW_INDEX_BITS:0]     s_axis_tuser,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  output logic [WINDOW_BITS-1:0]      win0_data,
  output logic [WINDOW_BITS-1:0]      win1_data,
  output logic [WINDOW_BITS-1:0]      win2_data,
  output logic [WINDOW_BITS-1:0]      win3_data,
  output logic [WINDOW_BITS-1:0]      win4_data,
  output logic [WINDOW_BITS-1:0]      win5_data,
  output logic [WINDOW_BITS-1:0]      win6_data,
  output logic [WINDOW_BITS-1:0]      win7_data,
  output logic                        win0_valid,
  output logic                        win1_valid,
  output logic                        win2_valid,
  output logic                        win3_valid,
  output logic                        win4_valid,
  output logic                        win5_valid,
  output logic                        win6_valid,
  output logic                        win7_valid,
  input  logic                        win0_ready,
  input  logic                        win1_ready,
  input  logic                        win2_ready,
  input  logic                        win3_ready,
  input  logic                        win4_ready,
  input  logic                        win5_ready,
  input  logic                        win6_ready,
  input  logic                        win7_ready,

  input  logic [CFG_ADDRESS_BITS-1:0] s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  input  logic                        s_axil_wvalid,
  input  logic                        s_axil_bready,
  input  logic                        s_axil_arvalid,
  input  logic                        s_axil_rready,
  input  logic [CFG_DATA_BITS-1:0]    s_axil_wdata,
  input  logic [CFG_DATA_BITS/8-1:0]  s_axil_wstrb,
  output logic                        s_axil_awready,
  output logic                        s_axil_wready,
  output logic                        s_axil_bvalid,
  output logic                        s_axil_arready,
  output logic                        s_axil_rvalid,
  output logic [1:0]                  s_axil_bresp,
  output logic [1:0]                  s_axil_rresp,
  input  logic [CFG_ADDRESS_BITS-1:0] s_axil_araddr,
  output logic [CFG_DATA_BITS-1:0]    s_axil_rdata,

  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int PAIRS = TILES / 2;
  localparam int HALVES = 2;
  localparam int TILES_PER_HALF = TILES / HALVES;

  logic                                   rst_r1;
  logic                                   rst_r2;
  logic                                   rst_q;
  logic [PAIRS-1:0]                       tile_reset_n;
  logic [PAIRS-1:0][HEIGHT_BITS-1:0]      tile_height;

  logic                                   geometry_request;
  logic [HEIGHT_BITS-1:0]                 geometry_height;
  logic [WIDTH_BITS-1:0]                  geometry_width;
  logic                                   status_clear_request;
  logic [STATUS_BITS-1:0]                 status_clear_bits;
  logic                                   error_clear_request;
  logic                                   bist_request;
  logic                                   config_reset;
  logic                                   config_restart;
  logic                                   bist_rst_q;
  logic [HEIGHT_BITS-1:0]                 active_height;
  logic [WIDTH_BITS-1:0]                  active_width;
  logic [STATUS_BITS-1:0]                 status;
  logic [ERROR_COUNT_BITS-1:0]            error_count;

  logic                                   row_free;
  logic                                   drained;
  logic                                   all_free;
  logic                                   write_valid;
  logic [BAND_INDEX_BITS-1:0]             write_band_row;
  // verilator lint_off UNUSEDSIGNAL
  logic [ROW_INDEX_BITS-1:0]              write_image_row;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                             write_consumers;
  logic [SEGMENT_BITS-1:0]                write_data;
  logic [WRITE_COUNT_BITS-1:0]            written_count;

  logic                                   bist_start;
  logic                                   bist_requested;
  logic                                   bist_busy;
  logic                                   bist_done;
  logic [PIXELS-1:0]                      bist_fail;
  logic                                   bist_read_enable;
  logic [BAND_INDEX_BITS-1:0]             bist_read_address;
  logic                                   bist_write_enable;
  logic [BAND_INDEX_BITS-1:0]             bist_write_address;
  logic                                   bist_write_bit;

  logic                                   read_valid;
  logic [BAND_INDEX_BITS-1:0]             read_band_row;
  logic [TILES-1:0]                       read_mask;
  logic [ROW_INDEX_BITS-1:0]              read_image_row;
  logic [COLUMN_TAG_BITS-1:0]             read_column;
  logic                                   reads_pending;

  logic                                   band_valid;
  logic [SEGMENT_BITS-1:0]                band_data;
  logic [TILES-1:0]                       band_mask;
  logic [ROW_INDEX_BITS-1:0]              band_image_row;
  logic [BAND_INDEX_BITS-1:0]             band_band_row;
  logic [COLUMN_TAG_BITS-1:0]             band_column;

  logic                                   centre_valid;
  logic [SEGMENT_BITS-1:0]                centre_data;
  logic [TILES-1:0]                       centre_mask;
  logic [ROW_INDEX_BITS-1:0]              centre_image_row;
  logic [BAND_INDEX_BITS-1:0]             centre_band_row;
  logic [COLUMN_TAG_BITS-1:0]             centre_column;

  logic [HALVES-1:0]                      half_valid;
  logic [HALVES-1:0][SEGMENT_BITS-1:0]    half_data;
  logic [HALVES-1:0][TILES-1:0]           half_mask;
  logic [HALVES-1:0][ROW_INDEX_BITS-1:0]  half_image_row;
  logic [HALVES-1:0][BAND_INDEX_BITS-1:0] half_band_row;
  logic [HALVES-1:0][COLUMN_TAG_BITS-1:0] half_column;

  logic [PAIRS-1:0]                       pair_valid;
  logic [PAIRS-1:0][SEGMENT_BITS-1:0]     pair_data;
  logic [PAIRS-1:0][TILES-1:0]            pair_mask;
  logic [PAIRS-1:0][ROW_INDEX_BITS-1:0]   pair_image_row;
  logic [PAIRS-1:0][BAND_INDEX_BITS-1:0]  pair_band_row;
  logic [PAIRS-1:0][COLUMN_TAG_BITS-1:0]  pair_column;

  logic [TILES-1:0]                       release_valid;
  logic [TILES-1:0][BAND_INDEX_BITS-1:0]  release_band;
  logic [TILES-1:0]                       return_first_valid;
  logic [TILES-1:0][BAND_INDEX_BITS-1:0]  return_first_band;
  logic [TILES-1:0]                       return_second_valid;
  logic [TILES-1:0][BAND_INDEX_BITS-1:0]  return_second_band;
  logic [TILES-1:0]                       tile_idle;
  logic [PAIRS-1:0]                       pair_idle;
  logic [HALVES-1:0]                      half_idle;

  logic [TILES-1:0][WINDOW_BITS-1:0]      win_data;
  logic [TILES-1:0]                       win_valid;
  logic [TILES-1:0]                       win_ready;

  // core reset stretch
  // rst_q is low while any of the last three samples of rst_n is low, so the top stays in
  // reset one edge past the tiles and drops the releases a tile sends just before its reset.
  // Synthesis would merge these registers with the copies below, which sample the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_r1 <= rst_n;
    rst_r2 <= rst_r1;
    rst_q <= rst_n & rst_r1 & rst_r2;
  end

  // Reset and geometry copies beside each L2 stage, one register from their sources. They are kept
  // apart, since merged into one register they would drive every tile from the centre.
  for (genvar m = 0; m < PAIRS; m++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset_n[m] <= rst_n;
      tile_height[m] <= active_height;
    end
  end

  // configuration
  wb_cfg u_cfg (
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_rst_n),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .active_height        (active_height),
    .active_width         (active_width),
    .status               (status),
    .error_count          (error_count),
    .bist_requested       (bist_requested),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .geometry_request     (geometry_request),
    .geometry_height      (geometry_height),
    .geometry_width       (geometry_width),
    .status_clear_request (status_clear_request),
    .status_clear_bits    (status_clear_bits),
    .error_clear_request  (error_clear_request),
    .bist_request         (bist_request),
    .config_reset         (config_reset)
  );

  // stream ingress and band write
  wb_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_q                (rst_q),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .geometry_request     (geometry_request),
    .geometry_height      (geometry_height),
    .geometry_width       (geometry_width),
    .status_clear_request (status_clear_request),
    .status_clear_bits    (status_clear_bits),
    .error_clear_request  (error_clear_request),
    .bist_request         (bist_request),
    .config_reset         (config_reset),
    .row_free             (row_free),
    .drained              (drained),
    .write_valid          (write_valid),
    .write_band_row       (write_band_row),
    .write_image_row      (write_image_row),
    .write_consumers      (write_consumers),
    .write_data           (write_data),
    .written_count        (written_count),
    .active_height        (active_height),
    .active_width         (active_width),
    .config_restart       (config_restart),
    .bist_start           (bist_start),
    .bist_requested       (bist_requested),
    .bist_busy            (bist_busy),
    .status               (status),
    .error_count          (error_count)
  );

  // consumer counts
  wb_bookkeep u_bookkeep (
    .clk             (clk),
    .rst_q           (rst_q),
    .write_valid     (write_valid),
    .write_band_row  (write_band_row),
    .write_consumers (write_consumers),
    .write_pointer   (written_count[BAND_INDEX_BITS-1:0]),
    .release_valid   (return_second_valid),
    .release_band    (return_second_band),
    .row_free        (row_free),
    .all_free        (all_free)
  );

  // read order and credits
  wb_read_seq u_read_seq (
    .clk            (clk),
    .rst_q          (rst_q),
    .stripe_height  (active_height),
    .written_count  (written_count),
    .credit_return  (return_second_valid),
    .read_valid     (read_valid),
    .read_band_row  (read_band_row),
    .read_mask      (read_mask),
    .read_image_row (read_image_row),
    .read_column    (read_column),
    .reads_pending  (reads_pending)
  );

  // band macros
  wb_band u_band (
    .clk                (clk),
    .rst_q              (rst_q),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_band_row      (read_band_row),
    .read_mask          (read_mask),
    .read_image_row     (read_image_row),
    .read_column        (read_column),
    .write_valid        (write_valid),
    .write_band_row     (write_band_row),
    .write_data         (write_data),
    .bist_busy          (bist_busy),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_bit     (bist_write_bit),
    .out_valid          (band_valid),
    .out_data           (band_data),
    .out_mask           (band_mask),
    .out_image_row      (band_image_row),
    .out_band_row       (band_band_row),
    .out_column         (band_column)
  );

  // a configuration reset before the first frame also stops a march
  assign bist_rst_q = rst_q & ~config_restart;

  wb_mbist u_mbist (
    .clk           (clk),
    .rst_q         (bist_rst_q),
    .start         (bist_start),
    .band_data     (band_data),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_bit     (bist_write_bit)
  );

  // tree stage 1, at the centre
  wb_bcast u_stage1 (
    .clk           (clk),
    .rst_q         (rst_q),
    .scan_en       (scan_en),
    .in_valid      (band_valid),
    .in_data       (band_data),
    .in_mask       (band_mask),
    .in_image_row  (band_image_row),
    .in_band_row   (band_band_row),
    .in_column     (band_column),
    .out_valid     (centre_valid),
    .out_data      (centre_data),
    .out_mask      (centre_mask),
    .out_image_row (centre_image_row),
    .out_band_row  (centre_band_row),
    .out_column    (centre_column)
  );

  // tree stage 2, west and east halves
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    wb_bcast #(
      .REACH (TILES'({TILES_PER_HALF{1'b1}}) << (h * TILES_PER_HALF))
    ) u_stage2 (
      .clk           (clk),
      .rst_q         (rst_q),
      .scan_en       (scan_en),
      .in_valid      (centre_valid),
      .in_data       (centre_data),
      .in_mask       (centre_mask),
      .in_image_row  (centre_image_row),
      .in_band_row   (centre_band_row),
      .in_column     (centre_column),
      .out_valid     (half_valid[h]),
      .out_data      (half_data[h]),
      .out_mask      (half_mask[h]),
      .out_image_row (half_image_row[h]),
      .out_band_row  (half_band_row[h]),
      .out_column    (half_column[h])
    );
  end

  // L2, one copy over each tile pair
  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    localparam int SOURCE = m / (PAIRS / HALVES);

    wb_bcast #(
      .REACH (TILES'(2'b11) << (2 * m))
    ) u_l2 (
      .clk           (clk),
      .rst_q         (rst_q),
      .scan_en       (scan_en),
      .in_valid      (half_valid[SOURCE]),
      .in_data       (half_data[SOURCE]),
      .in_mask       (half_mask[SOURCE]),
      .in_image_row  (half_image_row[SOURCE]),
      .in_band_row   (half_band_row[SOURCE]),
      .in_column     (half_column[SOURCE]),
      .out_valid     (pair_valid[m]),
      .out_data      (pair_data[m]),
      .out_mask      (pair_mask[m]),
      .out_image_row (pair_image_row[m]),
      .out_band_row  (pair_band_row[m]),
      .out_column    (pair_column[m])
    );
  end

  // tiles
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    wb_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_reset_n[k / 2]),
      .tile_index    (TILE_INDEX_BITS'(k)),
      .stripe_height (tile_height[k / 2]),
      .row_valid     (pair_valid[k / 2] & pair_mask[k / 2][k]),
      .row_data      (pair_data[k / 2]),
      .row_image     (pair_image_row[k / 2]),
      .row_band      (pair_band_row[k / 2]),
      .row_column    (pair_column[k / 2]),
      .release_valid (release_valid[k]),
      .release_band  (release_band[k]),
      .idle          (tile_idle[k]),
      .win_data      (win_data[k]),
      .win_valid     (win_valid[k]),
      .win_ready     (win_ready[k]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[k * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out      (scan_out[k * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TILES * TILE_SCAN_CHAINS] = '0;

  // release return, stage 1 beside L2 and stage 2 beside stage 2
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      return_first_valid <= '0;
      return_second_valid <= '0;
    end else begin
      return_first_valid <= release_valid;
      return_second_valid <= return_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_first_band <= release_band;
    return_second_band <= return_first_band;
  end

  // drain
  // The idle flags travel with the return stages and lag the tiles by two edges. That is safe
  // because a tile only leaves idle for a row whose count stays above zero far longer.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pair_idle <= '0;
      half_idle <= '0;
    end else begin
      for (int m = 0; m < PAIRS; m++) begin
        pair_idle[m] <= tile_idle[2 * m] & tile_idle[2 * m + 1] & ~pair_valid[m];
      end
      for (int h = 0; h < HALVES; h++) begin
        half_idle[h] <= pair_idle[2 * h] & pair_idle[2 * h + 1] & ~half_valid[h];
      end
    end
  end

  assign drained = all_free & ~reads_pending & ~band_valid & ~centre_valid & (&half_idle);

  // window ports
  assign win_ready = {win7_ready, win6_ready, win5_ready, win4_ready, win3_ready, win2_ready, win1_ready, win0_ready};

  assign win0_data = win_data[0];
  assign win1_data = win_data[1];
  assign win2_data = win_data[2];
  assign win3_data = win_data[3];
  assign win4_data = win_data[4];
  assign win5_data = win_data[5];
  assign win6_data = win_data[6];
  assign win7_data = win_data[7];

  assign win0_valid = win_valid[0];
  assign win1_valid = win_valid[1];
  assign win2_valid = win_valid[2];
  assign win3_valid = win_valid[3];
  assign win4_valid = win_valid[4];
  assign win5_valid = win_valid[5];
  assign win6_valid = win_valid[6];
  assign win7_valid = win_valid[7];

endmodule
