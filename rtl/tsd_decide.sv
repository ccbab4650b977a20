// Lagrangian costs of both transform sizes and the size and pattern choice.
module tsd_decide (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [5:0]  qp,
  input  logic [15:0] lambda,
  input  logic        allow_8x8,
  input  logic [7:0]  tag,
  input  logic [87:0] d0,
  input  logic [87:0] d4,
  input  logic [87:0] d8,
  input  logic [71:0] rate4,
  input  logic [71:0] rate8,
  input  logic [3:0]  nonzero4,
  input  logic [3:0]  nonzero8,
  input  logic [7:0]  gen4,
  input  logic [7:0]  gen8,

  output logic        busy,
  output logic        done,
  output logic        use_8x8,
  output logic [3:0]  cbp,
  output logic [63:0] decision
);

  // SEQUENCING
  logic       running;
  logic       issuing;
  logic [2:0] item;           // bit 2 is the size, bits 1:0 the quadrant
  logic       finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      issuing <= 1'b0;
      item    <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        issuing <= 1'b1;
        item    <= '0;
      end else if (issuing) begin
        item <= item + 3'd1;
        if (item == 3'd7) begin
          issuing <= 1'b0;
        end
      end
      if (done) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = running;

  // OPERAND SELECT
  logic        select_valid;
  logic        select_last;
  logic        select_size;
  logic [1:0]  select_quadrant;
  logic [17:0] select_rate;
  logic [21:0] select_distortion;
  logic [21:0] select_d0;
  logic        select_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    select_last     <= item == 3'd7;
    select_size     <= item[2];
    select_quadrant <= item[1:0];
    select_d0       <= d0[22*item[1:0] +: 22];
    if (item[2]) begin
      select_rate       <= rate8[18*item[1:0] +: 18];
      select_distortion <= d8[22*item[1:0] +: 22];
      select_nonzero    <= nonzero8[item[1:0]];
    end else begin
      select_rate       <= rate4[18*item[1:0] +: 18];
      select_distortion <= d4[22*item[1:0] +: 22];
      select_nonzero    <= nonzero4[item[1:0]];
    end
  end

  // PARTIAL PRODUCTS
  logic        partial_valid;
  logic        partial_last;
  logic        partial_size;
  logic [1:0]  partial_quadrant;
  logic [16:0] partial_low;      // lambda times the low rate bits, shifted right by 8
  logic [24:0] partial_high;
  logic [21:0] partial_distortion;
  logic [21:0] partial_d0;
  logic        partial_nonzero;
  logic [16:0] low_product;

  assign low_product = 17'((25'(lambda) * 25'(select_rate[8:0])) >> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_last       <= select_last;
    partial_size       <= select_size;
    partial_quadrant   <= select_quadrant;
    partial_low        <= low_product;
    partial_high       <= lambda * select_rate[17:9];
    partial_distortion <= select_distortion;
    partial_d0         <= select_d0;
    partial_nonzero    <= select_nonzero;
  end

  // PRODUCT
  logic        product_valid;
  logic        product_last;
  logic        product_size;
  logic [1:0]  product_quadrant;
  logic [25:0] product;          // product shifted right by 8
  logic [21:0] product_distortion;
  logic [21:0] product_d0;
  logic        product_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last       <= partial_last;
    product_size       <= partial_size;
    product_quadrant   <= partial_quadrant;
    product            <= {partial_high, 1'b0} + 26'(partial_low);
    product_distortion <= partial_distortion;
    product_d0         <= partial_d0;
    product_nonzero    <= partial_nonzero;
  end

  // QUADRANT COST
  logic        cost_valid;
  logic        cost_last;
  logic        cost_size;
  logic [1:0]  cost_quadrant;
  logic [26:0] cost;
  logic [21:0] cost_d0;
  logic        cost_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    cost_last     <= product_last;
    cost_size     <= product_size;
    cost_quadrant <= product_quadrant;
    cost          <= 27'(product_distortion) + 27'(product);
    cost_d0       <= product_d0;
    cost_nonzero  <= product_nonzero;
  end

  // PATTERN AND TOTALS
  logic        coded;
  logic [26:0] contribution;
  logic [28:0] total4;
  logic [28:0] total8;
  logic [3:0]  cbp4;
  logic [3:0]  cbp8;

  assign coded        = cost_nonzero && cost < 27'(cost_d0);
  assign contribution = coded ? cost : 27'(cost_d0);

  always_ff @(posedge clk) begin
    if (start) begin
      total4 <= '0;
      total8 <= '0;
    end else if (cost_valid) begin
      if (cost_size) begin
        total8              <= total8 + 29'(contribution);
        cbp8[cost_quadrant] <= coded;
      end else begin
        total4              <= total4 + 29'(contribution);
        cbp4[cost_quadrant] <= coded;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
      done   <= 1'b0;
    end else begin
      finish <= cost_valid && cost_last;
      done   <= finish;
    end
  end

  // RESULT
  logic choose_8x8;

  assign choose_8x8 = allow_8x8 && total8 < total4;

  always_ff @(posedge clk) begin
    if (finish) begin
      use_8x8  <= choose_8x8;
      cbp      <= choose_8x8 ? cbp8 : cbp4;
      decision <= {24'd0, gen8, gen4, 4'd0, choose_8x8 ? cbp8 : cbp4, 1'b0,
                   choose_8x8 && cbp8 != 4'd0, qp, tag};
    end
  end

endmodule
