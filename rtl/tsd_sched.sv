// Macroblock records and the start conditions of the pipeline stages.
module tsd_sched (
  input  logic        clk,
  input  logic        rst,

  input  logic        input_start,
  input  logic        input_start_half,
  input  logic [5:0]  input_qp,
  input  logic [15:0] input_lambda,
  input  logic        input_allow_8x8,
  input  logic [7:0]  input_tag,
  input  logic        input_bank,
  input  logic        input_complete,
  input  logic        input_complete_half,
  input  logic [87:0] input_d0,
  input  logic        input_active,
  output logic [1:0]  half_free,

  output logic        frontend_start,
  output logic        frontend_half,
  output logic [5:0]  frontend_qp,
  output logic        frontend_bank,
  input  logic        frontend_done,
  input  logic [4:0]  frontend_blocks4,
  input  logic [2:0]  frontend_blocks8,
  input  logic [87:0] frontend_dist4,
  input  logic [87:0] frontend_dist8,

  output logic        rate_start,
  output logic        rate_half,
  output logic [4:0]  rate4_blocks,
  output logic [2:0]  rate8_blocks,
  input  logic        rate4_done,
  input  logic [71:0] rate4_rate,
  input  logic [3:0]  rate4_nonzero,
  input  logic [7:0]  rate4_gen,
  input  logic        rate8_done,
  input  logic [71:0] rate8_rate,
  input  logic [3:0]  rate8_nonzero,
  input  logic [7:0]  rate8_gen,

  output logic        decide_start,
  output logic [5:0]  decide_qp,
  output logic [15:0] decide_lambda,
  output logic        decide_allow_8x8,
  output logic [7:0]  decide_tag,
  output logic [87:0] decide_d0,
  output logic [87:0] decide_d4,
  output logic [87:0] decide_d8,
  output logic [71:0] decide_rate4,
  output logic [71:0] decide_rate8,
  output logic [3:0]  decide_nonzero4,
  output logic [3:0]  decide_nonzero8,
  output logic [7:0]  decide_gen4,
  output logic [7:0]  decide_gen8,
  input  logic        decide_done,

  output logic        output_start,
  output logic        output_half,
  input  logic        output_pred_release,
  input  logic        output_done,

  output logic [1:0]  bank_held,
  output logic        idle
);

  // RECORDS BY HALF
  logic [5:0]  qp        [2];
  logic [15:0] lambda    [2];
  logic        allow_8x8 [2];
  logic [7:0]  tag       [2];
  logic        bank      [2];
  logic [87:0] d0        [2];
  logic [87:0] d4        [2];
  logic [87:0] d8        [2];

  always_ff @(posedge clk) begin
    if (input_start) begin
      qp[input_start_half]        <= input_qp;
      lambda[input_start_half]    <= input_lambda;
      allow_8x8[input_start_half] <= input_allow_8x8;
      tag[input_start_half]       <= input_tag;
      bank[input_start_half]      <= input_bank;
    end
    if (input_complete) begin
      d0[input_complete_half] <= input_d0;
    end
    if (frontend_done) begin
      d4[frontend_half] <= frontend_dist4;
      d8[frontend_half] <= frontend_dist8;
    end
  end

  // ESTIMATOR RESULTS
  // One copy is enough because the decision of a macroblock starts before the estimators can finish the next.
  always_ff @(posedge clk) begin
    if (rate4_done) begin
      decide_rate4    <= rate4_rate;
      decide_nonzero4 <= rate4_nonzero;
      decide_gen4     <= rate4_gen;
    end
    if (rate8_done) begin
      decide_rate8    <= rate8_rate;
      decide_nonzero8 <= rate8_nonzero;
      decide_gen8     <= rate8_gen;
    end
  end

  // STAGE STATE
  logic [1:0] pred_busy;        // input start to prediction read out
  logic [1:0] input_done;       // input complete to front end start
  logic [1:0] buffers_busy;     // front end start to output done
  logic [1:0] frontend_started; // front end start to estimator start
  logic [1:0] dist_valid;       // front end done to decision start
  logic [1:0] bank_valid;       // input start to front end done
  logic       frontend_running;
  logic       frontend_next;
  logic       rate4_running;
  logic       rate8_running;
  logic       rate4_finished;
  logic       rate8_finished;
  logic       rate_next;
  logic       decide_running;
  logic       decide_half;
  logic       decide_next;
  logic       output_running;

  logic       frontend_ready;
  logic       rate_ready;
  logic       decide_ready;

  assign frontend_ready = !frontend_running && input_done[frontend_next] && !buffers_busy[frontend_next];
  assign rate_ready     = !rate4_running && !rate8_running && frontend_started[rate_next];
  assign decide_ready   = !decide_running && !output_running
                       && rate4_finished && rate8_finished && dist_valid[decide_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_busy        <= '0;
      input_done       <= '0;
      buffers_busy     <= '0;
      frontend_started <= '0;
      dist_valid       <= '0;
      bank_valid       <= '0;
      frontend_start   <= 1'b0;
      frontend_running <= 1'b0;
      frontend_half    <= 1'b0;
      frontend_next    <= 1'b0;
      rate_start       <= 1'b0;
      rate4_running    <= 1'b0;
      rate8_running    <= 1'b0;
      rate4_finished   <= 1'b0;
      rate8_finished   <= 1'b0;
      rate_half        <= 1'b0;
      rate_next        <= 1'b0;
      decide_start     <= 1'b0;
      decide_running   <= 1'b0;
      decide_half      <= 1'b0;
      decide_next      <= 1'b0;
      output_running   <= 1'b0;
    end else begin
      frontend_start <= frontend_ready;
      rate_start     <= rate_ready;
      decide_start   <= decide_ready;

      // input
      if (input_start) begin
        pred_busy[input_start_half]  <= 1'b1;
        bank_valid[input_start_half] <= 1'b1;
      end
      if (input_complete) begin
        input_done[input_complete_half] <= 1'b1;
      end

      // front end
      if (frontend_ready) begin
        frontend_running                <= 1'b1;
        frontend_half                   <= frontend_next;
        frontend_next                   <= ~frontend_next;
        input_done[frontend_next]       <= 1'b0;
        buffers_busy[frontend_next]     <= 1'b1;
        frontend_started[frontend_next] <= 1'b1;
      end
      if (frontend_done) begin
        frontend_running          <= 1'b0;
        dist_valid[frontend_half] <= 1'b1;
        bank_valid[frontend_half] <= 1'b0;
      end

      // estimators
      if (rate_ready) begin
        rate4_running               <= 1'b1;
        rate8_running               <= 1'b1;
        rate_half                   <= rate_next;
        rate_next                   <= ~rate_next;
        frontend_started[rate_next] <= 1'b0;
      end
      if (rate4_done) begin
        rate4_running  <= 1'b0;
        rate4_finished <= 1'b1;
      end
      if (rate8_done) begin
        rate8_running  <= 1'b0;
        rate8_finished <= 1'b1;
      end

      // decision
      if (decide_ready) begin
        decide_running          <= 1'b1;
        decide_half             <= decide_next;
        decide_next             <= ~decide_next;
        dist_valid[decide_next] <= 1'b0;
        rate4_finished          <= 1'b0;
        rate8_finished          <= 1'b0;
      end
      if (decide_done) begin
        decide_running <= 1'b0;
        output_running <= 1'b1;
      end

      // output
      if (output_pred_release) begin
        pred_busy[decide_half] <= 1'b0;
      end
      if (output_done) begin
        output_running            <= 1'b0;
        buffers_busy[decide_half] <= 1'b0;
      end
    end
  end

  // FRONT END
  assign frontend_qp   = qp[frontend_half];
  assign frontend_bank = bank[frontend_half];

  // ESTIMATOR BLOCK COUNTS
  // Counts are forwarded while the front end works on the estimators' macroblock, and are full otherwise.
  logic same_macroblock;

  assign same_macroblock = frontend_running && frontend_half == rate_half;
  assign rate4_blocks    = same_macroblock ? frontend_blocks4 : 5'd16;
  assign rate8_blocks    = same_macroblock ? frontend_blocks8 : 3'd4;

  // DECISION AND OUTPUT
  assign decide_qp        = qp[decide_half];
  assign decide_lambda    = lambda[decide_half];
  assign decide_allow_8x8 = allow_8x8[decide_half];
  assign decide_tag       = tag[decide_half];
  assign decide_d0        = d0[decide_half];
  assign decide_d4        = d4[decide_half];
  assign decide_d8        = d8[decide_half];
  assign output_start     = decide_done;
  assign output_half      = decide_half;

  // STATUS
  assign half_free = ~pred_busy;
  assign idle      = pred_busy == 2'b00 && !output_running && !input_active;

  always_comb begin
    for (int scale = 0; scale < 2; scale++) begin
      bank_held[scale] = (bank_valid[0] && bank[0] == 1'(scale))
                      || (bank_valid[1] && bank[1] == 1'(scale));
    end
  end

  // CHECKS
  a_frontend_done: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !frontend_done || frontend_running);
  a_rate4_result_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(rate4_done && rate4_finished));
  a_rate8_result_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(rate8_done && rate8_finished));
  a_decide_output_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(decide_done && output_running));

endmodule
