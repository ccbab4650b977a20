// Quantizer and dequantizer of one coefficient a cycle.
module tsd_quant_lane (
  input  logic               clk,
  input  logic               in_size8,
  input  logic [3:0]         in_qp_quotient,    // qp / 6
  input  logic signed [15:0] in_coef,
  input  logic [15:0]        in_quant_scale,
  input  logic [15:0]        in_dequant_scale,
  output logic signed [15:0] level,             // four cycles after the inputs
  output logic signed [15:0] dequant            // seven cycles after the inputs
);

  // MAGNITUDE AND SHIFT AMOUNTS
  logic        negative_0;
  logic [15:0] magnitude_0;
  logic [4:0]  qbits_0;
  logic [3:0]  dequant_shift_0;             // right shift of (l * s) << 4
  logic [15:0] quant_scale_0;
  logic [15:0] dequant_scale_0;

  always_ff @(posedge clk) begin
    negative_0      <= in_coef[15];
    magnitude_0     <= in_coef[15] ? 16'(-in_coef) : 16'(in_coef);
    qbits_0         <= in_size8 ? 5'(16 + in_qp_quotient) : 5'(15 + in_qp_quotient);
    dequant_shift_0 <= in_size8 ? 4'(10 - in_qp_quotient) : 4'(8 - in_qp_quotient);
    quant_scale_0   <= in_quant_scale;
    dequant_scale_0 <= in_dequant_scale;
  end

  // QUANTIZER PARTIAL PRODUCTS
  logic [23:0] product_low_1;
  logic [23:0] product_high_1;
  logic        negative_1;
  logic [4:0]  qbits_1;
  logic [3:0]  dequant_shift_1;
  logic [15:0] dequant_scale_1;

  always_ff @(posedge clk) begin
    product_low_1   <= magnitude_0 * quant_scale_0[7:0];
    product_high_1  <= magnitude_0 * quant_scale_0[15:8];
    negative_1      <= negative_0;
    qbits_1         <= qbits_0;
    dequant_shift_1 <= dequant_shift_0;
    dequant_scale_1 <= dequant_scale_0;
  end

  // QUANTIZER SUM
  logic [21:0] rounding;
  logic [32:0] product_2;
  logic        negative_2;
  logic [4:0]  qbits_2;
  logic [3:0]  dequant_shift_2;
  logic [15:0] dequant_scale_2;

  // (1 << qbits) / 6 for the inter rounding offset
  always_comb begin
    case (qbits_1)
      5'd15:   rounding = 22'd5461;
      5'd16:   rounding = 22'd10922;
      5'd17:   rounding = 22'd21845;
      5'd18:   rounding = 22'd43690;
      5'd19:   rounding = 22'd87381;
      5'd20:   rounding = 22'd174762;
      5'd21:   rounding = 22'd349525;
      5'd22:   rounding = 22'd699050;
      5'd23:   rounding = 22'd1398101;
      default: rounding = 22'd2796202;
    endcase
  end

  always_ff @(posedge clk) begin
    product_2       <= 33'(product_low_1) + {1'b0, product_high_1, 8'd0} + 33'(rounding);
    negative_2      <= negative_1;
    qbits_2         <= qbits_1;
    dequant_shift_2 <= dequant_shift_1;
    dequant_scale_2 <= dequant_scale_1;
  end

  // LEVEL
  logic [32:0] shifted;
  logic [14:0] level_magnitude;
  logic [3:0]  dequant_shift_3;
  logic [15:0] dequant_scale_3;

  assign shifted         = product_2 >> qbits_2;
  assign level_magnitude = (shifted > 33'd32767) ? 15'd32767 : shifted[14:0];

  always_ff @(posedge clk) begin
    level           <= negative_2 ? -$signed({1'b0, level_magnitude}) : $signed({1'b0, level_magnitude});
    dequant_shift_3 <= dequant_shift_2;
    dequant_scale_3 <= dequant_scale_2;
  end

  // DEQUANTIZER PARTIAL PRODUCTS
  logic signed [24:0] scaled_low_4;
  logic signed [24:0] scaled_high_4;
  logic [3:0]         dequant_shift_4;

  always_ff @(posedge clk) begin
    scaled_low_4    <= level * $signed({1'b0, dequant_scale_3[7:0]});
    scaled_high_4   <= level * $signed({1'b0, dequant_scale_3[15:8]});
    dequant_shift_4 <= dequant_shift_3;
  end

  // DEQUANTIZER SUM AND ROUNDING
  logic signed [33:0] dequant_rounding;
  logic signed [33:0] scaled_5;
  logic [3:0]         dequant_shift_5;

  // A right shift above 4 is a true division and gets the half-step offset.
  always_comb begin
    if (dequant_shift_4 > 4'd4)
      dequant_rounding = 34'sd1 <<< (dequant_shift_4 - 4'd5);
    else
      dequant_rounding = 34'sd0;
  end

  always_ff @(posedge clk) begin
    scaled_5        <= 34'(scaled_low_4) + (34'(scaled_high_4) <<< 8) + dequant_rounding;
    dequant_shift_5 <= dequant_shift_4;
  end

  // DEQUANTIZER SHIFT AND CLIP
  logic signed [37:0] aligned;

  assign aligned = (38'(scaled_5) <<< 4) >>> dequant_shift_5;

  always_ff @(posedge clk) begin
    if (aligned > 38'sd32767)
      dequant <= 16'sd32767;
    else if (aligned < -38'sd32768)
      dequant <= -16'sd32768;
    else
      dequant <= aligned[15:0];
  end

endmodule
