// Input stage as the scheduler sees it, which reads complete_half only with complete.
module tsd_input_observed (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_orig,
  input  logic [63:0] beat_pred,
  input  logic [31:0] beat_header,
  output logic        beat_ready,

  input  logic [1:0]  half_free,
  input  logic        beat_bank,
  output logic        accepting,
  output logic        active,

  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] orig_write_data,
  output logic [63:0] pred_write_data,

  output logic        start,
  output logic        start_half,
  output logic [5:0]  qp,
  output logic [15:0] lambda,
  output logic        allow_8x8,
  output logic [7:0]  tag,
  output logic        bank,

  output logic        complete,
  output logic        complete_half_read,
  output logic [87:0] d0
);

  logic complete_half;

  tsd_input u_input (.*);

  assign complete_half_read = complete && complete_half;

endmodule
