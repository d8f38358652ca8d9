// ==========================================================================
// sad_cfg_decode.sv
// Configuration packet decoder and broadcast stations
// ==========================================================================

module sad_cfg_decode
  import sad_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Configuration flits from the XC response queue
  input  logic                       head_vld,
  input  logic [RSP_W-1:0]           head_flit,
  output logic                       head_take,
  output logic                       expect_data,

  // Writes to the readout registers
  output logic                       write_vld,
  output logic [CFG_ADDR_W-1:0]      write_addr,
  output logic [CFG_DATA_W-1:0]      write_data,

  // Broadcast bus, one station per slice
  output logic [3:0]                 cfg_vld,
  output logic [3:0]                 cfg_commit,
  output logic [3:0][CFG_ADDR_W-1:0] cfg_addr,
  output logic [3:0][CFG_DATA_W-1:0] cfg_data
);

  logic header;
  logic commit_header;
  logic write_header;
  logic data_flit;
  logic commit_hold;
  logic commit_vld;
  logic addr_clk;
  logic data_clk;

  // Nothing is taken in the cycle after a commit, so the bus is idle in
  // the cycle after the commit reaches the slices
  assign head_take     = head_vld && !commit_hold;
  assign header        = head_take && !expect_data;
  assign commit_header = header && head_flit[CH_COMMIT];
  assign write_header  = header && !head_flit[CH_COMMIT];
  assign data_flit     = head_take && expect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      commit_hold <= 1'b0;
      write_vld   <= 1'b0;
      commit_vld  <= 1'b0;
    end else begin
      if (write_header) begin
        expect_data <= 1'b1;
      end else if (data_flit) begin
        expect_data <= 1'b0;
      end
      commit_hold <= commit_header;
      write_vld   <= data_flit;
      commit_vld  <= commit_header;
    end
  end

  // Central address and data registers
  sad_clock_gate u_addr_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write_header),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    write_addr <= head_flit[CH_ADDR_MSB:CH_ADDR_LSB];
  end

  sad_clock_gate u_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (data_flit),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= head_flit;
  end

  // Slice stations, all loaded at the same edge
  for (genvar slice = 0; slice < 4; slice++) begin : g_station
    logic station_clk;

    // Kept apart so that synthesis does not merge the four copies
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_vld[slice]    <= 1'b0;
        cfg_commit[slice] <= 1'b0;
      end else begin
        cfg_vld[slice]    <= write_vld;
        cfg_commit[slice] <= commit_vld;
      end
    end

    sad_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (write_vld),
      .scan_en (scan_en),
      .gclk    (station_clk)
    );

    always_ff @(posedge station_clk) begin
      cfg_addr[slice] <= write_addr;
      cfg_data[slice] <= write_data;
    end
  end

endmodule
