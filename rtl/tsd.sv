// Hvar-TSD top: port buffers, resets, clock gates, memories and read-port arbitration.
module tsd #(
  parameter int QUANT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        mb_valid,
  output logic        mb_ready,
  input  logic        mb_first,
  input  logic [63:0] mb_orig,
  input  logic [63:0] mb_pred,
  input  logic [31:0] mb_header,

  output logic        lev_valid,
  input  logic        lev_ready,
  output logic        lev_first,
  output logic [63:0] lev_data,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_first,
  output logic [63:0] rec_data,

  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [34:0] ctx_data,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata
);

  // RESETS
  logic core_rst;
  logic reg_rst;
  logic cfg_rst;

  tsd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  tsd_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .reset_n   (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  tsd_reset_sync u_cfg_reset_sync (
    .clk       (clk),
    .reset_n   (reg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // SCAN
  // The chains are stitched in the layout, which rewires these ports.
  assign scan_out = '0;

  // UNIT SIGNALS
  logic         enable;
  logic         stop_new;
  logic         scale_bank;
  logic [1:0]   bank_held;
  logic [1:0]   record_bank_held;
  logic [1:0]   port_bank_held;
  logic         sched_idle;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_bank;      // SCALE_BANK when the beat was accepted at the port
  logic [63:0]  beat_orig;
  logic [63:0]  beat_pred;
  logic [31:0]  beat_header;
  logic         beat_ready;
  logic [1:0]   half_free;
  logic         input_accepting;
  logic         input_active;
  logic         input_write_enable;
  logic [5:0]   input_write_address;
  logic [63:0]  orig_write_data;
  logic [63:0]  pred_write_data;
  logic         input_start;
  logic         input_start_half;
  logic [5:0]   input_qp;
  logic [15:0]  input_lambda;
  logic         input_allow_8x8;
  logic [7:0]   input_tag;
  logic         input_bank;
  logic         input_complete;
  logic         input_complete_half;
  logic [87:0]  input_d0;

  logic         frontend_clk;
  logic         frontend_start;
  logic         frontend_half;
  logic [5:0]   frontend_qp;
  logic         frontend_bank;
  logic         frontend_busy;
  logic         frontend_done;
  logic [4:0]   frontend_blocks4;
  logic [2:0]   frontend_blocks8;
  logic [87:0]  frontend_dist4;
  logic [87:0]  frontend_dist8;
  logic         orig_ren;
  logic [5:0]   orig_raddr;
  logic [63:0]  orig_rdata;
  logic         frontend_pred_ren;
  logic [5:0]   frontend_pred_raddr;
  logic [63:0]  pred_rdata;
  logic         scale_ren;
  logic [5:0]   scale_raddr;
  logic [255:0] scale_fwd_rdata;
  logic [255:0] scale_inv_rdata;
  logic         level4_wen;
  logic [6:0]   level4_waddr;
  logic [63:0]  level4_wdata;
  logic [63:0]  level4_wmask;
  logic         level8_wen;
  logic [6:0]   level8_waddr;
  logic [63:0]  level8_wdata;
  logic [63:0]  level8_wmask;
  logic         recon4_wen;
  logic [5:0]   recon4_waddr;
  logic [63:0]  recon4_wdata;
  logic [63:0]  recon4_wmask;
  logic         recon8_wen;
  logic [5:0]   recon8_waddr;
  logic [63:0]  recon8_wdata;
  logic [63:0]  recon8_wmask;

  logic         rate4_clk;
  logic         rate8_clk;
  logic         rate_start;
  logic         rate_half;
  logic [4:0]   rate4_blocks;
  logic [2:0]   rate8_blocks;
  logic         rate4_busy;
  logic         rate4_done;
  logic [71:0]  rate4_rate;
  logic [3:0]   rate4_nonzero;
  logic [7:0]   rate4_gen;
  logic         rate8_busy;
  logic         rate8_done;
  logic [71:0]  rate8_rate;
  logic [3:0]   rate8_nonzero;
  logic [7:0]   rate8_gen;
  logic         rate4_level_ren;
  logic [6:0]   rate4_level_raddr;
  logic         rate8_level_ren;
  logic [6:0]   rate8_level_raddr;
  logic [63:0]  level4_rdata;
  logic [63:0]  level8_rdata;
  logic         load4_req;
  logic [3:0]   load4_word;
  logic         load4_valid;
  logic [27:0]  load4_data;
  logic         load4_done;
  logic [7:0]   load4_gen;
  logic         load8_req;
  logic [3:0]   load8_word;
  logic         load8_valid;
  logic [27:0]  load8_data;
  logic         load8_done;
  logic [7:0]   load8_gen;

  logic         snap_req;
  logic         snap_set;
  logic [5:0]   snap_word;
  logic [27:0]  snap_data;
  logic         snap_ack;
  logic [7:0]   gen4;
  logic [7:0]   gen8;
  logic         snap4_enable;
  logic         snap4_write_enable;
  logic [5:0]   snap4_address;
  logic [27:0]  snap4_write_data;
  logic [27:0]  snap4_read_data;
  logic         snap8_enable;
  logic         snap8_write_enable;
  logic [5:0]   snap8_address;
  logic [27:0]  snap8_write_data;
  logic [27:0]  snap8_read_data;

  logic         scale_write_request;
  logic         scale_write_inverse;
  logic [5:0]   scale_write_address;
  logic [255:0] scale_write_data;
  logic         scale_write_grant;

  logic         decide_clk;
  logic         decide_start;
  logic [5:0]   decide_qp;
  logic [15:0]  decide_lambda;
  logic         decide_allow_8x8;
  logic [7:0]   decide_tag;
  logic [87:0]  decide_d0;
  logic [87:0]  decide_d4;
  logic [87:0]  decide_d8;
  logic [71:0]  decide_rate4;
  logic [71:0]  decide_rate8;
  logic [3:0]   decide_nonzero4;
  logic [3:0]   decide_nonzero8;
  logic [7:0]   decide_gen4;
  logic [7:0]   decide_gen8;
  logic         decide_busy;
  logic         decide_done;
  logic         use_8x8;
  logic [3:0]   cbp;
  logic [63:0]  decision;

  logic         output_clk;
  logic         output_start;
  logic         output_half;
  logic         output_busy;
  logic         output_done;
  logic         output_pred_release;
  logic         output_level4_ren;
  logic         output_level8_ren;
  logic [6:0]   output_level_raddr;
  logic         recon4_ren;
  logic         recon8_ren;
  logic         output_pred_ren;
  logic [5:0]   output_rec_raddr;
  logic [63:0]  recon4_rdata;
  logic [63:0]  recon8_rdata;
  logic [1:0]   lev_count;
  logic         lev_push;
  logic         lev_push_first;
  logic [63:0]  lev_push_data;
  logic [1:0]   rec_count;
  logic         rec_push;
  logic         rec_push_first;
  logic [63:0]  rec_push_data;

  // MACROBLOCK PORT CAPTURE
  logic        mb_valid_in;
  logic        mb_first_in;
  logic [63:0] mb_orig_in;
  logic [63:0] mb_pred_in;
  logic [31:0] mb_header_in;
  logic        mb_bank_in;
  logic        mb_ready_last;    // mb_ready during the cycle that mb_valid_in was sampled
  logic        mb_accepted;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mb_valid_in   <= 1'b0;
      mb_ready_last <= 1'b0;
    end else begin
      mb_valid_in   <= mb_valid;
      mb_ready_last <= mb_ready;
    end
  end

  always_ff @(posedge clk) begin
    mb_first_in  <= mb_first;
    mb_orig_in   <= mb_orig;
    mb_pred_in   <= mb_pred;
    mb_header_in <= mb_header;
    mb_bank_in   <= scale_bank;
  end

  assign mb_accepted = mb_valid_in && mb_ready_last;

  // PORT BEAT COUNT
  // A macroblock whose first beat was accepted is taken to its end even when new macroblocks are
  // stopped, so that it releases its scale bank. A beat that may be on its way counts as taken.
  logic       take_new;
  logic       port_open;
  logic [4:0] port_count;
  logic       port_open_next;
  logic [4:0] port_count_next;
  logic       port_needs_beat;

  assign take_new = enable && !stop_new;

  always_comb begin
    port_open_next  = port_open;
    port_count_next = port_count;
    if (mb_accepted && mb_first_in) begin
      port_open_next  = 1'b1;
      port_count_next = 5'd1;
    end else if (mb_accepted && port_open) begin
      port_count_next = port_count + 5'd1;
      if (port_count == 5'd31) begin
        port_open_next = 1'b0;
      end
    end
  end

  assign port_needs_beat = port_open_next && (6'(port_count_next) + 6'(mb_ready) < 6'd32);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_open  <= 1'b0;
      port_count <= '0;
    end else begin
      port_open  <= port_open_next;
      port_count <= port_count_next;
    end
  end

  // MACROBLOCK SKID BUFFER
  // mb_ready is a flop, so up to two more beats can arrive after it falls. A beat goes straight to
  // the input stage when the buffer is empty.
  logic [161:0] skid_entry [2];
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         skid_pop;
  logic         skid_push;
  logic [1:0]   skid_count_next;
  logic         mb_ready_next;

  assign beat_valid = skid_count != 2'd0 || mb_accepted;
  assign {beat_bank, beat_first, beat_orig, beat_pred, beat_header} =
    (skid_count != 2'd0) ? skid_entry[skid_read] : {mb_bank_in, mb_first_in, mb_orig_in, mb_pred_in, mb_header_in};

  assign skid_pop        = skid_count != 2'd0 && beat_ready;
  assign skid_push       = mb_accepted && (skid_count != 2'd0 || !beat_ready);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign mb_ready_next   = (take_new || port_needs_beat) && input_accepting
                        && (skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !mb_ready));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      mb_ready   <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      mb_ready   <= mb_ready_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_write] <= {mb_bank_in, mb_first_in, mb_orig_in, mb_pred_in, mb_header_in};
    end
  end

  a_skid_room: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !skid_push || skid_count != 2'd2 || skid_pop);

  // BANKS HELD AHEAD OF THE SCHEDULER
  // A macroblock holds its bank from the edge that accepted its first beat. Until the scheduler has its
  // record, the hold comes from the capture flops, the skid entries and the input stage.
  always_comb begin
    for (int scale = 0; scale < 2; scale++) begin
      port_bank_held[scale] = (mb_accepted && mb_first_in && mb_bank_in == 1'(scale))
                           || (input_active && input_bank == 1'(scale));
      for (int entry = 0; entry < 2; entry++) begin
        if ((skid_count == 2'd2 || (skid_count == 2'd1 && skid_read == 1'(entry)))
            && skid_entry[entry][160] && skid_entry[entry][161] == 1'(scale)) begin
          port_bank_held[scale] = 1'b1;
        end
      end
    end
  end

  assign bank_held = record_bank_held | port_bank_held;

  // INPUT STAGE
  tsd_input u_input (
    .clk             (clk),
    .rst             (core_rst),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_orig       (beat_orig),
    .beat_pred       (beat_pred),
    .beat_header     (beat_header),
    .beat_ready      (beat_ready),
    .half_free       (half_free),
    .beat_bank       (beat_bank),
    .accepting       (input_accepting),
    .active          (input_active),
    .write_enable    (input_write_enable),
    .write_address   (input_write_address),
    .orig_write_data (orig_write_data),
    .pred_write_data (pred_write_data),
    .start           (input_start),
    .start_half      (input_start_half),
    .qp              (input_qp),
    .lambda          (input_lambda),
    .allow_8x8       (input_allow_8x8),
    .tag             (input_tag),
    .bank            (input_bank),
    .complete        (input_complete),
    .complete_half   (input_complete_half),
    .d0              (input_d0)
  );

  // SCHEDULER
  tsd_sched u_sched (
    .clk                 (clk),
    .rst                 (core_rst),
    .input_start         (input_start),
    .input_start_half    (input_start_half),
    .input_qp            (input_qp),
    .input_lambda        (input_lambda),
    .input_allow_8x8     (input_allow_8x8),
    .input_tag           (input_tag),
    .input_bank          (input_bank),
    .input_complete      (input_complete),
    .input_complete_half (input_complete_half),
    .input_d0            (input_d0),
    .input_active        (input_active),
    .half_free           (half_free),
    .frontend_start      (frontend_start),
    .frontend_half       (frontend_half),
    .frontend_qp         (frontend_qp),
    .frontend_bank       (frontend_bank),
    .frontend_done       (frontend_done),
    .frontend_blocks4    (frontend_blocks4),
    .frontend_blocks8    (frontend_blocks8),
    .frontend_dist4      (frontend_dist4),
    .frontend_dist8      (frontend_dist8),
    .rate_start          (rate_start),
    .rate_half           (rate_half),
    .rate4_blocks        (rate4_blocks),
    .rate8_blocks        (rate8_blocks),
    .rate4_done          (rate4_done),
    .rate4_rate          (rate4_rate),
    .rate4_nonzero       (rate4_nonzero),
    .rate4_gen           (rate4_gen),
    .rate8_done          (rate8_done),
    .rate8_rate          (rate8_rate),
    .rate8_nonzero       (rate8_nonzero),
    .rate8_gen           (rate8_gen),
    .decide_start        (decide_start),
    .decide_qp           (decide_qp),
    .decide_lambda       (decide_lambda),
    .decide_allow_8x8    (decide_allow_8x8),
    .decide_tag          (decide_tag),
    .decide_d0           (decide_d0),
    .decide_d4           (decide_d4),
    .decide_d8           (decide_d8),
    .decide_rate4        (decide_rate4),
    .decide_rate8        (decide_rate8),
    .decide_nonzero4     (decide_nonzero4),
    .decide_nonzero8     (decide_nonzero8),
    .decide_gen4         (decide_gen4),
    .decide_gen8         (decide_gen8),
    .decide_done         (decide_done),
    .output_start        (output_start),
    .output_half         (output_half),
    .output_pred_release (output_pred_release),
    .output_done         (output_done),
    .bank_held           (record_bank_held),
    .idle                (sched_idle)
  );

  // CLOCK GATES
  // Every enable includes the core reset so that a synchronous reset reaches the gated flops.
  logic frontend_gate_enable;
  logic rate4_gate_enable;
  logic rate8_gate_enable;
  logic decide_gate_enable;
  logic output_gate_enable;

  assign frontend_gate_enable = frontend_start || frontend_busy || core_rst || test_mode;
  assign rate4_gate_enable    = rate_start || rate4_busy || core_rst || test_mode;
  assign rate8_gate_enable    = rate_start || rate8_busy || core_rst || test_mode;
  assign decide_gate_enable   = decide_start || decide_busy || core_rst || test_mode;
  assign output_gate_enable   = output_start || output_busy || core_rst || test_mode;

  tsd_clock_gate u_gate_frontend (
    .clk       (clk),
    .enable    (frontend_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (frontend_clk)
  );

  tsd_clock_gate u_gate_rate4 (
    .clk       (clk),
    .enable    (rate4_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (rate4_clk)
  );

  tsd_clock_gate u_gate_rate8 (
    .clk       (clk),
    .enable    (rate8_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (rate8_clk)
  );

  tsd_clock_gate u_gate_decide (
    .clk       (clk),
    .enable    (decide_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  tsd_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // FRONT END
  tsd_frontend #(
    .QUANT_LANES (QUANT_LANES)
  ) u_frontend (
    .clk             (frontend_clk),
    .rst             (core_rst),
    .start           (frontend_start),
    .half            (frontend_half),
    .qp              (frontend_qp),
    .scale_bank      (frontend_bank),
    .busy            (frontend_busy),
    .done            (frontend_done),
    .blocks4_written (frontend_blocks4),
    .blocks8_written (frontend_blocks8),
    .dist4           (frontend_dist4),
    .dist8           (frontend_dist8),
    .orig_ren        (orig_ren),
    .orig_raddr      (orig_raddr),
    .orig_rdata      (orig_rdata),
    .pred_ren        (frontend_pred_ren),
    .pred_raddr      (frontend_pred_raddr),
    .pred_rdata      (pred_rdata),
    .scale_ren       (scale_ren),
    .scale_raddr     (scale_raddr),
    .scale_fwd_rdata (scale_fwd_rdata),
    .scale_inv_rdata (scale_inv_rdata),
    .level4_wen      (level4_wen),
    .level4_waddr    (level4_waddr),
    .level4_wdata    (level4_wdata),
    .level4_wmask    (level4_wmask),
    .level8_wen      (level8_wen),
    .level8_waddr    (level8_waddr),
    .level8_wdata    (level8_wdata),
    .level8_wmask    (level8_wmask),
    .recon4_wen      (recon4_wen),
    .recon4_waddr    (recon4_waddr),
    .recon4_wdata    (recon4_wdata),
    .recon4_wmask    (recon4_wmask),
    .recon8_wen      (recon8_wen),
    .recon8_waddr    (recon8_waddr),
    .recon8_wdata    (recon8_wdata),
    .recon8_wmask    (recon8_wmask)
  );

  // RATE ESTIMATORS
  tsd_rate4 u_rate4 (
    .clk            (rate4_clk),
    .rst            (core_rst),
    .start          (rate_start),
    .half           (rate_half),
    .busy           (rate4_busy),
    .done           (rate4_done),
    .blocks_written (rate4_blocks),
    .level_ren      (rate4_level_ren),
    .level_raddr    (rate4_level_raddr),
    .level_rdata    (level4_rdata),
    .load_req       (load4_req),
    .load_word      (load4_word),
    .load_valid     (load4_valid),
    .load_data      (load4_data),
    .load_done      (load4_done),
    .load_gen       (load4_gen),
    .rate           (rate4_rate),
    .nonzero        (rate4_nonzero),
    .gen            (rate4_gen)
  );

  tsd_rate8 u_rate8 (
    .clk            (rate8_clk),
    .rst            (core_rst),
    .start          (rate_start),
    .half           (rate_half),
    .busy           (rate8_busy),
    .done           (rate8_done),
    .blocks_written (rate8_blocks),
    .level_ren      (rate8_level_ren),
    .level_raddr    (rate8_level_raddr),
    .level_rdata    (level8_rdata),
    .load_req       (load8_req),
    .load_word      (load8_word),
    .load_valid     (load8_valid),
    .load_data      (load8_data),
    .load_done      (load8_done),
    .load_gen       (load8_gen),
    .rate           (rate8_rate),
    .nonzero        (rate8_nonzero),
    .gen            (rate8_gen)
  );

  // CONTEXT PORT
  tsd_ctx_port u_ctx_port (
    .clk                (clk),
    .rst                (core_rst),
    .cfg_rst            (cfg_rst),
    .ctx_valid          (ctx_valid),
    .ctx_ready          (ctx_ready),
    .ctx_data           (ctx_data),
    .load4_req          (load4_req),
    .load4_word         (load4_word),
    .load4_valid        (load4_valid),
    .load4_data         (load4_data),
    .load4_done         (load4_done),
    .load4_gen          (load4_gen),
    .load8_req          (load8_req),
    .load8_word         (load8_word),
    .load8_valid        (load8_valid),
    .load8_data         (load8_data),
    .load8_done         (load8_done),
    .load8_gen          (load8_gen),
    .snap_req           (snap_req),
    .snap_set           (snap_set),
    .snap_word          (snap_word),
    .snap_data          (snap_data),
    .snap_ack           (snap_ack),
    .gen4               (gen4),
    .gen8               (gen8),
    .snap4_en           (snap4_enable),
    .snap4_we           (snap4_write_enable),
    .snap4_addr         (snap4_address),
    .snap4_wdata        (snap4_write_data),
    .snap4_rdata        (snap4_read_data),
    .snap8_en           (snap8_enable),
    .snap8_we           (snap8_write_enable),
    .snap8_addr         (snap8_address),
    .snap8_wdata        (snap8_write_data),
    .snap8_rdata        (snap8_read_data)
  );

  // DECISION
  tsd_decide u_decide (
    .clk       (decide_clk),
    .rst       (core_rst),
    .start     (decide_start),
    .qp        (decide_qp),
    .lambda    (decide_lambda),
    .allow_8x8 (decide_allow_8x8),
    .tag       (decide_tag),
    .d0        (decide_d0),
    .d4        (decide_d4),
    .d8        (decide_d8),
    .rate4     (decide_rate4),
    .rate8     (decide_rate8),
    .nonzero4  (decide_nonzero4),
    .nonzero8  (decide_nonzero8),
    .gen4      (decide_gen4),
    .gen8      (decide_gen8),
    .busy      (decide_busy),
    .done      (decide_done),
    .use_8x8   (use_8x8),
    .cbp       (cbp),
    .decision  (decision)
  );

  // OUTPUT STAGE
  tsd_output u_output (
    .clk            (output_clk),
    .rst            (core_rst),
    .start          (output_start),
    .half           (output_half),
    .use_8x8        (use_8x8),
    .cbp            (cbp),
    .decision       (decision),
    .busy           (output_busy),
    .done           (output_done),
    .pred_release   (output_pred_release),
    .level4_ren     (output_level4_ren),
    .level8_ren     (output_level8_ren),
    .level_raddr    (output_level_raddr),
    .level4_taken   (rate4_level_ren),
    .level8_taken   (rate8_level_ren),
    .level4_rdata   (level4_rdata),
    .level8_rdata   (level8_rdata),
    .recon4_ren     (recon4_ren),
    .recon8_ren     (recon8_ren),
    .pred_ren       (output_pred_ren),
    .rec_raddr      (output_rec_raddr),
    .pred_taken     (frontend_pred_ren),
    .recon4_rdata   (recon4_rdata),
    .recon8_rdata   (recon8_rdata),
    .pred_rdata     (pred_rdata),
    .lev_count      (lev_count),
    .lev_push       (lev_push),
    .lev_push_first (lev_push_first),
    .lev_push_data  (lev_push_data),
    .rec_count      (rec_count),
    .rec_push       (rec_push),
    .rec_push_first (rec_push_first),
    .rec_push_data  (rec_push_data)
  );

  // LEVEL SKID BUFFER
  // lev_ready only loads the port flops. Pushes rely on the registered count, and the output stage
  // issues a beat only when both entries could hold it, so no push meets a full spare entry.
  logic        lev_load;
  logic        lev_spare_valid;
  logic        lev_spare_first;
  logic [63:0] lev_spare_data;

  assign lev_load  = !lev_valid || lev_ready;
  assign lev_count = 2'(lev_valid) + 2'(lev_spare_valid);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lev_valid       <= 1'b0;
      lev_first       <= 1'b0;
      lev_spare_valid <= 1'b0;
    end else if (lev_load) begin
      lev_valid       <= lev_spare_valid || lev_push;
      lev_first       <= lev_spare_valid ? lev_spare_first : lev_push_first;
      lev_spare_valid <= 1'b0;
    end else if (lev_push) begin
      lev_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lev_load) begin
      lev_data <= lev_spare_valid ? lev_spare_data : lev_push_data;
    end
    if (lev_push && !lev_spare_valid) begin
      lev_spare_first <= lev_push_first;
      lev_spare_data  <= lev_push_data;
    end
  end

  a_lev_room: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(lev_push && lev_spare_valid));

  // RECONSTRUCTION SKID BUFFER
  logic        rec_load;
  logic        rec_spare_valid;
  logic        rec_spare_first;
  logic [63:0] rec_spare_data;

  assign rec_load  = !rec_valid || rec_ready;
  assign rec_count = 2'(rec_valid) + 2'(rec_spare_valid);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rec_valid       <= 1'b0;
      rec_first       <= 1'b0;
      rec_spare_valid <= 1'b0;
    end else if (rec_load) begin
      rec_valid       <= rec_spare_valid || rec_push;
      rec_first       <= rec_spare_valid ? rec_spare_first : rec_push_first;
      rec_spare_valid <= 1'b0;
    end else if (rec_push) begin
      rec_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_load) begin
      rec_data <= rec_spare_valid ? rec_spare_data : rec_push_data;
    end
    if (rec_push && !rec_spare_valid) begin
      rec_spare_first <= rec_push_first;
      rec_spare_data  <= rec_push_data;
    end
  end

  a_rec_room: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
    !(rec_push && rec_spare_valid));

  // REGISTERS
  logic idle;

  assign idle = sched_idle && !mb_accepted && skid_count == 2'd0 && !lev_valid && !rec_valid;

  tsd_regs #(
    .QUANT_LANES (QUANT_LANES)
  ) u_regs (
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .rb_req              (rb_req),
    .rb_we               (rb_we),
    .rb_addr             (rb_addr),
    .rb_wdata            (rb_wdata),
    .rb_ack              (rb_ack),
    .rb_rdata            (rb_rdata),
    .clk                 (clk),
    .cfg_rst             (cfg_rst),
    .core_rst            (core_rst),
    .enable              (enable),
    .stop_new            (stop_new),
    .scale_bank          (scale_bank),
    .idle                (idle),
    .gen4                (gen4),
    .gen8                (gen8),
    .bank_held           (bank_held),
    .scale_write_request (scale_write_request),
    .scale_write_inverse (scale_write_inverse),
    .scale_write_address (scale_write_address),
    .scale_write_data    (scale_write_data),
    .scale_write_grant   (scale_write_grant),
    .snap_req            (snap_req),
    .snap_set            (snap_set),
    .snap_word           (snap_word),
    .snap_data           (snap_data),
    .snap_ack            (snap_ack)
  );

  // ORIGINAL AND PREDICTION MEMORIES
  logic       pred_ren;
  logic [5:0] pred_raddr;

  assign pred_ren   = frontend_pred_ren || output_pred_ren;
  assign pred_raddr = frontend_pred_ren ? frontend_pred_raddr : output_rec_raddr;

  tsd_ram_1r1w #(
    .ADDRESS_BITS (6)
  ) u_orig_ram (
    .clk           (clk),
    .read_enable   (orig_ren),
    .read_address  (orig_raddr),
    .read_data     (orig_rdata),
    .write_enable  (input_write_enable),
    .write_address (input_write_address),
    .write_data    (orig_write_data),
    .write_mask    ({64{1'b1}})
  );

  tsd_ram_1r1w #(
    .ADDRESS_BITS (6)
  ) u_pred_ram (
    .clk           (clk),
    .read_enable   (pred_ren),
    .read_address  (pred_raddr),
    .read_data     (pred_rdata),
    .write_enable  (input_write_enable),
    .write_address (input_write_address),
    .write_data    (pred_write_data),
    .write_mask    ({64{1'b1}})
  );

  // LEVEL MEMORIES
  logic       level4_ren;
  logic [6:0] level4_raddr;
  logic       level8_ren;
  logic [6:0] level8_raddr;

  assign level4_ren   = rate4_level_ren || output_level4_ren;
  assign level4_raddr = rate4_level_ren ? rate4_level_raddr : output_level_raddr;
  assign level8_ren   = rate8_level_ren || output_level8_ren;
  assign level8_raddr = rate8_level_ren ? rate8_level_raddr : output_level_raddr;

  tsd_ram_1r1w #(
    .ADDRESS_BITS (7)
  ) u_level4_ram (
    .clk           (clk),
    .read_enable   (level4_ren),
    .read_address  (level4_raddr),
    .read_data     (level4_rdata),
    .write_enable  (level4_wen),
    .write_address (level4_waddr),
    .write_data    (level4_wdata),
    .write_mask    (level4_wmask)
  );

  tsd_ram_1r1w #(
    .ADDRESS_BITS (7)
  ) u_level8_ram (
    .clk           (clk),
    .read_enable   (level8_ren),
    .read_address  (level8_raddr),
    .read_data     (level8_rdata),
    .write_enable  (level8_wen),
    .write_address (level8_waddr),
    .write_data    (level8_wdata),
    .write_mask    (level8_wmask)
  );

  // RECONSTRUCTION MEMORIES
  tsd_ram_1r1w #(
    .ADDRESS_BITS (6)
  ) u_recon4_ram (
    .clk           (clk),
    .read_enable   (recon4_ren),
    .read_address  (output_rec_raddr),
    .read_data     (recon4_rdata),
    .write_enable  (recon4_wen),
    .write_address (recon4_waddr),
    .write_data    (recon4_wdata),
    .write_mask    (recon4_wmask)
  );

  tsd_ram_1r1w #(
    .ADDRESS_BITS (6)
  ) u_recon8_ram (
    .clk           (clk),
    .read_enable   (recon8_ren),
    .read_address  (output_rec_raddr),
    .read_data     (recon8_rdata),
    .write_enable  (recon8_wen),
    .write_address (recon8_waddr),
    .write_data    (recon8_wdata),
    .write_mask    (recon8_wmask)
  );

  // SNAPSHOT MEMORIES
  tsd_ram_sp #(
    .DATA_BITS (28)
  ) u_snap4_ram (
    .clk          (clk),
    .enable       (snap4_enable),
    .write_enable (snap4_write_enable),
    .address      (snap4_address),
    .write_data   (snap4_write_data),
    .read_data    (snap4_read_data)
  );

  tsd_ram_sp #(
    .DATA_BITS (28)
  ) u_snap8_ram (
    .clk          (clk),
    .enable       (snap8_enable),
    .write_enable (snap8_write_enable),
    .address      (snap8_address),
    .write_data   (snap8_write_data),
    .read_data    (snap8_read_data)
  );

  // SCALE MEMORIES
  // The lanes read both memories at one address. A commit writes one of them in a cycle without a read.
  logic       fwd_commit;
  logic       inv_commit;
  logic [5:0] scale_address;

  assign scale_write_grant = scale_write_request && !scale_ren;
  assign fwd_commit        = scale_write_grant && !scale_write_inverse;
  assign inv_commit        = scale_write_grant && scale_write_inverse;
  assign scale_address     = scale_ren ? scale_raddr : scale_write_address;

  tsd_ram_sp #(
    .DATA_BITS (256)
  ) u_scale_fwd_ram (
    .clk          (clk),
    .enable       (scale_ren || fwd_commit),
    .write_enable (fwd_commit),
    .address      (scale_address),
    .write_data   (scale_write_data),
    .read_data    (scale_fwd_rdata)
  );

  tsd_ram_sp #(
    .DATA_BITS (256)
  ) u_scale_inv_ram (
    .clk          (clk),
    .enable       (scale_ren || inv_commit),
    .write_enable (inv_commit),
    .address      (scale_address),
    .write_data   (scale_write_data),
    .read_data    (scale_inv_rdata)
  );

endmodule
