// Single-port memory of 64 words of 28 or 256 bits.
module tsd_ram_sp #(
  parameter int DATA_BITS = 28    // 28 or 256
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write_enable,
  input  logic [5:0]           address,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] read_data
);

  if (DATA_BITS == 256) begin : g_bits256
    fakeram7_64x256 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write_enable),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
    );
  end else begin : g_bits28
    fakeram7_64x28 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write_enable),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
    );
  end

endmodule
