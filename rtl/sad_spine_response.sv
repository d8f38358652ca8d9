// ==========================================================================
// sad_spine_response.sv
// Agent response queues and per-slice response stations
// ==========================================================================

module sad_spine_response
  import sad_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Agent response links
  input  logic                  xc_vld,
  input  logic [RSP_W-1:0]      xc_flit,
  output logic                  xc_crd,
  input  logic                  rs_vld,
  input  logic [RSP_W-1:0]      rs_flit,
  output logic                  rs_crd,

  // Configuration flits to the decoder
  output logic                  cfg_head_vld,
  output logic [RSP_W-1:0]      cfg_head_flit,
  input  logic                  cfg_take,
  input  logic                  cfg_expect_data,

  // Slice spine response links
  output logic [3:0]            slice_vld,
  output logic [3:0][RSP_W-1:0] slice_flit,
  input  logic [3:0]            slice_crd
);

  logic             xc_head_vld;
  logic [RSP_W-1:0] xc_head;
  logic             xc_pop;
  logic [3:0]       xc_count;
  logic             rs_head_vld;
  logic [RSP_W-1:0] rs_head;
  logic             rs_pop;
  logic [3:0]       rs_count;
  logic             xc_is_cfg;
  logic             xc_response;
  logic [3:0]       xc_grant;
  logic [3:0]       rs_grant;

  // Input queues
  sad_fifo #(
    .WIDTH (RSP_W),
    .DEPTH (RSP_IN_DEPTH)
  ) u_xc_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (xc_vld),
    .push_data (xc_flit),
    .pop       (xc_pop),
    .head_vld  (xc_head_vld),
    .head_data (xc_head),
    .count     (xc_count)
  );

  sad_credit_return #(
    .DEPTH (RSP_IN_DEPTH)
  ) u_xc_credit (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_freed (xc_pop),
    .credit      (xc_crd)
  );

  sad_fifo #(
    .WIDTH (RSP_W),
    .DEPTH (RSP_IN_DEPTH)
  ) u_rs_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rs_vld),
    .push_data (rs_flit),
    .pop       (rs_pop),
    .head_vld  (rs_head_vld),
    .head_data (rs_head),
    .count     (rs_count)
  );

  sad_credit_return #(
    .DEPTH (RSP_IN_DEPTH)
  ) u_rs_credit (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_freed (rs_pop),
    .credit      (rs_crd)
  );

  // XC head steering, the flit after a write header is data whatever it holds
  assign xc_is_cfg     = cfg_expect_data || (xc_head[RS_OPC_MSB:RS_OPC_LSB] == OPC_CFG);
  assign cfg_head_vld  = xc_head_vld && xc_is_cfg;
  assign cfg_head_flit = xc_head;
  assign xc_response   = xc_head_vld && !xc_is_cfg;

  assign xc_pop = cfg_take || (xc_grant != '0);
  assign rs_pop = rs_grant != '0;

  // Response stations
  for (genvar slice = 0; slice < 4; slice++) begin : g_station
    logic                xc_request;
    logic                rs_request;
    logic                rs_first;
    logic                load;
    logic                station_clk;
    logic                ready;
    logic [CREDIT_W-1:0] credits;
    logic [RSP_W-1:0]    next_flit;

    sad_credit_count u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit    (slice_crd[slice]),
      .spend     (load),
      .available (ready),
      .count     (credits)
    );

    assign xc_request = xc_response && (xc_head[RS_SLICE_MSB:RS_SLICE_LSB] == 2'(slice)) && ready;
    assign rs_request = rs_head_vld && (rs_head[RS_SLICE_MSB:RS_SLICE_LSB] == 2'(slice)) && ready;

    // Round-robin between the two agents, XC first after reset
    assign xc_grant[slice] = xc_request && !(rs_first && rs_request);
    assign rs_grant[slice] = rs_request && !xc_grant[slice];
    assign load            = xc_grant[slice] || rs_grant[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rs_first <= 1'b0;
      end else if (load) begin
        rs_first <= xc_grant[slice];
      end
    end

    // Slice field cleared on the way to the slice
    always_comb begin
      next_flit = xc_grant[slice] ? xc_head : rs_head;
      next_flit[RS_SLICE_MSB:RS_SLICE_LSB] = '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_vld[slice] <= 1'b0;
      end else begin
        slice_vld[slice] <= load;
      end
    end

    sad_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (station_clk)
    );

    always_ff @(posedge station_clk) begin
      slice_flit[slice] <= next_flit;
    end
  end

endmodule
