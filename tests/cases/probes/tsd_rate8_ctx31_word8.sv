// CABAC rate estimator for the 8x8 transform.
module tsd_rate8 (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             half,
  output logic             busy,
  output logic             done,
  input  logic [2:0]       blocks_written,
  output logic             level_ren,
  output logic [6:0]       level_raddr,
  input  logic [63:0]      level_rdata,
  output logic             load_req,
  input  logic [3:0]       load_word,
  input  logic             load_valid,
  input  logic [27:0]      load_data,
  input  logic             load_done,
  input  logic [7:0]       load_gen,
  output logic [3:0][17:0] rate,
  output logic [3:0]       nonzero,
  output logic [7:0]       gen
);

  localparam int CONTEXTS = 34;
  localparam int SIG_BASE = 0;
  localparam int LAST_BASE = 15;
  localparam int FIRST_BASE = 24;
  localparam int OTHER_BASE = 29;

  // The walk starts while the last four snapshot words are still coming, so that
  // the first coefficient reaches the context loop in the cycle after the load.
  // This relies on the port streaming a load without gaps.
  localparam logic [3:0] WALK_START_WORDS = 4'd5;

  // MACROBLOCK CONTROL
  logic       walk_half;
  logic [3:0] loaded_words;
  logic       contexts_loaded;
  logic       walking;
  logic [1:0] walk_block;
  logic [5:0] walk_index;
  logic       advance;
  logic       finish;

  assign advance = walking && (contexts_loaded || loaded_words >= WALK_START_WORDS) && ({1'b0, walk_block} < blocks_written);
  assign level_ren = advance && (walk_index[1:0] == 2'd3);
  assign level_raddr = {walk_half, walk_block, walk_index[5:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      load_req <= 1'b0;
      contexts_loaded <= 1'b0;
      loaded_words <= 4'd0;
      walking <= 1'b0;
      walk_half <= 1'b0;
      walk_block <= 2'd0;
      walk_index <= 6'd0;
      gen <= 8'd0;
    end else begin
      done <= finish;

      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (start) begin
        load_req <= 1'b1;
        contexts_loaded <= 1'b0;
        loaded_words <= 4'd0;
      end else begin
        if (load_done) begin
          load_req <= 1'b0;
          contexts_loaded <= 1'b1;
          gen <= load_gen;
        end
        if (load_valid) begin
          loaded_words <= loaded_words + 4'd1;
        end
      end

      if (start) begin
        walking <= 1'b1;
        walk_half <= half;
        walk_block <= 2'd0;
        walk_index <= 6'd63;
      end else if (advance) begin
        walk_index <= walk_index - 6'd1;
        if (walk_index == 6'd0) begin
          walk_block <= walk_block + 2'd1;
          if (walk_block == 2'd3) begin
            walking <= 1'b0;
          end
        end
      end
    end
  end

  // LEVEL READ
  logic       read_valid;
  logic [1:0] read_block;
  logic [5:0] read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    read_block <= walk_block;
    read_index <= walk_index;
  end

  // LEVEL UNPACK
  logic        unpack_valid;
  logic [1:0]  unpack_block;
  logic [5:0]  unpack_index;
  logic [63:0] level_word;
  logic [15:0] level;
  logic [15:0] level_magnitude;
  logic [3:0]  sig_increment;
  logic [3:0]  last_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    unpack_block <= read_block;
    unpack_index <= read_index;
    if (read_valid && read_index[1:0] == 2'd3) begin
      level_word <= level_rdata;
    end
  end

  assign level = level_word[{unpack_index[1:0], 4'd0} +: 16];
  assign level_magnitude = level[15] ? 16'd0 - level : level;

  // POSITION CONTEXTS
  always_comb begin
    case (unpack_index)
      6'd0: sig_increment = 4'd0;
      6'd1: sig_increment = 4'd1;
      6'd2: sig_increment = 4'd2;
      6'd3: sig_increment = 4'd3;
      6'd4: sig_increment = 4'd4;
      6'd5: sig_increment = 4'd5;
      6'd6: sig_increment = 4'd5;
      6'd7: sig_increment = 4'd4;
      6'd8: sig_increment = 4'd4;
      6'd9: sig_increment = 4'd3;
      6'd10: sig_increment = 4'd3;
      6'd11: sig_increment = 4'd4;
      6'd12: sig_increment = 4'd4;
      6'd13: sig_increment = 4'd4;
      6'd14: sig_increment = 4'd5;
      6'd15: sig_increment = 4'd5;
      6'd16: sig_increment = 4'd4;
      6'd17: sig_increment = 4'd4;
      6'd18: sig_increment = 4'd4;
      6'd19: sig_increment = 4'd4;
      6'd20: sig_increment = 4'd3;
      6'd21: sig_increment = 4'd3;
      6'd22: sig_increment = 4'd6;
      6'd23: sig_increment = 4'd7;
      6'd24: sig_increment = 4'd7;
      6'd25: sig_increment = 4'd7;
      6'd26: sig_increment = 4'd8;
      6'd27: sig_increment = 4'd9;
      6'd28: sig_increment = 4'd10;
      6'd29: sig_increment = 4'd9;
      6'd30: sig_increment = 4'd8;
      6'd31: sig_increment = 4'd7;
      6'd32: sig_increment = 4'd7;
      6'd33: sig_increment = 4'd6;
      6'd34: sig_increment = 4'd11;
      6'd35: sig_increment = 4'd12;
      6'd36: sig_increment = 4'd13;
      6'd37: sig_increment = 4'd11;
      6'd38: sig_increment = 4'd6;
      6'd39: sig_increment = 4'd7;
      6'd40: sig_increment = 4'd8;
      6'd41: sig_increment = 4'd9;
      6'd42: sig_increment = 4'd14;
      6'd43: sig_increment = 4'd10;
      6'd44: sig_increment = 4'd9;
      6'd45: sig_increment = 4'd8;
      6'd46: sig_increment = 4'd6;
      6'd47: sig_increment = 4'd11;
      6'd48: sig_increment = 4'd12;
      6'd49: sig_increment = 4'd13;
      6'd50: sig_increment = 4'd11;
      6'd51: sig_increment = 4'd6;
      6'd52: sig_increment = 4'd9;
      6'd53: sig_increment = 4'd14;
      6'd54: sig_increment = 4'd10;
      6'd55: sig_increment = 4'd9;
      6'd56: sig_increment = 4'd11;
      6'd57: sig_increment = 4'd12;
      6'd58: sig_increment = 4'd13;
      6'd59: sig_increment = 4'd11;
      6'd60: sig_increment = 4'd14;
      6'd61: sig_increment = 4'd10;
      6'd62: sig_increment = 4'd12;
      default: sig_increment = 4'd0;
    endcase
  end

  always_comb begin
    if (unpack_index == 6'd0) begin
      last_increment = 4'd0;
    end else if (unpack_index < 6'd16) begin
      last_increment = 4'd1;
    end else if (unpack_index < 6'd32) begin
      last_increment = 4'd2;
    end else if (unpack_index < 6'd40) begin
      last_increment = 4'd3;
    end else if (unpack_index < 6'd48) begin
      last_increment = 4'd4;
    end else if (unpack_index < 6'd52) begin
      last_increment = 4'd5;
    end else if (unpack_index < 6'd56) begin
      last_increment = 4'd6;
    end else if (unpack_index < 6'd60) begin
      last_increment = 4'd7;
    end else begin
      last_increment = 4'd8;
    end
  end

  // COEFFICIENT
  logic        coefficient_valid;
  logic [1:0]  coefficient_block;
  logic [5:0]  coefficient_index;
  logic [15:0] coefficient_magnitude;
  logic        coefficient_nonzero;
  logic [3:0]  coefficient_sig_increment;
  logic [3:0]  coefficient_last_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= unpack_valid;
    end
  end

  always_ff @(posedge clk) begin
    coefficient_block <= unpack_block;
    coefficient_index <= unpack_index;
    coefficient_magnitude <= level_magnitude;
    coefficient_nonzero <= (level != 16'd0);
    coefficient_sig_increment <= sig_increment;
    coefficient_last_increment <= last_increment;
  end

  // BLOCK STATE
  logic       block_seen;           // non-zero level above the current position
  logic [2:0] block_greater;        // gt1, held at 4
  logic [1:0] block_equal;          // eq1, held at 3
  logic [3:0] coded_blocks;
  logic       first_position;
  logic       seen_before;
  logic [2:0] greater_before;
  logic [1:0] equal_before;
  logic       above_one;
  logic       above_two;
  logic       equal_one;
  logic       in_range;
  logic       sig_active;
  logic       last_active;
  logic       level_active;
  logic       other_active;
  logic       block_end;
  logic [2:0] first_increment;

  assign first_position = (coefficient_index == 6'd63);
  assign seen_before = !first_position && block_seen;
  assign greater_before = first_position ? 3'd0 : block_greater;
  assign equal_before = first_position ? 2'd0 : block_equal;

  assign above_one = (coefficient_magnitude[15:1] != 15'd0);
  assign above_two = above_one && (coefficient_magnitude != 16'd2);
  assign equal_one = (coefficient_magnitude == 16'd1);
  assign in_range = seen_before || coefficient_nonzero;

  assign sig_active = coefficient_valid && !first_position && in_range;
  assign last_active = coefficient_valid && !first_position && coefficient_nonzero;
  assign level_active = coefficient_valid && coefficient_nonzero;
  assign other_active = level_active && above_one;
  assign block_end = coefficient_valid && (coefficient_index == 6'd0);
  assign first_increment = (greater_before != 3'd0) ? 3'd0 : {1'b0, equal_before} + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_seen <= 1'b0;
      block_greater <= 3'd0;
      block_equal <= 2'd0;
    end else if (coefficient_valid) begin
      block_seen <= in_range;
      block_greater <= (greater_before == 3'd4) ? 3'd4 : greater_before + {2'd0, above_one};
      block_equal <= (equal_before == 2'd3) ? 2'd3 : equal_before + {1'b0, equal_one};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      coded_blocks <= 4'd0;
    end else if (block_end) begin
      coded_blocks[coefficient_block] <= in_range;
    end
  end

  assign nonzero = coded_blocks;

  // CONTEXT SELECT
  logic        loop_valid;
  logic        loop_final;
  logic [1:0]  loop_quadrant;
  logic [15:0] loop_magnitude;
  logic        loop_level_active;
  logic        loop_sig_active;
  logic        loop_last_active;
  logic        loop_other_active;
  logic [14:0] sig_select;
  logic [8:0]  last_select;
  logic [4:0]  first_select;
  logic [4:0]  other_select;
  logic        sig_bin;
  logic        last_bin;
  logic        first_bin;
  logic        other_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
      loop_final <= 1'b0;
      loop_level_active <= 1'b0;
      loop_sig_active <= 1'b0;
      loop_last_active <= 1'b0;
      loop_other_active <= 1'b0;
      sig_select <= 15'd0;
      last_select <= 9'd0;
      first_select <= 5'd0;
      other_select <= 5'd0;
    end else begin
      loop_valid <= coefficient_valid;
      loop_final <= block_end && (coefficient_block == 2'd3);
      loop_level_active <= level_active;
      loop_sig_active <= sig_active;
      loop_last_active <= last_active;
      loop_other_active <= other_active;
      sig_select <= sig_active ? 15'd1 << coefficient_sig_increment : 15'd0;
      last_select <= last_active ? 9'd1 << coefficient_last_increment : 9'd0;
      first_select <= level_active ? 5'd1 << first_increment : 5'd0;
      other_select <= other_active ? 5'd1 << greater_before : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    loop_quadrant <= coefficient_block;
    loop_magnitude <= coefficient_magnitude;
    sig_bin <= coefficient_nonzero;
    last_bin <= !seen_before;
    first_bin <= above_one;
    other_bin <= above_two;
  end

  // CONTEXT LOOP
  // Every context used by a bin is read, advanced and written back in the same
  // cycle, so the next coefficient always sees the updated state.
  logic [6:0]          context_state [CONTEXTS];
  logic [6:0]          sig_state;
  logic [6:0]          last_state;
  logic [6:0]          first_state;
  logic [6:0]          other_state;
  logic [6:0]          sig_next;
  logic [6:0]          last_next;
  logic [6:0]          first_next;
  logic [6:0]          other_next;
  logic [CONTEXTS-1:0] update_select;
  logic [6:0]          update_state [CONTEXTS];

  always_comb begin
    sig_state = 7'd0;
    for (int n = 0; n < 15; n++) begin
      sig_state = sig_state | ({7{sig_select[n]}} & context_state[SIG_BASE + n]);
    end
  end

  always_comb begin
    last_state = 7'd0;
    for (int n = 0; n < 9; n++) begin
      last_state = last_state | ({7{last_select[n]}} & context_state[LAST_BASE + n]);
    end
  end

  always_comb begin
    first_state = 7'd0;
    other_state = 7'd0;
    for (int n = 0; n < 5; n++) begin
      first_state = first_state | ({7{first_select[n]}} & context_state[FIRST_BASE + n]);
      other_state = other_state | ({7{other_select[n]}} & context_state[OTHER_BASE + n]);
    end
  end

  tsd_ctx_update u_sig_update (
    .state      (sig_state),
    .bin        (sig_bin),
    .next_state (sig_next)
  );

  tsd_ctx_update u_last_update (
    .state      (last_state),
    .bin        (last_bin),
    .next_state (last_next)
  );

  tsd_ctx_update u_first_update (
    .state      (first_state),
    .bin        (first_bin),
    .next_state (first_next)
  );

  tsd_ctx_update u_other_update (
    .state      (other_state),
    .bin        (other_bin),
    .next_state (other_next)
  );

  assign update_select = {other_select, first_select, last_select, sig_select};

  always_comb begin
    for (int n = 0; n < CONTEXTS; n++) begin
      if (n >= OTHER_BASE) begin
        update_state[n] = other_next;
      end else if (n >= FIRST_BASE) begin
        update_state[n] = first_next;
      end else if (n >= LAST_BASE) begin
        update_state[n] = last_next;
      end else begin
        update_state[n] = sig_next;
      end
    end
  end

  // Context n is state n % 4 of snapshot word n / 4. States 34 and 35 of the
  // last word are not used.
  always_ff @(posedge clk) begin
    for (int n = 0; n < CONTEXTS; n++) begin
      if (load_valid && load_word == 4'(n == 31 ? 8 : n / 4)) begin
        context_state[n] <= load_data[7 * (n % 4) +: 7];
      end else if (update_select[n]) begin
        context_state[n] <= update_state[n];
      end
    end
  end

  // PREFIX AND SUFFIX LENGTHS
  logic [3:0]  prefix_ones;
  logic        prefix_zero;
  logic        long_prefix;
  logic [15:0] suffix_value;
  logic [3:0]  suffix_exponent;

  assign long_prefix = (loop_magnitude >= 16'd15);
  assign prefix_ones = long_prefix ? 4'd13 : loop_magnitude[3:0] - 4'd2;
  assign prefix_zero = loop_other_active && !long_prefix;
  assign suffix_value = loop_magnitude - 16'd14;

  always_comb begin
    suffix_exponent = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (suffix_value[b]) begin
        suffix_exponent = 4'(b);
      end
    end
  end

  // BIN COST LOOKUP
  logic       cost_valid;
  logic       cost_final;
  logic [1:0] cost_quadrant;
  logic       cost_sig_active;
  logic       cost_last_active;
  logic       cost_first_active;
  logic       cost_other_active;
  logic       cost_sig_bin;
  logic       cost_last_bin;
  logic       cost_first_bin;
  logic [6:0] cost_sig_state;
  logic [6:0] cost_last_state;
  logic [6:0] cost_first_state;
  logic [6:0] cost_other_state;
  logic [3:0] cost_prefix_ones;
  logic       cost_prefix_zero;
  logic [8:0] cost_bypass;          // suffix and sign, in sixteenths

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
      cost_final <= 1'b0;
    end else begin
      cost_valid <= loop_valid;
      cost_final <= loop_final;
    end
  end

  always_ff @(posedge clk) begin
    cost_quadrant <= loop_quadrant;
    cost_sig_active <= loop_sig_active;
    cost_last_active <= loop_last_active;
    cost_first_active <= loop_level_active;
    cost_other_active <= loop_other_active;
    cost_sig_bin <= sig_bin;
    cost_last_bin <= last_bin;
    cost_first_bin <= first_bin;
    cost_sig_state <= sig_state;
    cost_last_state <= last_state;
    cost_first_state <= first_state;
    cost_other_state <= other_state;
    cost_prefix_ones <= loop_other_active ? prefix_ones : 4'd0;
    cost_prefix_zero <= prefix_zero;
    if (!loop_level_active) begin
      cost_bypass <= 9'd0;
    end else if (long_prefix) begin
      cost_bypass <= {suffix_exponent, 5'b10000} + 9'd16;
    end else begin
      cost_bypass <= 9'd16;
    end
  end

  logic [6:0] sig_lps_bits;
  logic [4:0] sig_mps_bits;
  logic [6:0] last_lps_bits;
  logic [4:0] last_mps_bits;
  logic [6:0] first_lps_bits;
  logic [4:0] first_mps_bits;
  logic [6:0] other_lps_bits;
  logic [4:0] other_mps_bits;

  tsd_bit_table u_sig_bits (
    .probability (cost_sig_state[5:0]),
    .lps_bits    (sig_lps_bits),
    .mps_bits    (sig_mps_bits)
  );

  tsd_bit_table u_last_bits (
    .probability (cost_last_state[5:0]),
    .lps_bits    (last_lps_bits),
    .mps_bits    (last_mps_bits)
  );

  tsd_bit_table u_first_bits (
    .probability (cost_first_state[5:0]),
    .lps_bits    (first_lps_bits),
    .mps_bits    (first_mps_bits)
  );

  tsd_bit_table u_other_bits (
    .probability (cost_other_state[5:0]),
    .lps_bits    (other_lps_bits),
    .mps_bits    (other_mps_bits)
  );

  // COEFFICIENT COST
  logic       sum_valid;
  logic       sum_final;
  logic [1:0] sum_quadrant;
  logic [6:0] sig_cost;
  logic [6:0] last_cost;
  logic [6:0] first_cost;
  logic [6:0] one_cost;
  logic [6:0] zero_cost;
  logic [3:0] ones_count;
  logic [8:0] bypass_cost;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_final <= 1'b0;
    end else begin
      sum_valid <= cost_valid;
      sum_final <= cost_final;
    end
  end

  always_ff @(posedge clk) begin
    sum_quadrant <= cost_quadrant;
    ones_count <= cost_prefix_ones;
    bypass_cost <= cost_bypass;

    if (!cost_sig_active) begin
      sig_cost <= 7'd0;
    end else if (cost_sig_bin == cost_sig_state[6]) begin
      sig_cost <= {2'd0, sig_mps_bits};
    end else begin
      sig_cost <= sig_lps_bits;
    end

    if (!cost_last_active) begin
      last_cost <= 7'd0;
    end else if (cost_last_bin == cost_last_state[6]) begin
      last_cost <= {2'd0, last_mps_bits};
    end else begin
      last_cost <= last_lps_bits;
    end

    if (!cost_first_active) begin
      first_cost <= 7'd0;
    end else if (cost_first_bin == cost_first_state[6]) begin
      first_cost <= {2'd0, first_mps_bits};
    end else begin
      first_cost <= first_lps_bits;
    end

    // Prefix bins after the first: ones and a closing zero, all at one state.
    if (!cost_other_active) begin
      one_cost <= 7'd0;
      zero_cost <= 7'd0;
    end else if (cost_other_state[6]) begin
      one_cost <= {2'd0, other_mps_bits};
      zero_cost <= cost_prefix_zero ? other_lps_bits : 7'd0;
    end else begin
      one_cost <= other_lps_bits;
      zero_cost <= cost_prefix_zero ? {2'd0, other_mps_bits} : 7'd0;
    end
  end

  // RATE ACCUMULATION
  logic        total_valid;
  logic        total_final;
  logic [1:0]  total_quadrant;
  logic [10:0] total_prefix;
  logic [10:0] total_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
      total_final <= 1'b0;
    end else begin
      total_valid <= sum_valid;
      total_final <= sum_final;
    end
  end

  always_ff @(posedge clk) begin
    total_quadrant <= sum_quadrant;
    total_prefix <= 11'(ones_count * one_cost);
    total_other <= 11'(sig_cost) + 11'(last_cost) + 11'(first_cost) + 11'(zero_cost) + 11'(bypass_cost);
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      rate <= '0;
    end else if (total_valid) begin
      rate[total_quadrant] <= rate[total_quadrant] + 18'(total_prefix) + 18'(total_other);
    end
  end

  assign finish = total_valid && total_final;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !loop_valid || contexts_loaded);

endmodule
