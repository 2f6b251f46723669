module wb_cfg
  import wb_pkg::*;
(
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,

  input  logic [CFG_ADDRESS_BITS-1:0] s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CFG_DATA_BITS-1:0]    s_axil_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [CFG_DATA_BITS/8-1:0]  s_axil_wstrb,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  input  logic [CFG_ADDRESS_BITS-1:0] s_axil_araddr,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [CFG_DATA_BITS-1:0]    s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,

  input  logic [HEIGHT_BITS-1:0]      active_height,
  input  logic [WIDTH_BITS-1:0]       active_width,
  input  logic [STATUS_BITS-1:0]      status,
  input  logic [ERROR_COUNT_BITS-1:0] error_count,
  input  logic                        bist_requested,
  input  logic                        bist_busy,
  input  logic                        bist_done,
  input  logic [PIXELS-1:0]           bist_fail,

  output logic                        geometry_request,
  output logic [HEIGHT_BITS-1:0]      geometry_height,
  output logic [WIDTH_BITS-1:0]       geometry_width,
  output logic                        status_clear_request,
  output logic [STATUS_BITS-1:0]      status_clear_bits,
  output logic                        error_clear_request,
  output logic                        bist_request,
  output logic                        config_reset
);

  localparam int STROBES = CFG_DATA_BITS / 8;

  localparam logic [CFG_ADDRESS_BITS-1:0] CONTROL = 8'h00;
  localparam logic [CFG_ADDRESS_BITS-1:0] GEOMETRY = 8'h04;
  localparam logic [CFG_ADDRESS_BITS-1:0] STATUS = 8'h08;
  localparam logic [CFG_ADDRESS_BITS-1:0] ACTIVE_GEOMETRY = 8'h0c;
  localparam logic [CFG_ADDRESS_BITS-1:0] ERROR_COUNT = 8'h10;
  localparam logic [CFG_ADDRESS_BITS-1:0] BIST_STATUS = 8'h14;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic                     write_ready;
  logic                     write_accept;
  logic                     write_pending;
  logic [CFG_ADDRESS_BITS-1:0] write_address;
  logic [WIDTH_BITS-1:0]    write_width;
  logic [STATUS_BITS-1:0]   write_low;
  logic [STROBES-1:0]       write_strobe;

  logic                     read_ready;
  logic                     read_accept;
  logic                     read_pending;
  logic [CFG_ADDRESS_BITS-1:0] read_address;
  logic [CFG_DATA_BITS-1:0] read_value;
  logic                     read_error;

  logic [CFG_DATA_BITS-1:0] geometry_value;
  logic [HEIGHT_BITS-1:0]   merged_height;
  logic [WIDTH_BITS-1:0]    merged_width;
  logic                     geometry_legal;
  logic                     any_strobe;
  logic                     write_error;

  logic                     bist_after_response;
  logic                     geometry_after_response;
  logic                     status_after_response;
  logic                     error_after_response;
  logic                     response_taken;

  // address and data are taken together, and only while no response is open
  assign s_axil_awready = write_ready & cfg_rst_n;
  assign s_axil_wready = write_ready & cfg_rst_n;
  assign s_axil_arready = read_ready & cfg_rst_n;

  assign write_accept = s_axil_awvalid & s_axil_wvalid & s_axil_awready;
  assign read_accept = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      read_ready <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_pending & (~s_axil_bvalid | s_axil_bready);
      write_pending <= write_accept;
      read_ready <= s_axil_arvalid & ~read_ready & ~read_pending & (~s_axil_rvalid | s_axil_rready);
      read_pending <= read_accept;
    end
  end

  // input registers
  always_ff @(posedge cfg_clk) begin
    if (write_accept) begin
      write_address <= s_axil_awaddr;
      write_low <= s_axil_wdata[STATUS_BITS-1:0];
      write_width <= s_axil_wdata[16 +: WIDTH_BITS];
      write_strobe <= s_axil_wstrb;
    end
    if (read_accept) begin
      read_address <= s_axil_araddr;
    end
  end

  // write decode
  assign geometry_value = {6'd0, geometry_width, 13'd0, geometry_height};
  assign merged_height = write_strobe[0] ? write_low[HEIGHT_BITS-1:0] : geometry_height;
  assign merged_width[7:0] = write_strobe[2] ? write_width[7:0] : geometry_width[7:0];
  assign merged_width[WIDTH_BITS-1:8] = write_strobe[3] ? write_width[WIDTH_BITS-1:8] : geometry_width[WIDTH_BITS-1:8];
  assign geometry_legal = (merged_height >= HEIGHT_BITS'(MIN_HEIGHT)) & (merged_height <= HEIGHT_BITS'(MAX_HEIGHT)) & (merged_width != '0);
  assign any_strobe = |write_strobe;

  always_comb begin
    case (write_address)
      CONTROL, STATUS, ERROR_COUNT: write_error = 1'b0;
      GEOMETRY: write_error = ~geometry_legal;
      default: write_error = 1'b1;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      geometry_height <= HEIGHT_BITS'(RESET_HEIGHT);
      geometry_width <= WIDTH_BITS'(RESET_WIDTH);
    end else if (write_pending & (write_address == GEOMETRY) & geometry_legal) begin
      geometry_height <= merged_height;
      geometry_width <= merged_width;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_pending & (write_address == STATUS)) begin
      status_clear_bits <= write_low;
    end
  end

  // write response
  assign response_taken = s_axil_bvalid & s_axil_bready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_pending) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_pending) begin
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // Requests leave only when the response is taken, so a write whose response a
  // configuration reset discards never reaches the core.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      bist_after_response <= 1'b0;
      geometry_after_response <= 1'b0;
      status_after_response <= 1'b0;
      error_after_response <= 1'b0;
    end else if (write_pending) begin
      bist_after_response <= (write_address == CONTROL) & write_strobe[0] & write_low[0];
      geometry_after_response <= (write_address == GEOMETRY) & geometry_legal & any_strobe;
      status_after_response <= (write_address == STATUS) & write_strobe[0];
      error_after_response <= (write_address == ERROR_COUNT) & any_strobe;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      bist_request <= 1'b0;
      geometry_request <= 1'b0;
      status_clear_request <= 1'b0;
      error_clear_request <= 1'b0;
    end else begin
      bist_request <= response_taken & bist_after_response;
      geometry_request <= response_taken & geometry_after_response;
      status_clear_request <= response_taken & status_after_response;
      error_clear_request <= response_taken & error_after_response;
    end
  end

  // the core sees the configuration reset as a level
  always_ff @(posedge cfg_clk) begin
    config_reset <= ~cfg_rst_n;
  end

  // read mux, core registers included
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_address)
      CONTROL: read_value = '0;
      GEOMETRY: read_value = geometry_value;
      STATUS: read_value[STATUS_BITS-1:0] = status;
      ACTIVE_GEOMETRY: read_value = {6'd0, active_width, 13'd0, active_height};
      ERROR_COUNT: read_value[ERROR_COUNT_BITS-1:0] = error_count;
      BIST_STATUS: read_value = {16'd0, bist_fail, 6'd0, bist_done, bist_requested | bist_busy};
      default: read_error = 1'b1;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_pending) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_pending) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end
  end

endmodule
