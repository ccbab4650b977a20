// One-read one-write register file of 64 or 128 words of 64 bits.
module tsd_ram_1r1w #(
  parameter int ADDRESS_BITS = 6    // 6 or 7
) (
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data,
  input  logic [63:0]             write_mask
);

  if (ADDRESS_BITS == 7) begin : g_words128
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : g_words64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end

endmodule
