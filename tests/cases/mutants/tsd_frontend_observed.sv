// The front end behind its clock gate, with each memory address and data taken only with its enable.
module tsd_frontend_observed (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             start_request,
  input  logic             half,
  input  logic [5:0]       qp,
  input  logic             scale_bank,
  output logic             busy,
  output logic             done,
  output logic [4:0]       blocks4_written,
  output logic [2:0]       blocks8_written,
  output logic [3:0][21:0] dist4,
  output logic [3:0][21:0] dist8,

  // MEMORY PORTS
  output logic             orig_ren,
  output logic [5:0]       orig_raddr_read,
  input  logic [63:0]      orig_rdata,
  output logic             pred_ren,
  output logic [5:0]       pred_raddr_read,
  input  logic [63:0]      pred_rdata,
  output logic             scale_ren,
  output logic [5:0]       scale_raddr_read,
  input  logic [255:0]     scale_fwd_rdata,
  input  logic [255:0]     scale_inv_rdata,
  output logic             level4_wen,
  output logic [6:0]       level4_waddr_written,
  output logic [63:0]      level4_wdata_written,
  output logic [63:0]      level4_wmask_written,
  output logic             level8_wen,
  output logic [6:0]       level8_waddr_written,
  output logic [63:0]      level8_wdata_written,
  output logic [63:0]      level8_wmask_written,
  output logic             recon4_wen,
  output logic [5:0]       recon4_waddr_written,
  output logic [63:0]      recon4_wdata_written,
  output logic [63:0]      recon4_wmask_written,
  output logic             recon8_wen,
  output logic [5:0]       recon8_waddr_written,
  output logic [63:0]      recon8_wdata_written,
  output logic [63:0]      recon8_wmask_written
);

  logic        start;
  logic        frontend_clk;
  logic [5:0]  orig_raddr;
  logic [5:0]  pred_raddr;
  logic [5:0]  scale_raddr;
  logic [6:0]  level4_waddr;
  logic [63:0] level4_wdata;
  logic [63:0] level4_wmask;
  logic [6:0]  level8_waddr;
  logic [63:0] level8_wdata;
  logic [63:0] level8_wmask;
  logic [5:0]  recon4_waddr;
  logic [63:0] recon4_wdata;
  logic [63:0] recon4_wmask;
  logic [5:0]  recon8_waddr;
  logic [63:0] recon8_wdata;
  logic [63:0] recon8_wmask;

  // The scheduler starts the front end only while it is idle.
  assign start = start_request && !busy;

  tsd_clock_gate u_gate_frontend (
    .clk       (clk),
    .enable    (start || busy || rst || test_mode),
    .scan_en   (scan_en),
    .gated_clk (frontend_clk)
  );

  tsd_frontend #(
    .QUANT_LANES (2)
  ) u_frontend (
    .clk (frontend_clk),
    .*
  );

  // PORTS AS THE MEMORIES TAKE THEM
  assign orig_raddr_read      = orig_ren ? orig_raddr : '0;
  assign pred_raddr_read      = pred_ren ? pred_raddr : '0;
  assign scale_raddr_read     = scale_ren ? scale_raddr : '0;
  assign level4_waddr_written = level4_wen ? level4_waddr : '0;
  assign level4_wdata_written = level4_wen ? level4_wdata : '0;
  assign level4_wmask_written = level4_wen ? level4_wmask : '0;
  assign level8_waddr_written = level8_wen ? level8_waddr : '0;
  assign level8_wdata_written = level8_wen ? level8_wdata : '0;
  assign level8_wmask_written = level8_wen ? level8_wmask : '0;
  assign recon4_waddr_written = recon4_wen ? recon4_waddr : '0;
  assign recon4_wdata_written = recon4_wen ? recon4_wdata : '0;
  assign recon4_wmask_written = recon4_wen ? recon4_wmask : '0;
  assign recon8_waddr_written = recon8_wen ? recon8_waddr : '0;
  assign recon8_wdata_written = recon8_wen ? recon8_wdata : '0;
  assign recon8_wmask_written = recon8_wen ? recon8_wmask : '0;

endmodule
