// Register port, its clock-domain crossing, configuration and scale staging.
module tsd_regs #(
  parameter int QUANT_LANES = 4
) (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         rb_req,
  input  logic         rb_we,
  input  logic [11:0]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata,

  input  logic         clk,
  input  logic         cfg_rst,
  input  logic         core_rst,
  output logic         enable,
  output logic         stop_new,
  output logic         scale_bank,
  input  logic         idle,
  input  logic [7:0]   gen4,
  input  logic [7:0]   gen8,

  input  logic [1:0]   bank_held,
  output logic         scale_write_request,
  output logic         scale_write_inverse,
  output logic [5:0]   scale_write_address,
  output logic [255:0] scale_write_data,
  input  logic         scale_write_grant,

  output logic         snap_req,
  output logic         snap_set,
  output logic [5:0]   snap_word,
  output logic [27:0]  snap_data,
  input  logic         snap_ack
);

  // PORT CAPTURE
  // Address and data are taken while no request is seen, and the host holds them once it raises rb_req.
  logic        request;
  logic        acknowledge;
  logic        ack_synced;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_data;
  logic [31:0] read_data;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else begin
      request <= rb_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request) begin
      held_write <= rb_we;
      held_word  <= rb_addr[11:2];
      held_data  <= rb_wdata;
    end
  end

  // REGISTER CLOCK HANDSHAKE
  tsd_sync u_ack_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .data_in  (acknowledge),
    .data_out (ack_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= ack_synced;
      if (ack_synced && !rb_ack) begin
        rb_rdata <= read_data;
      end
    end
  end

  // CORE CLOCK HANDSHAKE
  logic request_synced;

  tsd_sync u_request_sync (
    .clk      (clk),
    .rst      (cfg_rst),
    .data_in  (request),
    .data_out (request_synced)
  );

  // ADDRESS DECODE
  logic start_access;
  logic is_control;
  logic is_status;
  logic is_scale_bank;
  logic is_id;
  logic is_fwd_stage;
  logic is_inv_stage;
  logic is_commit;
  logic is_snap;

  assign is_control    = held_word == 10'h000;
  assign is_status     = held_word == 10'h001;
  assign is_scale_bank = held_word == 10'h002;
  assign is_id         = held_word == 10'h003;
  assign is_fwd_stage  = held_word[9:3] == 7'h08;
  assign is_inv_stage  = held_word[9:3] == 7'h09;
  assign is_commit     = held_word == 10'h050;
  assign is_snap       = held_word[9:7] == 3'b010;

  // ACCESS CONTROL
  logic commit_pending;
  logic snap_pending;

  assign start_access = request_synced && !acknowledge && !commit_pending && !snap_pending;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      acknowledge    <= 1'b0;
      commit_pending <= 1'b0;
      snap_pending   <= 1'b0;
    end else if (acknowledge) begin
      if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end else if (commit_pending) begin
      if (scale_write_grant) begin
        commit_pending <= 1'b0;
        acknowledge    <= 1'b1;
      end
    end else if (snap_pending) begin
      if (snap_ack) begin
        snap_pending <= 1'b0;
        acknowledge  <= 1'b1;
      end
    end else if (start_access) begin
      if (held_write && is_commit) begin
        commit_pending <= 1'b1;
      end else if (held_write && is_snap) begin
        snap_pending <= 1'b1;
      end else begin
        acknowledge <= 1'b1;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      enable     <= 1'b0;
      scale_bank <= 1'b0;
    end else if (start_access && held_write) begin
      if (is_control) begin
        enable <= held_data[0];
      end
      if (is_scale_bank) begin
        scale_bank <= held_data[0];
      end
    end
  end

  // STAGING REGISTERS
  logic [31:0] fwd_stage [8];
  logic [31:0] inv_stage [8];

  always_ff @(posedge clk) begin
    if (start_access && held_write && is_fwd_stage) begin
      fwd_stage[held_word[2:0]] <= held_data;
    end
    if (start_access && held_write && is_inv_stage) begin
      inv_stage[held_word[2:0]] <= held_data;
    end
  end

  // SCALE COMMIT
  // A commit waits while a macroblock holds the bank it targets and while the core is in reset.
  logic       commit_inverse;
  logic [5:0] commit_address;

  always_ff @(posedge clk) begin
    if (start_access && held_write && is_commit) begin
      commit_inverse <= held_data[8];
      commit_address <= held_data[5:0];
    end
  end

  // New macroblocks would take the selected bank and keep it held, so they are stopped while a commit
  // to that bank waits.
  assign scale_write_request = commit_pending && !core_rst && !bank_held[commit_address[5]];
  assign stop_new            = commit_pending && commit_address[5] == scale_bank;
  assign scale_write_inverse = commit_inverse;
  assign scale_write_address = commit_address;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      scale_write_data[32*slot +: 32] = commit_inverse ? inv_stage[slot] : fwd_stage[slot];
    end
  end

  // SNAPSHOT WRITES
  assign snap_req  = snap_pending;
  assign snap_set  = held_word[6];
  assign snap_word = held_word[5:0];
  assign snap_data = held_data[27:0];

  // READ DATA
  logic [3:0]  lanes;
  logic [31:0] read_value;

  assign lanes = 4'(QUANT_LANES);

  always_comb begin
    read_value = '0;
    if (is_control) begin
      read_value = {31'd0, enable};
    end
    if (is_status) begin
      read_value = {8'd0, gen8, gen4, 6'd0, idle, core_rst};
    end
    if (is_scale_bank) begin
      read_value = {31'd0, scale_bank};
    end
    if (is_id) begin
      read_value = {24'h545344, 4'd0, lanes};
    end
    if (is_fwd_stage) begin
      read_value = fwd_stage[held_word[2:0]];
    end
    if (is_inv_stage) begin
      read_value = inv_stage[held_word[2:0]];
    end
  end

  // Read data stay stable while the acknowledge is high, which lets the register clock take them.
  always_ff @(posedge clk) begin
    if (start_access) begin
      read_data <= read_value;
    end
  end

endmodule
