module tsd_top (
  clk,
  rst_n,
  reg_clk,
  reg_rst_n,
  test_mode,
  scan_en,
  scan_in,
  scan_out,
  mb_valid,
  mb_ready,
  mb_first,
  mb_orig,
  mb_pred,
  mb_header,
  lev_valid,
  lev_ready,
  lev_first,
  lev_data,
  rec_valid,
  rec_ready,
  rec_first,
  rec_data,
  ctx_valid,
  ctx_ready,
  ctx_data,
  rb_req,
  rb_we,
  rb_addr,
  rb_wdata,
  rb_ack,
  rb_rdata
);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input mb_valid;
  output mb_ready;
  input mb_first;
  input [63:0] mb_orig;
  input [63:0] mb_pred;
  input [31:0] mb_header;
  output lev_valid;
  input lev_ready;
  output lev_first;
  output [63:0] lev_data;
  output rec_valid;
  input rec_ready;
  output rec_first;
  output [63:0] rec_data;
  input ctx_valid;
  output ctx_ready;
  input [34:0] ctx_data;
  input rb_req;
  input rb_we;
  input [11:0] rb_addr;
  input [31:0] rb_wdata;
  output rb_ack;
  output [31:0] rb_rdata;

  tsd u_tsd (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mb_valid(mb_valid),
    .mb_ready(mb_ready),
    .mb_first(mb_first),
    .mb_orig(mb_orig),
    .mb_pred(mb_pred),
    .mb_header(mb_header),
    .lev_valid(lev_valid),
    .lev_ready(lev_ready),
    .lev_first(lev_first),
    .lev_data(lev_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_first(rec_first),
    .rec_data(rec_data),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx_data(ctx_data),
    .rb_req(rb_req),
    .rb_we(rb_we),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack),
    .rb_rdata(rb_rdata)
  );
endmodule
