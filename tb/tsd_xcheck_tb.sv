`timescale 1ns/1ps

module tsd_xcheck_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real REG_CLK_HALF_NS = 2.0;
  localparam int  RESET_CYCLES = 8;        // reg_clk cycles, twice the minimum
  localparam int  SETTLE_CYCLES = 4;
  localparam int  RUN_CYCLES = 200;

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
  logic        lev_ready = 1'b0;   // held low, so an unknown valid cannot drain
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

  // CLOCKS

  always #(CLK_HALF_NS) clk = ~clk;

  // The register clock starts out of phase with the core clock so that their edges never meet.
  initial begin
    #0.3;
    forever #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;
  end

  // CONTROL OUTPUTS

  bit released = 1'b0;
  int clk_edges = 0;
  int reg_clk_edges = 0;
  int checked_edges = 0;
  int unknown_edges = 0;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(mb_ready))
      names = {names, " mb_ready"};
    if ($isunknown(lev_valid))
      names = {names, " lev_valid"};
    if ($isunknown(lev_first))
      names = {names, " lev_first"};
    if ($isunknown(rec_valid))
      names = {names, " rec_valid"};
    if ($isunknown(rec_first))
      names = {names, " rec_first"};
    if ($isunknown(ctx_ready))
      names = {names, " ctx_ready"};
    if ($isunknown(rb_ack))
      names = {names, " rb_ack"};
    for (int i = 0; i < 16; i++) begin
      if ($isunknown(scan_out[i]))
        names = {names, $sformatf(" scan_out[%0d]", i)};
    end
    return names;
  endfunction

  task automatic check_outputs(input string clock_name, input int edge_count);
    string names;
    names = unknown_outputs();
    checked_edges++;
    if (names != "") begin
      unknown_edges++;
      if (unknown_edges <= 10)
        $display("unknown at %s edge %0d after release (%0t):%s", clock_name, edge_count, $realtime, names);
    end
  endtask

  always @(posedge clk) begin
    if (released) begin
      clk_edges++;
      if (clk_edges > SETTLE_CYCLES)
        check_outputs("clk", clk_edges);
    end
  end

  always @(posedge reg_clk) begin
    if (released) begin
      reg_clk_edges++;
      if (reg_clk_edges > SETTLE_CYCLES)
        check_outputs("reg_clk", reg_clk_edges);
    end
  end

  // RUN

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    repeat (SETTLE_CYCLES + RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("%0d edges checked, %0d with an unknown control output", checked_edges, unknown_edges);
    if (unknown_edges == 0 && reg_clk_edges > SETTLE_CYCLES) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("tsd_xcheck_tb: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
