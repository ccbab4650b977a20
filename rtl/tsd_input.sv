// Input stage: macroblock framing, original and prediction writes, and D0.
module tsd_input (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_orig,
  input  logic [63:0] beat_pred,
  input  logic [31:0] beat_header,
  output logic        beat_ready,

  input  logic [1:0]  half_free,
  input  logic        beat_bank,
  output logic        accepting,    // a beat of the current or next macroblock can be taken
  output logic        active,       // inside a macroblock

  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] orig_write_data,
  output logic [63:0] pred_write_data,

  output logic        start,
  output logic        start_half,
  output logic [5:0]  qp,
  output logic [15:0] lambda,
  output logic        allow_8x8,
  output logic [7:0]  tag,
  output logic        bank,

  output logic        complete,
  output logic        complete_half,
  output logic [87:0] d0
);

  // FRAMING
  logic       half;
  logic       next_half;
  logic [4:0] beat_count;
  logic       take;
  logic       take_first;
  logic       take_next;
  logic       target_half;

  assign beat_ready  = !beat_first || active || half_free[next_half];
  assign accepting   = active || half_free[next_half];
  assign take        = beat_valid && beat_ready;
  assign take_first  = take && beat_first;
  assign take_next   = take && !beat_first && active;
  assign target_half = active ? half : next_half;

  // A first beat inside a macroblock restarts it in the same half.
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      half       <= 1'b0;
      next_half  <= 1'b0;
      beat_count <= '0;
    end else if (take_first) begin
      active     <= 1'b1;
      half       <= target_half;
      beat_count <= 5'd1;
    end else if (take_next) begin
      beat_count <= beat_count + 5'd1;
      if (beat_count == 5'd31) begin
        active    <= 1'b0;
        next_half <= ~half;
      end
    end
  end

  // MEMORY WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= take_first || take_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      write_address <= {target_half, 5'd0};
    end else begin
      write_address <= {half, beat_count};
    end
    orig_write_data <= beat_orig;
    pred_write_data <= beat_pred;
  end

  // HEADER
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= take_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      start_half <= target_half;
      qp         <= (beat_header[5:0] > 6'd51) ? 6'd51 : beat_header[5:0];
      lambda     <= beat_header[21:6];
      allow_8x8  <= beat_header[22];
      tag        <= beat_header[31:24];
      bank       <= beat_bank;
    end
  end

  // D0 ABSOLUTE DIFFERENCES
  logic       diff_valid;
  logic       diff_first;
  logic       diff_last;
  logic       diff_half;
  logic [1:0] diff_quadrant;
  logic [7:0] diff_magnitude [8];
  logic [8:0] difference [8];
  logic [7:0] magnitude [8];

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      difference[sample] = {1'b0, beat_orig[8*sample +: 8]} - {1'b0, beat_pred[8*sample +: 8]};
      magnitude[sample]  = difference[sample][8] ? 8'(-difference[sample]) : difference[sample][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= take_first || take_next;
    end
  end

  always_ff @(posedge clk) begin
    diff_first <= take_first;
    diff_last  <= take_next && beat_count == 5'd31;
    diff_half  <= target_half;
    if (take_first) begin
      diff_quadrant <= 2'd0;
    end else begin
      diff_quadrant <= {beat_count[4], beat_count[0]};
    end
    diff_magnitude <= magnitude;
  end

  // D0 SQUARES
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic        square_half;
  logic [1:0]  square_quadrant;
  logic [15:0] square [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_first    <= diff_first;
    square_last     <= diff_last;
    square_half     <= diff_half;
    square_quadrant <= diff_quadrant;
    for (int sample = 0; sample < 8; sample++) begin
      square[sample] <= diff_magnitude[sample] * diff_magnitude[sample];
    end
  end

  // D0 BEAT SUM
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic        sum_half;
  logic [1:0]  sum_quadrant;
  logic [18:0] beat_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first    <= square_first;
    sum_last     <= square_last;
    sum_half     <= square_half;
    sum_quadrant <= square_quadrant;
    beat_sum     <= 19'(square[0]) + 19'(square[1]) + 19'(square[2]) + 19'(square[3])
                  + 19'(square[4]) + 19'(square[5]) + 19'(square[6]) + 19'(square[7]);
  end

  // D0 ACCUMULATION
  logic [21:0] quadrant_sum [4];

  // The first beat clears all four sums, which also discards a dropped macroblock.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        if (sum_quadrant == 2'(quadrant)) begin
          quadrant_sum[quadrant] <= (sum_first ? 22'd0 : quadrant_sum[quadrant]) + 22'(beat_sum);
        end else if (sum_first) begin
          quadrant_sum[quadrant] <= 22'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else begin
      complete <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      complete_half <= sum_half;
    end
  end

  assign d0 = {quadrant_sum[3], quadrant_sum[2], quadrant_sum[1], quadrant_sum[0]};

endmodule
