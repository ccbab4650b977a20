// Prediction add, clip, reconstruction writes and distortion sums of both transform sizes.
module tsd_recon (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  half,

  // RESIDUAL ROWS
  input  logic                  row8_valid,
  input  logic [1:0]            row8_quadrant,
  input  logic [2:0]            row8_row,
  input  logic [7:0][9:0]       row8_residual,
  output logic                  row8_accept,
  input  logic                  row4_valid,
  input  logic [1:0]            row4_quadrant,
  input  logic [2:0]            row4_row,
  input  logic [7:0][9:0]       row4_residual,
  output logic                  row4_accept,

  // ORIGINAL AND PREDICTION READS
  output logic                  read_req,
  output logic [5:0]            read_addr,
  input  logic                  read_grant,
  input  logic [63:0]           orig_row,       // registered read data, two cycles after the grant
  input  logic [63:0]           pred_row,

  // RECONSTRUCTION MEMORIES
  output logic                  recon4_wen,
  output logic [5:0]            recon4_waddr,
  output logic [63:0]           recon4_wdata,
  output logic [63:0]           recon4_wmask,
  output logic                  recon8_wen,
  output logic [5:0]            recon8_waddr,
  output logic [63:0]           recon8_wdata,
  output logic [63:0]           recon8_wmask,

  // DISTORTION
  output logic [3:0][21:0]      dist4,
  output logic [3:0][21:0]      dist8,
  output logic                  finished        // the last row is summed at this edge or was before
);

  // ROW SELECTION
  logic            prefer8;
  logic            select8;
  logic [1:0]      select_quadrant;
  logic [2:0]      select_row;

  assign select8         = row8_valid && (!row4_valid || prefer8);
  assign select_quadrant = select8 ? row8_quadrant : row4_quadrant;
  assign select_row      = select8 ? row8_row : row4_row;
  assign read_req        = row8_valid || row4_valid;
  assign read_addr       = {half, select_quadrant[1], select_row, select_quadrant[0]};
  assign row8_accept     = read_grant && select8;
  assign row4_accept     = read_grant && !select8;

  always_ff @(posedge clk) begin
    if (rst)
      prefer8 <= 1'b0;
    else if (read_grant)
      prefer8 <= !select8;
  end

  // READ WAIT
  logic            wait_valid;
  logic            wait_size8;
  logic [1:0]      wait_quadrant;
  logic [5:0]      wait_addr;
  logic [7:0][9:0] wait_residual;
  logic            data_valid;
  logic            data_size8;
  logic [1:0]      data_quadrant;
  logic [5:0]      data_addr;
  logic [7:0][9:0] data_residual;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      wait_valid <= read_grant;
      data_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_size8    <= select8;
    wait_quadrant <= select_quadrant;
    wait_addr     <= read_addr;
    wait_residual <= select8 ? row8_residual : row4_residual;
    data_size8    <= wait_size8;
    data_quadrant <= wait_quadrant;
    data_addr     <= wait_addr;
    data_residual <= wait_residual;
  end

  // PREDICTION ADD AND CLIP
  logic [63:0]     sample;
  logic [7:0][8:0] difference;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [10:0] sum;
      sum = $signed({3'b000, pred_row[8 * i +: 8]}) + 11'($signed(data_residual[i]));
      if (sum < 11'sd0)
        sample[8 * i +: 8] = 8'd0;
      else if (sum > 11'sd255)
        sample[8 * i +: 8] = 8'd255;
      else
        sample[8 * i +: 8] = sum[7:0];
      difference[i] = 9'({1'b0, orig_row[8 * i +: 8]}) - 9'({1'b0, sample[8 * i +: 8]});
    end
  end

  // RECONSTRUCTION WRITE
  logic            write_size8;
  logic [1:0]      write_quadrant;
  logic [7:0][8:0] write_difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      recon4_wen <= 1'b0;
      recon8_wen <= 1'b0;
    end else begin
      recon4_wen <= data_valid && !data_size8;
      recon8_wen <= data_valid && data_size8;
    end
  end

  always_ff @(posedge clk) begin
    recon4_waddr     <= data_addr;
    recon4_wdata     <= sample;
    recon8_waddr     <= data_addr;
    recon8_wdata     <= sample;
    write_size8      <= data_size8;
    write_quadrant   <= data_quadrant;
    write_difference <= difference;
  end

  assign recon4_wmask = {64{1'b1}};
  assign recon8_wmask = {64{1'b1}};

  // SQUARES
  logic             square_valid;
  logic             square_size8;
  logic [1:0]       square_quadrant;
  logic [7:0][15:0] square;

  always_ff @(posedge clk) begin
    if (rst)
      square_valid <= 1'b0;
    else
      square_valid <= recon4_wen || recon8_wen;
  end

  always_ff @(posedge clk) begin
    square_size8    <= write_size8;
    square_quadrant <= write_quadrant;
    for (int i = 0; i < 8; i++) begin
      logic [7:0]  magnitude;
      logic [15:0] magnitude_wide;
      magnitude      = write_difference[i][8] ? 8'(-write_difference[i]) : write_difference[i][7:0];
      magnitude_wide = 16'(magnitude);
      square[i]      <= magnitude_wide * magnitude_wide;
    end
  end

  // QUADRANT SUMS
  logic [18:0] row_sum;
  logic [6:0]  row_count;

  always_comb begin
    row_sum = 19'd0;
    for (int i = 0; i < 8; i++)
      row_sum = row_sum + 19'(square[i]);
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      dist4     <= '0;
      dist8     <= '0;
      row_count <= 7'd0;
    end else if (square_valid) begin
      row_count <= row_count + 7'd1;
      if (square_size8)
        dist8[square_quadrant] <= dist8[square_quadrant] + 22'(row_sum);
      else
        dist4[square_quadrant] <= dist4[square_quadrant] + 22'(row_sum);
    end
  end

  assign finished = (row_count == 7'd64) || (row_count == 7'd63 && square_valid);

endmodule
