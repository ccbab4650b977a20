// Context return port, snapshot memories and snapshot loads for both estimators.
module tsd_ctx_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [34:0] ctx_data,

  input  logic        snap_req,
  input  logic        snap_set,
  input  logic [5:0]  snap_word,
  input  logic [27:0] snap_data,
  output logic        snap_ack,

  input  logic        load4_req,
  output logic        load4_valid,
  output logic [3:0]  load4_word,
  output logic [27:0] load4_data,
  output logic        load4_done,
  output logic [7:0]  load4_gen,

  input  logic        load8_req,
  output logic        load8_valid,
  output logic [3:0]  load8_word,
  output logic [27:0] load8_data,
  output logic        load8_done,
  output logic [7:0]  load8_gen,

  output logic        snap4_en,
  output logic        snap4_we,
  output logic [5:0]  snap4_addr,
  output logic [27:0] snap4_wdata,
  input  logic [27:0] snap4_rdata,

  output logic        snap8_en,
  output logic        snap8_we,
  output logic [5:0]  snap8_addr,
  output logic [27:0] snap8_wdata,
  input  logic [27:0] snap8_rdata,

  output logic [7:0]  gen4,
  output logic [7:0]  gen8
);

  localparam logic [5:0] LAST_WORD4 = 6'd10;
  localparam logic [5:0] LAST_WORD8 = 6'd8;

  // Index 0 is the 4x4 set and index 1 the 8x8 set.
  logic [1:0]  load_req;
  logic [1:0]  load_read;
  logic [1:0]  load_served;
  logic [3:0]  load_count [2];
  logic [1:0]  load_valid;
  logic [3:0]  load_word [2];
  logic [1:0]  load_done;
  logic [7:0]  load_gen [2];
  logic [1:0]  return_write;
  logic [1:0]  register_write;
  logic [1:0]  write_last;
  logic [1:0]  committed_bank;
  logic [10:0] written [2];
  logic [7:0]  generation [2];
  logic [27:0] ram_rdata [2];
  logic [1:0]  ram_en;
  logic [1:0]  ram_we;
  logic [5:0]  ram_addr [2];
  logic [27:0] ram_wdata [2];

  // PORT FLOPS
  // The capture flops take the pins with no gate in front, not even a reset,
  // because the port leaves 330 ps on our side. A word is taken only if ready
  // was high in the same cycle, and ready_sampled is reset.
  logic        capture_valid;
  logic [34:0] capture_data;
  logic        ready_sampled;
  logic        capture_taken;

  always_ff @(posedge clk) begin
    capture_valid <= ctx_valid;
    capture_data <= ctx_data;
  end

  assign capture_taken = capture_valid && ready_sampled;

  // RETURN BUFFER
  logic [34:0] buffer_entry [2];
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        return_valid;
  logic [34:0] return_data;
  logic        return_set;
  logic [5:0]  return_index;
  logic        return_in_set;
  logic        return_go;
  logic        buffer_push;
  logic        buffer_pop;

  assign return_valid = (buffer_count != 2'd0) || capture_taken;
  assign return_data = (buffer_count != 2'd0) ? buffer_entry[buffer_head] : capture_data;
  assign return_set = return_data[34];
  assign return_index = return_data[33:28];
  assign return_in_set = (return_index <= (return_set ? LAST_WORD8 : LAST_WORD4));

  // A word for a set that is loading waits. Words beyond the set are dropped. Nothing is written in
  // reset, so that every word in the buffer at a core reset is lost as a whole.
  assign return_go = return_valid && !rst && !(return_in_set && load_read[return_set]);
  assign buffer_pop = return_go && (buffer_count != 2'd0);
  assign buffer_push = capture_taken && !(return_go && buffer_count == 2'd0);
  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= 2'd0;
      ctx_ready <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= !buffer_tail;
      end
      if (buffer_pop) begin
        buffer_head <= !buffer_head;
      end
      buffer_count <= buffer_count_next;
      ready_sampled <= ctx_ready;
      // ctx_ready cannot look at ctx_valid, so while it is high a word is
      // counted as already on its way.
      ctx_ready <= ({1'b0, buffer_count_next} + {2'd0, ctx_ready}) <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_entry[buffer_tail] <= capture_data;
    end
  end

  // REGISTER WRITES
  // A request seen in the cycle of its acknowledge is the old one, so it is
  // not served again.
  logic register_in_set;
  logic register_go;

  assign register_in_set = (snap_word <= (snap_set ? LAST_WORD8 : LAST_WORD4));
  assign register_go = snap_req && !snap_ack && !rst && !cfg_rst && !(register_in_set && (load_read[snap_set] || return_write[snap_set]));

  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= register_go;
    end
  end

  // SNAPSHOT SETS
  assign load_req = {load8_req, load4_req};
  assign ram_rdata[0] = snap4_rdata;
  assign ram_rdata[1] = snap8_rdata;

  for (genvar s = 0; s < 2; s++) begin : g_set
    localparam logic [5:0] LAST_WORD = (s == 0) ? LAST_WORD4 : LAST_WORD8;
    localparam logic [10:0] ALL_WORDS = (s == 0) ? 11'h7ff : 11'h1ff;

    logic        set_write;
    logic [10:0] word_bit;

    assign load_read[s] = load_req[s] && !load_served[s] && !rst;
    assign return_write[s] = return_go && return_in_set && (return_set == 1'(s));
    assign register_write[s] = register_go && register_in_set && (snap_set == 1'(s));
    assign write_last[s] = return_write[s] ? (return_index == LAST_WORD) : (snap_word == LAST_WORD);

    // MEMORY PORT
    assign ram_en[s] = load_read[s] || return_write[s] || register_write[s];
    assign ram_we[s] = !load_read[s] && (return_write[s] || register_write[s]);

    always_comb begin
      if (load_read[s]) begin
        ram_addr[s] = {committed_bank[s], 1'b0, load_count[s]};
      end else if (return_write[s]) begin
        ram_addr[s] = {!committed_bank[s], return_index[4:0]};
      end else begin
        ram_addr[s] = {!committed_bank[s], snap_word[4:0]};
      end
    end

    assign ram_wdata[s] = return_write[s] ? return_data[27:0] : snap_data;

    // LOAD SEQUENCE
    always_ff @(posedge clk) begin
      if (rst) begin
        load_served[s] <= 1'b0;
        load_count[s] <= 4'd0;
        load_valid[s] <= 1'b0;
        load_done[s] <= 1'b0;
      end else begin
        load_valid[s] <= load_read[s];
        load_done[s] <= load_read[s] && (load_count[s] == LAST_WORD[3:0]);
        if (!load_req[s]) begin
          load_served[s] <= 1'b0;
        end else if (load_read[s] && load_count[s] == LAST_WORD[3:0]) begin
          load_served[s] <= 1'b1;
        end
        if (load_read[s]) begin
          load_count[s] <= (load_count[s] == LAST_WORD[3:0]) ? 4'd0 : load_count[s] + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      load_word[s] <= load_count[s];
      load_gen[s] <= generation[s];
    end

    // COMMIT
    // The last word commits the bank only when every word of the set was written since the last
    // word came before. A set that lost words, as in a core reset during a return, is discarded.
    assign set_write = return_write[s] || register_write[s];
    assign word_bit = 11'd1 << (return_write[s] ? return_index[3:0] : snap_word[3:0]);

    always_ff @(posedge clk) begin
      if (cfg_rst) begin
        written[s] <= '0;
      end else if (set_write && write_last[s]) begin
        written[s] <= '0;
      end else if (set_write) begin
        written[s] <= written[s] | word_bit;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_rst) begin
        committed_bank[s] <= 1'b0;
        generation[s] <= 8'd0;
      end else if (set_write && write_last[s] && (written[s] | word_bit) == ALL_WORDS) begin
        committed_bank[s] <= !committed_bank[s];
        generation[s] <= generation[s] + 8'd1;
      end
    end
  end

  // OUTPUTS
  assign snap4_en = ram_en[0];
  assign snap4_we = ram_we[0];
  assign snap4_addr = ram_addr[0];
  assign snap4_wdata = ram_wdata[0];
  assign snap8_en = ram_en[1];
  assign snap8_we = ram_we[1];
  assign snap8_addr = ram_addr[1];
  assign snap8_wdata = ram_wdata[1];

  assign load4_valid = load_valid[0];
  assign load4_word = load_word[0];
  assign load4_data = ram_rdata[0];
  assign load4_done = load_done[0];
  assign load4_gen = load_gen[0];
  assign load8_valid = load_valid[1];
  assign load8_word = load_word[1];
  assign load8_data = ram_rdata[1];
  assign load8_done = load_done[1];
  assign load8_gen = load_gen[1];

  assign gen4 = generation[0];
  assign gen8 = generation[1];

endmodule
