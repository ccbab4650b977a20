// Front end of the macroblock pipeline, from original and prediction to levels, reconstruction and distortion.
module tsd_frontend #(
  parameter int QUANT_LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  // CONTROL
  input  logic             start,
  input  logic             half,
  input  logic [5:0]       qp,
  input  logic             scale_bank,
  output logic             busy,
  output logic             done,
  output logic [4:0]       blocks4_written,
  output logic [2:0]       blocks8_written,
  output logic [3:0][21:0] dist4,
  output logic [3:0][21:0] dist8,

  // ORIGINAL AND PREDICTION
  output logic             orig_ren,
  output logic [5:0]       orig_raddr,
  input  logic [63:0]      orig_rdata,
  output logic             pred_ren,
  output logic [5:0]       pred_raddr,
  input  logic [63:0]      pred_rdata,

  // SCALES
  output logic             scale_ren,
  output logic [5:0]       scale_raddr,
  input  logic [255:0]     scale_fwd_rdata,
  input  logic [255:0]     scale_inv_rdata,

  // LEVELS
  output logic             level4_wen,
  output logic [6:0]       level4_waddr,
  output logic [63:0]      level4_wdata,
  output logic [63:0]      level4_wmask,
  output logic             level8_wen,
  output logic [6:0]       level8_waddr,
  output logic [63:0]      level8_wdata,
  output logic [63:0]      level8_wmask,

  // RECONSTRUCTION
  output logic             recon4_wen,
  output logic [5:0]       recon4_waddr,
  output logic [63:0]      recon4_wdata,
  output logic [63:0]      recon4_wmask,
  output logic             recon8_wen,
  output logic [5:0]       recon8_waddr,
  output logic [63:0]      recon8_wdata,
  output logic [63:0]      recon8_wmask
);

  localparam int STEPS       = 16 / QUANT_LANES;   // cycles of one group of 16 coefficients
  localparam int STEP_BITS   = $clog2(STEPS);
  localparam int LAST_STEP   = STEPS - 1;
  localparam int LEVEL_DELAY = 4;                  // issue to level out of the lanes
  localparam int LAND_DELAY  = 7;                  // issue to dequantized value out of the lanes

  if (QUANT_LANES != 2 && QUANT_LANES != 4 && QUANT_LANES != 8) begin : g_lane_count_check
    $error("QUANT_LANES must be 2, 4 or 8");
  end

  // MACROBLOCK SETTINGS
  logic       mb_half;
  logic       mb_bank;
  logic [3:0] qp_quotient;                         // qp / 6
  logic [2:0] qp_remainder;                        // qp % 6
  logic [3:0] quotient;
  logic [2:0] remainder;
  logic       finished;

  always_comb begin
    quotient  = 4'd0;
    remainder = qp[2:0];
    for (int d = 1; d <= 8; d++)
      if (qp >= 6'(6 * d)) begin
        quotient  = 4'(d);
        remainder = 3'(qp - 6'(6 * d));
      end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mb_half      <= half;
      mb_bank      <= scale_bank;
      qp_quotient  <= quotient;
      qp_remainder <= remainder;
    end
  end

  // Busy stays high through the done cycle so that the gated clock clears done.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && !done && finished;
      if (start)
        busy <= 1'b1;
      else if (done)
        busy <= 1'b0;
    end
  end

  // FORWARD READS
  logic       read_active;
  logic [1:0] read_quadrant;
  logic [2:0] read_row;
  logic       forward_req;
  logic [5:0] forward_addr;
  logic       recon_req;
  logic       recon_grant;
  logic [5:0] recon_addr;
  logic       fwd8_row_free;
  logic [1:0] fwd4_half_free;

  // The first read goes out in the start cycle, with the half taken straight from the input.
  always_comb begin
    forward_req = 1'b0;
    if (read_active || start) begin
      if (read_row == 3'd0)
        forward_req = fwd8_row_free && fwd4_half_free[0];
      else if (read_row == 3'd4)
        forward_req = fwd4_half_free[1];
      else
        forward_req = 1'b1;
    end
  end

  // Forward reads win the port because the lanes wait for them. They pause whenever the
  // transpose buffers are full, which leaves the reconstruction its cycles.
  assign recon_grant  = recon_req && !forward_req;
  assign orig_ren     = forward_req || recon_req;
  assign pred_ren     = orig_ren;
  assign forward_addr = {start ? half : mb_half, read_quadrant[1], read_row, read_quadrant[0]};
  assign orig_raddr   = forward_req ? forward_addr : recon_addr;
  assign pred_raddr   = orig_raddr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active   <= 1'b0;
      read_quadrant <= 2'd0;
      read_row      <= 3'd0;
    end else if (start) begin
      read_active   <= 1'b1;
      read_quadrant <= 2'd0;
      read_row      <= forward_req ? 3'd1 : 3'd0;
    end else if (forward_req) begin
      read_row <= read_row + 3'd1;
      if (read_row == 3'd7) begin
        read_quadrant <= read_quadrant + 2'd1;
        if (read_quadrant == 2'd3)
          read_active <= 1'b0;
      end
    end
  end

  // READ DATA AND RESIDUAL
  logic            read_any;
  logic            read_forward;
  logic            read_forward_delayed;
  logic [2:0]      read_row_delayed;
  logic [2:0]      read_row_twice;
  logic [63:0]     orig_row;                       // shared with the reconstruction
  logic [63:0]     pred_row;
  logic            residual_valid;
  logic [2:0]      residual_row;
  logic [7:0][8:0] residual;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_any             <= 1'b0;
      read_forward         <= 1'b0;
      read_forward_delayed <= 1'b0;
      residual_valid       <= 1'b0;
    end else begin
      read_any             <= orig_ren;
      read_forward         <= forward_req;
      read_forward_delayed <= read_forward;
      residual_valid       <= read_forward_delayed;
    end
  end

  always_ff @(posedge clk) begin
    read_row_delayed <= read_row;
    read_row_twice   <= read_row_delayed;
    residual_row     <= read_row_twice;
    if (read_any) begin
      orig_row <= orig_rdata;
      pred_row <= pred_rdata;
    end
    if (read_forward_delayed)
      for (int i = 0; i < 8; i++)
        residual[i] <= 9'({1'b0, orig_row[8 * i +: 8]}) - 9'({1'b0, pred_row[8 * i +: 8]});
  end

  // GROUP SEQUENCE
  // Groups alternate between a 4x4 block and an 8x8 quarter, 4x4 first in each quadrant.
  // A launch reads the scale word, and the lanes take the group two cycles later.
  logic [5:0]           group;                     // {quadrant, block or quarter, size}
  logic [1:0]           group_quadrant;
  logic [1:0]           group_sub;
  logic                 group_size8;
  logic                 group_ready;
  logic                 launch;
  logic [STEP_BITS-1:0] cooldown;
  logic                 fwd8_next_full;
  logic [3:0]           fwd4_block_full;
  logic                 inv8_quadrant_ready;
  logic [1:0]           inv4_side_ready;

  assign group_quadrant = group[4:3];
  assign group_sub      = group[2:1];
  assign group_size8    = group[0];

  always_comb begin
    if (group_size8)
      group_ready = (group_sub != 2'd0) || (fwd8_next_full && inv8_quadrant_ready);
    else
      group_ready = fwd4_block_full[group_sub] && inv4_side_ready[group_sub[0]];
  end

  assign launch      = !group[5] && cooldown == '0 && group_ready;
  assign scale_ren   = launch;
  assign scale_raddr = group_size8 ? {mb_bank, 5'(6 + 4 * qp_remainder + group_sub)} : {mb_bank, 2'b00, qp_remainder};

  always_ff @(posedge clk) begin
    if (rst) begin
      group    <= 6'd32;
      cooldown <= '0;
    end else begin
      if (start)
        group <= 6'd0;
      else if (launch)
        group <= group + 6'd1;
      if (launch)
        cooldown <= STEP_BITS'(LAST_STEP);
      else if (cooldown != '0)
        cooldown <= cooldown - 1'b1;
    end
  end

  // SCALE WORDS AND ISSUE
  logic                 pending_valid;
  logic                 pending_size8;
  logic [1:0]           pending_sub;
  logic [1:0]           pending_quadrant;
  logic [255:0]         quant_word;
  logic [255:0]         dequant_word;
  logic                 issue_valid;
  logic                 issue_size8;
  logic [1:0]           issue_sub;
  logic [1:0]           issue_quadrant;
  logic [STEP_BITS-1:0] issue_step;
  logic                 issue_last;

  assign issue_last = issue_valid && issue_step == STEP_BITS'(LAST_STEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      issue_valid   <= 1'b0;
      issue_step    <= '0;
    end else begin
      pending_valid <= launch;
      if (pending_valid) begin
        issue_valid <= 1'b1;
        issue_step  <= '0;
      end else if (issue_valid) begin
        issue_valid <= !issue_last;
        issue_step  <= issue_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_size8    <= group_size8;
    pending_sub      <= group_sub;
    pending_quadrant <= group_quadrant;
    if (pending_valid) begin
      quant_word     <= scale_fwd_rdata;
      dequant_word   <= scale_inv_rdata;
      issue_size8    <= pending_size8;
      issue_sub      <= pending_sub;
      issue_quadrant <= pending_quadrant;
    end
  end

  // FORWARD TRANSFORMS
  logic [QUANT_LANES-1:0][15:0] fwd8_lane_coef;
  logic [QUANT_LANES-1:0][15:0] fwd4_lane_coef;

  tsd_fwd8 #(.QUANT_LANES(QUANT_LANES)) u_fwd8 (
    .clk          (clk),
    .rst          (rst),
    .row_claim    (forward_req && read_row == 3'd0),
    .row_valid    (residual_valid),
    .row_index    (residual_row),
    .row_residual (residual),
    .row_free     (fwd8_row_free),
    .copy         (launch && group_size8 && group_sub == 2'd0),
    .next_full    (fwd8_next_full),
    .lane_select  ({issue_sub, issue_step}),
    .lane_coef    (fwd8_lane_coef)
  );

  tsd_fwd4 #(.QUANT_LANES(QUANT_LANES)) u_fwd4 (
    .clk            (clk),
    .rst            (rst),
    .row_claim      (forward_req && read_row[1:0] == 2'd0),
    .row_claim_half (read_row[2]),
    .row_valid      (residual_valid),
    .row_index      (residual_row),
    .row_residual   (residual),
    .half_free      (fwd4_half_free),
    .release_valid  (issue_last && !issue_size8),
    .release_block  (issue_sub),
    .block_full     (fwd4_block_full),
    .lane_select    ({issue_sub, issue_step}),
    .lane_coef      (fwd4_lane_coef)
  );

  // QUANTIZER LANES
  logic [QUANT_LANES-1:0][15:0] level;
  logic [QUANT_LANES-1:0][15:0] dequant;

  for (genvar j = 0; j < QUANT_LANES; j++) begin : g_lane
    tsd_quant_lane u_lane (
      .clk              (clk),
      .in_size8         (issue_size8),
      .in_qp_quotient   (qp_quotient),
      .in_coef          (issue_size8 ? fwd8_lane_coef[j] : fwd4_lane_coef[j]),
      .in_quant_scale   (quant_word[16 * (QUANT_LANES * issue_step + j) +: 16]),
      .in_dequant_scale (dequant_word[16 * (QUANT_LANES * issue_step + j) +: 16]),
      .level            (level[j]),
      .dequant          (dequant[j])
    );
  end

  // LANE CONTROL DELAY
  logic [LAND_DELAY:1]                delay_valid;
  logic [LAND_DELAY:1]                delay_size8;
  logic [LAND_DELAY:1][1:0]           delay_sub;
  logic [LAND_DELAY:1][1:0]           delay_quadrant;
  logic [LAND_DELAY:1][STEP_BITS-1:0] delay_step;

  always_ff @(posedge clk) begin
    if (rst)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[LAND_DELAY-1:1], issue_valid};
  end

  always_ff @(posedge clk) begin
    delay_size8    <= {delay_size8[LAND_DELAY-1:1], issue_size8};
    delay_sub      <= {delay_sub[LAND_DELAY-1:1], issue_sub};
    delay_quadrant <= {delay_quadrant[LAND_DELAY-1:1], issue_quadrant};
    delay_step     <= {delay_step[LAND_DELAY-1:1], issue_step};
  end

  // LEVEL WRITES
  // Index 0 is the 4x4 memory and index 1 the 8x8 memory. The word address is
  // {half, quadrant, block or quarter, word} for both.
  logic [1:0]       level_wen;
  logic [1:0][6:0]  level_waddr;
  logic [1:0][63:0] level_wdata;
  logic [1:0][63:0] level_wmask;
  logic [1:0]       level_last;                    // the write completes a block

  for (genvar s = 0; s < 2; s++) begin : g_level
    logic                 arriving;
    logic                 block_end;
    logic [4:0]           word_base;
    logic [STEP_BITS-1:0] step;

    assign arriving  = delay_valid[LEVEL_DELAY] && delay_size8[LEVEL_DELAY] == 1'(s);
    assign block_end = (s == 0) || delay_sub[LEVEL_DELAY] == 2'd3;
    assign word_base = {mb_half, delay_quadrant[LEVEL_DELAY], delay_sub[LEVEL_DELAY]};
    assign step      = delay_step[LEVEL_DELAY];

    if (QUANT_LANES == 2) begin : g_half_words
      always_ff @(posedge clk) begin
        if (rst)
          level_wen[s] <= 1'b0;
        else
          level_wen[s] <= arriving;
      end

      always_ff @(posedge clk) begin
        level_waddr[s] <= {word_base, step[2:1]};
        level_wdata[s] <= {level, level};
        level_wmask[s] <= step[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        level_last[s]  <= block_end && step == 3'd7;
      end
    end else if (QUANT_LANES == 4) begin : g_words
      assign level_wmask[s] = {64{1'b1}};

      always_ff @(posedge clk) begin
        if (rst)
          level_wen[s] <= 1'b0;
        else
          level_wen[s] <= arriving;
      end

      always_ff @(posedge clk) begin
        level_waddr[s] <= {word_base, step};
        level_wdata[s] <= level;
        level_last[s]  <= block_end && step == 2'd3;
      end
    end else begin : g_word_pairs
      // Eight lanes give two words a cycle to one memory. The second word waits in a
      // queue of two, which empties while the lanes work on the other transform size.
      logic [1:0]       queue_count;
      logic [1:0][6:0]  queue_addr;
      logic [1:0][63:0] queue_data;
      logic [1:0]       queue_last;
      logic [6:0]       first_addr;
      logic [6:0]       second_addr;
      logic             second_last;

      assign level_wmask[s] = {64{1'b1}};
      assign first_addr     = {word_base, step, 1'b0};
      assign second_addr    = {word_base, step, 1'b1};
      assign second_last    = block_end && step == 1'b1;

      always_ff @(posedge clk) begin
        if (rst) begin
          level_wen[s] <= 1'b0;
          queue_count  <= 2'd0;
        end else begin
          level_wen[s] <= arriving || queue_count != 2'd0;
          if (queue_count != 2'd0)
            queue_count <= queue_count - 2'd1 + (arriving ? 2'd2 : 2'd0);
          else if (arriving)
            queue_count <= 2'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (queue_count != 2'd0) begin
          level_waddr[s] <= queue_addr[0];
          level_wdata[s] <= queue_data[0];
          level_last[s]  <= queue_last[0];
          if (arriving) begin
            queue_addr <= {second_addr, first_addr};
            queue_data <= {level[7:4], level[3:0]};
            queue_last <= {second_last, 1'b0};
          end else begin
            queue_addr[0] <= queue_addr[1];
            queue_data[0] <= queue_data[1];
            queue_last[0] <= queue_last[1];
          end
        end else begin
          level_waddr[s] <= first_addr;
          level_wdata[s] <= level[3:0];
          level_last[s]  <= 1'b0;
          queue_addr[0]  <= second_addr;
          queue_data[0]  <= level[7:4];
          queue_last[0]  <= second_last;
        end
      end

      assert property (@(posedge clk) disable iff (rst !== 1'b0) !arriving || queue_count != 2'd2);
    end
  end

  assign level4_wen   = level_wen[0];
  assign level4_waddr = level_waddr[0];
  assign level4_wdata = level_wdata[0];
  assign level4_wmask = level_wmask[0];
  assign level8_wen   = level_wen[1];
  assign level8_waddr = level_waddr[1];
  assign level8_wdata = level_wdata[1];
  assign level8_wmask = level_wmask[1];

  // The counts move at the edge that writes the last word, so a reader that sees a
  // block counted finds all its words in the memory.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      blocks4_written <= 5'd0;
      blocks8_written <= 3'd0;
    end else begin
      if (level_wen[0] && level_last[0])
        blocks4_written <= blocks4_written + 5'd1;
      if (level_wen[1] && level_last[1])
        blocks8_written <= blocks8_written + 3'd1;
    end
  end

  // INVERSE TRANSFORMS
  logic            land8;
  logic            land4;
  logic            row8_valid;
  logic [1:0]      row8_quadrant;
  logic [2:0]      row8_row;
  logic [7:0][9:0] row8_residual;
  logic            row8_accept;
  logic            row4_valid;
  logic [1:0]      row4_quadrant;
  logic [2:0]      row4_row;
  logic [7:0][9:0] row4_residual;
  logic            row4_accept;

  assign land8 = delay_valid[LAND_DELAY] && delay_size8[LAND_DELAY];
  assign land4 = delay_valid[LAND_DELAY] && !delay_size8[LAND_DELAY];

  tsd_inv8 #(.QUANT_LANES(QUANT_LANES)) u_inv8 (
    .clk            (clk),
    .rst            (rst),
    .reserve        (launch && group_size8 && group_sub == 2'd0),
    .quadrant_ready (inv8_quadrant_ready),
    .land_valid     (land8),
    .land_select    ({delay_sub[LAND_DELAY], delay_step[LAND_DELAY]}),
    .land_data      (dequant),
    .out_valid      (row8_valid),
    .out_quadrant   (row8_quadrant),
    .out_row        (row8_row),
    .out_residual   (row8_residual),
    .out_accept     (row8_accept)
  );

  tsd_inv4 #(.QUANT_LANES(QUANT_LANES)) u_inv4 (
    .clk          (clk),
    .rst          (rst),
    .reserve      (launch && !group_size8),
    .reserve_side (group_sub[0]),
    .side_ready   (inv4_side_ready),
    .land_valid   (land4),
    .land_side    (delay_sub[LAND_DELAY][0]),
    .land_step    (delay_step[LAND_DELAY]),
    .land_data    (dequant),
    .out_valid    (row4_valid),
    .out_quadrant (row4_quadrant),
    .out_row      (row4_row),
    .out_residual (row4_residual),
    .out_accept   (row4_accept)
  );

  // RECONSTRUCTION
  tsd_recon u_recon (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .half          (mb_half),
    .row8_valid    (row8_valid),
    .row8_quadrant (row8_quadrant),
    .row8_row      (row8_row),
    .row8_residual (row8_residual),
    .row8_accept   (row8_accept),
    .row4_valid    (row4_valid),
    .row4_quadrant (row4_quadrant),
    .row4_row      (row4_row),
    .row4_residual (row4_residual),
    .row4_accept   (row4_accept),
    .read_req      (recon_req),
    .read_addr     (recon_addr),
    .read_grant    (recon_grant),
    .orig_row      (orig_row),
    .pred_row      (pred_row),
    .recon4_wen    (recon4_wen),
    .recon4_waddr  (recon4_waddr),
    .recon4_wdata  (recon4_wdata),
    .recon4_wmask  (recon4_wmask),
    .recon8_wen    (recon8_wen),
    .recon8_waddr  (recon8_waddr),
    .recon8_wdata  (recon8_wdata),
    .recon8_wmask  (recon8_wmask),
    .dist4         (dist4),
    .dist8         (dist8),
    .finished      (finished)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !start || !busy);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !start || qp <= 6'd51);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !pending_valid || !issue_valid || issue_last);

endmodule
