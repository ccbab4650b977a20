`timescale 1ns/1ps

module tsd_tb;

  // LIMITS

  localparam int MAX_MB = 64;
  localparam int MAX_SETS = 3;
  localparam int MAX_IMAGES = 4;
  localparam int MAX_SERIAL = 512;
  localparam int MAX_JOBS = 512;
  localparam int LEV_RECORD = 66;
  localparam int REC_RECORD = 32;
  localparam int MAX_FAILURES = 16;
  localparam logic [63:0] UNSET = 64'hdead_beef_0bad_f00d;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SCALE_BANK = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h00c;
  localparam logic [11:0] ADDR_FWD_STAGE = 12'h100;
  localparam logic [11:0] ADDR_SCALE_COMMIT = 12'h140;
  localparam logic [11:0] ADDR_SNAP4 = 12'h400;
  localparam logic [11:0] ADDR_SNAP8 = 12'h500;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_CHANGING = 2;

  localparam int REG_TIMEOUT = 200;        // register cycles
  localparam int COMMIT_TIMEOUT = 40000;   // register cycles, a commit may wait for the front end

  // DUT

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        mb_valid = 1'b0;
  logic        mb_ready;
  logic        mb_first = 1'b0;
  logic [63:0] mb_orig = '0;
  logic [63:0] mb_pred = '0;
  logic [31:0] mb_header = '0;
  logic        lev_valid;
  logic        lev_ready = 1'b0;
  logic        lev_first;
  logic [63:0] lev_data;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic        rec_first;
  logic [63:0] rec_data;
  logic        ctx_valid = 1'b0;
  logic        ctx_ready;
  logic [34:0] ctx_data = '0;
  logic        rb_req = 1'b0;
  logic        rb_we = 1'b0;
  logic [11:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;

  tsd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .mb_valid  (mb_valid),
    .mb_ready  (mb_ready),
    .mb_first  (mb_first),
    .mb_orig   (mb_orig),
    .mb_pred   (mb_pred),
    .mb_header (mb_header),
    .lev_valid (lev_valid),
    .lev_ready (lev_ready),
    .lev_first (lev_first),
    .lev_data  (lev_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_first (rec_first),
    .rec_data  (rec_data),
    .ctx_valid (ctx_valid),
    .ctx_ready (ctx_ready),
    .ctx_data  (ctx_data),
    .rb_req    (rb_req),
    .rb_we     (rb_we),
    .rb_addr   (rb_addr),
    .rb_wdata  (rb_wdata),
    .rb_ack    (rb_ack),
    .rb_rdata  (rb_rdata)
  );

  // RUN SETTINGS

  string test_name = "workload";
  string case_name = "";
  int    seed = 1;
  int    lanes = 0;               // 0 takes any of 2, 4 and 8 from ID
  real   clk_period_ns = 0.943;
  real   reg_period_ns = 4.0;
  real   reg_phase_ns = 1.7;
  bit    run_ready = 1'b0;          // settings and vectors loaded

  // REPORTING

  longint cycle = 0;
  int     error_count = 0;
  bit     bench_over = 1'b0;
  int     lev_checked = 0;
  int     rec_checked = 0;
  int     reg_accesses = 0;

  task automatic finish_bench();
    if (bench_over)
      return;
    bench_over = 1'b1;
    $display("test %s on case %s: %0d macroblocks checked on the level stream, %0d on the reconstruction stream, %0d register accesses, %0d core and %0d register resets, %0d cycles",
             test_name, case_name, lev_checked, rec_checked, reg_accesses, core_resets, register_resets, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", error_count);
      $error("tsd_tb: %0d failures", error_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_FAILURES)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // RANDOM NUMBERS

  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return random32() % 1000 < 32'(per_mille);
  endfunction

  // VECTORS

  logic [31:0]  meta_vec [0:3];
  logic [255:0] fwd_vec [0:MAX_IMAGES*64-1];
  logic [255:0] inv_vec [0:MAX_IMAGES*64-1];
  logic [27:0]  snap_vec [0:MAX_SETS*20-1];
  logic [159:0] mb_vec [0:MAX_MB*32-1];
  logic [7:0]   cfg_vec [0:MAX_MB-1];
  logic [63:0]  lev_vec [0:MAX_MB*MAX_SETS*MAX_SETS*LEV_RECORD-1];
  logic [63:0]  rec_vec [0:MAX_MB*MAX_SETS*MAX_SETS*REC_RECORD-1];

  int mb_count = 0;
  int set_count = 0;
  int image_count = 0;
  longint cycle_budget = 0;

  function automatic string default_case(input string test);
    if (test == "workload" || test == "contexts" || test == "extremes" || test == "thresholds")
      return test;
    if (test == "registers" || test == "banks")
      return "tables";
    return "random";
  endfunction

  task automatic load_case();
    string folder;
    int records;

    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 4; i++)
      meta_vec[i] = '0;
    for (int i = 0; i < MAX_IMAGES * 64; i++) begin
      fwd_vec[i] = {4{UNSET}};
      inv_vec[i] = {4{UNSET}};
    end
    for (int i = 0; i < MAX_SETS * 20; i++)
      snap_vec[i] = UNSET[27:0];
    for (int i = 0; i < MAX_MB * 32; i++)
      mb_vec[i] = {UNSET[31:0], UNSET, UNSET};
    for (int i = 0; i < MAX_MB; i++)
      cfg_vec[i] = 8'hff;
    for (int i = 0; i < MAX_MB * MAX_SETS * MAX_SETS * LEV_RECORD; i++)
      lev_vec[i] = UNSET;
    for (int i = 0; i < MAX_MB * MAX_SETS * MAX_SETS * REC_RECORD; i++)
      rec_vec[i] = UNSET;

    $readmemh({folder, "meta.hex"}, meta_vec);
    mb_count = int'(meta_vec[0]);
    set_count = int'(meta_vec[1]);
    image_count = int'(meta_vec[2]);
    cycle_budget = longint'(meta_vec[3]);
    if (mb_count < 1 || mb_count > MAX_MB || set_count < 1 || set_count > MAX_SETS
        || image_count < 1 || image_count > MAX_IMAGES || cycle_budget < 1) begin
      fail($sformatf("%smeta.hex is missing or out of range (%0d macroblocks, %0d snapshot sets, %0d scale images, budget %0d)",
                     folder, mb_count, set_count, image_count, cycle_budget));
      finish_bench();
    end

    $readmemh({folder, "scale_fwd.hex"}, fwd_vec);
    $readmemh({folder, "scale_inv.hex"}, inv_vec);
    $readmemh({folder, "snap.hex"}, snap_vec);
    $readmemh({folder, "mb_in.hex"}, mb_vec);
    $readmemh({folder, "mb_cfg.hex"}, cfg_vec);
    $readmemh({folder, "expect_lev.hex"}, lev_vec);
    $readmemh({folder, "expect_rec.hex"}, rec_vec);

    records = mb_count * set_count * set_count;
    if (fwd_vec[64 * image_count - 1] == {4{UNSET}})
      fail({folder, "scale_fwd.hex is missing or short"});
    if (inv_vec[64 * image_count - 1] == {4{UNSET}})
      fail({folder, "scale_inv.hex is missing or short"});
    if (snap_vec[20 * set_count - 1] == UNSET[27:0])
      fail({folder, "snap.hex is missing or short"});
    if (mb_vec[32 * mb_count - 1] == {UNSET[31:0], UNSET, UNSET})
      fail({folder, "mb_in.hex is missing or short"});
    if (lev_vec[LEV_RECORD * records - 1] == UNSET)
      fail({folder, "expect_lev.hex is missing or short"});
    if (rec_vec[REC_RECORD * records - 1] == UNSET)
      fail({folder, "expect_rec.hex is missing or short"});
    for (int m = 0; m < mb_count; m++)
      if (cfg_vec[m] == 8'hff || int'(cfg_vec[m][3:1]) >= image_count)
        fail($sformatf("%smb_cfg.hex line for mb %0d is missing or names image %0d", folder, m, cfg_vec[m][3:1]));
    if (error_count > 0)
      finish_bench();
  endtask

  function automatic int mb_bank(input int m);
    return int'(cfg_vec[m][0]);
  endfunction

  function automatic int mb_image(input int m);
    return int'(cfg_vec[m][3:1]);
  endfunction

  function automatic int mb_qp(input int m);
    int qp;
    qp = int'(mb_vec[32 * m][133:128]);
    return qp > 51 ? 51 : qp;
  endfunction

  function automatic logic [27:0] snap_word(input int size, input int set, input int word);
    return snap_vec[20 * set + 11 * size + word];
  endfunction

  // BENCH STATE

  // watchdog
  longint watchdog_cycles = 0;

  // resets
  int core_reset_seq = 1;      // odd while rst_n is low
  int reg_reset_seq = 1;       // odd while reg_rst_n is low
  int core_resets = 0;
  int register_resets = 0;

  // register host
  bit          reg_busy = 1'b0;
  bit          reg_reading = 1'b0;
  bit          host_request = 1'b0;
  bit          host_write;
  logic [11:0] host_address;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit          host_completed;
  int          host_timeout;

  // register port monitor
  int          reg_low_cycles = 0;
  int          reg_high_cycles = 0;
  logic        reg_prev_req = 1'b0;
  logic        reg_prev_ack = 1'b0;
  logic [31:0] reg_prev_rdata = '0;

  // configuration
  int enable_state = ENABLE_OFF;
  int enable_off_cycles = 0;
  int scale_bank_now = 0;

  // input framing at the port
  int port_beats = 32;           // beats taken of the macroblock that started last, 32 once whole or dropped

  // snapshot tracking
  int gen_set [2][256];          // snapshot set held by each generation, -1 unknown
  int bank_set [2][2];           // snapshot set in each bank
  int committed_bank [2];
  int generation [2];
  int last_generation [2];
  bit generation_order_check = 1'b1;
  int paired_old8 [256];         // 8x8 generation left in place when a paired return committed this 4x4 one
  int mixed_macroblocks = 0;     // loaded between the two commits of a paired return

  // scale tables
  logic [255:0] table_word [2][64];    // [0] forward, [1] inverse, as last committed
  bit           table_known [2][64];
  logic [31:0]  stage_word [2][8];
  bit           stage_known [2][8];
  int bank_words = 30;
  int table_count = 2;

  // macroblock jobs
  int job_mb [MAX_JOBS];
  int job_beats [MAX_JOBS];    // beats to send, fewer than 32 leaves the macroblock incomplete
  int jobs_queued = 0;
  int jobs_cleared = 0;        // tables and SCALE_BANK in place
  int jobs_started = 0;        // first beat taken, or the job ended without it
  int jobs_done = 0;
  bit agent_quiet = 1'b0;      // load tables only with the pipeline empty
  bit agent_whole = 1'b0;      // load all 30 words of a bank, not only those of the macroblock's QP

  // macroblock source
  int source_beat = 0;         // beats of the current job taken
  bit source_abandon = 1'b0;   // drop the current job at the next stall
  int source_gap_max = 0;      // idle cycles before a beat, at most
  int source_hold_beat = -1;   // the source waits before this beat until it is set back to -1

  // output records
  int          serial_total = 0;
  int          serial_mb [MAX_SERIAL];
  int          serial_set4 [MAX_SERIAL];
  int          serial_set8 [MAX_SERIAL];
  int          serial_gen4 [MAX_SERIAL];
  bit          serial_rec_done [MAX_SERIAL];
  bit          serial_rec_checked [MAX_SERIAL];
  logic [63:0] serial_rec [MAX_SERIAL][32];
  longint      decision_cycles [$];

  // level stream
  int lev_head = 0;
  int lev_serial = -1;         // open macroblock
  int lev_beats = 0;
  int lev_length = 0;
  int lev_base = 0;
  int lev_mark = 0;
  logic [3:0] lev_cbp = '0;
  bit lev_compare = 1'b0;

  // reconstruction stream
  int rec_head = 0;
  int rec_serial = -1;
  int rec_beats = 0;
  int rec_mark = 0;

  // output sinks
  int lev_mode = READY_HOLD;
  int rec_mode = READY_HOLD;
  int lev_stall = 0;
  int rec_stall = 0;
  int ready_per_mille = 600;

  // stream monitor
  int          core_low_cycles = 0;
  int          core_high_cycles = 0;
  bit          purge_pending = 1'b0;
  logic        lev_prev_valid = 1'b0;
  logic        lev_prev_ready = 1'b0;
  logic        lev_prev_first = 1'b0;
  logic [63:0] lev_prev_data = '0;
  logic        rec_prev_valid = 1'b0;
  logic        rec_prev_ready = 1'b0;
  logic        rec_prev_first = 1'b0;
  logic [63:0] rec_prev_data = '0;

  // context source
  bit ctx_busy = 1'b0;
  int ctx_words_taken = 0;
  int ctx_returns = 0;
  int ctx_ends_in_load = 0;    // returns whose last word waited in a full buffer

  // directed steps
  bit commit_done = 1'b0;
  int commit_address = 0;
  logic [255:0] commit_value;

  // CLOCKS

  task automatic run_core_clock();
    real high_ns;
    real low_ns;
    high_ns = real'(int'(clk_period_ns * 1000.0) / 2) / 1000.0;
    low_ns = clk_period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_register_clock();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  endtask

  // WATCHDOG

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles + 48 * longint'(reg_accesses)) begin
      fail($sformatf("watchdog: the run took more than %0d cycles", cycle));
      $display("jobs queued %0d cleared %0d started %0d done %0d, beat %0d, macroblocks %0d, level head %0d beat %0d of %0d, reconstruction head %0d beat %0d",
               jobs_queued, jobs_cleared, jobs_started, jobs_done, source_beat, serial_total, lev_head, lev_beats, lev_length, rec_head, rec_beats);
      $display("ports: mb %0b/%0b lev %0b/%0b rec %0b/%0b ctx %0b/%0b rb_req %0b rb_ack %0b rb_addr %03h, context return busy %0b",
               mb_valid, mb_ready, lev_valid, lev_ready, rec_valid, rec_ready, ctx_valid, ctx_ready, rb_req, rb_ack, rb_addr, ctx_busy);
      finish_bench();
    end
    if (error_count >= MAX_FAILURES) begin
      $display("stopping after %0d failures", MAX_FAILURES);
      finish_bench();
    end
  end

  // RESETS

  task automatic core_reset_begin();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_seq++;
  endtask

  // Release just after a rising edge so that a beat or request presented at
  // the next falling edge stands in the first cycle after the reset.
  task automatic core_reset_end();
    @(posedge clk);
    #(clk_period_ns * 0.1);
    rst_n = 1'b1;
    core_reset_seq++;
    core_resets++;
    purge_pending = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_begin();
    repeat (cycles) @(posedge clk);
    core_reset_end();
  endtask

  task automatic register_reset_begin();
    reg_rst_n = 1'b0;
    reg_reset_seq++;
    enable_state = ENABLE_OFF;
    scale_bank_now = 0;
    snapshot_register_reset();
    generation_order_check = 1'b0;
  endtask

  task automatic register_reset_end();
    @(posedge reg_clk);
    #(reg_period_ns * 0.1);
    reg_rst_n = 1'b1;
    reg_reset_seq++;
    register_resets++;
  endtask

  // REGISTER HOST

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed, input int timeout);
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    host_write = write;
    host_address = address;
    host_wdata = wdata;
    host_timeout = timeout;
    host_request = 1'b1;
    while (host_request)
      @(posedge reg_clk);
    rdata = host_rdata;
    completed = host_completed;
    reg_busy = 1'b0;
  endtask

  // The pins are driven on the falling edge of reg_clk and sampled on the rising one.
  task automatic register_host();
    forever begin
      int waited;
      int reset_mark;
      logic [31:0] noise;

      while (!host_request || !reg_rst_n)
        @(negedge reg_clk);

      reset_mark = reg_reset_seq;
      rb_addr = host_address;
      rb_we = host_write;
      rb_wdata = host_wdata;
      rb_req = 1'b1;
      reg_reading = !host_write;
      reg_accesses++;
      host_rdata = '0;
      host_completed = 1'b0;

      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (rb_ack) begin
          host_completed = 1'b1;
          host_rdata = rb_rdata;
          break;
        end
        if (reg_reset_seq != reset_mark)
          break;
        waited++;
        if (waited == host_timeout) begin
          fail($sformatf("no rb_ack within %0d register cycles for the %s 0x%03h%s", waited, host_write ? "write to" : "read of",
                         host_address, host_write ? $sformatf(" of %08h", host_wdata) : ""));
          break;
        end
      end

      // Address and data are free once rb_req is low, so scramble them.
      @(negedge reg_clk);
      rb_req = 1'b0;
      noise = random32();
      rb_we = noise[31];
      rb_addr = noise[11:0];
      rb_wdata = random32();

      if (reg_reset_seq != reset_mark) begin
        while (!reg_rst_n)
          @(negedge reg_clk);
      end else begin
        waited = 0;
        while (rb_ack && reg_reset_seq == reset_mark) begin
          @(posedge reg_clk);
          waited++;
          if (waited == REG_TIMEOUT) begin
            fail($sformatf("rb_ack still high %0d register cycles after rb_req fell (address 0x%03h)", waited, host_address));
            break;
          end
        end
      end
      reg_reading = 1'b0;
      host_request = 1'b0;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int timeout = REG_TIMEOUT);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed, timeout);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed, REG_TIMEOUT);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (0x%03h) read %08h, expected %08h under mask %08h", name, address, data, expected, mask));
  endtask

  // REGISTER PORT MONITOR

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_cycles++;
      reg_high_cycles = 0;
    end else begin
      reg_low_cycles = 0;
      reg_high_cycles++;
    end

    if (reg_low_cycles > 4 && rb_ack)
      fail("rb_ack high while reg_rst_n is asserted");
    if (reg_high_cycles > 4) begin
      if (rb_ack && !reg_prev_ack && !rb_req)
        fail("rb_ack rose while rb_req was low");
      if (!rb_ack && reg_prev_ack && rb_req && reg_prev_req)
        fail("rb_ack fell while rb_req was still high");
      if (rb_ack && reg_prev_ack && reg_reading && rb_rdata != reg_prev_rdata)
        fail($sformatf("rb_rdata changed from %08h to %08h while rb_ack was high", reg_prev_rdata, rb_rdata));
    end

    reg_prev_req = rb_req;
    reg_prev_ack = rb_ack;
    reg_prev_rdata = rb_rdata;
  end

  // CONFIGURATION

  task automatic control_write(input bit enable);
    enable_state = ENABLE_CHANGING;
    reg_write(ADDR_CONTROL, {31'h0, enable});
    enable_state = enable ? ENABLE_ON : ENABLE_OFF;
  endtask

  task automatic scale_bank_write(input int bank);
    reg_write(ADDR_SCALE_BANK, 32'(bank));
    scale_bank_now = bank;
  endtask

  // SNAPSHOT TRACKING

  function automatic void snapshot_forget();
    for (int size = 0; size < 2; size++) begin
      for (int g = 0; g < 256; g++)
        gen_set[size][g] = -1;
      bank_set[size][0] = -1;
      bank_set[size][1] = -1;
      last_generation[size] = 0;
    end
    for (int g = 0; g < 256; g++)
      paired_old8[g] = -1;
  endfunction

  function automatic void snapshot_register_reset();
    for (int size = 0; size < 2; size++) begin
      committed_bank[size] = 0;
      generation[size] = 0;
      gen_set[size][0] = bank_set[size][0];
    end
  endfunction

  // The last word of a set that was not whole is dropped, and the words that
  // were written leave the uncommitted bank mixed unless it held that set.
  function automatic void snapshot_commit(input int size, input int set, input bit whole);
    int bank;
    bank = 1 - committed_bank[size];
    if (bank_set[size][bank] != set)
      bank_set[size][bank] = whole ? set : -1;
    if (!whole)
      return;
    committed_bank[size] = bank;
    generation[size] = (generation[size] + 1) % 256;
    gen_set[size][generation[size]] = bank_set[size][bank];
  endfunction

  function automatic void shuffle(ref int order [$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int keep;
      j = random_range(0, i);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
  endfunction

  task automatic snapshot_write_registers(input int size, input int set, input int missing = -1);
    int words;
    int order [$];
    words = size != 0 ? 9 : 11;
    for (int w = 0; w < words - 1; w++)
      if (w != missing)
        order.push_back(w);
    shuffle(order);
    order.push_back(words - 1);
    foreach (order[i])
      reg_write((size != 0 ? ADDR_SNAP8 : ADDR_SNAP4) + 12'(4 * order[i]), {4'h0, snap_word(size, set, order[i])}, 1000);
    snapshot_commit(size, set, missing < 0);
  endtask

  function automatic bit id_matches(input logic [31:0] data);
    if (data[31:8] != 24'h545344 || data[7:4] != 4'h0)
      return 1'b0;
    if (lanes == 0)
      return data[3:0] == 4'd2 || data[3:0] == 4'd4 || data[3:0] == 4'd8;
    return data[3:0] == 4'(lanes);
  endfunction

  task automatic id_expect(input string name);
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (!id_matches(data))
      fail($sformatf("%s read %08h, expected 545344 over the lane count%s", name, data, lanes == 0 ? "" : $sformatf(" %0d", lanes)));
  endtask

  // Loading set 0 twice leaves it in both banks.
  task automatic snapshot_load(input int copies);
    for (int copy = 0; copy < copies; copy++)
      for (int size = 0; size < 2; size++)
        snapshot_write_registers(size, 0);
  endtask

  task automatic status_expect_generations(input string when);
    reg_expect(ADDR_STATUS, 32'h00ff_ff00, {8'h0, 8'(generation[1]), 8'(generation[0]), 8'h0}, {"STATUS generations ", when});
  endtask

  // After a commit that should not have happened the bench takes the unit's
  // generation, so that the fault is reported once and later macroblocks are
  // still checked where the bank's content is known.
  task automatic status_follow_generations(input string when);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    for (int size = 0; size < 2; size++) begin
      int read;
      read = int'(data[8 + 8 * size +: 8]);
      if (read != generation[size]) begin
        fail($sformatf("STATUS %s generation %s read %0d, expected %0d", size != 0 ? "8x8" : "4x4", when, read, generation[size]));
        if (read == (generation[size] + 1) % 256) begin
          committed_bank[size] = 1 - committed_bank[size];
          gen_set[size][read] = bank_set[size][committed_bank[size]];
        end else begin
          gen_set[size][read] = -1;
        end
        generation[size] = read;
      end
    end
  endtask

  // SCALE TABLES

  function automatic logic [255:0] image_word(input int table_index, input int image, input int address);
    return table_index == 0 ? fwd_vec[64 * image + address] : inv_vec[64 * image + address];
  endfunction

  function automatic bit word_needed(input int word, input int qp, input bit whole);
    int remainder;
    remainder = qp % 6;
    if (whole)
      return word < 30;
    return word == remainder || (word >= 6 + 4 * remainder && word < 10 + 4 * remainder);
  endfunction

  function automatic bit tables_ready(input int image, input int bank, input int qp, input bit whole);
    for (int word = 0; word < bank_words; word++)
      if (word_needed(word, qp, whole))
        for (int t = 0; t < table_count; t++)
          if (!table_known[t][32 * bank + word] || table_word[t][32 * bank + word] != image_word(t, image, 32 * bank + word))
            return 1'b0;
    return 1'b1;
  endfunction

  task automatic table_write_word(input int table_index, input int address, input logic [255:0] value, input int timeout);
    for (int slot = 0; slot < 8; slot++)
      if (!stage_known[table_index][slot] || stage_word[table_index][slot] != value[32 * slot +: 32]) begin
        reg_write(ADDR_FWD_STAGE + 12'(32 * table_index + 4 * slot), value[32 * slot +: 32]);
        stage_word[table_index][slot] = value[32 * slot +: 32];
        stage_known[table_index][slot] = 1'b1;
      end
    reg_write(ADDR_SCALE_COMMIT, 32'(256 * table_index + address), timeout);
    table_word[table_index][address] = value;
    table_known[table_index][address] = 1'b1;
  endtask

  // The caller watches commit_done while the commit waits.
  task automatic commit_start();
    commit_done = 1'b0;
    fork
      begin
        table_write_word(0, commit_address, commit_value, COMMIT_TIMEOUT);
        commit_done = 1'b1;
      end
    join_none
  endtask

  task automatic tables_prepare(input int image, input int bank, input int qp, input bit whole);
    for (int word = 0; word < bank_words; word++)
      if (word_needed(word, qp, whole))
        for (int t = 0; t < table_count; t++) begin
          int address;
          address = 32 * bank + word;
          if (!table_known[t][address] || table_word[t][address] != image_word(t, image, address))
            table_write_word(t, address, image_word(t, image, address), COMMIT_TIMEOUT);
        end
  endtask

  // Banks that only one image uses are loaded before traffic starts.
  task automatic preload_tables();
    for (int bank = 0; bank < 2; bank++) begin
      int image;
      bit mixed;
      image = -1;
      mixed = 1'b0;
      for (int m = 0; m < mb_count; m++)
        if (mb_bank(m) == bank) begin
          if (image < 0)
            image = mb_image(m);
          else if (image != mb_image(m))
            mixed = 1'b1;
        end
      if (image >= 0 && !mixed)
        for (int m = 0; m < mb_count; m++)
          if (mb_bank(m) == bank)
            tables_prepare(image, bank, mb_qp(m), agent_whole);
    end
  endtask

  // MACROBLOCK JOBS

  task automatic queue_mb(input int m, input int beats = 32);
    if (jobs_queued == MAX_JOBS || m < 0 || m >= mb_count) begin
      fail($sformatf("the bench cannot queue mb %0d as job %0d", m, jobs_queued));
      return;
    end
    job_mb[jobs_queued] = m;
    job_beats[jobs_queued] = beats;
    jobs_queued++;
  endtask

  // Tables and SCALE_BANK are set up for each job in order. A bank is only
  // rewritten once every earlier job has taken its first beat, and the unit
  // itself holds the commit while a macroblock in flight still uses the bank.
  task automatic agent_loop();
    forever begin
      int job;
      int m;
      while (jobs_cleared >= jobs_queued)
        @(negedge clk);
      job = jobs_cleared;
      m = job_mb[job];

      if (!tables_ready(mb_image(m), mb_bank(m), mb_qp(m), agent_whole)) begin
        if (agent_quiet)
          while (jobs_done < job || !outputs_drained())
            @(negedge clk);
        else
          while (jobs_started < job)
            @(negedge clk);
        tables_prepare(mb_image(m), mb_bank(m), mb_qp(m), agent_whole);
      end

      if (scale_bank_now != mb_bank(m)) begin
        while (jobs_started < job)
          @(negedge clk);
        scale_bank_write(mb_bank(m));
      end
      jobs_cleared = job + 1;
    end
  endtask

  // MACROBLOCK SOURCE

  task automatic source_idle();
    logic [31:0] noise;
    noise = random32();
    mb_valid = 1'b0;
    mb_first = noise[0];
    mb_header = random32();
    mb_orig = {random32(), random32()};
    mb_pred = {random32(), random32()};
  endtask

  task automatic source_loop();
    forever begin
      int job;
      int m;
      int mark;
      bit lost;
      bit taken;

      while (jobs_done >= jobs_queued || jobs_cleared <= jobs_done) begin
        source_idle();
        @(negedge clk);
      end
      job = jobs_done;
      m = job_mb[job];
      mark = core_reset_seq;
      lost = 1'b0;
      source_beat = 0;

      for (int beat = 0; beat < 32; beat++) begin
        if (beat == job_beats[job]) begin
          lost = 1'b1;
          break;
        end
        while (beat == source_hold_beat) begin
          source_idle();
          @(negedge clk);
        end
        if (source_gap_max > 0)
          repeat (random_range(0, source_gap_max)) begin
            source_idle();
            @(negedge clk);
          end
        mb_valid = 1'b1;
        mb_first = beat == 0;
        {mb_header, mb_pred, mb_orig} = mb_vec[32 * m + beat];
        taken = 1'b0;
        while (!taken) begin
          @(posedge clk);
          taken = mb_ready;
          if (!taken && source_abandon)
            break;
        end
        if (!taken) begin
          lost = 1'b1;
          @(negedge clk);
          break;
        end
        if (beat == 0) begin
          mark = core_reset_seq;
          jobs_started = job + 1;
        end
        source_beat = beat + 1;
        @(negedge clk);
      end

      // A core reset during the input drops the macroblock.
      if (!lost && mark == core_reset_seq && mark % 2 == 0)
        push_serial(m);
      if (jobs_started <= job)
        jobs_started = job + 1;
      jobs_done = job + 1;
      source_abandon = 1'b0;
      source_idle();
    end
  endtask

  // OUTPUT RECORDS

  task automatic push_serial(input int m);
    if (serial_total == MAX_SERIAL) begin
      fail("too many macroblocks for the bench's records");
      return;
    end
    serial_mb[serial_total] = m;
    serial_set4[serial_total] = -1;
    serial_set8[serial_total] = -1;
    serial_gen4[serial_total] = -1;
    serial_rec_done[serial_total] = 1'b0;
    serial_rec_checked[serial_total] = 1'b0;
    serial_total++;
  endtask

  function automatic int record_index(input int m, input int set4, input int set8);
    return (m * set_count + set4) * set_count + set8;
  endfunction

  // LEVEL STREAM

  function automatic string decision_text(input logic [63:0] beat);
    return $sformatf("tag %02h qp %0d 8x8 %0b cbp %04b generations %0d/%0d reserved %0h",
                     beat[7:0], beat[13:8], beat[14], beat[19:16], beat[31:24], beat[39:32],
                     {beat[63:40], beat[23:20], beat[15]});
  endfunction

  task automatic level_decision(input logic [63:0] data);
    int s;
    int m;
    int set4;
    int set8;
    logic [63:0] expected;

    if (lev_serial >= 0 && lev_beats < lev_length && lev_mark == core_reset_seq)
      fail($sformatf("level stream of mb %0d ended after %0d of %0d beats", serial_mb[lev_serial], lev_beats, lev_length));
    lev_serial = -1;
    if (lev_head >= serial_total) begin
      fail($sformatf("decision beat (%s) with no macroblock outstanding", decision_text(data)));
      return;
    end
    s = lev_head;
    lev_head++;
    m = serial_mb[s];
    decision_cycles.push_back(cycle);

    set4 = gen_set[0][data[31:24]];
    set8 = gen_set[1][data[39:32]];
    if (generation_order_check && (int'(data[31:24]) < last_generation[0] || int'(data[39:32]) < last_generation[1]))
      fail($sformatf("mb %0d used generations %0d/%0d after an earlier macroblock used %0d/%0d",
                     m, data[31:24], data[39:32], last_generation[0], last_generation[1]));
    last_generation[0] = int'(data[31:24]);
    last_generation[1] = int'(data[39:32]);
    serial_gen4[s] = int'(data[31:24]);
    if (paired_old8[data[31:24]] >= 0 && paired_old8[data[31:24]] == int'(data[39:32]))
      mixed_macroblocks++;

    // A generation with no known set has nothing to compare against, so the
    // macroblock is reported once and its beats are only counted.
    if (set4 < 0 || set4 >= set_count || set8 < 0 || set8 >= set_count) begin
      fail($sformatf("mb %0d reports snapshot generations %0d/%0d, which hold no set the bench committed",
                     m, data[31:24], data[39:32]));
      lev_compare = 1'b0;
    end else begin
      serial_set4[s] = set4;
      serial_set8[s] = set8;
      lev_base = LEV_RECORD * record_index(m, set4, set8);
      expected = lev_vec[lev_base + 1];
      expected[39:24] = data[39:24];
      lev_compare = data == expected;
      if (!lev_compare)
        fail($sformatf("mb %0d decision beat: expected %s, got %s", m, decision_text(expected), decision_text(data)));
    end

    lev_serial = s;
    lev_beats = 1;
    lev_cbp = data[19:16];
    lev_length = 1 + 16 * $countones(data[19:16]);
    lev_mark = core_reset_seq;
    if (lev_compare && lev_vec[lev_base] != 64'(lev_length))
      fail($sformatf("mb %0d: the case gives %0d level beats for coded-block pattern %04b", m, lev_vec[lev_base], data[19:16]));
    if (lev_beats == lev_length)
      lev_checked++;
    rec_try_check(s);
  endtask

  task automatic level_beat(input logic first, input logic [63:0] data);
    int quadrant;
    int coded;
    if (first) begin
      level_decision(data);
      return;
    end
    if (lev_serial < 0 || lev_beats >= lev_length) begin
      fail($sformatf("level beat %016h outside a macroblock", data));
      return;
    end
    if (lev_compare && data != lev_vec[lev_base + 1 + lev_beats]) begin
      quadrant = 0;
      coded = 0;
      for (int q = 0; q < 4; q++)
        if (lev_cbp[q]) begin
          if (coded == (lev_beats - 1) / 16)
            quadrant = q;
          coded++;
        end
      fail($sformatf("mb %0d level beat %0d (quadrant %0d, word %0d): expected %016h, got %016h",
                     serial_mb[lev_serial], lev_beats, quadrant, (lev_beats - 1) % 16,
                     lev_vec[lev_base + 1 + lev_beats], data));
      lev_compare = 1'b0;
    end
    lev_beats++;
    if (lev_beats == lev_length && lev_compare)
      lev_checked++;
  endtask

  // RECONSTRUCTION STREAM

  function automatic int rec_mismatch(input int s, input int set4, input int set8);
    int base;
    base = REC_RECORD * record_index(serial_mb[s], set4, set8);
    for (int k = 0; k < 32; k++)
      if (serial_rec[s][k] != rec_vec[base + k])
        return k;
    return -1;
  endfunction

  task automatic rec_report(input int s, input int set4, input int set8, input int k);
    fail($sformatf("mb %0d reconstruction beat %0d (row %0d, columns %0d to %0d): expected %016h, got %016h",
                   serial_mb[s], k, k / 2, 8 * (k % 2), 8 * (k % 2) + 7,
                   rec_vec[REC_RECORD * record_index(serial_mb[s], set4, set8) + k], serial_rec[s][k]));
  endtask

  task automatic rec_try_check(input int s);
    int k;
    if (!serial_rec_done[s] || serial_rec_checked[s] || serial_set4[s] < 0)
      return;
    serial_rec_checked[s] = 1'b1;
    k = rec_mismatch(s, serial_set4[s], serial_set8[s]);
    if (k >= 0)
      rec_report(s, serial_set4[s], serial_set8[s], k);
    else
      rec_checked++;
  endtask

  // A core reset dropped the decision beat, so any snapshot pair will do.
  task automatic rec_check_any(input int s);
    serial_rec_checked[s] = 1'b1;
    for (int set4 = 0; set4 < set_count; set4++)
      for (int set8 = 0; set8 < set_count; set8++)
        if (rec_mismatch(s, set4, set8) < 0) begin
          rec_checked++;
          return;
        end
    rec_report(s, 0, 0, rec_mismatch(s, 0, 0));
  endtask

  task automatic rec_beat(input logic first, input logic [63:0] data);
    if (first) begin
      if (rec_serial >= 0 && rec_beats < 32 && rec_mark == core_reset_seq)
        fail($sformatf("reconstruction stream of mb %0d ended after %0d of 32 beats", serial_mb[rec_serial], rec_beats));
      rec_serial = -1;
      if (rec_head >= serial_total) begin
        fail($sformatf("reconstruction first beat %016h with no macroblock outstanding", data));
        return;
      end
      rec_serial = rec_head;
      rec_head++;
      rec_beats = 0;
      rec_mark = core_reset_seq;
    end else if (rec_serial < 0 || rec_beats >= 32) begin
      fail($sformatf("reconstruction beat %016h outside a macroblock", data));
      return;
    end
    serial_rec[rec_serial][rec_beats] = data;
    rec_beats++;
    if (rec_beats == 32) begin
      serial_rec_done[rec_serial] = 1'b1;
      rec_try_check(rec_serial);
    end
  endtask

  // Everything in flight is dropped once the core reset has acted.
  task automatic purge_outputs();
    for (int s = 0; s < serial_total; s++)
      if (serial_rec_done[s] && !serial_rec_checked[s])
        rec_check_any(s);
    lev_head = serial_total;
    rec_head = serial_total;
    lev_serial = -1;
    rec_serial = -1;
  endtask

  function automatic bit outputs_drained();
    return lev_head == serial_total && rec_head == serial_total
        && (lev_serial < 0 || lev_beats >= lev_length)
        && (rec_serial < 0 || rec_beats >= 32);
  endfunction

  // OUTPUT SINKS

  function automatic bit next_ready(input int mode, inout int stall);
    if (mode == READY_ALWAYS)
      return 1'b1;
    if (mode == READY_HOLD)
      return 1'b0;
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (chance(4)) begin
      stall = random_range(40, 400);
      return 1'b0;
    end
    return chance(ready_per_mille);
  endfunction

  always @(negedge clk) begin
    lev_ready = next_ready(lev_mode, lev_stall);
    rec_ready = next_ready(rec_mode, rec_stall);
  end

  // STREAM MONITOR

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end
    if (enable_state == ENABLE_OFF)
      enable_off_cycles++;
    else
      enable_off_cycles = 0;

    if (core_low_cycles > 4) begin
      if (lev_valid)
        fail("lev_valid high while rst_n is asserted");
      if (rec_valid)
        fail("rec_valid high while rst_n is asserted");
      if (mb_ready)
        fail("mb_ready high while rst_n is asserted");
      if (ctx_ready)
        fail("ctx_ready high while rst_n is asserted");
    end
    if (enable_off_cycles > 8 && mb_ready && port_beats >= 32)
      fail("mb_ready high while the enable bit is clear and no macroblock is open");
    if (!rst_n)
      port_beats = 32;
    else if (mb_valid && mb_ready)
      port_beats = mb_first ? 1 : port_beats < 32 ? port_beats + 1 : 32;

    if (core_high_cycles > 4) begin
      if (lev_prev_valid && !lev_prev_ready && (!lev_valid || lev_first != lev_prev_first || lev_data != lev_prev_data))
        fail($sformatf("level stream changed while stalled: valid %0b, first %0b to %0b, data %016h to %016h",
                       lev_valid, lev_prev_first, lev_first, lev_prev_data, lev_data));
      if (rec_prev_valid && !rec_prev_ready && (!rec_valid || rec_first != rec_prev_first || rec_data != rec_prev_data))
        fail($sformatf("reconstruction stream changed while stalled: valid %0b, first %0b to %0b, data %016h to %016h",
                       rec_valid, rec_prev_first, rec_first, rec_prev_data, rec_data));
    end

    if (lev_valid && lev_ready)
      level_beat(lev_first, lev_data);
    if (rec_valid && rec_ready)
      rec_beat(rec_first, rec_data);

    if (purge_pending) begin
      purge_outputs();
      purge_pending = 1'b0;
    end

    lev_prev_valid = lev_valid;
    lev_prev_ready = lev_ready;
    lev_prev_first = lev_first;
    lev_prev_data = lev_data;
    rec_prev_valid = rec_valid;
    rec_prev_ready = rec_ready;
    rec_prev_first = rec_first;
    rec_prev_data = rec_data;
  end

  // CONTEXT SOURCE

  task automatic ctx_idle();
    logic [31:0] noise;
    noise = random32();
    ctx_valid = 1'b0;
    ctx_data = {noise[2:0], random32()};
  endtask

  task automatic ctx_send(input logic [34:0] word);
    ctx_valid = 1'b1;
    ctx_data = word;
    do
      @(posedge clk);
    while (!ctx_ready);
    ctx_words_taken++;
    @(negedge clk);
  endtask

  // The last two words go back to back from start_cycle on, so that a load in
  // progress leaves the last word waiting in the full buffer.
  task automatic context_return(input int size, input int set, input longint start_cycle, input bit junk,
                                input bit outcome_known = 1'b1);
    int words;
    int order [$];
    int stalled;
    logic [31:0] noise;

    while (ctx_busy)
      @(negedge clk);
    ctx_busy = 1'b1;
    @(negedge clk);
    words = size != 0 ? 9 : 11;
    for (int w = 0; w < words - 1; w++)
      order.push_back(w);
    shuffle(order);
    order.push_back(words - 1);

    for (int i = 0; i < words; i++) begin
      if (i == words - 2) begin
        ctx_idle();
        while (cycle + 1 < start_cycle)
          @(negedge clk);
      end else if (i < words - 2 && chance(300)) begin
        ctx_idle();
        @(negedge clk);
      end
      if (junk && i == words / 2) begin
        noise = random32();
        ctx_send({size[0], 6'(random_range(words, 63)), noise[27:0]});
      end
      ctx_send({size[0], 6'(order[i]), snap_word(size, set, order[i])});
    end
    ctx_idle();
    if (outcome_known)
      snapshot_commit(size, set, 1'b1);
    ctx_returns++;

    stalled = 0;
    repeat (2) begin
      @(posedge clk);
      if (!ctx_ready)
        stalled = 1;
    end
    ctx_ends_in_load += stalled;
    ctx_busy = 1'b0;
  endtask

  // Both sets of one snapshot go back to back from start_cycle on, 4x4 first,
  // as an entropy coder sends them.
  task automatic paired_return(input int set, input longint start_cycle);
    while (ctx_busy)
      @(negedge clk);
    ctx_busy = 1'b1;
    @(negedge clk);
    ctx_idle();
    while (cycle + 1 < start_cycle)
      @(negedge clk);

    for (int size = 0; size < 2; size++) begin
      int words;
      int order [$];
      words = size != 0 ? 9 : 11;
      for (int w = 0; w < words - 1; w++)
        order.push_back(w);
      shuffle(order);
      order.push_back(words - 1);
      foreach (order[i])
        ctx_send({size[0], 6'(order[i]), snap_word(size, set, order[i])});
      snapshot_commit(size, set, 1'b1);
      if (size == 0)
        paired_old8[generation[0]] = generation[1];
    end
    ctx_idle();
    ctx_returns += 2;
    ctx_busy = 1'b0;
  endtask

  // The core reset is asserted at the first stall after five words taken in a
  // row. Such a stall comes from a load that began after the stream did, so
  // the load still holds the buffered words when the reset acts.
  task automatic return_cut_in_load(input int set, input longint start_cycle, output bit cut, output int first_after);
    int order [$];
    int streak;

    while (ctx_busy)
      @(negedge clk);
    ctx_busy = 1'b1;
    @(negedge clk);
    ctx_idle();
    while (cycle + 1 < start_cycle)
      @(negedge clk);
    for (int w = 0; w < 10; w++)
      order.push_back(w);
    shuffle(order);
    order.push_back(10);

    cut = 1'b0;
    first_after = -1;
    streak = 0;
    foreach (order[i]) begin
      ctx_valid = 1'b1;
      ctx_data = {1'b0, 6'(order[i]), snap_word(0, set, order[i])};
      forever begin
        @(posedge clk);
        if (ctx_ready)
          break;
        if (!cut && streak >= 5) begin
          cut = 1'b1;
          $display("ctx_ready low at cycle %0d after %0d words in a row, core reset asserted", cycle, streak);
          #(clk_period_ns * 0.3);
          rst_n = 1'b0;
          core_reset_seq++;
          first_after = serial_total;
          repeat (6)
            @(posedge clk);
          core_reset_end();
        end
        streak = 0;
      end
      ctx_words_taken++;
      streak++;
      @(negedge clk);
    end
    ctx_idle();
    snapshot_commit(0, set, !cut);
    ctx_returns++;
    ctx_busy = 1'b0;
  endtask

  // RUN STEPS

  task automatic wait_drained();
    while (jobs_done < jobs_queued || !outputs_drained() || ctx_busy)
      @(posedge clk);
    repeat (200)
      @(posedge clk);
  endtask

  task automatic wait_started();
    while (jobs_started < jobs_queued)
      @(posedge clk);
  endtask

  task automatic keep_queued(inout int m);
    while (jobs_queued - jobs_done < 3) begin
      queue_mb(m % mb_count);
      m++;
    end
  endtask

  // Waits for a decision beat and gives the cycle at which the next one is due.
  task automatic next_decision(output longint due);
    int seen;
    longint period;
    seen = decision_cycles.size();
    while (decision_cycles.size() == seen)
      @(posedge clk);
    period = seen > 0 ? decision_cycles[seen] - decision_cycles[seen - 1] : 300;
    if (period < 150 || period > 600)
      period = 300;
    due = decision_cycles[seen] + period;
  endtask

  function automatic int other_set(input int first, input int second);
    for (int set = set_count - 1; set >= 0; set--)
      if (set != first && set != second)
        return set;
    for (int set = set_count - 1; set >= 0; set--)
      if (set != first)
        return set;
    return 0;
  endfunction

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8)
      @(posedge reg_clk);
    register_reset_end();
    core_reset_end();
    repeat (4)
      @(posedge reg_clk);
  endtask

  task automatic start_up(input bit both_banks, input bit enable);
    snapshot_forget();
    snapshot_register_reset();
    reset_both();
    id_expect("ID");
    reg_expect(ADDR_STATUS, 32'h00ff_ff03, 32'h0000_0002, "STATUS after reset");

    snapshot_load(both_banks ? 2 : 1);
    status_expect_generations("after the snapshot load");

    preload_tables();
    if (enable)
      control_write(1'b1);
  endtask

  task automatic queue_all();
    for (int m = 0; m < mb_count; m++)
      queue_mb(m);
  endtask

  task automatic report_throughput();
    int count;
    int per_mb;
    longint span;
    longint shortest;
    longint longest;
    count = decision_cycles.size();
    if (count < 12) begin
      fail($sformatf("only %0d decision beats, too few to measure throughput", count));
      return;
    end
    span = decision_cycles[count - 1] - decision_cycles[4];
    per_mb = int'((span + longint'(count) - 6) / (longint'(count) - 5));
    shortest = span;
    longest = 0;
    for (int i = 5; i < count; i++) begin
      if (decision_cycles[i] - decision_cycles[i - 1] < shortest)
        shortest = decision_cycles[i] - decision_cycles[i - 1];
      if (decision_cycles[i] - decision_cycles[i - 1] > longest)
        longest = decision_cycles[i] - decision_cycles[i - 1];
    end
    $display("decision beats %0d cycles apart on average over %0d macroblocks, %0d to %0d", per_mb, count - 5, shortest, longest);
    $display("FIGURE cycles_per_mb %0d", per_mb);
    if (per_mb > 320)
      fail($sformatf("throughput %0d cycles per macroblock, above 320", per_mb));
  endtask

  function automatic int find_mb(input int bank, input int from);
    for (int i = 0; i < mb_count; i++) begin
      int m;
      m = (from + i) % mb_count;
      if (mb_bank(m) == bank && tables_ready(mb_image(m), bank, mb_qp(m), agent_whole))
        return m;
    end
    return -1;
  endfunction

  // Presents a first beat and a register request as early as the reset allows.
  task automatic access_after_core_reset(input int m);
    if (m < 0) begin
      fail("no macroblock of the case is ready on the current scale bank");
    end else begin
      queue_mb(m);
      if (jobs_cleared == jobs_queued - 1)
        jobs_cleared++;
    end
    if (!reg_busy)
      reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after a core reset");
  endtask

  // RUNS

  task automatic run_workload();
    start_up(1'b0, 1'b1);
    lev_mode = READY_ALWAYS;
    rec_mode = READY_ALWAYS;
    queue_all();
    wait_drained();
    report_throughput();
  endtask

  // Two macroblocks are cut short by the first beat of the same macroblock.
  // The cut one still holds its scale bank until that beat, so the next
  // macroblock must need no commit to it. A few context returns of set 0 run
  // beside the traffic.
  task automatic run_random();
    start_up(1'b0, 1'b1);
    lev_mode = READY_ALWAYS;
    rec_mode = READY_ALWAYS;
    fork
      for (int n = 0; n < 6; n++) begin
        repeat (random_range(200, 1500))
          @(posedge clk);
        context_return(n % 2, 0, cycle, n == 3);
      end
    join_none
    for (int m = 0; m < mb_count; m++) begin
      if (m == mb_count / 4)
        queue_mb(m, 13);
      if (m == 3 * mb_count / 4)
        queue_mb(m, 31);
      queue_mb(m);
    end
    wait_drained();
    while (ctx_returns < 6)
      @(posedge clk);
    status_expect_generations("after the context returns");
  endtask

  task automatic run_backpressure();
    start_up(1'b0, 1'b1);
    source_gap_max = 9;
    lev_mode = READY_RANDOM;
    rec_mode = READY_RANDOM;
    queue_all();
    wait_drained();
  endtask

  task automatic run_registers();
    logic [31:0] pattern [16];
    logic [11:0] unmapped [8];

    agent_quiet = 1'b1;
    agent_whole = 1'b1;
    snapshot_forget();
    snapshot_register_reset();
    reset_both();
    id_expect("ID");
    reg_expect(ADDR_STATUS, 32'h00ff_ff03, 32'h0000_0002, "STATUS after reset");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_SCALE_BANK, 32'h1, 32'h0, "SCALE_BANK after reset");

    // staging slots, with address bits 1:0 set on some writes
    for (int i = 0; i < 16; i++)
      pattern[i] = random32();
    for (int i = 0; i < 16; i++)
      reg_write(ADDR_FWD_STAGE + 12'(4 * i + i % 4), pattern[i]);
    for (int i = 0; i < 16; i++)
      reg_expect(ADDR_FWD_STAGE + 12'(4 * i), 32'hffff_ffff, pattern[i], $sformatf("%s_STAGE[%0d]", i < 8 ? "FWD" : "INV", i % 8));
    for (int i = 0; i < 16; i++) begin
      stage_word[i / 8][i % 8] = pattern[i];
      stage_known[i / 8][i % 8] = 1'b1;
    end

    // control and bank
    control_write(1'b1);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    control_write(1'b0);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL");
    reg_write(ADDR_CONTROL, 32'hffff_fffe);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL");
    scale_bank_write(1);
    reg_expect(ADDR_SCALE_BANK, 32'h1, 32'h1, "SCALE_BANK");
    scale_bank_write(0);
    reg_expect(ADDR_SCALE_BANK, 32'h1, 32'h0, "SCALE_BANK");

    // read-only, write-only and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    id_expect("ID after a write");
    reg_expect(ADDR_SCALE_COMMIT, 32'hffff_ffff, 32'h0, "SCALE_COMMIT");
    reg_expect(ADDR_SNAP4, 32'hffff_ffff, 32'h0, "SNAP4[0]");
    reg_expect(ADDR_SNAP8 + 12'h014, 32'hffff_ffff, 32'h0, "SNAP8[5]");
    unmapped = '{12'h010, 12'h0fc, 12'h144, 12'h160, 12'h3fc, 12'h600, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random32());
      reg_expect(unmapped[i], 32'hffff_ffff, 32'h0, "an unmapped address");
    end
    for (int i = 0; i < 16; i++)
      reg_expect(ADDR_FWD_STAGE + 12'(4 * i), 32'hffff_ffff, pattern[i], "staging after writes elsewhere");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after writes elsewhere");
    reg_expect(ADDR_SCALE_BANK, 32'h1, 32'h0, "SCALE_BANK after writes elsewhere");

    // snapshots, with a word beyond the set that must be dropped
    reg_write(ADDR_SNAP4 + 12'h030, random32());
    snapshot_load(1);
    reg_write(ADDR_SNAP8 + 12'h024, random32());
    status_expect_generations("after the snapshot load");

    // a set with a word left out is dropped at its last word
    snapshot_write_registers(0, 0, random_range(0, 9));
    snapshot_write_registers(1, 0, random_range(0, 7));
    status_follow_generations("after SNAPn writes that left a word out");
    snapshot_load(1);
    status_expect_generations("after a whole set that followed a dropped one");

    // nothing is taken with the enable bit clear
    preload_tables();
    lev_mode = READY_ALWAYS;
    rec_mode = READY_ALWAYS;
    queue_mb(0);
    while (jobs_cleared == 0)
      @(posedge clk);
    repeat (300)
      @(posedge clk);
    if (jobs_started != 0)
      fail("a macroblock beat was taken with the enable bit clear");
    control_write(1'b1);

    // full tables by staging and commit, checked through the levels
    for (int m = 1; m < mb_count; m++)
      queue_mb(m);
    wait_drained();
    reg_expect(ADDR_STATUS, 32'h3, 32'h2, "STATUS with the pipeline empty");
  endtask

  // With lev_ready low the first macroblock keeps its level half, so the front
  // end of the third cannot finish and a commit to its bank must wait with
  // rb_ack low. The reconstruction stream keeps flowing, because the input of
  // the third waits for the prediction of the first to be read.
  task automatic bank_commit_under_backpressure(input int from);
    int first;
    int held;
    longint deadline;
    first = -1;
    for (int i = 0; i < mb_count && first < 0; i++)
      if (lev_vec[LEV_RECORD * record_index((from + i) % mb_count, 0, 0)] > 3)
        first = (from + i) % mb_count;
    if (first < 0) begin
      fail("the case has no macroblock with coded levels to hold the level stream");
      return;
    end

    lev_mode = READY_HOLD;
    rec_mode = READY_ALWAYS;
    queue_mb(first);
    queue_mb((first + 1) % mb_count);
    queue_mb((first + 2) % mb_count);
    deadline = cycle + 20000;
    while (jobs_done < jobs_queued && cycle < deadline)
      @(posedge clk);
    if (jobs_done < jobs_queued)
      fail("the third macroblock was not taken while lev_ready was held low");

    held = (first + 2) % mb_count;
    commit_address = 32 * mb_bank(held) + mb_qp(held) % 6;
    commit_value = ~table_word[0][commit_address];
    commit_start();
    repeat (1500)
      @(posedge clk);
    if (commit_done)
      fail($sformatf("SCALE_COMMIT to word %0d finished while mb %0d held bank %0d", commit_address, held, mb_bank(held)));
    else if (!(rb_req && rb_addr == ADDR_SCALE_COMMIT))
      fail("the SCALE_COMMIT was not presented during the backpressure");

    lev_mode = READY_RANDOM;
    rec_mode = READY_RANDOM;
    while (!commit_done)
      @(posedge clk);
  endtask

  // A word of the selected bank is rewritten with the value it holds while
  // sixteen macroblocks wait at full rate. The commit must end with some of
  // them still queued, and none may be taken while it waits, apart from a
  // margin for the crossings of request and acknowledge.
  task automatic commit_to_selected_bank_in_traffic();
    int ready [$];
    int bank;
    int first_job;
    int margin;
    int stopped_takes;
    int started_at_ack;
    longint presented;
    longint acknowledged;
    longint first_take;
    longint takes [$];
    longint deadline;

    bank = scale_bank_now;
    for (int m = 0; m < mb_count; m++)
      if (mb_bank(m) == bank && tables_ready(mb_image(m), bank, mb_qp(m), agent_whole))
        ready.push_back(m);
    if (ready.size() == 0) begin
      fail($sformatf("no macroblock of the case is ready on scale bank %0d", bank));
      return;
    end

    source_gap_max = 0;
    lev_mode = READY_ALWAYS;
    rec_mode = READY_ALWAYS;
    first_job = jobs_queued;
    for (int i = 0; i < 16; i++)
      queue_mb(ready[i % ready.size()]);
    while (jobs_started < first_job + 2)
      @(posedge clk);

    commit_address = 32 * bank + mb_qp(ready[0]) % 6;
    commit_value = table_word[0][commit_address];
    commit_start();
    while (!(rb_req && rb_addr == ADDR_SCALE_COMMIT))
      @(posedge clk);
    presented = cycle;
    acknowledged = 0;
    started_at_ack = 0;
    while (acknowledged == 0) begin
      @(posedge clk);
      if (mb_valid && mb_ready && mb_first)
        takes.push_back(cycle);
      if (rb_ack) begin
        acknowledged = cycle;
        started_at_ack = jobs_started;
      end
    end
    $display("SCALE_COMMIT to word %0d of the selected bank %0d presented at cycle %0d, acknowledged at cycle %0d with %0d of %0d macroblocks started",
             commit_address, bank, presented, acknowledged, started_at_ack, jobs_queued);

    if (started_at_ack >= jobs_queued)
      fail($sformatf("SCALE_COMMIT to word %0d of the selected bank %0d waited from cycle %0d until every queued macroblock had started",
                     commit_address, bank, presented));
    margin = int'(8.0 * reg_period_ns / clk_period_ns);
    stopped_takes = 0;
    first_take = 0;
    foreach (takes[i])
      if (takes[i] > presented + margin && takes[i] < acknowledged - margin) begin
        if (stopped_takes == 0)
          first_take = takes[i];
        stopped_takes++;
      end
    if (stopped_takes > 0)
      fail($sformatf("%0d macroblocks were taken while the SCALE_COMMIT to the selected bank waited, the first at cycle %0d",
                     stopped_takes, first_take));

    deadline = cycle + 2000;
    while (jobs_started == started_at_ack && started_at_ack < jobs_queued && cycle < deadline)
      @(posedge clk);
    if (jobs_started == started_at_ack && started_at_ack < jobs_queued)
      fail("no macroblock was taken in the 2000 cycles after the commit was acknowledged");
    while (!commit_done)
      @(posedge clk);
    wait_drained();
  endtask

  // A word of one bank is rewritten with the value it holds while a
  // macroblock on that bank is held at beat 16 and SCALE_BANK already selects
  // the other bank. The next macroblock, on the other bank, follows the last
  // beat at full rate and must be taken while the commit still waits for the
  // front end of the first. Because rb_ack trails the end of the wait by the
  // crossing of the acknowledge, the take must come a margin before rb_ack.
  task automatic commit_to_other_bank_in_traffic();
    int bank;
    int held;
    int next;
    int first_job;
    int margin;
    longint presented;
    longint released;
    longint offered;
    longint taken;
    longint acknowledged;
    longint deadline;

    bank = scale_bank_now;
    held = find_mb(bank, 0);
    next = find_mb(1 - bank, 0);
    for (int m = 0; m < mb_count; m++) begin
      if (held < 0 && mb_bank(m) == bank)
        held = m;
      if (next < 0 && mb_bank(m) == 1 - bank)
        next = m;
    end
    if (held < 0 || next < 0) begin
      fail("the case does not use both scale banks");
      return;
    end

    // tables and staging in place with the pipeline empty
    tables_prepare(mb_image(held), bank, mb_qp(held), agent_whole);
    tables_prepare(mb_image(next), 1 - bank, mb_qp(next), agent_whole);
    commit_address = 32 * bank + mb_qp(held) % 6;
    commit_value = table_word[0][commit_address];
    table_write_word(0, commit_address, commit_value, REG_TIMEOUT);

    // first macroblock held at beat 16, SCALE_BANK switched behind it
    source_gap_max = 0;
    lev_mode = READY_ALWAYS;
    rec_mode = READY_ALWAYS;
    source_hold_beat = 16;
    first_job = jobs_queued;
    queue_mb(held);
    queue_mb(next);
    deadline = cycle + 2000;
    while (!(jobs_cleared == jobs_queued && jobs_started > first_job && source_beat == 16) && cycle < deadline)
      @(posedge clk);
    if (cycle >= deadline || scale_bank_now != 1 - bank) begin
      fail($sformatf("mb %0d on bank %0d was not held at beat 16 with SCALE_BANK switched to bank %0d", held, bank, 1 - bank));
      source_hold_beat = -1;
      wait_drained();
      return;
    end

    // commit to the held bank, given time to reach the core
    margin = int'(8.0 * reg_period_ns / clk_period_ns);
    commit_start();
    while (!(rb_req && rb_addr == ADDR_SCALE_COMMIT))
      @(posedge clk);
    presented = cycle;
    while (cycle < presented + margin && !rb_ack)
      @(posedge clk);
    released = cycle;
    source_hold_beat = -1;
    if (rb_ack) begin
      fail($sformatf("SCALE_COMMIT to word %0d of bank %0d was acknowledged at cycle %0d while mb %0d, held at beat 16, still held that bank",
                     commit_address, bank, cycle, held));
      while (!commit_done)
        @(posedge clk);
      wait_drained();
      return;
    end

    // next macroblock against the acknowledge
    offered = 0;
    taken = 0;
    acknowledged = 0;
    deadline = cycle + 4000;
    while ((taken == 0 || acknowledged == 0) && cycle < deadline) begin
      @(posedge clk);
      if (offered == 0 && mb_valid && mb_first)
        offered = cycle;
      if (taken == 0 && mb_valid && mb_ready && mb_first)
        taken = cycle;
      if (acknowledged == 0 && rb_ack)
        acknowledged = cycle;
    end
    $display("SCALE_COMMIT to word %0d of bank %0d presented at cycle %0d, acknowledged at cycle %0d, mb %0d on the selected bank %0d offered at cycle %0d and taken at cycle %0d",
             commit_address, bank, presented, acknowledged, next, 1 - bank, offered, taken);
    if (acknowledged == 0)
      fail($sformatf("SCALE_COMMIT to word %0d of bank %0d was not acknowledged in the 4000 cycles after mb %0d was let go at cycle %0d",
                     commit_address, bank, held, released));
    if (offered == 0)
      fail($sformatf("the first beat of mb %0d was not offered in the 4000 cycles after mb %0d was let go at cycle %0d", next, held, released));
    else if (acknowledged != 0 && acknowledged <= offered)
      fail($sformatf("SCALE_COMMIT to word %0d of bank %0d was acknowledged at cycle %0d, before mb %0d, which held that bank, had finished its input",
                     commit_address, bank, acknowledged, held));
    else if (taken == 0 || (acknowledged != 0 && taken > acknowledged - margin))
      fail($sformatf("mb %0d on the selected bank %0d was offered at cycle %0d but taken only at cycle %0d, less than %0d cycles before the SCALE_COMMIT to the other bank %0d was acknowledged at cycle %0d, so that commit stopped new macroblocks",
                     next, 1 - bank, offered, taken, margin, bank, acknowledged));
    while (!commit_done)
      @(posedge clk);
    wait_drained();
  endtask

  task automatic run_banks();
    int half;
    start_up(1'b0, 1'b1);
    source_gap_max = 2;
    lev_mode = READY_RANDOM;
    rec_mode = READY_RANDOM;
    ready_per_mille = 750;
    half = mb_count / 2;
    for (int m = 0; m < half; m++)
      queue_mb(m);
    wait_drained();
    bank_commit_under_backpressure(half);
    for (int m = half; m < mb_count; m++)
      queue_mb(m);
    wait_drained();
    commit_to_selected_bank_in_traffic();
    commit_to_other_bank_in_traffic();
  endtask

  // Returns are timed from the spacing of the decision beats so that their
  // last words fall around the next snapshot load.
  task automatic run_contexts();
    int returns;
    start_up(1'b0, 1'b1);
    lev_mode = READY_ALWAYS;
    rec_mode = READY_ALWAYS;
    queue_all();

    returns = 0;
    while (jobs_done < jobs_queued || !outputs_drained()) begin
      int seen;
      longint period;
      longint start;
      seen = decision_cycles.size();
      while (decision_cycles.size() == seen && !(jobs_done == jobs_queued && outputs_drained()))
        @(posedge clk);
      if (decision_cycles.size() == seen)
        break;
      period = seen > 0 ? decision_cycles[seen] - decision_cycles[seen - 1] : 300;
      if (period < 150 || period > 600)
        period = 300;
      start = decision_cycles[seen] + period - 16 + longint'(2 * (returns % 12));
      context_return(returns % 2, set_count > 1 ? 1 + (returns / 2) % (set_count - 1) : 0, start, returns % 3 == 2);
      returns++;
    end
    wait_drained();
    $display("%0d context returns, %0d of them ended with the buffer full", ctx_returns, ctx_ends_in_load);
    if (ctx_ends_in_load == 0)
      fail("no context return ended while a snapshot load held the buffer");
    status_expect_generations("after the context returns");

    // paired return across a load
    paired_returns_around_load();

    // return cut by a core reset during a load
    return_cut_by_core_reset();
    status_expect_generations("after the cut return");
  endtask

  // Paired returns are swept across the loads until a macroblock loads
  // between the 4x4 and the 8x8 commit and reports that pair of generations.
  task automatic paired_returns_around_load();
    int m;
    int attempts;
    longint due;

    m = 0;
    mixed_macroblocks = 0;
    for (attempts = 0; attempts < 30 && mixed_macroblocks == 0; attempts++) begin
      keep_queued(m);
      next_decision(due);
      paired_return(other_set(gen_set[0][generation[0]], gen_set[1][generation[1]]), due - 60 + 3 * attempts);
    end
    wait_drained();
    $display("%0d paired returns, %0d macroblocks loaded between the 4x4 and the 8x8 commit", attempts, mixed_macroblocks);
    if (mixed_macroblocks == 0)
      fail("no macroblock loaded its snapshots between the 4x4 and the 8x8 commit of a paired return");
  endtask

  // The rest of the cut return follows the reset. The set must be dropped at
  // its last word, so the macroblocks after the reset keep the last whole set.
  task automatic return_cut_by_core_reset();
    int m;
    int attempts;
    int kept_generation;
    int first_after;
    bit cut;
    longint due;

    m = 7;
    cut = 1'b0;
    for (attempts = 0; attempts < 30 && !cut; attempts++) begin
      keep_queued(m);
      next_decision(due);
      kept_generation = generation[0];
      return_cut_in_load(other_set(gen_set[0][kept_generation], bank_set[0][1 - committed_bank[0]]), due - 60 + 3 * attempts,
                         cut, first_after);
    end
    $display("%0d 4x4 returns sent to cut one", attempts);
    if (!cut) begin
      fail("no 4x4 return met a snapshot load after five words in a row");
      wait_drained();
      return;
    end

    status_follow_generations("after a 4x4 return cut by a core reset during a load");
    for (int i = 0; i < 4; i++)
      queue_mb((m + i) % mb_count);
    wait_drained();
    for (int s = first_after; s < serial_total; s++)
      if (serial_gen4[s] != kept_generation)
        fail($sformatf("mb %0d after the cut return used 4x4 generation %0d, the last whole set has generation %0d",
                       serial_mb[s], serial_gen4[s], kept_generation));
  endtask

  task automatic run_core_reset();
    int m;
    logic [31:0] pattern [8];
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] expected;
    bit snap_done;
    bit whole;
    int words_before;
    int accesses_before;

    start_up(1'b1, 1'b1);
    lev_mode = READY_RANDOM;
    rec_mode = READY_RANDOM;
    ready_per_mille = 800;

    // mid-macroblock, the source keeps its beat across the reset
    for (m = 0; m < 6; m++)
      queue_mb(m);
    while (!(jobs_started == 4 && source_beat == 11))
      @(posedge clk);
    core_reset_pulse(6);
    wait_drained();

    // mid-macroblock, the source starts afresh in the first cycle after
    for (m = 6; m < 9; m++)
      queue_mb(m);
    while (!(jobs_started == jobs_queued && source_beat == 20))
      @(posedge clk);
    source_abandon = 1'b1;
    core_reset_pulse(5);
    access_after_core_reset(find_mb(scale_bank_now, 9));
    wait_drained();

    // mid level stream and mid reconstruction stream
    for (m = 10; m < 18; m++)
      queue_mb(m);
    while (!(jobs_done == jobs_queued && lev_serial >= 0 && lev_length > 16 && lev_beats == 6))
      if (outputs_drained() && jobs_done == jobs_queued) begin
        fail("no level stream of more than one beat to cut");
        break;
      end else
        @(posedge clk);
    core_reset_pulse(7);
    access_after_core_reset(find_mb(scale_bank_now, 18));
    wait_drained();
    for (m = 19; m < 24; m++)
      queue_mb(m);
    while (!(jobs_done == jobs_queued && rec_serial >= 0 && rec_beats == 10))
      if (outputs_drained() && jobs_done == jobs_queued) begin
        fail("no reconstruction stream to cut");
        break;
      end else
        @(posedge clk);
    core_reset_pulse(5);
    access_after_core_reset(find_mb(scale_bank_now, 24));
    wait_drained();

    // bank switch, reset, then traffic on the same bank without any reload
    m = -1;
    for (int i = 0; i < mb_count && m < 0; i++)
      if (mb_bank(i) != scale_bank_now)
        m = i;
    if (m < 0) begin
      fail("the case never switches the scale bank");
    end else begin
      queue_mb(m);
      wait_drained();
      core_reset_pulse(8);
      reg_expect(ADDR_SCALE_BANK, 32'h1, 32'(scale_bank_now), "SCALE_BANK after a core reset");
      reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after a core reset");
      accesses_before = reg_accesses;
      queue_mb(m);
      if (find_mb(scale_bank_now, m + 1) >= 0)
        queue_mb(find_mb(scale_bank_now, m + 1));
      wait_drained();
      if (reg_accesses != accesses_before)
        fail("the traffic after the bank switch and core reset was not run on the tables as they stood");
    end

    // register reads cut by a core reset at several phases
    for (int i = 0; i < 8; i++)
      pattern[i] = random32();
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_FWD_STAGE + 12'(32 + 4 * i), pattern[i]);
      stage_word[1][i] = pattern[i];
      stage_known[1][i] = 1'b1;
    end
    for (int phase = 0; phase < 11; phase++) begin
      if (phase < 8) begin
        address = ADDR_FWD_STAGE + 12'(32 + 4 * phase);
        expected = pattern[phase];
      end else if (phase == 8) begin
        address = ADDR_CONTROL;
        expected = 32'h1;
      end else if (phase == 9) begin
        address = ADDR_SCALE_BANK;
        expected = 32'(scale_bank_now);
      end else begin
        address = ADDR_ID;
        expected = 32'h0;
      end
      fork
        begin
          reg_read(address, data);
          if (phase == 10 ? !id_matches(data) : (data & (phase >= 8 ? 32'h1 : 32'hffff_ffff)) != expected)
            fail($sformatf("read of 0x%03h cut by a core reset %0d cycles in returned %08h, expected %08h", address, phase, data, expected));
        end
        begin
          while (!rb_req)
            @(posedge clk);
          repeat (phase)
            @(posedge clk);
          core_reset_pulse(5);
        end
      join
      reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after a core reset");
    end

    // a commit and a snapshot write wait for the end of the reset
    commit_address = 0;
    while (commit_address < 63 && !table_known[0][commit_address])
      commit_address++;
    commit_value = table_word[0][commit_address];
    core_reset_begin();
    commit_start();
    repeat (600)
      @(posedge clk);
    if (commit_done)
      fail("SCALE_COMMIT finished while the core was in reset");
    else if (!(rb_req && rb_addr == ADDR_SCALE_COMMIT))
      fail("the SCALE_COMMIT was not presented during the core reset");
    core_reset_end();
    while (!commit_done)
      @(posedge clk);

    core_reset_begin();
    snap_done = 1'b0;
    fork
      begin
        reg_write(ADDR_SNAP4 + 12'h028, {4'h0, snap_word(0, 0, 10)}, 2000);
        snap_done = 1'b1;
      end
    join_none
    repeat (200)
      @(posedge clk);
    if (snap_done)
      fail("a SNAP4 write finished while the core was in reset");
    core_reset_end();
    while (!snap_done)
      @(posedge clk);
    snapshot_commit(0, 0, 1'b0);
    status_follow_generations("after a lone SNAP4 write of the last word held by a core reset");

    // A context return cut by a core reset before its last two words, which
    // follow the reset. With no load under way a word may or may not have
    // left the buffer when the reset acts, so the set is either whole or
    // dropped, and STATUS tells which.
    words_before = ctx_words_taken;
    fork
      context_return(1, 0, cycle + 300, 1'b0, 1'b0);
    join_none
    while (ctx_words_taken < words_before + 5)
      @(posedge clk);
    core_reset_pulse(6);
    while (ctx_busy)
      @(posedge clk);
    reg_read(ADDR_STATUS, data);
    whole = int'(data[23:16]) != generation[1];
    if (whole && int'(data[23:16]) != (generation[1] + 1) % 256)
      fail($sformatf("STATUS 8x8 generation read %0d after a context return cut by a core reset, expected %0d or %0d",
                     data[23:16], generation[1], (generation[1] + 1) % 256));
    $display("8x8 return cut by a core reset committed %0b", whole);
    snapshot_commit(1, 0, whole);
    status_expect_generations("after a context return cut by a core reset");

    // traffic after all of it
    for (m = 24; m < mb_count; m++)
      queue_mb(m);
    wait_drained();
  endtask

  task automatic register_reset_readback(input int target, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    control_write(1'b1);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after a register reset");
    if (target == 99) begin
      reg_read(ADDR_SCALE_BANK, data);
      if (data[0] != old_value[0] && data[0] != new_value[0])
        fail($sformatf("SCALE_BANK reads %0d after a register reset cut its write", data[0]));
      scale_bank_now = int'(data[0]);
    end else begin
      reg_expect(ADDR_SCALE_BANK, 32'h1, 32'h0, "SCALE_BANK after a register reset");
    end
    status_expect_generations("after a register reset");
    for (int i = 0; i < 16; i++) begin
      reg_read(ADDR_FWD_STAGE + 12'(4 * i), data);
      if (i == target) begin
        if (data != old_value && data != new_value)
          fail($sformatf("staging slot %0d reads %08h after a register reset cut its write of %08h over %08h", i, data, new_value, old_value));
      end else if (stage_known[i / 8][i % 8] && data != stage_word[i / 8][i % 8]) begin
        fail($sformatf("staging slot %0d reads %08h after a register reset, expected %08h", i, data, stage_word[i / 8][i % 8]));
      end
      stage_word[i / 8][i % 8] = data;
      stage_known[i / 8][i % 8] = 1'b1;
    end
  endtask

  // A register reset after beat 10 leaves the macroblock holding bank 0 with
  // the enable bit clear. Its remaining beats and a reload of bank 0 must both
  // complete before enable is set again. Where the commit hangs, a core reset
  // ends the step.
  task automatic commit_after_register_reset(input int from);
    int cut;
    int job;
    longint deadline;

    wait_drained();
    cut = -1;
    for (int i = 0; i < mb_count && cut < 0; i++)
      if (mb_bank((from + i) % mb_count) == 0)
        cut = (from + i) % mb_count;
    if (cut < 0) begin
      fail("the case has no macroblock on scale bank 0");
      return;
    end
    if (scale_bank_now != 0)
      scale_bank_write(0);
    tables_prepare(mb_image(cut), 0, mb_qp(cut), agent_whole);
    lev_mode = READY_ALWAYS;
    rec_mode = READY_ALWAYS;
    job = jobs_queued;
    queue_mb(cut);
    queue_mb(cut);
    while (!(jobs_started > job && source_beat == 11))
      @(posedge clk);
    @(posedge reg_clk);
    #(reg_period_ns * 0.4);
    register_reset_begin();
    repeat (5)
      @(posedge reg_clk);
    register_reset_end();

    commit_address = mb_qp(cut) % 6;
    commit_value = table_word[0][commit_address];
    commit_start();
    deadline = cycle + 4000;
    while (!(commit_done && jobs_done > job) && cycle < deadline)
      @(posedge clk);
    $display("cycle %0d, enable bit clear since the register reset: mb %0d took %0d of 32 beats, SCALE_COMMIT to word %0d acknowledged %0b",
             cycle, cut, jobs_done > job ? 32 : source_beat, commit_address, commit_done);
    if (jobs_done <= job)
      fail($sformatf("mb %0d took %0d of its 32 beats in the 4000 cycles after a register reset cleared the enable bit", cut, source_beat));
    if (!commit_done)
      fail($sformatf("SCALE_COMMIT to word %0d of bank 0, which mb %0d holds, was not acknowledged in the 4000 cycles after a register reset",
                     commit_address, cut));
    repeat (300)
      @(posedge clk);
    if (jobs_started > job + 1)
      fail("the macroblock after the register reset took its first beat with the enable bit clear");

    if (!commit_done) begin
      core_reset_pulse(6);
      deadline = cycle + 4000;
      while (!commit_done && cycle < deadline)
        @(posedge clk);
      if (!commit_done) begin
        fail("the SCALE_COMMIT was still waiting 4000 cycles after a core reset");
        finish_bench();
      end
    end
    register_reset_readback(-1, 0, 0);
    wait_drained();
  endtask

  task automatic run_register_reset();
    int m;
    int target;
    logic [31:0] old_value;
    logic [31:0] new_value;

    start_up(1'b1, 1'b1);
    lev_mode = READY_RANDOM;
    rec_mode = READY_RANDOM;
    ready_per_mille = 700;
    source_gap_max = 1;

    // mid-traffic, mid-macroblock
    for (m = 0; m < 6; m++)
      queue_mb(m);
    while (!(jobs_started == jobs_queued && source_beat == 9))
      @(posedge clk);
    @(posedge reg_clk);
    #(reg_period_ns * 0.4);
    register_reset_begin();
    repeat (5)
      @(posedge reg_clk);
    register_reset_end();
    register_reset_readback(-1, 0, 0);

    commit_after_register_reset(6);

    // mid-access at several phases, with macroblocks in flight
    m = 6;
    for (int phase = 0; phase < 8; phase++) begin
      queue_mb(m % mb_count);
      queue_mb((m + 1) % mb_count);
      m += 2;
      wait_started();
      if (phase == 7) begin
        target = 99;
        old_value = 32'(scale_bank_now);
        new_value = 32'(1 - scale_bank_now);
      end else begin
        target = phase % 2 == 0 ? 3 : 12;
        old_value = stage_word[target / 8][target % 8];
        new_value = ~old_value;
      end
      fork
        if (target == 99)
          reg_write(ADDR_SCALE_BANK, new_value);
        else
          reg_write(ADDR_FWD_STAGE + 12'(4 * target), new_value);
        begin
          while (!rb_req)
            @(posedge clk);
          #(0.2 + 1.3 * phase);
          register_reset_begin();
          repeat (5)
            @(posedge reg_clk);
          register_reset_end();
        end
      join
      register_reset_readback(target, old_value, new_value);
    end

    // the snapshot port works again after the resets
    snapshot_load(1);
    status_expect_generations("after a snapshot load following the register resets");
    for (; m < 2 * mb_count && m < 36; m++)
      queue_mb(m % mb_count);
    wait_drained();
  endtask

  task automatic run_extremes();
    start_up(1'b0, 1'b1);
    lev_mode = READY_ALWAYS;
    rec_mode = READY_RANDOM;
    ready_per_mille = 900;
    queue_all();
    wait_drained();
  endtask

  // The case is tuned in thirds, each to one snapshot set, so that every
  // decision sits a rate step or two from its threshold. Each set is
  // committed for both sizes through the context port with the pipeline empty.
  function automatic int tuned_set(input int m);
    return m * set_count / mb_count;
  endfunction

  task automatic run_thresholds();
    start_up(1'b0, 1'b1);
    lev_mode = READY_ALWAYS;
    rec_mode = READY_ALWAYS;
    for (int m = 0; m < mb_count; m++) begin
      if (m > 0 && tuned_set(m) != tuned_set(m - 1)) begin
        wait_drained();
        context_return(0, tuned_set(m), cycle, 1'b0);
        context_return(1, tuned_set(m), cycle, 1'b0);
      end
      queue_mb(m);
    end
    wait_drained();
    for (int s = 0; s < serial_total; s++)
      if (serial_set4[s] != tuned_set(serial_mb[s]) || serial_set8[s] != tuned_set(serial_mb[s]))
        fail($sformatf("mb %0d used snapshot sets %0d/%0d, committed set %0d", serial_mb[s], serial_set4[s], serial_set8[s], tuned_set(serial_mb[s])));
  endtask

  // Test mode replaces every synchronized reset by its pin, so a reset acts at
  // the first edge of its clock while the pin is low, and the ready outputs
  // return one cycle after the first edge with the pin high.
  task automatic core_reset_test_mode(input int first_job);
    if (!ctx_ready)
      fail("ctx_ready low with no context return in progress");
    core_reset_begin();
    @(posedge clk);
    #(clk_period_ns * 0.2);
    if (mb_ready || ctx_ready || lev_valid || rec_valid)
      fail($sformatf("one clk edge into a test-mode core reset: mb_ready %0b ctx_ready %0b lev_valid %0b rec_valid %0b, expected all low",
                     mb_ready, ctx_ready, lev_valid, rec_valid));
    repeat (4)
      @(posedge clk);
    core_reset_end();
    if (first_job >= 0) begin
      queue_mb(first_job);
      if (jobs_cleared == jobs_queued - 1)
        jobs_cleared++;
    end
    repeat (2)
      @(posedge clk);
    #(clk_period_ns * 0.2);
    if (!ctx_ready || !mb_ready)
      fail($sformatf("two clk edges after a test-mode core reset: ctx_ready %0b mb_ready %0b, expected both high", ctx_ready, mb_ready));
  endtask

  task automatic run_test_mode();
    int m;

    test_mode = 1'b1;
    start_up(1'b1, 1'b1);
    lev_mode = READY_RANDOM;
    rec_mode = READY_RANDOM;
    ready_per_mille = 800;

    // traffic with every clock gate open
    for (m = 0; m < 8; m++)
      queue_mb(m);
    wait_drained();

    // core reset from the pin, idle and then mid-macroblock
    m = find_mb(scale_bank_now, 8);
    if (m < 0)
      fail("no macroblock of the case is ready on the current scale bank");
    core_reset_test_mode(m);
    wait_drained();
    for (m = 9; m < 13; m++)
      queue_mb(m);
    while (!(jobs_started == jobs_queued - 1 && source_beat == 9))
      @(posedge clk);
    core_reset_test_mode(-1);
    wait_drained();

    // register reset from the pin while rb_ack is high
    scale_bank_write(1 - scale_bank_now);
    reg_expect(ADDR_SCALE_BANK, 32'h1, 32'(scale_bank_now), "SCALE_BANK before a test-mode register reset");
    fork
      id_expect("ID read cut by a test-mode register reset");
      begin
        do
          @(posedge reg_clk);
        while (!rb_ack);
        #(reg_period_ns * 0.2);
        register_reset_begin();
        @(posedge reg_clk);
        #(reg_period_ns * 0.1);
        if (rb_ack)
          fail("rb_ack still high one reg_clk edge into a test-mode register reset");
        repeat (4)
          @(posedge reg_clk);
        register_reset_end();
      end
    join

    // the configuration was reset from the same pin
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after a test-mode register reset");
    reg_expect(ADDR_SCALE_BANK, 32'h1, 32'h0, "SCALE_BANK after a test-mode register reset");
    status_expect_generations("after a test-mode register reset");
    control_write(1'b1);

    // register reset from the pin with macroblocks in flight
    for (m = 13; m < 17; m++)
      queue_mb(m);
    wait_started();
    @(negedge reg_clk);
    register_reset_begin();
    @(posedge reg_clk);
    #(reg_period_ns * 0.1);
    if (rb_ack)
      fail("rb_ack high one reg_clk edge into a test-mode register reset");
    repeat (4)
      @(posedge reg_clk);
    register_reset_end();
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after a test-mode register reset in traffic");
    control_write(1'b1);

    // traffic after the resets
    for (m = 17; m < 28; m++)
      queue_mb(m);
    wait_drained();
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case(test_name);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (random_state == 0)
      random_state = 64'h1;
    $display("test %s, case %s, seed %0d, clk period %0.3f ns, reg_clk phase %0.2f ns", test_name, case_name, seed, clk_period_ns, reg_phase_ns);

    for (int t = 0; t < 2; t++) begin
      for (int a = 0; a < 64; a++)
        table_known[t][a] = 1'b0;
      for (int i = 0; i < 8; i++)
        stage_known[t][i] = 1'b0;
    end
    snapshot_forget();
    load_case();

    fork
      run_core_clock();
      run_register_clock();
      register_host();
      source_loop();
      agent_loop();
    join_none

    case (test_name)
      "workload":       watchdog_cycles = 2 * cycle_budget;
      "backpressure":   watchdog_cycles = 10 * cycle_budget;
      "banks":          watchdog_cycles = 10 * cycle_budget;
      default:          watchdog_cycles = 4 * cycle_budget;
    endcase
    watchdog_cycles += 20000;

    if (!(test_name inside {"workload", "random", "backpressure", "registers", "banks", "contexts",
                            "core_reset", "register_reset", "extremes", "thresholds", "test_mode"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    run_ready = 1'b1;
  end

  task automatic end_run();
    if (!outputs_drained() || jobs_done < jobs_queued)
      fail("the run ended with output outstanding");
    finish_bench();
  endtask

  // Each run is a process of its own, which keeps the simulator's code for
  // each one small.
  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "random") begin
      run_random();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "backpressure") begin
      run_backpressure();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "registers") begin
      run_registers();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "banks") begin
      run_banks();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "contexts") begin
      run_contexts();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "core_reset") begin
      run_core_reset();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "register_reset") begin
      run_register_reset();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "extremes") begin
      run_extremes();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "thresholds") begin
      run_thresholds();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "test_mode") begin
      run_test_mode();
      end_run();
    end
  end

endmodule
