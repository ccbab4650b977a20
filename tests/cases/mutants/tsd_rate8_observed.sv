// The 8x8 estimator with its clock gate and the context port that serves its loads, connected as in tsd.
module tsd_rate8_observed (
  input  logic             clk,
  input  logic             rst,
  input  logic             cfg_rst,
  input  logic             test_mode,
  input  logic             scan_en,

  // CONTEXT PORT
  input  logic             ctx_valid,
  output logic             ctx_ready,
  input  logic [34:0]      ctx_data,
  input  logic             load4_req,
  output logic             load4_valid,
  output logic [3:0]       load4_word,
  output logic [27:0]      load4_data,
  output logic             load4_done,
  output logic [7:0]       load4_gen,
  input  logic             snap_req,
  input  logic             snap_set,
  input  logic [5:0]       snap_word,
  input  logic [27:0]      snap_data,
  output logic             snap_ack,
  output logic [7:0]       gen4,
  output logic [7:0]       gen8,
  output logic             snap4_en,
  output logic             snap4_we,
  output logic [5:0]       snap4_addr,
  output logic [27:0]      snap4_wdata,
  input  logic [27:0]      snap4_rdata,
  output logic             snap8_en,
  output logic             snap8_we,
  output logic [5:0]       snap8_addr,
  output logic [27:0]      snap8_wdata,
  input  logic [27:0]      snap8_rdata,

  // ESTIMATOR
  input  logic             start_request,
  input  logic             half,
  output logic             busy,
  output logic             done,
  input  logic [2:0]       blocks_written,
  output logic             level_ren,
  output logic [6:0]       level_raddr,
  input  logic [63:0]      level_rdata,
  output logic [3:0][17:0] rate,
  output logic [3:0]       nonzero,
  output logic [7:0]       gen
);

  logic        start;
  logic        rate8_clk;
  logic        load8_req;
  logic [3:0]  load8_word;
  logic        load8_valid;
  logic [27:0] load8_data;
  logic        load8_done;
  logic [7:0]  load8_gen;

  // The scheduler starts the estimators only while they are idle.
  assign start = start_request && !busy;

  tsd_clock_gate u_gate_rate8 (
    .clk       (clk),
    .enable    (start || busy || rst || test_mode),
    .scan_en   (scan_en),
    .gated_clk (rate8_clk)
  );

  tsd_rate8 u_rate8 (
    .clk        (rate8_clk),
    .load_req   (load8_req),
    .load_word  (load8_word),
    .load_valid (load8_valid),
    .load_data  (load8_data),
    .load_done  (load8_done),
    .load_gen   (load8_gen),
    .*
  );

  tsd_ctx_port u_ctx_port (.*);

endmodule
