// Output stage: the level stream and the reconstruction stream of one macroblock.
module tsd_output (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        half,
  input  logic        use_8x8,
  input  logic [3:0]  cbp,
  input  logic [63:0] decision,
  output logic        busy,
  output logic        done,
  output logic        pred_release,

  output logic        level4_ren,
  output logic        level8_ren,
  output logic [6:0]  level_raddr,
  input  logic        level4_taken,    // the estimator reads this cycle
  input  logic        level8_taken,
  input  logic [63:0] level4_rdata,
  input  logic [63:0] level8_rdata,

  output logic        recon4_ren,
  output logic        recon8_ren,
  output logic        pred_ren,
  output logic [5:0]  rec_raddr,
  input  logic        pred_taken,      // the front end reads this cycle
  input  logic [63:0] recon4_rdata,
  input  logic [63:0] recon8_rdata,
  input  logic [63:0] pred_rdata,

  input  logic [1:0]  lev_count,       // entries held in the skid buffer
  output logic        lev_push,
  output logic        lev_push_first,
  output logic [63:0] lev_push_data,
  input  logic [1:0]  rec_count,
  output logic        rec_push,
  output logic        rec_push_first,
  output logic [63:0] rec_push_data
);

  // CONTROL
  logic running;
  logic lev_running;
  logic rec_running;
  logic lev_finished;
  logic rec_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      lev_running  <= 1'b0;
      rec_running  <= 1'b0;
      done         <= 1'b0;
      pred_release <= 1'b0;
    end else begin
      pred_release <= 1'b0;
      if (start) begin
        running     <= 1'b1;
        lev_running <= 1'b1;
        rec_running <= 1'b1;
      end else begin
        if (lev_running && lev_finished) begin
          lev_running <= 1'b0;
        end
        if (rec_running && rec_finished) begin
          rec_running  <= 1'b0;
          pred_release <= 1'b1;
        end
      end
      done <= running && !lev_running && !rec_running && !done;
      if (done) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = running;

  // LEVEL STREAM
  // A beat is issued only if the skid buffer can hold it even when nothing leaves it.
  logic       lev_space;
  logic       decision_pending;
  logic [3:0] quadrants_left;
  logic [1:0] quadrant;
  logic [3:0] word;
  logic       lev_request;
  logic       lev_issue_decision;
  logic       lev_issue_level;
  logic       lev_from_decision;

  assign lev_space = (lev_count == 2'd0) || (lev_count == 2'd1 && !lev_push);

  always_comb begin
    quadrant = 2'd3;
    for (int index = 2; index >= 0; index--) begin
      if (quadrants_left[index]) begin
        quadrant = 2'(index);
      end
    end
  end

  assign lev_request        = lev_running && !decision_pending && quadrants_left != 4'd0 && lev_space;
  assign lev_issue_decision = lev_running && decision_pending && lev_space;
  assign lev_issue_level    = lev_request && !(use_8x8 ? level8_taken : level4_taken);
  assign lev_finished       = !decision_pending && quadrants_left == 4'd0 && !lev_push;

  assign level4_ren  = lev_request && !use_8x8;
  assign level8_ren  = lev_request && use_8x8;
  assign level_raddr = {half, quadrant, word};

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_pending <= 1'b0;
      quadrants_left   <= '0;
      word             <= '0;
    end else if (start) begin
      decision_pending <= 1'b1;
      quadrants_left   <= cbp;
      word             <= '0;
    end else if (lev_issue_decision) begin
      decision_pending <= 1'b0;
    end else if (lev_issue_level) begin
      word <= word + 4'd1;
      if (word == 4'd15) begin
        quadrants_left[quadrant] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lev_push <= 1'b0;
    end else begin
      lev_push <= lev_issue_decision || lev_issue_level;
    end
  end

  always_ff @(posedge clk) begin
    lev_push_first    <= lev_issue_decision;
    lev_from_decision <= lev_issue_decision;
  end

  always_comb begin
    if (lev_from_decision) begin
      lev_push_data = decision;
    end else if (use_8x8) begin
      lev_push_data = level8_rdata;
    end else begin
      lev_push_data = level4_rdata;
    end
  end

  // RECONSTRUCTION STREAM
  logic       rec_space;
  logic [4:0] beat;
  logic       beats_left;
  logic       beat_coded;
  logic       rec_request;
  logic       rec_issue;
  logic       rec_from_pred;
  logic       rec_from_recon8;

  assign rec_space   = (rec_count == 2'd0) || (rec_count == 2'd1 && !rec_push);
  assign beat_coded  = cbp[{beat[4], beat[0]}];
  assign rec_request = rec_running && beats_left && rec_space;
  assign rec_issue   = rec_request && (beat_coded || !pred_taken);
  assign rec_finished = !beats_left && !rec_push;

  assign recon4_ren = rec_request && beat_coded && !use_8x8;
  assign recon8_ren = rec_request && beat_coded && use_8x8;
  assign pred_ren   = rec_request && !beat_coded;
  assign rec_raddr  = {half, beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      beat       <= '0;
      beats_left <= 1'b0;
    end else if (start) begin
      beat       <= '0;
      beats_left <= 1'b1;
    end else if (rec_issue) begin
      beat <= beat + 5'd1;
      if (beat == 5'd31) begin
        beats_left <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_push <= 1'b0;
    end else begin
      rec_push <= rec_issue;
    end
  end

  always_ff @(posedge clk) begin
    rec_push_first  <= beat == 5'd0;
    rec_from_pred   <= !beat_coded;
    rec_from_recon8 <= use_8x8;
  end

  always_comb begin
    if (rec_from_pred) begin
      rec_push_data = pred_rdata;
    end else if (rec_from_recon8) begin
      rec_push_data = recon8_rdata;
    end else begin
      rec_push_data = recon4_rdata;
    end
  end

endmodule
