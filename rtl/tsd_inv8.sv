// Inverse 8x8 transform of a quadrant, from dequantized values in scan order to residual rows.
module tsd_inv8 #(
  parameter int QUANT_LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // DEQUANTIZED VALUES FROM THE LANES
  input  logic                                 reserve,        // a quadrant was launched
  output logic                                 quadrant_ready,
  input  logic                                 land_valid,
  input  logic [$clog2(64 / QUANT_LANES)-1:0]  land_select,    // scan position / QUANT_LANES
  input  logic [QUANT_LANES-1:0][15:0]         land_data,

  // RESIDUAL ROWS TO THE RECONSTRUCTION
  output logic                                 out_valid,
  output logic [1:0]                           out_quadrant,
  output logic [2:0]                           out_row,
  output logic [7:0][9:0]                      out_residual,
  input  logic                                 out_accept
);

  localparam int SELECT_BITS = $clog2(64 / QUANT_LANES);

  // Last scan position of each row.
  localparam int ROW_LAST [8] = '{28, 42, 43, 53, 54, 60, 61, 63};

  // Raster position to scan position of the 8x8 frame zigzag.
  localparam int SCAN8 [64] = '{
     0,  1,  5,  6, 14, 15, 27, 28,  2,  4,  7, 13, 16, 26, 29, 42,
     3,  8, 12, 17, 25, 30, 41, 43,  9, 11, 18, 24, 31, 40, 44, 53,
    10, 19, 23, 32, 39, 45, 52, 54, 20, 22, 33, 38, 46, 51, 55, 60,
    21, 34, 37, 47, 50, 56, 59, 61, 35, 36, 48, 49, 57, 58, 62, 63};

  typedef logic signed [23:0] value_t;
  typedef value_t [7:0]       vector_t;

  // BUTTERFLY
  function automatic vector_t butterfly_first(input vector_t d);
    vector_t a;
    a[0] = d[0] + d[4];
    a[4] = d[0] - d[4];
    a[2] = (d[2] >>> 1) - d[6];
    a[6] = d[2] + (d[6] >>> 1);
    a[1] = -d[3] + d[5] - d[7] - (d[7] >>> 1);
    a[3] = d[1] + d[7] - d[3] - (d[3] >>> 1);
    a[5] = -d[1] + d[7] + d[5] + (d[5] >>> 1);
    a[7] = d[3] + d[5] + d[1] + (d[1] >>> 1);
    return a;
  endfunction

  function automatic vector_t butterfly_second(input vector_t a);
    value_t  b0, b1, b2, b3, b4, b5, b6, b7;
    vector_t r;
    b0 = a[0] + a[6];
    b2 = a[4] + a[2];
    b4 = a[4] - a[2];
    b6 = a[0] - a[6];
    b1 = a[1] + (a[7] >>> 2);
    b7 = a[7] - (a[1] >>> 2);
    b3 = a[3] + (a[5] >>> 2);
    b5 = (a[3] >>> 2) - a[5];
    r[0] = b0 + b7;
    r[1] = b2 + b5;
    r[2] = b4 + b3;
    r[3] = b6 + b1;
    r[4] = b6 - b1;
    r[5] = b4 - b3;
    r[6] = b2 - b5;
    r[7] = b0 - b7;
    return r;
  endfunction

  // INPUT BUFFER
  // A row is read as soon as its last value lands. The next quadrant is launched only
  // after this row pass has begun on the previous one, which keeps its first writes
  // behind the reads of the rows they replace.
  logic signed [15:0] coef [64];            // raster order
  logic [7:0]         row_complete;
  logic [7:0]         row_written;
  logic [2:0]         read_row;
  logic               row_read;
  logic [1:0]         launched;
  logic [1:0]         started;
  logic               transpose_busy;
  logic               transpose_full;

  assign quadrant_ready = (launched == started);
  assign row_read   = row_complete[read_row] && (read_row != 3'd0 || !transpose_busy);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++)
      if (land_valid && land_select == SELECT_BITS'(SCAN8[r] / QUANT_LANES))
        coef[r] <= land_data[SCAN8[r] % QUANT_LANES];
  end

  always_comb begin
    row_written = 8'd0;
    for (int r = 0; r < 64; r++)
      if (land_valid && land_select == SELECT_BITS'(SCAN8[r] / QUANT_LANES))
        row_written[r / 8] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_complete <= 8'd0;
      read_row     <= 3'd0;
      launched     <= 2'd0;
      started      <= 2'd0;
    end else begin
      if (reserve)
        launched <= launched + 2'd1;
      if (row_read) begin
        read_row               <= read_row + 3'd1;
        row_complete[read_row] <= 1'b0;
        if (read_row == 3'd0)
          started <= started + 2'd1;
      end
      for (int v = 0; v < 8; v++)
        if (land_valid && land_select == SELECT_BITS'(ROW_LAST[v] / QUANT_LANES))
          row_complete[v] <= 1'b1;
    end
  end

  // ROW PASS
  vector_t    row_in;
  logic       row_valid;
  logic [2:0] row_index;
  vector_t    row_data;
  vector_t    row_out;

  always_comb begin
    for (int u = 0; u < 8; u++)
      row_in[u] = 24'(coef[{read_row, 3'(u)}]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_valid <= 1'b0;
    else
      row_valid <= row_read;
  end

  always_ff @(posedge clk) begin
    row_index <= read_row;
    row_data  <= butterfly_first(row_in);
  end

  assign row_out = butterfly_second(row_data);

  // TRANSPOSE BUFFER
  logic signed [18:0] transpose [8][8];     // [row][column]
  logic [2:0]         read_column;
  logic               column_read;
  logic               out_busy;

  assign column_read = (read_column != 3'd0) || (transpose_full && !out_busy);

  always_ff @(posedge clk) begin
    if (row_valid)
      for (int u = 0; u < 8; u++)
        transpose[row_index][u] <= row_out[u][18:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transpose_busy <= 1'b0;
      transpose_full <= 1'b0;
      read_column    <= 3'd0;
    end else begin
      if (row_read && read_row == 3'd0)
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
  vector_t    column_data;
  vector_t    column_out;

  always_comb begin
    for (int v = 0; v < 8; v++)
      column_in[v] = 24'(transpose[v][read_column]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else
      column_valid <= column_read;
  end

  always_ff @(posedge clk) begin
    column_index <= read_column;
    column_data  <= butterfly_first(column_in);
  end

  assign column_out = butterfly_second(column_data);

  // OUTPUT BUFFER
  logic signed [9:0] residual [8][8];       // [row][column], (r + 32) >> 6 clipped to 10 bits
  logic              out_full;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++)
      if (column_valid) begin
        if (column_out[v] > 24'sd16351)
          residual[v][column_index] <= 10'sd255;
        else if (column_out[v] < -24'sd16416)
          residual[v][column_index] <= -10'sd256;
        else
          residual[v][column_index] <= 10'((column_out[v] + 24'sd32) >>> 6);
      end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy     <= 1'b0;
      out_full     <= 1'b0;
      out_row      <= 3'd0;
      out_quadrant <= 2'd0;
    end else begin
      if (column_read && read_column == 3'd0)
        out_busy <= 1'b1;
      if (column_valid && column_index == 3'd7)
        out_full <= 1'b1;
      if (out_valid && out_accept) begin
        out_row <= out_row + 3'd1;
        if (out_row == 3'd7) begin
          out_busy     <= 1'b0;
          out_full     <= 1'b0;
          out_quadrant <= out_quadrant + 2'd1;
        end
      end
    end
  end

  assign out_valid = out_full;

  always_comb begin
    for (int u = 0; u < 8; u++)
      out_residual[u] = residual[out_row][u];
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (row_written & row_complete) == 8'd0);

endmodule
