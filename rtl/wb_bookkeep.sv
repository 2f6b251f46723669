module wb_bookkeep
  import wb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_q,

  input  logic                                  write_valid,
  input  logic [BAND_INDEX_BITS-1:0]            write_band_row,
  input  logic [1:0]                            write_consumers,
  input  logic [BAND_INDEX_BITS-1:0]            write_pointer,

  input  logic [TILES-1:0]                      release_valid,
  input  logic [TILES-1:0][BAND_INDEX_BITS-1:0] release_band,

  output logic                                  row_free,
  output logic                                  all_free
);

  logic [BAND_ROWS-1:0][1:0]       count;
  logic [BAND_ROWS-1:0]            written;
  logic [TILES-1:0][BAND_ROWS-1:0] released;
  logic [BAND_ROWS-1:0]            even_release;
  logic [BAND_ROWS-1:0]            odd_release;
  logic [BAND_ROWS-1:0]            zero;
  logic [BAND_ROWS-1:0]            zero_after;
  logic                            free_here;
  logic                            free_after;

  // One-hot decode of the write and of each release channel. The row indexes are not reset, so the
  // valid selects the decode rather than shifting it, to keep an unknown index out of the counts.
  assign written = write_valid ? BAND_ROWS'(1) << write_band_row : '0;

  for (genvar k = 0; k < TILES; k++) begin : g_channel
    assign released[k] = release_valid[k] ? BAND_ROWS'(1) << release_band[k] : '0;
  end

  // The two consumers of a row are neighbouring tiles, one even and one odd, so each
  // parity brings at most one release of a row and a double release subtracts two.
  always_comb begin
    even_release = '0;
    odd_release = '0;
    for (int k = 0; k < TILES; k += 2) begin
      even_release = even_release | released[k];
      odd_release = odd_release | released[k + 1];
    end
  end

  // counts, a write and a release never meet on one row
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count <= '0;
    end else begin
      for (int r = 0; r < BAND_ROWS; r++) begin
        if (written[r]) begin
          count[r] <= write_consumers;
        end else begin
          count[r] <= count[r] - 2'(even_release[r]) - 2'(odd_release[r]);
        end
      end
    end
  end

  // admission
  // Both candidates for the write pointer are registered, this row and the one after it, and
  // the ingress's write strobe picks the one it now points at. A row freed at edge M is seen
  // for a write at M+2, one edge later than the count itself.
  for (genvar r = 0; r < BAND_ROWS; r++) begin : g_row
    assign zero[r] = count[r] == 2'd0;
    assign zero_after[r] = count[(r + 1) % BAND_ROWS] == 2'd0;
  end

  always_ff @(posedge clk) begin
    free_here <= zero[write_pointer];
    free_after <= zero_after[write_pointer];
    all_free <= &zero;
  end

  assign row_free = write_valid ? free_after : free_here;

  // merge checks
  // Simulation only. The guard starts at zero and opens at the first edge that sees the reset, since
  // rst_q itself starts at a random value.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q && checks_armed) begin
      for (int r = 0; r < BAND_ROWS; r++) begin
        assert (count[r] >= 2'(even_release[r]) + 2'(odd_release[r]));
        assert (!(written[r] && (even_release[r] || odd_release[r])));
        assert (!(written[r] && count[r] != 2'd0));
      end
      for (int i = 0; i < TILES; i++) begin
        for (int j = i + 2; j < TILES; j += 2) begin
          assert (!(release_valid[i] && release_valid[j] && release_band[i] == release_band[j]));
        end
      end
    end
  end

endmodule
