// Inverse 4x4 transform of the blocks of a quadrant, from dequantized values in scan order to residual rows.
module tsd_inv4 #(
  parameter int QUANT_LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // DEQUANTIZED VALUES FROM THE LANES
  input  logic                                 reserve,        // a block was launched
  input  logic                                 reserve_side,   // left or right block of a pair
  output logic [1:0]                           side_ready,
  input  logic                                 land_valid,
  input  logic                                 land_side,
  input  logic [$clog2(16 / QUANT_LANES)-1:0]  land_step,      // scan position / QUANT_LANES
  input  logic [QUANT_LANES-1:0][15:0]         land_data,

  // RESIDUAL ROWS OF A BLOCK PAIR TO THE RECONSTRUCTION
  output logic                                 out_valid,
  output logic [1:0]                           out_quadrant,
  output logic [2:0]                           out_row,
  output logic [7:0][9:0]                      out_residual,
  input  logic                                 out_accept
);

  localparam int STEP_BITS = $clog2(16 / QUANT_LANES);
  localparam int LAST_STEP = 16 / QUANT_LANES - 1;

  // Raster position to scan position of the 4x4 frame zigzag.
  localparam int SCAN4 [16] = '{0, 1, 5, 6, 2, 4, 7, 12, 3, 8, 11, 13, 9, 10, 14, 15};

  typedef logic signed [20:0] value_t;
  typedef value_t [3:0]       vector_t;

  // BUTTERFLY
  function automatic vector_t inverse4(input vector_t d);
    value_t  e, f, g, h;
    vector_t r;
    e = d[0] + d[2];
    f = d[0] - d[2];
    g = (d[1] >>> 1) - d[3];
    h = d[1] + (d[3] >>> 1);
    r[0] = e + h;
    r[1] = f + g;
    r[2] = f - g;
    r[3] = e - h;
    return r;
  endfunction

  // INPUT BLOCKS
  // Left and right blocks of a pair alternate, so one block buffer serves each side.
  // A side is released as its row pass begins. The next block for that side lands at
  // least nine cycles after its launch, when the four rows have long been read.
  logic signed [15:0] block [2][16];        // [side][raster position]
  logic [1:0]         block_busy;
  logic [1:0]         block_full;
  logic               read_side;
  logic [1:0]         read_row;
  logic               row_read;
  logic               read_bank;
  logic [1:0]         transpose_full;

  assign side_ready = ~block_busy;
  assign row_read   = (read_row != 2'd0) || (block_full[read_side] && !transpose_full[read_bank]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < 16; r++)
        if (land_valid && land_side == 1'(b) && land_step == STEP_BITS'(SCAN4[r] / QUANT_LANES))
          block[b][r] <= land_data[SCAN4[r] % QUANT_LANES];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_busy <= 2'b00;
      block_full <= 2'b00;
      read_side  <= 1'b0;
      read_row   <= 2'd0;
      read_bank  <= 1'b0;
    end else begin
      if (reserve)
        block_busy[reserve_side] <= 1'b1;
      if (land_valid && land_step == STEP_BITS'(LAST_STEP))
        block_full[land_side] <= 1'b1;
      if (row_read) begin
        read_row <= read_row + 2'd1;
        if (read_row == 2'd0) begin
          block_busy[read_side] <= 1'b0;
          block_full[read_side] <= 1'b0;
        end
        if (read_row == 2'd3) begin
          read_side <= !read_side;
          read_bank <= !read_bank;
        end
      end
    end
  end

  // ROW PASS
  // Two transpose banks let the row pass of one block run beside the column pass of
  // the block before it.
  logic               row_valid;
  logic [1:0]         row_index;
  logic               row_bank;
  logic               row_side;
  vector_t            row_data;
  vector_t            row_out;
  logic signed [17:0] transpose [2][4][4];  // [bank][row][column]
  logic [1:0]         transpose_side;

  always_ff @(posedge clk) begin
    if (rst)
      row_valid <= 1'b0;
    else
      row_valid <= row_read;
  end

  always_ff @(posedge clk) begin
    row_index <= read_row;
    row_bank  <= read_bank;
    row_side  <= read_side;
    for (int u = 0; u < 4; u++)
      row_data[u] <= 21'(block[read_side][{read_row, 2'(u)}]);
  end

  assign row_out = inverse4(row_data);

  always_ff @(posedge clk) begin
    if (row_valid) begin
      transpose_side[row_bank] <= row_side;
      for (int u = 0; u < 4; u++)
        transpose[row_bank][row_index][u] <= row_out[u][17:0];
    end
  end

  // COLUMN PASS
  logic signed [9:0] residual [2][4][4];    // [side][row][column], (r + 32) >> 6 clipped to 10 bits
  logic [1:0]        residual_full;
  logic              column_bank;
  logic              column_side;
  logic [1:0]        read_column;
  logic              column_read;
  logic              column_valid;
  logic [1:0]        column_index;
  logic              column_write_side;
  vector_t           column_data;
  vector_t           column_out;

  assign column_side = transpose_side[column_bank];
  assign column_read = (read_column != 2'd0) || (transpose_full[column_bank] && !residual_full[column_side]);

  always_ff @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else
      column_valid <= column_read;
  end

  always_ff @(posedge clk) begin
    column_index      <= read_column;
    column_write_side <= column_side;
    for (int v = 0; v < 4; v++)
      column_data[v] <= 21'(transpose[column_bank][v][read_column]);
  end

  assign column_out = inverse4(column_data);

  always_ff @(posedge clk) begin
    if (column_valid)
      for (int v = 0; v < 4; v++)
        if (column_out[v] > 21'sd16351)
          residual[column_write_side][v][column_index] <= 10'sd255;
        else if (column_out[v] < -21'sd16416)
          residual[column_write_side][v][column_index] <= -10'sd256;
        else
          residual[column_write_side][v][column_index] <= 10'((column_out[v] + 21'sd32) >>> 6);
  end

  // PAIR ROWS
  logic [1:0] out_index;
  logic [2:0] pair_count;                   // block pairs done, modulo 8

  assign out_valid    = residual_full == 2'b11;
  assign out_quadrant = pair_count[2:1];
  assign out_row      = {pair_count[0], out_index};

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      out_residual[u]     = residual[0][out_index][u];
      out_residual[u + 4] = residual[1][out_index][u];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_bank    <= 1'b0;
      transpose_full <= 2'b00;
      read_column    <= 2'd0;
      residual_full  <= 2'b00;
      out_index      <= 2'd0;
      pair_count     <= 3'd0;
    end else begin
      if (row_valid && row_index == 2'd3)
        transpose_full[row_bank] <= 1'b1;
      if (column_read) begin
        read_column <= read_column + 2'd1;
        if (read_column == 2'd3) begin
          transpose_full[column_bank] <= 1'b0;
          column_bank                 <= !column_bank;
        end
      end
      if (column_valid && column_index == 2'd3)
        residual_full[column_write_side] <= 1'b1;
      if (out_valid && out_accept) begin
        out_index <= out_index + 2'd1;
        if (out_index == 2'd3) begin
          residual_full <= 2'b00;
          pair_count    <= pair_count + 3'd1;
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !land_valid || (block_busy[land_side] && !block_full[land_side]));

endmodule
