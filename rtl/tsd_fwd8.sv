// Forward 8x8 transform of a quadrant, with its transpose and coefficient buffers.
module tsd_fwd8 #(
  parameter int QUANT_LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // RESIDUAL ROWS
  input  logic                                 row_claim,      // row 0 of a quadrant was read
  input  logic                                 row_valid,
  input  logic [2:0]                           row_index,
  input  logic [7:0][8:0]                      row_residual,
  output logic                                 row_free,

  // COEFFICIENTS TO THE LANES
  input  logic                                 copy,           // next quadrant becomes active
  output logic                                 next_full,
  input  logic [$clog2(64 / QUANT_LANES)-1:0]  lane_select,
  output logic [QUANT_LANES-1:0][15:0]         lane_coef
);

  // Raster position to scan position of the 8x8 frame zigzag.
  localparam int SCAN8 [64] = '{
     0,  1,  5,  6, 14, 15, 27, 28,  2,  4,  7, 13, 16, 26, 29, 42,
     3,  8, 12, 17, 25, 30, 41, 43,  9, 11, 18, 24, 31, 40, 44, 53,
    10, 19, 23, 32, 39, 45, 52, 54, 20, 22, 33, 38, 46, 51, 55, 60,
    21, 34, 37, 47, 50, 56, 59, 61, 35, 36, 48, 49, 57, 58, 62, 63};

  typedef logic signed [16:0] value_t;
  typedef value_t [7:0]       vector_t;
  typedef value_t [11:0]      partial_t;

  // BUTTERFLY
  // The odd terms b4 to b7 are left as two addends each, so that the column pass can
  // put a register between the two halves of the adder tree.
  function automatic partial_t butterfly_partial(input vector_t p);
    value_t   a0, a1, a2, a3, a4, a5, a6, a7;
    partial_t t;
    a0 = p[0] + p[7];
    a1 = p[1] + p[6];
    a2 = p[2] + p[5];
    a3 = p[3] + p[4];
    a4 = p[0] - p[7];
    a5 = p[1] - p[6];
    a6 = p[2] - p[5];
    a7 = p[3] - p[4];
    t[0]  = a0 + a3;
    t[1]  = a1 + a2;
    t[2]  = a0 - a3;
    t[3]  = a1 - a2;
    t[4]  = a5 + a6;
    t[5]  = (a4 >>> 1) + a4;
    t[6]  = a4 - a7;
    t[7]  = (a6 >>> 1) + a6;
    t[8]  = a4 + a7;
    t[9]  = (a5 >>> 1) + a5;
    t[10] = a5 - a6;
    t[11] = (a7 >>> 1) + a7;
    return t;
  endfunction

  function automatic vector_t butterfly_even_odd(input partial_t t);
    vector_t b;
    b[0] = t[0];
    b[1] = t[1];
    b[2] = t[2];
    b[3] = t[3];
    b[4] = t[4] + t[5];
    b[5] = t[6] - t[7];
    b[6] = t[8] - t[9];
    b[7] = t[10] + t[11];
    return b;
  endfunction

  function automatic vector_t butterfly_output(input vector_t b);
    vector_t c;
    c[0] = b[0] + b[1];
    c[4] = b[0] - b[1];
    c[2] = b[2] + (b[3] >>> 1);
    c[6] = (b[2] >>> 1) - b[3];
    c[1] = b[4] + (b[7] >>> 2);
    c[7] = (b[4] >>> 2) - b[7];
    c[3] = b[5] + (b[6] >>> 2);
    c[5] = b[6] - (b[5] >>> 2);
    return c;
  endfunction

  // ROW PASS
  vector_t            row_in;
  vector_t            row_out;
  logic signed [11:0] transpose [8][8];     // [row][column]

  always_comb begin
    for (int i = 0; i < 8; i++)
      row_in[i] = 17'($signed(row_residual[i]));
    row_out = butterfly_output(butterfly_even_odd(butterfly_partial(row_in)));
  end

  always_ff @(posedge clk) begin
    if (row_valid)
      for (int u = 0; u < 8; u++)
        transpose[row_index][u] <= row_out[u][11:0];
  end

  // TRANSPOSE BUFFER STATE
  logic       transpose_busy;
  logic       transpose_full;
  logic [2:0] read_column;
  logic       column_read;

  assign column_read = (read_column != 3'd0) || (transpose_full && !next_full);
  assign row_free    = !transpose_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      transpose_busy <= 1'b0;
      transpose_full <= 1'b0;
      read_column    <= 3'd0;
    end else begin
      if (row_claim)
        transpose_busy <= 1'b1;
      if (row_valid && row_index == 3'd7)
        transpose_full <= 1'b1;
      if (column_read) begin
        read_column <= read_column + 3'd1;
        if (read_column == 3'd7) begin
          transpose_busy <= 1'b0;
          transpose_full <= 1'b0;
        end
      end
    end
  end

  // COLUMN PASS
  vector_t    column_in;
  logic       column_valid;
  logic [2:0] column_index;
  partial_t   column_data;
  vector_t    column_out;

  always_comb begin
    for (int v = 0; v < 8; v++)
      column_in[v] = 17'(transpose[v][read_column]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else
      column_valid <= column_read;
  end

  always_ff @(posedge clk) begin
    column_index <= read_column;
    column_data  <= butterfly_partial(column_in);
  end

  assign column_out = butterfly_output(butterfly_even_odd(column_data));

  // COEFFICIENT BUFFERS
  logic signed [15:0] coef_next [64];       // scan order
  logic signed [15:0] coef_active [64];

  always_ff @(posedge clk) begin
    if (rst)
      next_full <= 1'b0;
    else if (column_valid && column_index == 3'd7)
      next_full <= 1'b1;
    else if (copy)
      next_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++)
      for (int u = 0; u < 8; u++)
        if (column_valid && column_index == 3'(u))
          coef_next[SCAN8[8 * v + u]] <= column_out[v][15:0];
    if (copy)
      coef_active <= coef_next;
  end

  always_comb begin
    for (int j = 0; j < QUANT_LANES; j++)
      lane_coef[j] = coef_active[QUANT_LANES * lane_select + j];
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !copy || next_full);

endmodule
