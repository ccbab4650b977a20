// Forward 4x4 transform of the four blocks of a quadrant, with transpose and coefficient buffers.
module tsd_fwd4 #(
  parameter int QUANT_LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // RESIDUAL ROWS
  input  logic                                 row_claim,      // row 0 or 4 of a quadrant was read
  input  logic                                 row_claim_half,
  input  logic                                 row_valid,
  input  logic [2:0]                           row_index,
  input  logic [7:0][8:0]                      row_residual,
  output logic [1:0]                           half_free,

  // COEFFICIENTS TO THE LANES
  input  logic                                 release_valid,  // lanes have taken a block
  input  logic [1:0]                           release_block,
  output logic [3:0]                           block_full,
  input  logic [$clog2(64 / QUANT_LANES)-1:0]  lane_select,
  output logic [QUANT_LANES-1:0][15:0]         lane_coef
);

  // Raster position to scan position of the 4x4 frame zigzag.
  localparam int SCAN4 [16] = '{0, 1, 5, 6, 2, 4, 7, 12, 3, 8, 11, 13, 9, 10, 14, 15};

  typedef logic signed [15:0] value_t;
  typedef value_t [3:0]       vector_t;

  // BUTTERFLY
  function automatic vector_t forward4(input vector_t p);
    value_t  a0, a1, a2, a3;
    vector_t c;
    a0 = p[0] + p[3];
    a1 = p[1] + p[2];
    a2 = p[1] - p[2];
    a3 = p[0] - p[3];
    c[0] = a0 + a1;
    c[1] = (a3 <<< 1) + a2;
    c[2] = a0 - a1;
    c[3] = a3 - (a2 <<< 1);
    return c;
  endfunction

  // ROW PASS
  vector_t            left_in;
  vector_t            right_in;
  vector_t            left_out;
  vector_t            right_out;
  logic signed [11:0] transpose [8][8];     // [row][column] of the quadrant

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      left_in[i]  = 16'($signed(row_residual[i]));
      right_in[i] = 16'($signed(row_residual[i + 4]));
    end
    left_out  = forward4(left_in);
    right_out = forward4(right_in);
  end

  always_ff @(posedge clk) begin
    if (row_valid)
      for (int u = 0; u < 4; u++) begin
        transpose[row_index][u]     <= left_out[u][11:0];
        transpose[row_index][u + 4] <= right_out[u][11:0];
      end
  end

  // TRANSPOSE BUFFER STATE
  logic [1:0] half_busy;
  logic [1:0] half_full;
  logic [1:0] read_block;
  logic [1:0] read_column;
  logic       column_read;

  assign column_read = (read_column != 2'd0) ||
                       (half_full[read_block[1]] && !block_full[read_block]);
  assign half_free   = ~half_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_busy   <= 2'b00;
      half_full   <= 2'b00;
      read_block  <= 2'd0;
      read_column <= 2'd0;
    end else begin
      if (row_claim)
        half_busy[row_claim_half] <= 1'b1;
      if (row_valid && row_index[1:0] == 2'd3)
        half_full[row_index[2]] <= 1'b1;
      if (column_read) begin
        read_column <= read_column + 2'd1;
        if (read_column == 2'd3) begin
          read_block <= read_block + 2'd1;
          if (read_block[0]) begin
            half_busy[read_block[1]] <= 1'b0;
            half_full[read_block[1]] <= 1'b0;
          end
        end
      end
    end
  end

  // COLUMN PASS
  logic       column_valid;
  logic [1:0] column_block;
  logic [1:0] column_index;
  vector_t    column_data;
  vector_t    column_out;

  always_ff @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else
      column_valid <= column_read;
  end

  always_ff @(posedge clk) begin
    column_block <= read_block;
    column_index <= read_column;
    for (int v = 0; v < 4; v++)
      column_data[v] <= 16'(transpose[{read_block[1], 2'(v)}][{read_block[0], read_column}]);
  end

  assign column_out = forward4(column_data);

  // COEFFICIENT BUFFER
  logic signed [15:0] coef [64];            // 16 * block + scan position

  always_ff @(posedge clk) begin
    if (rst)
      block_full <= 4'b0000;
    else
      for (int b = 0; b < 4; b++)
        if (column_valid && column_block == 2'(b) && column_index == 2'd3)
          block_full[b] <= 1'b1;
        else if (release_valid && release_block == 2'(b))
          block_full[b] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      for (int v = 0; v < 4; v++)
        for (int u = 0; u < 4; u++)
          if (column_valid && column_block == 2'(b) && column_index == 2'(u))
            coef[16 * b + SCAN4[4 * v + u]] <= column_out[v];
  end

  always_comb begin
    for (int j = 0; j < QUANT_LANES; j++)
      lane_coef[j] = coef[QUANT_LANES * lane_select + j];
  end

endmodule
